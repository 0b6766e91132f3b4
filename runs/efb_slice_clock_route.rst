efb_slice: clock tree and global route
======================================

Runs ``slice_cts_01`` to ``slice_cts_03``, ``slice_grt_01`` and
``slice_grt_02``, on the placement of ``slice_place_03``. The tree is built
on an estimate of M5 wires from BUFx8 and BUFx12 (RVT), the constraints are
read again once it stands (so the port delays count from the mean register
arrival), and setup and hold are repaired with 6 ps of hold margin.

Macro clocks
------------

In the first run the bank clock pins were taken off the clock net before the
build and joined to the leaf net of the nearest flop with an ungated clock.
Most flops near the banks sit behind clock gates, so all eight banks landed
on one leaf, 3 to 63 um away, and that leaf's load made the banks late:

==============  =========  =========  ============  ============
Run             WNS (ps)   TNS (ns)   Hold (ps)     Setup skew
==============  =========  =========  ============  ============
slice_cts_01    -341.1     -21.0      -233.8        357.7 ps
slice_cts_02    -340.0     -19.6      1.5           260.2 ps
==============  =========  =========  ============  ============

In the second run each bank gets a BUFx4 of its own beside its clock pin,
driven from the net above the chosen leaf buffer, so it sees the flops' tree
depth. Hold then closes. The builder reports:

.. code-block:: text

   [INFO CTS-0099]  Sinks 7607
   [INFO CTS-0100]  Leaf buffers 467
   [INFO CTS-0102]  Path depth 4 - 5
   [INFO CTS-0901]  Latency 288.8 - 311.8 ps, skew 23.0 ps, largest slew at a register 33.2 ps, wire 15777 um

The remaining setup skew is that of the clock gates, which the tree clocks
near its root (about 90 ps) while the port delays count from the registers'
mean arrival (about 300 ps).

Hold repair added about 7,800 buffers in ``slice_cts_02`` (33,966 cells
placed, 42,297 after the tree), mostly on the bank inputs, whose Liberty asks
for 50 ps of hold, and fell short of the 6 ps margin. With the repair's limit
on new buffers raised to half the cells (``slice_cts_03``), as the resolve
needed, it added 9,695 and ended at +3.4 ps:

==============  =========  =========  ============  ==========
Run             WNS (ps)   TNS (ns)   Hold (ps)     Cells
==============  =========  =========  ============  ==========
slice_cts_02    -340.0     -19.6      1.5           42,297
slice_cts_03    -340.0     -19.6      3.4           44,248
==============  =========  =========  ============  ==========

Clocking the banks one level of the tree earlier would trade setup into the
banks, which have slack, for most of these buffers; it was not tried.

Worst paths after the tree
--------------------------

.. code-block:: text

   -340.0      1  quad_data[*] -> u_stage0_gate.u_icg
   -197.5      4  quad_valid -> u_fifo.g_entry[*].u_gate.u_icg
   -167.3     45  g_blend[*].u_blend.destination_operand[*] -> g_blend[*].u_blend.destination_product[*][*]
   -167.1      2  quad_valid -> u_fifo.read_pointer[*]

The worst two are clock gate enables computed from input ports: the gate is
clocked about 210 ps before the registers that the port budget is counted
from. The enables need to come from flops.

Global route
------------

================  ==========  =========  ==========  ==========  ==========
Run               WNS (ps)    TNS (ns)   Hold (ps)   Overflow    Cells
================  ==========  =========  ==========  ==========  ==========
slice_grt_01      -341.3      -19.1      1.2         92          44,814
slice_grt_02      -347.4      -19.5      1.4         85          45,534
================  ==========  =========  ==========  ==========  ==========

Use is 14% of M2, 32% of M3, 25% of M4 and M5 and 22% of M6. The router ends
with 85 overflowing tracks; the tightest spot is at (73.0, 83.2) um, 112% of
capacity, at the foot of a lane gap, and 1.1% of the die is above capacity.
Detailed routing was not run. Utilization is 56.5% after the tree and 56.8%
after global routing.

What was not checked
--------------------

Shift-mode hold: the functional SDC holds ``scan_en`` at 0, so the chains'
QN-to-SI links got no hold repair. Insertion delay at the top, detailed
routing, extraction and sign-off timing were not run.
