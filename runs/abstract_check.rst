Hand-off views and the abstract check
=====================================

Release 1.0.3
-------------

The hand-off views and the abstract checks of release 1.0.3 were built
from the layouts of ``make signoff`` at commit d4ffaf9
(``runs/make_signoff.rst``), in the same clean clone and build folder,
after that run ended: ``make -f flow/efb_top/top.mk THREADS=2 handoff-base
handoff-narrow`` by 08:54 UTC, the partitions' ``handoff-efb_slice`` and
``handoff-efb_resolve`` by 09:15 (after their sign-off ran again; their
extraction and views were written again because those layout targets at
d4ffaf9 copied ``final.def`` anew, fixed in 5ff5d15, and every view file
came out the same as before), then ``abstract-check-efb_slice``,
``-efb_resolve``, ``-base`` and ``-narrow`` side by side from 09:16 to
09:24. Every manifest names commit d4ffaf9 with a clean tree. The LEFs'
SHA-256 begin ``bd72021e`` (slice), ``e2837317`` (resolve), ``98b5137e``
(base) and ``8c4ea837`` (narrow), as at releases 1.0 to 1.0.2.

Every part passed at every level, and every PASS line of the four checks
equals release 1.0.2's below (largest Liberty difference 0.001 ps).
``test-abstract-check`` then ran on this hand-off: the unspoiled views
passed all four parts, and each of the 16 spoiled copies failed its part.

Release 1.0.2
-------------

The hand-off views and the abstract checks of release 1.0.2 were built
from the layouts of ``make signoff`` at commit b9cf52d
(``runs/make_signoff.rst``), in the same clean clone and build folder,
after that run ended: ``make -f flow/efb_top/top.mk THREADS=2 handoff``
from 04:57 to 05:06 UTC, then ``abstract-check-efb_slice``, ``-efb_resolve``,
``-base`` and ``-narrow`` side by side until 05:20. Every manifest names
commit b9cf52d with one changed file, ``runs/signoff.csv``, which the
sign-off runs' ``--record`` wrote. The LEFs' SHA-256 begin ``bd72021e``
(slice), ``e2837317`` (resolve), ``98b5137e`` (base) and ``8c4ea837``
(narrow), as at releases 1.0 and 1.0.1.

Every part passed at every level, with the tolerance at 1 ps:

.. list-table::
   :header-rows: 1

   * - Level
     - LEF
     - Liberty, three corners
     - Trial, setup / hold at slow, typical, fast (ps)
     - Revisions
   * - ``efb_slice``
     - 25 of 25
     - pass, largest difference 0.001 ps (4,176 setup and hold, 1,902 late
       and early arcs a corner)
     - +25.45 / +32.41, +83.60 / +17.67, +113.07 / +9.43
     - not applicable
   * - ``efb_resolve``
     - 25 of 25
     - pass, largest difference 0.001 ps (6,606 and 2,418)
     - +42.02 / +41.91, +97.81 / +27.22, +125.80 / +16.30
     - not applicable
   * - ``efb_top`` base
     - 29 of 29
     - pass, largest difference 0.001 ps (7,290 and 2,574)
     - +36.13 / +68.67, +131.97 / +41.81, +173.74 / +25.74
     - 9 of 9
   * - ``efb_top`` narrow
     - 29 of 29
     - pass, largest difference 0.001 ps (7,290 and 2,574)
     - +34.60 / +68.94, +134.30 / +44.10, +180.25 / +30.34
     - 9 of 9

The partitions' figures equal release 1.0.1's, as their layouts do.
``make -f flow/efb_top/top.mk test-abstract-check`` ran afterwards on this
release's hand-off and build (commit 82321c6, whose check scripts equal
b9cf52d's). The unspoiled views passed every part (the slice's LEF 25 of
25 rules, Liberty within 1.0 ps, the trial at the slow corner with 1013 of
1013 ports timed, the revisions 9 of 9 rules), and each of the 16 spoiled
copies failed its part, for example::

   lef_pin_missing.sed: FAIL pins: 1017 in the LEF, 1018 in the DEF, not in the LEF: rb_start
   lib_arc_shifted.py: FAIL slow: quad_credit late +5.00 ps (pessimistic), 3 of its points beyond the tolerance
   revisions_west_layer.py: FAIL west: 179 pins, 1 moved or on another layer: ahb_haddr[0] west M4 ... in the base, west M6 ... in the narrow revision
   trial_pin_missing.py: FAIL slow: unlinked pins 2

Release 1.0.1
-------------

The hand-off views and the abstract checks of release 1.0.1 were built
from the layouts of ``make signoff`` at commit 91908f7
(``runs/make_signoff.rst``), in the same clean checkout and build folder:
``make -f flow/efb_top/top.mk THREADS=2 handoff-efb_slice
handoff-efb_resolve``, ``abstract-check-efb_resolve`` and
``-efb_slice`` from 16:10 to 16:19 UTC, once the partitions had signed off;
``handoff-base`` and ``handoff-narrow`` from 16:27 to 16:36, once the tops'
sign-off runs had written their extraction; ``abstract-check-base`` and
``-narrow`` from 16:43 to 16:56, while the tops' DRC ran. Every manifest
names commit 91908f7 with a clean tree. Every Liberty view is OpenSTA's,
one session a corner, on the level's final netlist and sign-off's
extraction of its layout; the LEFs are the router's, and their SHA-256
begin ``bd72021e`` (slice), ``e2837317`` (resolve), ``98b5137e`` (base)
and ``8c4ea837`` (narrow), as at release 1.0.

Every part passed at every level, with the tolerance at 1 ps:

.. list-table::
   :header-rows: 1

   * - Level
     - LEF
     - Liberty, three corners
     - Trial, setup / hold at slow, typical, fast (ps)
     - Revisions
   * - ``efb_slice``
     - 25 of 25
     - pass, largest difference 0.001 ps (4,176 setup and hold, 1,902 late
       and early arcs a corner)
     - +25.45 / +32.41, +83.60 / +17.67, +113.07 / +9.43
     - not applicable
   * - ``efb_resolve``
     - 25 of 25
     - pass, largest difference 0.001 ps (6,606 and 2,418)
     - +42.02 / +41.91, +97.81 / +27.22, +125.80 / +16.30
     - not applicable
   * - ``efb_top`` base
     - 29 of 29
     - pass, largest difference 0.001 ps (7,290 and 2,574)
     - +40.25 / +68.16, +122.35 / +47.70, +163.30 / +24.51
     - 9 of 9
   * - ``efb_top`` narrow
     - 29 of 29
     - pass, largest difference 0.001 ps (7,290 and 2,574)
     - +35.45 / +54.56, +133.04 / +30.17, +174.71 / +19.67
     - 9 of 9

No optimistic arc remains: the four reset-gated outputs that release 1.0's
views gave up to 5.04 ps early (``quad0_ready``, ``quad1_ready``,
``axi_awvalid``, ``axi_wvalid``) are now timed in the sign-off timer, as
the check times them. ``core_rst_n`` is not compared: its paths end on a
``set_max_delay`` bound, and the view carries that one arc.

The trial takes each clock's mean arrival from the middle of the view's
clock tree paths, which the tops' views now take from the arrivals at
every sink, the partitions' own tree paths added:

.. list-table::
   :header-rows: 1

   * - Level
     - ``core_clk`` tree paths, slow corner (ps)
     - Mean taken at slow, typical, fast (ps)
   * - ``efb_slice``
     - the frame's own
     - 265.1, 192.4, 149.9
   * - ``efb_resolve``
     - the frame's own
     - 173.9, 123.4, 94.8
   * - ``efb_top`` base
     - 427.0 to 546.9 (rise)
     - 486.9, 385.2, 332.0 (``fabric_clk`` 196.5, 163.8, 146.8)
   * - ``efb_top`` narrow
     - 418.9 to 548.5 (rise)
     - 483.7, 378.1, 324.5 (``fabric_clk`` 188.0, 153.7, 136.8)

The narrow revision's trial gives the same figures as the trial of run 52's
narrow layout below.

``make -f flow/efb_top/top.mk test-abstract-check`` then ran on these views
(17:28 UTC, 40 s) and passed: every part passed the views as they
are, and each of the 16 cases in ``tests/cases/abstract_check/`` failed its
part (Check of the check, below).

Release 1.0
-----------

The hand-off views and the abstract checks below were built from the
layouts of the signed-off ``make signoff`` at commit b9dee46
(``runs/make_signoff.rst``), in the same clean checkout and build folder,
while the tops' sign-off ran: ``make -f flow/efb_top/top.mk THREADS=4
handoff``, then ``abstract-check-narrow``, ``-base``, ``-efb_slice`` and
``-efb_resolve`` one after another at ``THREADS=1`` (819, 836, 615 and
296 s), then ``test-abstract-check`` (78 s). Every manifest names commit
b9dee46 with a clean tree. The layouts are those of ``slice_final_05``,
``resolve_final_06`` and ``top_*_final_40`` (the same final DEFs), and
the LEFs' SHA-256 begin ``bd72021e`` (slice), ``e2837317`` (resolve),
``98b5137e`` (base) and ``8c4ea837`` (narrow), as in the earlier check of
run 39.

Every level passes the LEF, trial and revision parts. The Liberty part
passes on the slice and fails on the resolve and both tops.

.. list-table::
   :header-rows: 1

   * - Level
     - LEF
     - Liberty, slow corner
     - Trial, setup / hold WNS at slow, typical, fast (ps)
     - Revisions
   * - ``efb_slice``
     - 25 of 25 rules
     - PASS, largest difference 0.33 ps
     - +25.2 / +35.0, +88.7 / +19.9, +117.5 / +11.4
     - no revisions
   * - ``efb_resolve``
     - 25 of 25 rules
     - FAIL, 3 arcs, all pessimistic (``axi_wready`` up to 5.56 ps)
     - +40.6 / +41.4, +94.4 / +26.8, +123.2 / +16.5
     - no revisions
   * - ``efb_top`` base
     - 29 of 29 rules
     - FAIL, 97 arcs: 93 pessimistic (up to 20.7 ps), 4 optimistic (up to 5.04 ps)
     - +58.8 / +56.7, +146.4 / +32.9, +186.2 / +20.3
     - 9 of 9 rules
   * - ``efb_top`` narrow
     - 29 of 29 rules
     - FAIL, 99 arcs: 95 pessimistic (up to 21.5 ps), 4 optimistic (up to 4.06 ps)
     - +57.5 / +47.7, +150.0 / +24.7, +195.8 / +14.7
     - 9 of 9 rules

LEF
---

The outline, every pin's name, direction, layer and shape, and the supply
straps agree between each abstract, its routed DEF and its GDS. The
obstruction covers the whole outline on M1 to M6 (partitions) and M1 to M9
(top) outside the pins, and most pins as well:

.. code-block:: text

   efb_slice  PASS obstruction M5: 0.0000 um2 of the outline open outside the pins, 2.0483 um2 over the pins
   efb_slice  PASS obstruction M6: 0.0000 um2 of the outline open outside the pins, 3352.6068 um2 over the pins
   base       PASS obstruction M9: 0.0000 um2 of the outline open outside the pins, 30794.1120 um2 over the pins
   narrow     PASS obstruction M9: 0.0000 um2 of the outline open outside the pins, 26944.8480 um2 over the pins

The GDS names a pin shape by its net, so ``scan_out[0]`` of the slice is
found as ``scan_out_net_0``, with its label under the pin's own name. The
supply straps are M6 in the partitions (0.288 um on a 5.4 um pitch a rail)
and M9 at the top (4 um on a 50 um pitch, VSS 5.4 um west of VDD, eight
pairs in the base and seven in the narrow revision).

Liberty
-------

The slice's views match its layout at every corner within 0.33 ps, over
4,176 input and 1,902 output arcs a corner. The resolve's differ only on
the AXI4 ready inputs, and on the safe side:

.. code-block:: text

   FAIL slow: axi_wready hold +5.56 ps (pessimistic), 3 of its points beyond the tolerance, largest fall at zero: view 129.28 ps, layout 123.72 ps
   FAIL slow: axi_wready setup +4.14 ps (pessimistic), 6 of its points beyond the tolerance, largest fall at zero: view -4.57 ps, layout -8.71 ps
   FAIL slow: axi_awready hold +1.06 ps (pessimistic), 3 of its points beyond the tolerance, largest fall at zero: view 92.72 ps, layout 91.66 ps

At the top, the views are pessimistic on the AHB-Lite inputs (up to
20.7 ps of hold in the base and 21.5 ps in the narrow revision, 16.7 ps of
setup), on ``fabric_rst_n`` (10.2 ps of setup), on ``quad0_data[551:558]``
(up to 7.8 ps), on ``axi_awready``, ``axi_wready``, ``rast_ready`` and
``quad0_valid`` (4.5 to 7.9 ps) and on the scan outputs (1.0 to 1.4 ps).
They are optimistic on four late clock-to-output arcs, each an output that
a reset synchronizer gates:

.. code-block:: text

   base    FAIL slow: quad0_ready late -5.04 ps (optimistic), largest rise at slew: view 796.42 ps, layout 801.46 ps
   base    FAIL slow: axi_wvalid late -4.40 ps (optimistic), largest rise at load: view 749.43 ps, layout 753.83 ps
   base    FAIL slow: axi_awvalid late -3.61 ps (optimistic), largest rise at load: view 741.85 ps, layout 745.46 ps
   base    FAIL slow: quad1_ready late -2.26 ps (optimistic), largest rise at zero: view 801.86 ps, layout 804.12 ps
   narrow  FAIL slow: axi_awvalid late -4.06 ps (optimistic), largest rise at load: view 750.64 ps, layout 754.70 ps
   narrow  FAIL slow: axi_wvalid late -2.33 ps (optimistic), largest rise at load: view 752.93 ps, layout 755.26 ps
   narrow  FAIL slow: quad1_ready late -1.25 ps (optimistic), largest fall at slew: view 804.95 ps, layout 806.20 ps
   narrow  FAIL slow: quad0_ready late -1.03 ps (optimistic), largest fall at load: view 812.84 ps, layout 813.87 ps

At the typical and fast corners the optimistic arcs are the same ports, up
to 2.35 and 1.58 ps. All early clock-to-output arcs are within 0.37 ps.
``core_rst_n`` is not compared at the top, because its paths end on the
``set_max_delay`` bound of the constraints, which a view cannot carry.

The ports of the Liberty, the LEF and the netlist agree in name,
direction and bus width at every level (1,016 in the slice, 1,523 in the
resolve, 1,712 at the top).

Cause of the differences
~~~~~~~~~~~~~~~~~~~~~~~~

The views are written by the router's timer (``flow/efb_top/views.tcl``),
and the check times the layout in OpenSTA, the timer that sign-off uses.
Both read the same netlist, extraction, libraries and constraints, and the
differences are the two timers' own. Two mechanisms were found, with
``make -f flow/efb_top/top.mk held-slews-VARIANT`` (``flow/abstract/held_slews.tcl``),
which reads the worst late path to six reset-gated outputs and the early
path from three AHB-Lite data inputs in both timers, with the
constraints' case analysis and without it. It ran at commit df78a95 on the
same layouts (``BUILD`` set to the signed-off build), at the slow corner:

.. list-table:: Late arrival at the output, or early arrival at the register, in ps (slow corner)
   :header-rows: 1

   * - Port
     - Revision
     - OpenSTA
     - Router, with case analysis
     - Router, without it
   * - ``quad0_ready``
     - base
     - 831.90
     - 825.88
     - 832.03
   * - ``quad1_ready``
     - base
     - 844.32
     - 841.17
     - 844.46
   * - ``axi_awvalid``
     - base
     - 767.18
     - 763.68
     - 767.21
   * - ``axi_wvalid``
     - base
     - 776.98
     - 773.62
     - 777.00
   * - ``axi_awvalid``
     - narrow
     - 776.99
     - 773.88
     - 776.99
   * - ``ahb_hwdata[2]`` (early)
     - base
     - 181.14
     - 164.09
     - 164.09
   * - ``ahb_hwdata[2]`` (early)
     - narrow
     - 154.38
     - 133.22
     - 133.22

OpenSTA gave the same figures with and without case analysis.

- Nets held by case analysis. The router's timer gives the driver of a net
  that case analysis holds no transition, while OpenSTA propagates its
  slew as on any other net. Each reset-gated output passes a NAND2 whose
  other input is the ``test_mode`` tree (the reset bypass; traced back to
  the ``test_mode`` port in run 39's base). At ``_25500_/A``, on the way to
  ``quad0_ready`` in the base, OpenSTA read 112.1 ps of slew, the router
  4.1 ps with the case analysis and 112.2 ps without it. OpenSTA then
  takes the larger output slew of the NAND2's two arcs, and the next
  stages are slower. Without the case analysis the two timers agree within
  0.2 ps on every output above; with it the router is 3 to 6 ps faster,
  which is the view's optimistic difference. The physical gate sees no
  edge on its held input, so OpenSTA's reading is the pessimistic one, and
  it is sign-off's.
- Cells with conditional arcs. The AHB-Lite write data reach their
  registers through an AO32x1 gate, whose Liberty has three conditional
  ``A2`` to ``Y`` arcs and a default one. At the same input slew
  (154.4 ps) and load (0.54 fF), OpenSTA read 61.48 ps for the early fall
  through it and the router's timer 40.33 ps, in the narrow revision. The
  two timers take different arcs of the cell; which arc each chose was not
  traced. The view's hold arcs are then larger than OpenSTA's (pessimistic
  by up to 21.5 ps), and its setup arcs larger too (up to 16.7 ps). Case
  analysis plays no part here.

On the resolve, a probe ran the check's own arc script in the router's
timer (an uncommitted copy of ``flow/abstract/arcs.tcl``, with a zero
input delay in place of OpenSTA's default arrival clock, which the router's
timer lacks), on ``resolve_final_06`` at the slow corner. It brought
``axi_wready`` within 0.01 ps of the view, but put seven setup arcs of
``tile_index[*]`` up to 2.42 ps on the optimistic side at 40 ps of input
slew, where OpenSTA agreed with the view. So the resolve's difference is a
timer difference as well, and the writer of the view adds a small one of
its own at large input slews; which of the two mechanisms acts on
``axi_wready`` was not traced.

The tolerance is not widened for either mechanism. The Liberty part stays
failed, and the optimistic arcs are listed for the owner with their
figures (integration notes, known weaknesses and checklist).

Views from OpenSTA, on release 1.0's partitions
-----------------------------------------------

From commit e40ed66 every Liberty view is OpenSTA's. One session a corner
(``flow/efb_top/timing_views.tcl``) reads the level's final netlist and the
extraction that sign-off makes of its layout (``signoff run ... --only
parasitics``), the corner's libraries, and the functional constraints
without port delays, drivers, loads, input slews and uncertainty.
``write_timing_model`` gives the frame: pins, buses, capacitances, output
transitions, the clock pins' tree paths and the arcs of ports bounded by
``set_max_delay``. It writes one late arc an output, indexed by load only,
and scalar checks, and its cell area lacks its semicolon, so the session
times each port on a grid (clock slew 0, 20, 40 and 80 ps; data slew the
same; 0 to 80 fF outside each output): setup and hold with the level's
derates, late and early clock to output without them, and
``scripts/liberty_views.py`` writes them into the frame's tables, the early
arc marked by ``sdf_cond``. On the partitions of release 1.0 (the layouts
of ``slice_final_05`` and ``resolve_final_06``, with sign-off's extraction
of that run), each corner took 3 minutes (resolve) and 7 (slice).

``abstract-check-efb_slice`` and ``abstract-check-efb_resolve`` passed every
part on these views:

.. list-table::
   :header-rows: 1

   * - Level
     - LEF
     - Liberty, three corners
     - Trial, setup / hold at slow, typical, fast (ps)
   * - ``efb_slice``
     - 25 of 25
     - pass, largest difference 0.001 ps
     - +25.5 / +32.4, +83.6 / +17.7, +113.1 / +9.4
   * - ``efb_resolve``
     - 25 of 25
     - pass, largest difference 0.001 ps (the router's view failed on
       ``axi_wready`` and ``axi_awready``)
     - +42.0 / +41.9, +97.8 / +27.2, +125.8 / +16.3

The check times the layout at three of the grid's breakpoints in OpenSTA,
as the view was timed, so its Liberty part now shows that the view holds
the layout's timing where it was written (every arc present, related to its
clock, in the right table and corner) rather than comparing two timers; it
still fails a stale view or one written with a clock driver, and
``test-abstract-check`` failed every spoiled case of the slice's view
(``lib_arc_shifted.py`` was made to find a table whose indexes come before
its values). Between breakpoints the view interpolates. The tops' views
from OpenSTA take their extraction from the tops' sign-off runs, and were
not checked on a release; on the layouts of run 52 they were checked as
below.

Tops' views from OpenSTA, on run 52
-----------------------------------

``make -f flow/efb_top/top.mk handoff-base handoff-narrow`` wrote the tops'
views on the layouts of run 52 (``runs/efb_top_clock_corners.rst``), each
on the extraction of a ``signoff run signoff/efb_top.toml --only
slack,clocks,electrical,parasitics`` of that layout, 8 to 9 minutes a
corner with the three corners side by side. ``abstract-check-base`` and
``abstract-check-narrow`` then gave, in both revisions:

- LEF: pass, 29 of 29 rules. Revisions: pass, 9 of 9 rules.
- Liberty: pass at every corner, largest difference 0.001 ps over 7,290
  setup and hold and 2,574 late and early arcs a corner (the router's views
  of release 1.0 had failed on 97 and 99 arcs).
- Trial integration: **fail** at every corner, by up to 180 ps of setup
  and 167 ps of hold at the slow corner of the base. The trial takes the
  block's mean clock arrival from the middle of the view's clock tree paths
  and times the ports' budgets from there. OpenSTA's frame gives
  ``core_clk`` a tree path of 215.7 to 231.2 ps at the slow corner (base),
  which ends at the partitions' clock pins, where the block's registers
  see the clock 430 to 580 ps after its pin; the trial took 223.4 ps as the
  mean where the router's view of release 1.0 gave 478.0 ps.

The views' clock tree paths must be taken from the sinks' arrivals, with
each partition's own tree path from its view added, before release 1.0.1's
hand-off. The partitions' frames, whose sinks are their registers and
SRAMs, give tree paths that the partitions' trials accept.

Since then ``timing_views.tcl`` writes each clock's early and late arrival
at every sink (the top's registers and the partitions' clock pins) into
``LEVEL_CORNER.tree.tsv``, and ``scripts/liberty_views.py merge --tree``
adds each partition's own tree paths from its view and puts the least
early and the greatest late arrival, rise and fall, into the frame's
clock pins. At a level with no block that has tree paths of its own (the
partitions, whose SRAM views have none) the frame's paths stand. Written
again this way on run 52's narrow layout (the same extraction and netlist
as above), the top's ``core_clk`` tree paths are 418.9 to 548.5 ps at the
slow corner, 320.9 to 435.3 at the typical and 262.6 to 386.5 at the fast
(rise), and the trial integration passes at every corner:

========  ==============  ==================  ==========  =========
Corner    Mean insertion  Ports timed         Setup WNS   Hold WNS
========  ==============  ==================  ==========  =========
slow      483.7 ps        1,645 of 1,645      +35.45 ps   +54.56 ps
typical   378.1 ps        1,645 of 1,645      +133.04 ps  +30.17 ps
fast      324.5 ps        1,645 of 1,645      +174.71 ps  +19.67 ps
========  ==============  ==================  ==========  =========

This was a trial of the new views on run 52 only (narrow, the trial part
alone); the full check runs on release 1.0.1's hand-off.

Trial integration
-----------------

Each parent links the abstract with no unlinked pin, ``check_setup`` and
``report_checks -unconstrained`` show nothing, and every port that the
view gives an arc reaches a check (1,013 in the slice, 1,504 in the
resolve, 1,645 at the top). The slacks above are at the specification's
budgets, counted from the middle of the view's clock tree paths, which the
parent takes as the mean clock arrival.

Check of the check
------------------

``make -f flow/efb_top/top.mk test-abstract-check`` passed on these views:
every part passed the views as they are, and each of the 16 cases in
``tests/cases/abstract_check/`` failed its part, for example:

.. code-block:: text

   revisions_north_moved.py: FAIL north: 1124 pins, 1 moved or on another layer: quad0_data[0] north M5 (2.304 485.376 2.328 485.46) in the base, north M5 (2.4 485.376 2.424 485.46) in the narrow revision
   revisions_west_layer.py: FAIL west: 179 pins, 1 moved or on another layer: ahb_haddr[0] west M4 (0 218.88 0.084 218.904) in the base, west M6 (0 218.88 0.084 218.904) in the narrow revision
   trial_arcs_removed.py: FAIL slow: timed ports 1012 of 1013
   trial_pin_missing.py: FAIL slow: unlinked pins 2

Not run or not checked
----------------------

- The views are written in functional mode only, so the Liberty part and
  the trial time nothing in scan shift.
- The clock pins' own arcs (clock tree paths, minimum period and pulse
  width) are not compared with the layout.
- The trial does not judge the block's mean clock arrival; it takes the
  middle of the view's clock tree paths, which is not the mean of sign-off.
- No router other than ours was tried on the abstracts, so whether the
  obstruction over the pins blocks another router's access is not known.
- Which conditional arc each timer takes was not traced, and the
  held-slews probe covers the six outputs and three inputs named above,
  not every differing arc.
