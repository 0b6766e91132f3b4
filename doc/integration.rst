Integration notes
=================

The block ``efb_top`` is delivered to the GPU's top level as one hard macro
in two outline revisions. Both hold the same four slices and resolve engine
in the same places, and both have the same pins on the north, west and
south edges. The signals are described in :doc:`interface`, the constraints
in :doc:`constraints` and the derivation of sizes, pins and the power grid
in :doc:`floorplan`.

.. list-table::
   :header-rows: 1

   * - Revision
     - Outline (um)
     - Die area (um2)
     - East edge
   * - base
     - 421.45 x 485.46
     - 204,597
     - x = 421.45
   * - narrow
     - 396.163 x 485.46
     - 192,321
     - x = 396.163

The narrow revision gives the east 6% of the base width (25.287 um, full
height) to the rasterizer. Its east pins keep their layer, height and order
and move with the edge. Either revision is placed with its south-west
corner at the same point of the GPU floorplan.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Functional
     - Scan shift
     - Domain
   * - ``core_clk``
     - south edge, x = 1.040 um, M7
     - 909 ps (1.1 GHz)
     - 10 ns
     - quad ports, rasterizer bus, AXI4, scan chains 0 to 42
   * - ``fabric_clk``
     - west edge, y = 218.028 um, M4
     - 2,000 ps, asynchronous to ``core_clk``
     - 10 ns, the same tester clock as ``core_clk``
     - AHB-Lite, ``fabric_rst_n``, scan chain 43

The block crosses between the two clocks inside, so the GPU needs no phase
or frequency relation between them. The ``core_clk`` pin lies at the
south-west corner, where the GPU's clock spine should arrive. The block's
sign-off times each clock pin with a ``BUFx4_ASAP7_75t_R`` driver, but the
Liberty views are written without a driver on the clock pins, so that the
GPU's own clock buffer is not counted twice into every arc. The constraints
keep 27 ps of setup and 10 ps of hold uncertainty for what the clock brings
from outside.

The port budgets below count from the mean clock arrival at the block's
registers, so the GPU must balance its interface registers to the block's
insertion delay. Flat across the hierarchy, timed in OpenSTA on each
level's sign-off extraction of the layouts of ``make signoff`` at commit
d4ffaf9 (release 1.0.3), every sink of ``core_clk`` (flops and SRAM clock
pins) sees the clock 427.3 to 574.8 ps (base) and 424.7 to 578.0 ps
(narrow) after the pin at the slow corner, with 83.2 ps and 91.0 ps of
skew, and 263.8 to 394.0 ps and 263.5 to 390.5 ps at the fast corner,
with 92.7 ps and 89.8 ps of skew, against the bounds of 595 ps and 100 ps.
``fabric_clk`` reaches its 96 registers between 91.6 and 109.9 ps (base)
and 172.7 and 218.7 ps (narrow) at the slow corner. These flat figures
count sign-off's ``BUFx4_ASAP7_75t_R`` on the clock pins. The Liberty
views' clock tree paths, taken from the arrival at every sink, are timed
without it and with no transition at the pin: ``core_clk`` 423.1 to
544.7 ps (base) and 416.3 to 547.8 ps (narrow) at the slow corner, rise
(``runs/make_signoff.rst``, ``runs/abstract_check.rst``). Release
1.0's figures missed the skew bound at the base's fast corner (102.5 ps in
OpenSTA); the figures that these notes gave then (83.5 ps) were the layout
tool's timer on the flow's own extraction, which left the vias without
resistance.

Resets and start-up
-------------------

``core_rst_n`` can be asserted at any time, without a clock. Its release
passes through two-flop synchronizers inside the block, so it need not be
synchronous to ``core_clk``. ``fabric_rst_n`` is the AHB-Lite HRESETn and
must be released synchronously to ``fabric_clk``, because it is timed as an
AHB-Lite input. It resets the AHB-Lite interface only. From the assertion
of ``core_rst_n``, ``axi_awvalid``, ``axi_wvalid``, ``axi_bready``,
``rast_valid``, ``quad0_ready`` and ``quad1_ready`` are low, without
waiting for a clock edge.

The GPU brings the block up in this order:

1. The supply is up, both clocks run, ``test_mode`` and ``scan_en`` are
   low, and both resets are asserted.
2. ``fabric_rst_n`` is released on a ``fabric_clk`` edge.
3. ``core_rst_n`` is released after it has been low for at least four
   ``core_clk`` cycles with the clock running, as in the testbench. The
   core's flops take the reset synchronously from the synchronizer, and the
   partitions one edge later. The register crossing's flops take it at once,
   on both clocks, so an AHB-Lite request is cleared without a clock edge.
4. The block clears its tile memory (256 cycles). Until the clear is done,
   the quad ports stay closed and every AHB-Lite access completes with
   ERROR. ``STATUS.READY`` is then set and the quad ports open.
5. Software writes the render states and the resolve registers, and the
   exporters start sending quads.

Steps 2 and 3 can come in either order, because each reset acts alone.

The neighbours must keep these rules:

- ``core_rst_n`` must also reset the AXI4 slave port on the fabric, the
  rasterizer's receiving port and both shader export pipes. The block drops
  any AXI4 burst that is open at the assertion, and AXI4 has no ID by which
  a slave could tell the old burst from the next one.
- After the release, the shader export pipes must restart at the beginning
  of a tile, namely the first tile whose tile-done the rasterizer has not
  taken.

Test mode
---------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``core_rst_n``
     - Clocks
   * - functional
     - 0
     - 0
     - as above
     - 909 ps and 2,000 ps
   * - scan shift
     - 1
     - 1
     - held at 1 through the shift
     - one 10 ns tester clock on both pins

``test_mode`` routes ``core_rst_n`` around all seven reset synchronizers
to every core flop, so that the tester controls the core reset directly.
``scan_en`` selects the scan input of every scan flop and enables every
clock gate through its test enable, so that every register shifts. Both
are static inputs and are held by case analysis in both modes, so neither
has a timing budget. Capture with ``test_mode`` at 1 and ``scan_en`` at 0
is covered by neither mode's constraints and has not been timed.

Port budgets
------------

Each figure is the delay that the GPU may take outside the block, counted
from the clock's mean arrival at the block's registers. For an input it runs
from that edge to the pin, and for an output from the pin to the GPU's
capturing register, its setup included. The minimum is 0 ps on every port
in both modes. Inputs must therefore stay stable until that edge, and the
GPU's path from an output pin to its register must cover that register's
hold time. Every input is characterized with a ``BUFx4_ASAP7_75t_R``
driver, and every output with a 10 fF load, the GPU's wire included.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Functional, max (ps)
     - Scan shift, max (ps)
   * - ``quad0_*``, ``quad1_*``
     - ``core_clk``
     - 360
     - 5,000
   * - ``rast_*``
     - ``core_clk``
     - 360
     - 5,000
   * - ``axi_*``
     - ``core_clk``
     - 500
     - 5,000
   * - ``ahb_*``, ``fabric_rst_n``
     - ``fabric_clk``
     - 1,000
     - 5,000
   * - ``scan_in[42:0]``, ``scan_out[42:0]``
     - ``core_clk``
     - 100
     - 5,000
   * - ``scan_in[43]``, ``scan_out[43]``
     - ``fabric_clk``
     - 100
     - 5,000
   * - ``core_rst_n``
     - none
     - asynchronous, no budget
     - held at 1
   * - ``test_mode``, ``scan_en``
     - none
     - held at 0
     - held at 1

The quad, rasterizer, AXI4 and AHB-Lite figures in functional mode are the
specification's locked budgets. In shift the tester, the package and the
GPU's wiring share half the 10 ns period on every pin. The scan pins carry
nothing in functional mode, and their 100 ps only keeps the paths from them
timed.

Some pins carry no logic. The fixed AXI4 fields are tied inside the block,
where ``axi_awaddr[7:0]`` is 0, ``axi_awlen`` 7, ``axi_awsize`` 5 (32 bytes),
``axi_awburst`` INCR and ``axi_wstrb`` all ones. ``ahb_htrans[0]`` and
``quad1_data[559:551]`` (port 1's tile index) are not read, because SEQ is
taken as NONSEQ and the tile index comes from port 0's marker.

Pins
----

Pins sit on every second track of their layer and are spread evenly over
their range, in the order of the tables. Buses run from bit 0 towards
increasing x or y, except quad port 1, which mirrors port 0 about the middle
of the north edge. Bit i of both ports lies at the same distance from the
midline, and the exporters route port 1 in that mirrored order. Each pin is
reached from outside the die along its layer's direction (M5 and M7
vertical, M4 horizontal).

The tables are generated by ``scripts/pin_table.py`` from the routed DEF of
each revision (``make pin-tables`` on ``top_*_final_39``, and again on the
layouts of the signed-off ``make signoff``, which gave the same tables).
They are equal, line for line, to the tables of the floorplan DEFs,
because the pins are
placed and fixed at the floorplan. The script fails on a DEF that it cannot
read in full, and CI shows it failing on each case in
``tests/cases/pin_table/`` (a polygon pin, a pin off the die's edge and a
wrong pin count).

Base revision
~~~~~~~~~~~~~

.. include:: generated/pins_base.rst

Narrow revision
~~~~~~~~~~~~~~~

.. include:: generated/pins_narrow.rst

Power
-----

The block has one supply domain, with the rails ``VDD`` and ``VSS``, and
no power switch. Its only supply pins are the M9 straps of the pin tables.
They run over the full height of the core in pairs on a 50 um pitch, with
each VDD strap 5.4 um east of its VSS strap. The base has eight pairs and
the narrow revision seven.

The package's bumps land on these straps, 50 um apart along a strap and
between straps of one rail, and each 16 um bump pad must touch its strap
over its width. In the table, k counts the strap pairs from the west (0 to
7 in the base, 0 to 6 in the narrow revision).

.. list-table::
   :header-rows: 1

   * - Rail
     - Bump centres (um)
     - Bumps, base
     - Bumps, narrow
   * - ``VDD``
     - x = 49.82 + 50k, y = 25 + 50j (j = 0 to 9)
     - 80
     - 70
   * - ``VSS``
     - x = 44.42 + 50k, y = 50 + 50j (j = 0 to 8)
     - 72
     - 63

These are the feed points of sign-off's drop analysis (nine points 2 um
apart along the strap for each bump), in ``signoff/efb_top_power_base.toml``
and ``signoff/efb_top_power_narrow.toml``.

Sign-off computes power on the bench's workload run at the 909 ps period,
at the typical corner (0.7 V), with each partition charged at its own run's
figure. The current below is that power over 0.7 V, and it flows in on
``VDD`` and out on ``VSS``. Power was not computed at the slow or fast
corner.

.. list-table::
   :header-rows: 1

   * - Level
     - Power (mW)
     - Current (mA)
     - Run
   * - ``efb_slice``, each of four
     - 59.5
     - 85
     - ``make signoff`` at d4ffaf9 (release 1.0.3)
   * - ``efb_resolve``
     - 14.0
     - 20
     - as above
   * - ``efb_top`` base, whole block
     - 273.1
     - 390
     - as above
   * - ``efb_top`` narrow, whole block
     - 273.7
     - 391
     - as above

The block's static drop budget is 3% of the supply, counted from the bumps,
so the package must deliver the nominal supply at every bump. The top's
grid takes at most 2.0% of it and each partition's own grid 1.0%.

.. list-table::
   :header-rows: 1

   * - Grid
     - Budget
     - Static drop at sign-off
     - Run
   * - top, base
     - 2.0%
     - 1.73% (VDD), 1.32% (VSS)
     - ``make signoff`` at d4ffaf9 (release 1.0.3)
   * - top, narrow
     - 2.0%
     - 1.73% (VDD), 1.32% (VSS)
     - as above
   * - ``efb_slice``
     - 1.0%
     - 0.51%
     - as above
   * - ``efb_resolve``
     - 1.0%
     - 0.39%
     - as above

Added in series, the worst path from a bump to a cell takes at most 2.24%
(the top's VDD and the slice) of the 3%. Current density and dynamic drop
were not checked.

Halo and routing over the block
-------------------------------

The block's signals use M1 to M7, and M8 and M9 carry its supply mesh over
the whole core and nothing else. The GPU must route no wire over the
block. Its abstract is written as the partitions' are, with every occupied
layer blocked over the whole outline
(``write_abstract_lef -bloat_occupied_layers``).

The block's own cells start 2.16 um inside its edge, while its pins lie on
the edge. The GPU must keep its rows 1.08 um (four rows) clear of the
block on every side. This is the halo that the top keeps round its own
partitions, with which the top's placement and DRC checks passed in both
revisions of the signed-off ``make signoff``.

Scan chains
-----------

All 44 chains shift on the 10 ns tester clock. No chain mixes clock
domains, and none ends on a synchronizer's first stage. The kit's scan flop
has only an inverted output, so every link of a chain inverts the shifted
bit, and the patterns must allow for it.

.. list-table::
   :header-rows: 1

   * - Chains
     - Level
     - Clock
     - Length (flops)
   * - 0 to 7, 8 to 15, 16 to 23, 24 to 31
     - ``u_slice0`` to ``u_slice3``
     - ``core_clk``
     - 981 each
   * - 32 to 37
     - ``u_resolve``
     - ``core_clk``
     - 601 each
   * - 38, 40
     - top
     - ``core_clk``
     - 1,625 each
   * - 39, 41, 42
     - top
     - ``core_clk``
     - 1,626 each
   * - 43
     - top
     - ``fabric_clk``
     - 98

The block has 43,224 scan flops. The shift test (``make -f
tests/scan/scan.mk scan-shift``) traced every chain through the final
netlists of every level and of the flat top of both revisions in the
signed-off ``make signoff``, found the lengths above and shifted 2,282 bits
through each chain with none wrong. The stitching cuts the top's 8,226
scan flops by place into five groups that differ by at most one flop, and
one group for ``fabric_clk``. The longest chain takes 16.3 us to load at
100 MHz.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Contents
     - State
   * - SDC
     - ``constraints/efb_top_func.sdc`` and ``efb_top_shift.sdc``
     - available
   * - pin tables, bump points
     - these notes
     - available
   * - netlist, LEF, Liberty (slow, typical, fast), SPEF, GDS
     - one folder for each level and revision with its ``MANIFEST.txt``,
       written by ``make -f flow/efb_top/top.mk handoff`` from the routed
       layouts
     - release 1.0.3: built from the signed-off ``make signoff`` at commit
       d4ffaf9, and not committed

Known weaknesses
----------------

Both revisions share the synthesized netlist and the partitions, so most of
these apply to both.

- Slack at sign-off is small: setup +19.0 ps and hold +9.3 ps in the
  base, +18.9 ps and +10.0 ps in the narrow revision, over every mode and
  corner (``make signoff`` at d4ffaf9, release 1.0.3, as at release
  1.0.2).
- Skew over every sink of ``core_clk`` is 92.7 ps at the fast corner of
  the base revision in OpenSTA, 7.3 ps inside the bound of 100 ps; the
  slices' own trees spread their registers over 66 ps of it
  (``runs/ahb_fabric_reset.rst``).
- The quad inputs and the banks' inputs carry most of the 54,379 hold
  buffers of the block. A quad input that changes before the block's mean
  clock arrival breaks hold.
- Global routing ends 149 (base) and 114 (narrow) tracks over before
  detailed routing. Detailed routing clears it with no violation.
- Power and drop rest on one workload at the typical corner. Current
  density and dynamic drop were not checked.
- Scan capture (``test_mode`` at 1, ``scan_en`` at 0) has no constraints
  and was not timed. The top's chain lengths are derived, not traced.

Abstract check and acceptance
-----------------------------

Before an abstract is accepted, ``make -f flow/efb_top/top.mk
abstract-check-VARIANT`` checks one revision's hand-off (``make -f
flow/efb_top/top.mk handoff`` builds it), and ``abstract-check-efb_slice``
and ``abstract-check-efb_resolve`` check the partitions' views as the top
reads them. Every part runs, and the target fails if any part fails or
cannot run. ``test-abstract-check`` shows each part failing on a spoiled
copy (16 cases in ``tests/cases/abstract_check/``).

- LEF against the routed DEF and the GDS: the outline, every pin's name,
  direction, layer and shape, an obstruction over the whole outline outside
  the pins (M1 to M6 in a partition, M1 to M9 at the top), and the supply
  straps (M9, 4 um wide on a 50 um pitch at the top, VSS 5.4 um west of
  VDD).
- Liberty against the layout: the level's routed netlist and extraction are
  timed one corner a session, and each input's setup and hold arc and each
  output's early and late clock-to-output arc is compared with the view at
  three breakpoints (0 ps and 40 ps of slew, and the load nearest 10 fF).
  The ports of the Liberty, the LEF and the netlist must agree in direction
  and width.
- Trial integration: a parent session reads the kit, the LEF and the
  Liberty, places the block 10 um inside a parent outline, ties every pin
  to a parent port and times it at the budgets above with propagated clocks.
  It must show no unlinked pin, no unconstrained port and no negative slack.
- Revisions: the narrow abstract keeps the base's north, west and south pins
  in position and layer, and its east pins in order.

The views and the check are timed in the same timer, OpenSTA (sign-off's),
on the same netlist, extraction, libraries and constraints, so a sound view
differs from the layout only by rounding: at most 0.001 ps at releases
1.0.1 and 1.0.2. The tolerance is 1 ps for every arc and either sign. It
was set when the views came from the layout tool's timer and a sound slice
view differed by up to 0.33 ps; it is a fifth of the 5 ps of hold margin that
the top's routed repair keeps, and a tenth of the faults the check is there
to find (a view one repair buffer stale, about 20 ps, or written with the
clock driver, about 25 ps). The difference did not grow with the size of
the arc, so there is no relative term.

Results on the views built from the signed-off ``make signoff`` at commit
d4ffaf9 (release 1.0.3, the same as release 1.0.2's,
``runs/abstract_check.rst``):

.. list-table::
   :header-rows: 1

   * - Level
     - LEF
     - Liberty, three corners
     - Trial, setup / hold at slow, typical, fast (ps)
     - Revisions
   * - ``efb_slice``
     - 25 of 25
     - pass, largest difference 0.001 ps
     - +25.5 / +32.4, +83.6 / +17.7, +113.1 / +9.4
     - not applicable
   * - ``efb_resolve``
     - 25 of 25
     - pass, largest difference 0.001 ps
     - +42.0 / +41.9, +97.8 / +27.2, +125.8 / +16.3
     - not applicable
   * - ``efb_top`` base
     - 29 of 29
     - pass, largest difference 0.001 ps
     - +36.1 / +68.7, +132.0 / +41.8, +173.7 / +25.7
     - 9 of 9
   * - ``efb_top`` narrow
     - 29 of 29
     - pass, largest difference 0.001 ps
     - +34.6 / +68.9, +134.3 / +44.1, +180.3 / +30.3
     - 9 of 9

Every part passes at every level, and no arc of the views is optimistic
beyond the tolerance. Release 1.0's views were written by the layout
tool's timer, which gave no transition to nets held by case analysis and
read other arcs of a conditional AO32 gate than sign-off does; its top
views were optimistic by up to 5.04 ps on the late clock-to-output arcs of
``quad0_ready``, ``quad1_ready``, ``axi_awvalid`` and ``axi_wvalid``, and
these notes then asked the GPU for a margin on them. Release 1.0.1's views
replace them, and no such margin is asked: the figures and the cause of
release 1.0's differences stay in ``runs/abstract_check.rst``.

They cover functional mode only, so the shift mode is not checked here,
and the clock pins' own arcs are not compared.

The abstract is handed over with these results. The GPU's top-level owner
decides its acceptance, and this checklist is what the owner is asked to
go through:

#. Each hand-off folder holds its 11 files and ``MANIFEST.txt``;
   ``sha256sum`` matches the manifest, which names the layout run and the
   commit.
#. ``abstract-check-VARIANT`` ends PASS; every FAIL line is read and
   accepted by port, with its figure, or the view is sent back. At release
   1.0.2 every part passes at every level, so the views' arcs can be used as
   they are, within 1 ps of sign-off's timing of the layout at every
   corner, in functional mode.
#. The block is timed with propagated clocks and with the 5% early and late
   derates on the block instance. With an ideal clock the view's clock
   path drops out of every arc.
#. The port budgets count from the block's mean clock arrival, not from the
   pin. The trial took the middle of the view's clock tree paths, which
   span the arrivals at every sink: 486.9 ps (``core_clk``) and 196.5 ps
   (``fabric_clk``) for the base at the slow corner, 483.7 ps and 188.0 ps
   for the narrow revision.
#. ``core_rst_n`` is bounded by one core period with hold cut, as the
   block's constraints do, and not timed by the view's arcs.
#. The tied AXI4 outputs are constants. Scan shift is timed flat.
#. Where the GPU's router cannot reach a pin under the obstruction, the
   obstructions are cut at the pins first; this was not tried here.
