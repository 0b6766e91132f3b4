Top-level floorplan
===================

The top holds the four slices and the resolve engine as placed blocks, in
three rows. The slices sit in the corners and face the middle band, where
the resolve engine lies between two regions of the top's own logic. A strip
along the north edge holds the quad input registers, the render-state lookup
and the dispatch. A thin strip along the south edge holds the AXI4 pin
registers, and the skid registers of the AXI4 slice lie in the channel under
the resolve engine. In the base revision a strip along the east edge holds
only top-level cells and the rasterizer pins.

.. image:: images/efb_top_routed.png
   :width: 400

.. list-table::
   :header-rows: 1

   * - Instance
     - Block
     - Place (um)
     - Orientation
     - Pin edge faces
   * - ``u_slice0``
     - ``efb_slice``
     - 2.160, 247.860
     - R0
     - south
   * - ``u_slice1``
     - ``efb_slice``
     - 204.040, 247.860
     - MY
     - south
   * - ``u_slice2``
     - ``efb_slice``
     - 2.160, 7.560
     - MX
     - north
   * - ``u_slice3``
     - ``efb_slice``
     - 204.040, 7.560
     - R180
     - north
   * - ``u_resolve``
     - ``efb_resolve``
     - 92.256, 186.840
     - R0
     - north and south

Every slice has its pins on its own south edge, so each orientation turns
that edge towards the middle band. Its read-data window and its clock pin lie
on the part of the edge that faces the resolve. The scripts in
``flow/efb_top/`` compute all places and sizes from the partitions' own
outlines (``DIE_AREA`` in ``flow/efb_slice/config.mk`` and
``flow/efb_resolve/config.mk``), so the figures below follow those outlines.
They are given for a slice of 189.92 x 167.40 um and a resolve engine of
211.626 x 49.14 um.

Sizes
-----

North strip. Every bit of both ports' slice-bus words reaches slices on both
halves of the block, so 2 x 597 = 1,194 wires cross the vertical midline.
Over the partitions the top has only M7, which runs vertically, so the
crossing uses M4 and M6 in the strip (M2 serves the cells):

- M4 at 48 nm pitch gives 20.83 tracks per um, but the strip carries the
  partitions' grid, and the pads of the followpin vias under every M5 strap
  take a third of M4, which leaves 13.89;
- M6 at 64 nm gives 15.63 tracks per um, less six tracks for each of the two
  M6 straps every 5.4 um, which leaves 13.40;
- at 70% use of the 27.29 free tracks per um that is 19.10 wires per um;
- 1,194 / 19.10 = 62.5 um, rounded up to 232 rows, so the strip is
  62.64 um tall.

South strip. The AXI4 pins lie 170 um from the lower channel over
``u_slice2`` or ``u_slice3``, where no buffer can stand, and that wire does
not fit in the 382 ps that the port budget leaves. A strip of 20 rows
(5.4 um) along the south edge holds every register that drives or takes an
AXI4 pin, straight above its pin, and every register whose next state
depends on an AXI4 input. Four of its rows lie in the slices' halo, so 16
rows hold cells.

Columns. The core starts 2.16 um (8 rows) inside the die on every side.
Slice pins are on M5, and a copy of a slice is placed so that its pins fall
on the top's M5 tracks (48 nm). The west slices sit at x = 2.160. The east
slices are mirrored, which puts their M5 grid in phase only for x = 0.024 -
189.92 on the 48 nm pitch, so they sit at x = 204.040 and the channel
between the columns is 11.96 um. The resolve engine is centred on that
channel at x = 92.256.

Width. The narrow revision ends one margin east of the eastern slices:

.. math::

   W_{narrow,min} = 204.04 + 189.92 + 2.16 = 396.12 \text{ um}

The base adds the east strip, which is 6% of the base width, so
W_base = 396.12 / 0.94 = 421.40 um. We round it up to 421.45 um (50 nm), so
that the narrow width 0.94 x 421.45 = 396.163 um falls on the database grid.
The east strip is then 25.287 um wide.

Height. From the south:

.. list-table::
   :header-rows: 1

   * - Item
     - Height (um)
   * - Core margin
     - 2.16
   * - South strip
     - 5.40
   * - ``u_slice2``, ``u_slice3``
     - 167.40
   * - Channel
     - 11.88
   * - Middle band (resolve engine)
     - 49.14
   * - Channel
     - 11.88
   * - ``u_slice0``, ``u_slice1``
     - 167.40
   * - North strip
     - 62.64
   * - Core margin
     - 2.16
   * - Total
     - 480.06

The channels are 44 rows, so every plain channel is under 12 um. The base
outline is 421.45 x 480.06 um (width over height 0.88) and the narrow outline
396.163 x 480.06 um (0.83). The slice came out taller than planned (167.40
against 151 um), and the north strip and the south strip add 21.06 um, which
is what moves the block away from square.

Top-level logic has these regions, outside the blocks and a halo of 1.08 um:

- the north strip, 62.64 um over the full core width;
- the south strip, 16 usable rows over the full core width;
- west and east of the resolve engine in the middle band, 92.1 um each;
- the two horizontal channels;
- the east strip north of the lower channel, in the base revision only.

Rows narrower than 14 um are removed, so the vertical channel between the
slice columns holds no cells and serves routing only. The rows of the east
strip between the south strip and the lower channel are removed as well.
They lie next to no pin of their own, and the placer drew the AXI4 port
buffers into them, 200 um east of their pins.

Pins
----

All signal pins use every second track of their layer. Pins are spread
evenly over their range in the order given.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Range (um)
     - Pins, in order
   * - north
     - M5
     - x 2.16 to 198.06
     - ``quad0_data[0]`` to ``[559]``, ``quad0_valid``, ``quad0_ready``
   * - north
     - M5
     - x 198.06 to 393.96
     - ``quad1_ready``, ``quad1_valid``, ``quad1_data[559]`` to ``[0]``
   * - south
     - M7
     - x 0 to 2.16
     - ``core_clk``
   * - south
     - M7
     - x 92.256 to 303.882
     - ``axi_awlen``, ``axi_awsize``, ``axi_awburst``, ``axi_awaddr[7:0]``,
       ``axi_awaddr[19:8]``, ``axi_awvalid``, ``axi_awready``,
       ``axi_awaddr[31:20]``, ``axi_wdata[127:0]``, ``axi_wvalid``,
       ``axi_wready``, ``axi_wdata[255:128]``, ``axi_wlast``, ``axi_bvalid``,
       ``axi_bready``, ``axi_bresp``, ``axi_wstrb``
   * - west
     - M4
     - y 174.96 to 247.86
     - ``scan_in[k]``, ``scan_out[k]`` for k = 0 to 43, ``test_mode``,
       ``scan_en``, ``core_rst_n``, ``fabric_rst_n``, ``fabric_clk``, then
       AHB-Lite (hsel, haddr, htrans, hwrite, hsize, hwdata, hready,
       hreadyout, hresp, hrdata)
   * - east
     - M4
     - y 186.84 to 235.98
     - ``rast_valid``, ``rast_ready``, ``rast_data[0]`` to ``[63]``

Buses run from bit 0 in the direction of increasing x (north, south) or y
(west, east), but for port 1, which is mirrored: port 0 takes the west half
of the north edge from bit 0 at its west end, and port 1 the east half from
bit 0 at its east end, so bit i of the two ports lies at the same distance
from the midline. The eastern slices are mirrored copies, so each port's
bit i then lies over bit i of its own column's slice buses, and the state
index bits of both ports (536 to 539) lie next to the render-state table
at the midline. Both ports' valid and ready pins
meet at the midline, because the marker and clear logic reads both valids in
one cycle and drives both ports' ready flops.

The clock pin is at the south-west corner, west of the slices, where the
trunk's root buffer stands in the south strip. The AXI4 pins lie under the
resolve engine, in the order of the resolve's own AXI4 pins, with their
registers in the south strip above them. The tied AXI4 fields take the two
ends of the range, and each channel's valid and ready sit in the middle of
its data, nearest to the registers that they steer. The west pins all lie beside the middle band and its channels, where
the AHB-Lite slave and the register crossing are placed.
The east pins lie level with the resolve engine. No north, west or south pin
lies in the east 6% of the base width.

Narrow revision
---------------

The narrow revision removes the east 25.287 um of the base, over the full
height. The partitions keep their places and orientations. The north, west
and south pins are placed from the partitions' places alone, so they keep
position and layer. The east pins keep their layer, height and order on the
new east edge. ``scripts/check_pins_moved.py`` compares the pins of two
DEFs and fails on any north, west or south pin that moved or changed layer,
and on an east pin that changed height, layer or order:

.. code-block:: sh

   make -f flow/efb_top/top.mk top-pins-check

It was seen to fail on ``tests/cases/pins_narrow_moved.def`` against
``tests/cases/pins_base.def``, where one north pin is moved by one slot and
two east pins swap heights.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Where
     - Width (um)
     - Pitch of a VDD and VSS pair (um)
   * - M1, M2
     - followpins in the top's rows
     - 0.018
     - 0.54
   * - M5
     - top regions
     - 0.12
     - 5.4
   * - M6
     - top regions
     - 0.288
     - 5.4
   * - M7
     - whole core, over the partitions too
     - 0.544
     - 10.8
   * - M8
     - whole core
     - 1.6
     - 25
   * - M9
     - whole core, the block's supply pins
     - 1.6
     - 50

The top's regions get the partitions' own grid, and the M7 straps join the
M6 straps of the regions and the partitions' M6 supply pins to the M8 and
M9 mesh. The package's bumps sit on the M9 straps, 50 um apart along a strap
and between straps of one rail, with VSS 25 um above VDD. Each bump's 16 um
pad touches its strap over its width and is written as nine feed points 2 um
apart along the strap. The grid step writes them to ``build/efb_top/VARIANT/results/power_sources.toml`` (a
``[power]`` table with ``sources.VDD`` and ``sources.VSS``), and
``make -f flow/efb_top/top.mk top-bumps`` copies them to
``signoff/efb_top_power_VARIANT.toml``, which the sign-off configuration
includes as the feed points of each revision. ``top-bumps-check`` fails if a
floorplan no longer matches the committed points.

Clock
-----

Our own trunk (``flow/efb_top/cts_pre.tcl``) starts at a root buffer beside
the pin in the south strip and runs east along the strip to the vertical
channel, up that channel to the lower channel, over the resolve engine to
the upper channel and up the channel between the northern slices to the
north strip. Buffers can stand only in the strips, the channels and the
middle band, so the hops over the slices are about 170 um of wire with no
repeater, and the spine uses the kit's strongest buffer. The top's registers
hang on seven taps by band (south strip, lower channel, the middle band west
and east of the resolve, upper channel, and four taps along the north
strip), and each partition's clock pin on a branch buffer in the channel
beside it. The tree builder makes only the subtrees under the taps and the
clock gates. After the tree, ``cts_post.tcl`` adds delay buffers in front of
every tap and branch that is early, aiming at the latest partition, whose
registers see the clock at its pin plus the clock tree path of its view
(331 ps for a slice, at the slow corner).

Budget. The flat targets are 595 ps of insertion delay and 100 ps of skew.
With the slice's own tree at 331 ps, a slice pin must see the clock within
264 ps of the block's pin, 540 um away (Manhattan) for ``u_slice1``. Our
trunk reaches the slice pins at about 560 ps (``top_*_final_10``), because of
the unbuffered hops, so the slices' registers lie near 890 ps and the top's
registers are padded towards that. The targets are not met by this floorplan
and trunk. Meeting them needs a faster trunk (repeaters in the middle band
and channels along a path that avoids the long unbuffered hops, or the trunk
on M8), and a shallower tree inside the slice.

Placement
---------

The top is placed with the partitions as blocks, from an abstract LEF
(``write_abstract_lef -bloat_occupied_layers``, so M1 to M6 are blocked over
each partition) and one timing view a corner (``write_timing_model``, from
each routed partition's final DEF and extraction, without the clock
driver). Signal wires are estimated on M5 at the top
(``flow/efb_top/set_rc.tcl``), because its long nets cross partitions and
channels on M5 to M7. Figures at the slow corner after placement and the
flow's setup repair, with ideal clocks. Each run is a line in
``runs/runs.csv``, and ``runs/efb_top_place.rst`` and
``runs/efb_top_route.rst`` have the failing paths.

.. list-table::
   :header-rows: 1

   * - Run
     - Revision
     - WNS (ps)
     - TNS (ns)
   * - ``top_base_place_07``
     - base
     - -138.4
     - -26.4
   * - ``top_narrow_place_07``
     - narrow
     - -69.1
     - -5.7
   * - ``top_base_final_10``
     - base
     - -154.0
     - -19.6
   * - ``top_narrow_final_10``
     - narrow
     - -172.8
     - -13.7

The seventh runs had placed partitions, the AXI4 registers in the lower
channel and the valid and ready pins in the middle of each port. The tenth
have routed partitions, the south strip, the pins at the midline and the M5
estimate, and their worst groups are the AXI4 W channel (``axi_wready`` and
``resolve_wready`` into ``w_main``, the ``w_valid`` synchronizer into
``axi_wvalid``). SLVT is 10.9% of the base's cells after routing. The plain
channels are 11.88 um (horizontal) and 11.96 um (vertical) wide, under
12 um.

AXI4 register slice. ``flow/efb_top/pin_registers.tcl`` (before global
placement) fixes the 302 flops that drive or take an AXI4 pin in the south
strip, each straight above its pin. The valid copies of the W groups sit
above the middle of their 32 data pins. These flops are kept from resizing,
so that the fixed rows stay legal. ``flow/efb_top/regions.tcl`` puts every
other register of the AXI4 slice whose next state depends on an AXI4 input
into a region over the south strip under the resolve engine, and the skid
registers into a region in the lower channel. Only registers keep their
names through synthesis, so each region adds the gates on its registers'
nets, passing by wide, tie and reset nets.

Routing. The top does not route yet. Global routing leaves 17% (base) and
24% (narrow) of the die over capacity, most of it in the upper channel at
the midline (TR-1), and a bounded detailed route leaves 750,540 and 315,723
violations (``runs/efb_top_route.rst``).
