efb_top: placement of both revisions
====================================

Runs ``top_base_place_01`` to ``top_narrow_place_03``, on the RTL with
registered partition boundaries, with the partitions as abstract views of
their placed DEFs (the resolve from ``resolve_place_05``, the slice from its
latest placement). The top misses the target of about -45 ps in both
revisions. The narrow one reached -110.8 ps after the AXI4 pins were moved
under the resolve, and the base stays at -244.1 ps.

First runs
----------

The failing paths of ``top_base_place_01`` fell into three causes:

.. code-block:: text

   -225.3    161  u_axi_slice.axi_wdata[*] -> axi_wdata[*]
   -156.1     51  quad1_data[*] -> u_port1.head[*]
   -155.6      1  u_reset_sync_south.stage2 -> axi_wvalid
   -115.4      1  u_reset_sync_north.stage2 -> quad0_ready
   -105.4      1  axi_wready -> u_axi_slice.resolve_wready
    -30.4      1  axi_wready -> u_axi_slice.u_w_skid_gate.u_icg
    -11.6      1  axi_wready -> u_axi_slice.u_w_gate.u_icg

- The AXI4 register slice had its clock gates enabled from ``axi_wready`` and
  ``axi_awready``. After the clock tree these would lose about 200 ps, as the
  W register of the resolve did (``resolve_cts_02``).
- The registers of the AXI4 slice lay at x 320 to 420 um, much of them in the
  east strip, while their pins were spread over the whole south edge. The
  worst output register sat 264 um east of its pin and 199 um above it. A
  chain of twelve buffers ran in the lower channel, and the last 170 um over
  ``u_slice2`` went without one (127 ps of wire).
- The render-state lookup in the quad ports takes 51 bits out of 16 states,
  selected by ``quadN_data[539:536]``, before the head register.

``top_narrow_place_01`` failed worst at ``u_tile_ctrl.pass_active`` into the
pass registers (-402.5 ps), whose load enable is the decision to start a
pass and which feed all four slices.

Fixes
-----

``top_base_place_02`` and ``top_narrow_place_02`` took a new AXI4 slice: its
clock gates open whenever a beat or address waits (from flops), and the
pin's ready selects the data pins of the output register between the next
beat and the one shown. Both choices are kept nets, as in the resolve. The
testbench passed on it but for the ``registers`` run, see below.

This moved the failure from the gates to the data pins (-223.4 ps at 256
endpoints from ``axi_wready``), because the registers stayed far from the
pin. ``top_base_place_03`` and ``top_narrow_place_03`` placed the AXI4 pins
under the resolve (x 92.256 to 303.882 um) instead of along the whole south
edge. No cell can sit between the lower channel and the south edge, so a pin
below the resolve is the nearest to where the slice can lie.

``top_base_place_04`` and ``top_narrow_place_04`` tried a placement region
for the AXI4 slice and the south reset synchronizer in the lower channel
under the resolve. In the base the output paths improved (-120.4 ps against
-229.3 ps), but ``axi_wready`` still fed its 257 selects through a chain of
twelve buffers after 157 ps of wire over the slice, and the quad valid paths
grew to -233.8 ps. In the narrow revision every AXI4 group got worse (-195.6
ps from ``axi_wready``), because the channel under the resolve is also where
the repair buffers of the slice buses lie. The region was dropped, and the
layout was rebuilt as in the third runs.

Figures
-------

=====================  ========  =========  =========  ======  ======
Run                    WNS (ps)  TNS (ns)   Hold (ps)  Cells   SLVT
=====================  ========  =========  =========  ======  ======
top_base_place_01      -225.3    -40.2      -3.4       36,784  11.5%
top_narrow_place_01    -402.5    -68.1      -4.6       37,852  4.0%
top_base_place_02      -236.1    -93.8      -4.3       37,330  11.2%
top_narrow_place_02    -416.4    -99.0      -4.2       38,163  4.9%
top_base_place_03      -244.1    -86.8      -4.7       37,199  11.7%
top_narrow_place_03    -110.8    -29.8      -4.5       36,177  7.2%
top_base_place_04      -233.8    -67.2      -10.0      36,156  11.5%
top_narrow_place_04    -195.6    -66.3      -4.8       35,333  6.8%
=====================  ========  =========  =========  ======  ======

Cells are the top's own, and hold is indicative at ideal clocks. The top's
cells cover about 4,900 um2 and the core is 75.1% (base) and 80.0% (narrow)
full, partitions included.

Remaining failures
------------------

In ``top_narrow_place_03``:

.. code-block:: text

   -110.8     51  quad1_data[*] -> u_port1.head[*]
    -72.7      1  u_reset_sync_south.stage2 -> axi_wvalid
    -72.7     51  quad0_data[*] -> u_port0.head[*]
    -67.9    254  axi_wready -> u_axi_slice.axi_wdata[*]
    -58.7     89  u_axi_slice.axi_wdata[*] -> axi_wdata[*]
    -32.0      1  u_reset_sync_north.stage2 -> quad0_ready
   555 failing endpoints in 14 groups

- The state lookup at the quad ports is the worst group in both revisions.
  It is a matter of the RTL: the quad should be registered before the
  lookup, with one more entry in the port's buffer for the longer ready loop.
- In the base, the placer still puts the AXI4 slice into the east strip
  (-229.3 ps to the pins, -217.2 ps from ``axi_wready``). A region alone did
  not cure it. ``axi_wready`` reaches 257 selects after 170 um of wire
  without a buffer, and the repair builds long chains of buffers rather than
  a tree, so its fan-out needs a tree built before placement and room in the
  channel that the slice buses now fill.
- ``pass_active`` into the pass registers failed in the first two narrow
  runs and not in the third. An enable from a flop would remove it.

What was not checked
--------------------

The ``registers`` run of the testbench failed on the second bench with a
check that was being added to the testbench at the time ("quad 58 at
(26, 1) mixed the old and new render state"). It concerns the state lookup
of the quad ports, which this work did not change, and it was not settled.
No clock tree, routing or sign-off was run on the top, and the equivalence
of the AXI4 slice change was checked only by the testbench.

Raw input register, pass enable and AXI4 registers
--------------------------------------------------

Runs ``top_base_place_05`` to ``top_narrow_place_07`` take a new RTL for the
four causes above, and the last two also new placement scripts.

- Each quad port now registers the quad at the pins first (``raw``, 551
  bits) and looks up the render state as the quad leaves that register for
  the two entries. The raw register loads at every edge where ready is high,
  so its clock gate is enabled from the ready flop alone. Ready stays high
  unless, after the edge, the raw register holds a quad behind two full
  entries, which sustains one quad per cycle. The pin's ready is a flop copy
  of its own.
- The tile controller registers the start decision (``pass_load``) and
  loads the pass registers from that flop one edge later. ``tile_start``
  follows ``pass_load``, so the resolve still samples the values at the edge
  after ``tile_start``.
- The W register of the AXI4 slice is split into nine groups (32 data bits
  each, and ``wlast``), each with its own copy of the valid flop and its own
  advance gate (``axi_wready`` or not valid). ``axi_wready`` then drives nine
  gates and the ready logic instead of 257 selects. The valid pins take flop
  copies that drive nothing else.
- Every gated output has its own reset synchronizer (``u_reset_sync_quad0``,
  ``_quad1``, ``_aw``, ``_w``, ``_b``), so that each can sit at its pin.

``top_base_place_05`` and ``top_narrow_place_05`` added a region for the
AXI4 slice under the resolve. The state lookup and the pass registers no
longer failed in either revision, but the AXI4 paths did not improve
(-333.8 ps in the base). Only registers keep their names through synthesis,
so the region held the slice's flops but none of its gates, and these were
placed as far as the upper channel:

.. code-block:: text

   u_axi_slice.w_main[50]   152.06  170.64   (pin at x 152.58)
   _24049_ (its inverter)   152.87  234.36
   input54 (axi_wready)     399.38    2.70

The input buffer of ``axi_wready`` sat in the east strip at the south edge,
200 um east of its pin, and its net ran up the strip and back west.

``top_base_place_06`` and ``top_narrow_place_06`` moved each AXI4 channel's
valid and ready pins to the middle of its data pins, put the tied fields at
the two ends of the range, and fixed the 302 flops that drive or take an
AXI4 pin in the lowest rows of the channel, each above its pin
(``flow/efb_top/pin_registers.tcl``). The narrow revision improved (-128.0
ps), the base did not (-312.3 ps), because the gates were still free.

``top_base_place_07`` and ``top_narrow_place_07`` add to the region every
gate on a net of its registers (nets of more than 40 pins excepted), 1,797
cells in all, and remove the rows south of the lower channel, which only the
base's east strip had. Both revisions now reach the south pins from the
channel alone.

==================================  ============  ============  ============  ============
Group (worst slack, ps)             base_03       base_07       narrow_03     narrow_07
==================================  ============  ============  ============  ============
``quadN_data`` -> port head         -244.1        passes        -110.8        passes
``axi_wready`` -> W register        -217.2        -138.4        -67.9         -38.8
W register -> ``axi_wdata``         -229.3        -97.3         -58.7         -69.1
synchronizer -> ``axi_wvalid``      not listed    -20.8         -72.7         -19.4
synchronizer -> ``quad0_ready``     not listed    -40.0         -32.0         passes
==================================  ============  ============  ============  ============

=====================  ========  =========  =========  ======  ======
Run                    WNS (ps)  TNS (ns)   Hold (ps)  Cells   SLVT
=====================  ========  =========  =========  ======  ======
top_base_place_05      -333.8    -62.0                 36,776  10.1%
top_narrow_place_05    -160.0    -40.4                 35,869  7.7%
top_base_place_06      -312.3    -89.8      -21.3      37,025  10.8%
top_narrow_place_06    -128.0    -28.8      -5.9       35,644  7.1%
top_base_place_07      -138.4    -26.4      -21.4      35,747  7.0%
top_narrow_place_07    -69.1     -5.7       -21.0      35,267  4.7%
=====================  ========  =========  =========  ======  ======

The hold figure of the fifth runs was not taken. The hold failures are the
raw registers behind their clock gate, with no input delay at the pins
(-21.0 ps at ``u_port1.raw[490]``), for the hold repair after the clock tree.

Remaining failures
~~~~~~~~~~~~~~~~~~

In ``top_base_place_07``:

.. code-block:: text

   -138.4    257  axi_wready -> u_axi_slice.w_main[*]
    -97.3    177  u_axi_slice.w_main[*] -> axi_wdata[*]
    -85.6      9  axi_wready -> u_axi_slice.w_valid_group[*]
    -78.5      1  u_axi_slice.axi_awaddr[*] -> axi_awaddr[*]
    -74.2      1  quad0_valid -> u_port0.quad_ready
    -69.4      1  quad0_valid -> u_port1.ready
    -40.0      1  u_reset_sync_quad0.stage2 -> quad0_ready
   455 failing endpoints in 15 groups

In ``top_narrow_place_07``:

.. code-block:: text

    -69.1    197  u_axi_slice.w_main[*] -> axi_wdata[*]
    -63.2      9  axi_wready -> u_axi_slice.w_valid_group[*]
    -41.8      1  axi_wready -> u_axi_slice.axi_wvalid
    -38.8    109  axi_wready -> u_axi_slice.w_main[*]
    -19.4      1  u_reset_sync_w.stage2 -> axi_wvalid
   320 failing endpoints in 8 groups

- Every AXI4 path carries 97 to 182 ps of wire between the channel and the
  pin, at the placement estimate, which takes the lower layers' resistance
  for a wire that can only run on M7. The output path then has about 200 ps
  left for the flop, its inverter and the buffers, and the repair spends it
  on chains of three or four buffers rather than one strong driver:

  .. code-block:: text

     u_axi_slice.w_main[200]/QN   55.7
     _24199_ (INVx2)              33.8
     rebuffer20012, 21042, 21043  43.0  45.1  51.8  (wire 12.7, 26.2, 28.5)
     wire to axi_wdata[200]      182.3

  The fixed flops are kept from resizing, so they stay at the size that
  synthesis gave them (``DFFHQNx1``).
- On the input side the port buffer of ``axi_wready`` is placed by the flow
  after the hooks, so it is not fixed with the flops. In the base it lay
  129.6 ps of wire from its pin, and the tree to the 32 selects of a group
  still has a 43.7 ps wire.
- In the base, ``quad0_valid`` reaches both ports' ready flops through the
  marker and the clear's closing (``clear_closed_next`` looks at the marker
  taken in the same cycle), across the 200 um between the two ports.

What was not checked
~~~~~~~~~~~~~~~~~~~~

The testbench passed all 12 runs on the new RTL. The ``registers`` run now
passes its render-state check (58 quads with the old state, 342 with the
new), and the workload gives 8.000 and 4.055 pixels per cycle and 512
resolve cycles. No clock tree, routing or sign-off of the layout was run.
The equivalence of the new RTL was checked only by the testbench.
