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
     - 2.160, 253.260
     - R0
     - south
   * - ``u_slice1``
     - ``efb_slice``
     - 204.040, 253.260
     - MY
     - south
   * - ``u_slice2``
     - ``efb_slice``
     - 2.160, 12.960
     - MX
     - north
   * - ``u_slice3``
     - ``efb_slice``
     - 204.040, 12.960
     - R180
     - north
   * - ``u_resolve``
     - ``efb_resolve``
     - 92.256, 192.240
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
not fit in the 382 ps that the port budget leaves. A strip of 40 rows
(10.8 um) along the south edge holds every register of the AXI4 slice:
those that drive or take an AXI4 pin straight above their pins, the skid
registers and their source multiplexers, and the 257-register clock
subtrees of its clock gates. Four of its rows lie in the slices' halo, so
36 rows hold cells. With 20 rows its horizontal tracks overflowed at
global route once the skid registers had joined it (``top_base_route_13``).

Columns. The core starts 2.16 um (8 rows) inside the die on every side.
Slice pins are on M5, and a copy of a slice is placed so that its pins fall
on the top's M5 tracks (48 nm). The west slices sit at x = 2.160. The east
slices are mirrored, which puts their M5 grid in phase only for x = 0.024 -
189.92 on the 48 nm pitch, so they sit at x = 204.040 and the channel
between the columns is 11.96 um. The resolve engine is centred on that
channel at x = 92.256, where its M5 pins fall on the top's tracks as well.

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
     - 10.80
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
     - 485.46

The channels are 44 rows, so every plain channel is under 12 um. The base
outline is 421.45 x 485.46 um (width over height 0.87) and the narrow outline
396.163 x 485.46 um (0.82). The slice came out taller than planned (167.40
against 151 um), and the north strip and the south strip add 73.44 um, which
is what moves the block away from square.

Top-level logic has these regions, outside the blocks and a halo of 1.08 um:

- the north strip, 62.64 um over the full core width;
- the south strip, 36 usable rows over the full core width;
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
     - y 180.36 to 253.26
     - ``scan_in[k]``, ``scan_out[k]`` for k = 0 to 43, ``test_mode``,
       ``scan_en``, ``core_rst_n``, ``fabric_rst_n``, ``fabric_clk``, then
       AHB-Lite (hsel, haddr, htrans, hwrite, hsize, hwdata, hready,
       hreadyout, hresp, hrdata)
   * - east
     - M4
     - y 192.24 to 241.38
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
     - 10.8
   * - M9
     - whole core, the block's supply pins
     - 4.0, VDD and VSS 5.4 um apart
     - 50

The top's regions get the partitions' own grid, and the M7 straps join the
M6 straps of the regions and the partitions' M6 supply pins to the M8 and
M9 mesh. M8 and M9 carry no signals, so they are wide and close. Sign-off's
drop analysis charges a partition's whole current to the middles of its M6
supply pins, which lie on one vertical line through the middle of each
slice (x = 97.12 and 299.0 um). The M9 pair of each 50 um pitch straddles
those lines (VSS at 94.42 um, VDD at 99.82 um, and 200 um further east), so
that no supply current runs far along M8 to reach them. With the first
grid (M8 pairs every 25 um, 1.6 um M9 straps 7.5 um and 17.5 um beside the
line), the narrow revision's drop was 3.6% on VDD and 4.9% on VSS, most of
it in M8 next to the line. The package's bumps sit on the M9 straps, 50 um
apart along a strap and between straps of one rail, with VSS 25 um above
VDD. Each bump's 16 um
pad touches its strap over its width and is written as nine feed points 2 um
apart along the strap. The grid step writes them to ``build/efb_top/VARIANT/results/power_sources.toml`` (a
``[power]`` table with ``sources.VDD`` and ``sources.VSS``), and
``make -f flow/efb_top/top.mk top-bumps`` copies them to
``signoff/efb_top_power_VARIANT.toml``, which the sign-off configuration
includes as the feed points of each revision. ``top-bumps-check`` fails if a
floorplan no longer matches the committed points.

Floorplan check
---------------

``scripts/check_top_floorplan.py`` reads the floorplan DEF of one revision
with the partitions' abstract views and its bump points, and holds them to
the rules of this note. Like the flow scripts, it derives places and sizes
from the partitions' outlines. It prints one line for each rule with the
figure it measured, and it fails on a broken rule and on a rule it cannot
measure (a missing file or a section it cannot read). It holds these rules:

- The five partitions are FIXED in the orientations of the table, inside
  the core and clear of each other, with their M5 pins on the top's tracks.
- The west slices start at the core edge, the vertical channel is at most
  12 um, and the channels, strips and die have the sizes derived above.
- The resolve engine lies within half an M5 pitch of the middle of the
  vertical channel.
- The base keeps its east strip free of partitions, and the narrow die
  ends one margin east of the eastern slices, rounded up by less than
  50 nm.
- No row lies within the halo, in the vertical channel or beside the
  southern slices, no row is narrower than 14 um, and the south strip has
  36 rows under the slices.
- Every signal pin belongs to a group of the pin table and lies on its
  edge and layer, on every second track, within its range, in its order and
  within one pin slot of an even spread.
- No north, west or south pin lies in the east 6% of the base width.
- The M9 straps and the bump points are as described under Power grid.

CI runs the check in one step, which takes about 5 minutes with four
threads:

.. code-block:: sh

   make top-floorplan-check

The step synthesizes every level and floorplans both partitions and both
revisions of the top in ``build/floorplan_check``, so that it needs no
routed partition and leaves the views and layouts in ``build/`` alone. The
partition views come from the partitions' floorplans
(``PARTITION_STAGE=2_floorplan``). Their abstract LEF is the same as that of
the routed partitions, and the top's pins, rows, grid and partition places
came out the same as with the routed views. Only the timing views differ,
which the floorplan reads for its timing repair and reports alone. The step
then runs the check on both revisions, ``top-pins-check`` and
``top-bumps-check``. Each case in ``tests/cases/check_top_floorplan/``
spoils one rule in a copy of a floorplan or of its bump points, and the
check must fail every case and a missing bump file. To check the floorplans
in ``build/`` instead, run ``make check-top-floorplan-base`` (or
``-narrow``) and ``make test-check-top-floorplan``.

Clock
-----

Our own trunk (``flow/efb_top/cts_pre.tcl``) takes the shortest way to the
farthest slice pin. The slices' clock pins lie in the middle of their
interface edges (x = 97.12 um and 299.0 um, in the two horizontal
channels), and the resolve's in the middle of its south edge (x = 198.1
um). The root buffer stands beside the clock pin in the south strip and
drives one hop north along the west edge to the lower channel. There the
trunk splits in two lines of SLVT BUFx24:

- the slices' line runs east along the lower channel under the slices'
  pins (x = 94 um and 296 um); each slice pin hangs on a branch buffer, the
  northern slices' over a hop across the resolve's end to the upper
  channel. It drives nothing else, so that the slices, which set the
  insertion delay, see the clock as early as the floorplan allows;
- the band's line feeds the resolve's branch, the taps of the lower and
  upper channels and of the middle band, and, over a hop across the
  northern slice, the north strip's line (four taps, and the two taps of
  the quad ports' raw registers).

The south strip's taps hang on a line of their own from the root. Buffers
can stand only in the strips, the channels and the middle band, so each
hop over a partition (170 um at most) is one wire. Clock gates move to the
middle of the registers they clock before the tree, and the tree builder
makes only the subtrees under the taps and the gates, in SLVT buffers. A
buffer whose loads lie in the AXI4 slice's region joins it, since the
legaliser keeps other cells out. After the tree, ``cts_post.tcl`` pads every
group (a tap's registers, or a partition's registers: its pin plus the
clock tree path of its view, 331 ps for a slice at the slow corner) that is
early by more than 15 ps with a chain of delay buffers, towards the latest
partition. The raw quad registers aim 35 ps early, because their inputs
have no hold budget against the mean clock arrival, and the registers that
drive the AXI4 outputs aim 20 ps late for the same reason on the output
side. So does the south strip's own tap, which clocks the AXI4 valid and
ready pin registers: its chain of 16 delay buffers shrinks more than the
trunk at the fast corner, where those registers came out 54 ps early in
``top_base_final_39``, over the 45 ps that sign-off allows a port register.
The rasterizer bus registers have a tap of their own, in their
middle, so that the balance holds them at the mean: on the band's tap they
came out 52 ps early (``top_base_final_29``).

A clock gate of more than 320 registers is cloned before the tree, with the
same clock, enable and test enable, and its registers are shared among the
clones in bins of x at most 50 um wide. This splits the quad ports' and the
dispatch's gates (551 to 598 registers over a column of the north strip)
into four to six, and the register file's state gate (816) into six. One
subtree across a whole column is mostly wire, and wire delay does not
scale with the corner as the cells do, so those groups, level with the rest
at the slow corner, were up to 60 ps late at the fast corner.

Budget. The flat targets are 595 ps of insertion delay and 100 ps of skew.
With the slice's own tree at 331 ps, a slice pin must see the clock within
264 ps of the block's pin, 540 um away (Manhattan) for ``u_slice1``. The
first trunk ran east along the south strip and up the vertical channel and
reached the slices' pins at about 560 ps (``top_*_final_10``). The trunk
above reaches them at 229 to 240 ps after extraction (``top_base_final_16``),
so the slices' registers see the clock at about 570 ps. The balance then
aims at the middle of a partition's earliest and latest clock tree path
(300 ps for a slice), and pads each clock gate's registers as a group of
their own. Flat across the hierarchy, the flops of every level see the
clock as below (``make -f flow/efb_top/top.mk top-flat-VARIANT``). Before
the clock gates were cloned (``top_*_final_29``) the fast corner missed,
with 112.8 ps (base) and 119.2 ps (narrow) of skew.

.. list-table::
   :header-rows: 1

   * - Run
     - Slow: insertion, skew
     - Typical: insertion, skew
     - Fast: insertion, skew
   * - ``top_base_final_34``
     - 582.9 ps, 93.6 ps
     - 450.5 ps, 72.4 ps
     - 392.6 ps, 86.4 ps
   * - ``top_narrow_final_34``
     - 573.6 ps, 83.4 ps
     - 450.2 ps, 68.9 ps
     - 394.5 ps, 85.3 ps

An SLVT tree inside
the slice was tried (185 to 199 ps to its registers, against 286 to 315
ps) and not kept: with it the slices would have been 100 ps ahead of the
top's own registers, which need about 575 ps.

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
estimate. From the eleventh on, the datapath registers are fixed in the
north strip (below), and the later runs are in ``runs/efb_top_route.rst``.
The plain channels are 11.88 um (horizontal) and 11.96 um (vertical) wide,
under 12 um.

North strip. ``flow/efb_top/datapath_registers.tcl`` (before global
placement) fixes 6,698 registers in bands of the north strip, counted in
rows from its bottom: the dispatch's bus registers in rows 0 to 31, each
over its slice's pin (the northern and southern slice of a column share an
x, since their pins line up, and the southern slice's bus goes on straight
down on M7); the head and second entries of both ports in rows 60 to 119,
under the raw bits they load; the render-state table in rows 130 to 169, a
column of sixteen entries for each bit within 93 um of the midline, with
the looked-up entry bits beside their columns; and the raw quad registers
in rows 190 to 223, under their pins. Each register keeps one free width
beside it for the gates that placement brings. Gates, clock gates and the
control registers are placed freely; every wire they drive or take ends in
the strip, so they follow. Left free, placement had drawn the southern
slices' bus registers and half of port 1 into the middle band and the upper
channel, and their buses along the channel overflowed it (TR-1).

AXI4 register slice. ``flow/efb_top/pin_registers.tcl`` (before global
placement) fixes the 302 flops that drive or take an AXI4 pin in the south
strip, each straight above its pin, with the valid and ready
synchronizers, their inner gates and the gates between them and their
pins. The valid copies of the W groups sit above the middle of their 32
data pins. These cells are kept from resizing, so that the fixed rows stay
legal. ``flow/efb_top/regions.tcl`` puts every other register of the AXI4
slice, the skid registers too, into a region over the south strip around
the resolve engine's span. Only registers keep their names through
synthesis, so the region adds the gates on its registers' nets, passing by
wide, tie and reset nets. The region holds through global placement and is
removed after detailed placement (``flow/efb_top/place_post.tcl``), since
the legaliser keeps every cell that is not its member out of it: repair,
clock and ECO buffers for its own nets were put outside the strip.

Ports. Each port buffer moves to its pin after global placement, and ports
that meet logic without one get one (``flow/efb_top/port_buffers.tcl``).
``core_rst_n`` gets a buffer at its pin and one at each of its seven
synchronizers (``flow/efb_top/reset_tree.tcl``).

Upper channel. The register file and the tile controller's state gather in
the channel between the resolve engine and the northern slices, next to
the pins of both, and global routing overflowed there on M2, M4 and M6 in
every run. ``place_pre.tcl`` limits placement to half the channel's area
until detailed placement, and global routing runs once more in full after
the repairs (``global_route_post.tcl``), because the flow's last
incremental pass rerouted around congestion in three passes only and left
420 tracks over in one run.

The channel is also the only row space on the way from the dispatch's bus
registers down to the slices' pins. Each bus bit leaves its register
through the inverter on the scan flop's QN, and placement had put that
inverter at the far end of its wire, in the channel, where the repairs
added buffers around it: 4,152 of the channel's 7,812 cells in
``top_base_final_35``. ``datapath_registers.tcl`` now fixes each of these
2,388 inverters beside its register as an INVx8, and the channel holds
5,196 cells. The overflow before detailed routing is 149 tracks in the base
and 114 in the narrow revision (release 1.0.2), most of it in the north
strip's lowest rows beside the vertical channel between the northern
slices, and the rest in the upper channel above the resolve engine's west
part (``runs/efb_top_overflow.rst`` has the runs and the maps). Detailed routing
clears it.

Routing. The top routes with no detailed-route violation in both
revisions since ``top_*_final_16``. A timing ECO on the routed database
(``make -f flow/efb_top/top.mk top-eco-VARIANT``) repairs the last setup,
hold and slew misses on the flow's extraction before the finish stage. It
first reads the constraints again on the extracted layout, so that the
ports' reference register is the one sign-off picks on the routed tree.
Both modes hold ``scan_en`` and ``test_mode`` by case analysis, and the
repair then sees no edge on their buffer trees, so it never finds their
slews; sign-off times them regardless and found up to 0.474 ns against
0.32 ns. For the ECO, ``test_mode``'s case analysis comes off and
``scan_en``'s moves to the scan enable pins of the flops and clock gates
(``eco_pre.tcl``, undone in ``eco_post.tcl``).
