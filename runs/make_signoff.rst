The signed-off runs
===================

Release 1.0.3
-------------

``make signoff`` ran from a clean clone of commit d4ffaf9, with
``build/`` an empty link under ``/var/cache``, from 07:18 to 08:45 UTC on
2026-12-23 (1 h 27 min, 15 cores), and make ended with status 0. It gave
``SIGNOFF PASS`` at every level and in both revisions, and every own check
passed. This is release 1.0.3. It adds the core-reset sweep to the bench,
the overflow report and the build by content to release 1.0.2, and no
design, constraint or layout script.

Every level's final DEF and final netlist equal release 1.0.2's byte for
byte (``sha256sum`` against that run's build); the GDS files differ only in
their date records. Every figure of the four sign-off runs equals release
1.0.2's but the bench's run time (``rtl_simulation_s`` 7.6 s in the base
against 2.8 s, for the core-reset sweep), and so do the flat check's
reports, the IR budget, the cell counts and the overflow (149 and 114
tracks).

The clone had no path to the locked limits when the partitions' runs
started, so their lock check had nothing to judge (27 checks passed). Both
partitions' whole sign-off ran again from the same build once it had,
from 08:50 to 09:13, and passed 28 checks each; their layout targets redid
no stage. The runs' own end times were not kept. The tops'
runs checked the lock.

.. list-table::
   :header-rows: 1

   * - Phase
     - Threads
     - Ended (UTC)
   * - Both partitions to GDS, their extraction
     - 8 and 6; 4 cores each
     - 07:20
   * - Both tops to GDS, through the routed ECO
     - 4 each
     - 07:32
   * - Sign-off of ``efb_resolve`` and ``efb_slice``
     - 3 and 4 cores
     - before 07:42, both
   * - Sign-off of both tops
     - 7 cores each
     - 08:36 (narrow) and 08:39 (base)
   * - Flat timing and clock in OpenSTA, IR budget over the levels
     - 3 sessions
     - 08:45

.. code-block:: text

   SIGNOFF PASS efb_resolve: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS efb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS efb_top-narrow: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS efb_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   efb_top-base with efb_slice: 2.24% of 3.0%
   IR SHARE PASSED
   FLAT TIMING PASSED                                              (base and narrow)

Release 1.0.2
-------------

``make signoff`` ran from a clean clone of commit b9cf52d, with
``build/`` an empty link under ``/var/cache``, from 03:14 to 04:56 UTC on
2026-12-23 (1 h 41 min, 15 cores). It gave ``SIGNOFF PASS`` at every level
and in both revisions, and every own check passed (make ended with status
0 under ``-k``). This is release 1.0.2. It carries the AHB-Lite crossing's
mend and the spaced clock trunk (``runs/ahb_fabric_reset.rst``). The
partitions' layouts and their sign-off figures equal release 1.0.1's.

An earlier ``make signoff`` at a27dc77, in a working build, passed sign-off
at every level and revision and failed the flat check on 100.2 ps of skew
at the base's fast corner; b9cf52d spaces the clock trunk, and changes no
other input.

.. list-table::
   :header-rows: 1

   * - Phase
     - Threads
     - Ended (UTC)
   * - Both partitions to GDS
     - 8 and 6
     - 03:16
   * - Sign-off's extraction of each partition (``--only parasitics``)
     - 4 cores each
     - 03:17 (resolve) and 03:19 (slice)
   * - Both tops to GDS, through the routed ECO
     - 4 each
     - 03:29 (base and narrow)
   * - Sign-off of ``efb_resolve`` and ``efb_slice``
     - 3 and 4 cores
     - 03:32 and 03:38
   * - Sign-off of both tops
     - 7 cores each
     - 04:47 (narrow) and 04:49 (base)
   * - Flat timing and clock in OpenSTA, IR budget over the levels
     - 3 sessions
     - 04:56

The hand-off views, the abstract checks and the layout picture were built
from the same build folder after the run (``runs/abstract_check.rst``).
The router's flat sessions for comparison ran afterwards on the same build
folder and passed every bound, within 0.6 ps of OpenSTA in func mode
(``runs/flat_timing_opensta.rst``).

.. code-block:: text

   SIGNOFF PASS efb_resolve: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS efb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed, 4143 s
           note: the deck ran on 392 of the die's 1960 windows; --seed draws others
           note: 275214 markers lie in 15 rules that stock blocks break too, and are not judged
   figures: ... power_mw=273.69 period_ns=0.909 setup_slack_ns=0.018874 hold_slack_ns=0.009992 ... exceptions=27 excepted_endpoints=4034
   SIGNOFF PASS efb_top-narrow: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  drc          3 of 3 items passed, 4239 s
           note: the deck ran on 422 of the die's 2107 windows; --seed draws others
           note: 286548 markers lie in 15 rules that stock blocks break too, and are not judged
   figures: ... power_mw=273.11 period_ns=0.909 setup_slack_ns=0.019049 hold_slack_ns=0.009331 ... exceptions=27 excepted_endpoints=4034
   SIGNOFF PASS efb_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   efb_top-base with efb_slice: 2.24% of 3.0%
   IR SHARE PASSED
   corner   mode    setup WNS   setup TNS  hold WNS  insertion    skew   sinks
   slow     func         19.0         0.0      23.4      574.8    83.2   43174
   typical  func         95.4         0.0      14.2      453.4    84.6   43174
   fast     func        134.0         0.0       7.5      394.0    92.7   43174
   FLAT TIMING PASSED                                              (base)
   slow     func         18.9         0.0      23.4      578.0    91.0   43174
   typical  func        105.2         0.0      14.2      456.0    87.6   43174
   fast     func        145.0         0.0       7.5      390.5    89.8   43174
   FLAT TIMING PASSED                                              (narrow)

Release 1.0.1
-------------

``make signoff`` ran from a clean clone of commit 91908f7, with
``build/`` an empty link under ``/var/cache``, from 15:38 to 17:13 UTC on
2026-12-22 (1 h 35 min, 15 cores). It gave ``SIGNOFF PASS`` at every level
and in both revisions, and every own check passed (make ended with status
0 under ``-k``). This is release 1.0.1.

Two earlier starts at commit 7e3d9fb did not finish. The first was cut off
when its machine was shut down. The second reached the tops' sign-off and
had already failed two own checks, so it was stopped at 15:36: the cell
count found 16 (base) and 31 (narrow) cells of no known class, the clock
rebalance's delay buffers (``clkbuf_delay_bN``) and the long-wire ECO's
buffers (``long_wireN``), and the check that the partitions' views were
timed on the sign-off runs' extraction found no extraction to compare,
because make had deleted it as an intermediate file once the views were
written. Commits 70356ae and 91908f7 mend the two checks and change no
layout input.

.. list-table::
   :header-rows: 1

   * - Phase
     - Threads
     - Ended (UTC)
   * - Both partitions to GDS
     - 8 and 6
     - 15:40
   * - Sign-off's extraction of each partition (``--only parasitics``)
     - 4 cores each
     - 15:41 (resolve) and 15:43 (slice)
   * - The partitions' OpenSTA views, three sessions each, and the top's
       synthesis
     - 1 a session
     - 15:47
   * - Both tops to GDS, through the routed ECO
     - 4 each
     - 15:52 (base and narrow)
   * - Own checks: floorplans, pins, bumps, scan shift, four-state reset,
       cell classes
     - 1 to 3
     - 15:53
   * - Sign-off of ``efb_resolve`` and ``efb_slice``
     - 3 and 4 cores
     - 15:54 and 16:00
   * - Sign-off of both tops
     - 7 cores each
     - 17:02 (narrow) and 17:05 (base)
   * - Flat timing and clock in OpenSTA, IR budget over the levels
     - 3 sessions
     - 17:10 (narrow) and 17:13 (base)

The hand-off views, the abstract checks, the router's flat sessions for
comparison and the layout picture were built from the same build folder
while and after the tops' sign-off ran (``runs/abstract_check.rst``,
``runs/flat_timing_opensta.rst``).

Sign-off
~~~~~~~~

.. code-block:: text

   SIGNOFF PASS efb_resolve: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS efb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  slack        33 of 33 items passed, 451 s
           note: timed by the project's Liberty views as given, not flat: efb_slice, efb_resolve
   PASS  lvs          7 of 7 items passed, 1295 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  drc          3 of 3 items passed, 3746 s
           note: the deck ran on 392 of the die's 1960 windows; --seed draws others
           note: 270079 markers lie in 16 rules that stock blocks break too, and are not judged
   SIGNOFF PASS efb_top-narrow: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  drc          3 of 3 items passed, 3915 s
           note: the deck ran on 422 of the die's 2107 windows; --seed draws others
           note: 289199 markers lie in 15 rules that stock blocks break too, and are not judged
   SIGNOFF PASS efb_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures went to ``runs/signoff.csv`` (``--record``). The partitions'
figures equal release 1.0's; the flow since then changed only the top's.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, hold (ps)
     - Static drop
     - Power (mW)
     - Cells placed
   * - ``efb_slice``
     - +15.8, +7.1
     - 0.51%
     - 59.5
     - 43,838
   * - ``efb_resolve``
     - +19.9, +6.0
     - 0.39%
     - 14.0
     - 17,660
   * - ``efb_top`` base
     - +16.2, +10.0
     - 1.73% (VDD), 1.32% (VSS)
     - 273.3
     - 54,581
   * - ``efb_top`` narrow
     - +20.4, +7.9
     - 1.73% (VDD), 1.32% (VSS)
     - 273.4
     - 53,755

Slack is the worst over both modes and every corner. Cells are counted
without taps and fill by ``make cell-classes``. Coverage at the top is
99.2% of lines and branches, and every mutant was killed.

Own checks
~~~~~~~~~~

.. code-block:: text

   check_floorplan: efb_resolve: PASS
   check_floorplan: efb_slice: PASS
   check_top_floorplan: narrow: PASS
   check_top_floorplan: base: PASS
   PASS: no pin moved on the north, west and south edges, east pins in order (1124 north, 179 west, 343 south, 66 east)
   PASS scan-shift-efb_resolve
   PASS scan-shift-efb_slice
   PASS scan-shift-top-base
   PASS scan-shift-top-narrow
   PASS scan-shift-fault: the trace and the shift failed on chain 0
   PASS xcheck-top-narrow
   PASS xcheck-top-base
   PASS xcheck-netlist-fault: the check failed on axi_awvalid
   cell_classes: PASS: 17,660 cells placed and routed, SLVT 5.3%
   cell_classes: PASS: 43,838 cells placed and routed, SLVT 7.3%
   cell_classes: PASS: 54,581 cells placed and routed, SLVT 8.6%
   cell_classes: PASS: 53,755 cells placed and routed, SLVT 6.7%
   efb_resolve: the views' extraction equals the sign-off run's at SS, TT and FF
   efb_slice: the views' extraction equals the sign-off run's at SS, TT and FF
   efb_top-base with efb_slice: 2.24% of 3.0%
   efb_top-narrow with efb_slice: 2.24% of 3.0%
   IR SHARE PASSED
   FLAT TIMING PASSED
   FLAT TIMING PASSED

Flat, in OpenSTA on each level's sign-off extraction, over every sink of
``core_clk`` (43,174: the flops and the 34 SRAM clock pins), functional
mode, in ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - Base: setup, hold
     - Base: insertion, skew
     - Narrow: setup, hold
     - Narrow: insertion, skew
   * - slow
     - +16.2, +23.4
     - 576.7, 81.2
     - +20.4, +23.4
     - 578.6, 89.1
   * - typical
     - +84.5, +14.2
     - 454.4, 82.4
     - +100.8, +14.2
     - 456.4, 89.4
   * - fast
     - +120.5, +7.5
     - 402.1, 98.3
     - +136.4, +7.5
     - 391.3, 92.2

Shift mode passed at every corner too, with at least +7.9 ps of hold and
+285.4 ps of setup; it times the 9,574 sinks that no clock gate drives.

Global routing ended 151 (base) and 112 (narrow) tracks over before
detailed routing (``5_1_grt.log``), which cleared both; the slice had 46
and the resolve 15, as at release 1.0. The item stays pending
(``own:route_overflow``), so ``signoff run --release`` was not run.

Release 1.0
-----------

``make signoff`` ran once from a clean clone of commit b9dee46, with
``build/`` an empty link under ``/var/cache``, from 19:41 to 22:49 UTC on
2026-12-21 (3 h 8 min, 15 cores). It gave ``SIGNOFF PASS`` at every level
and in both revisions, and every own check passed. This is release 1.0.

A first start at commit ad09422 stopped within a minute: built from an
empty folder, the stock makefile found no rule for the SDC of the first
floorplan step, which every earlier build had kept from a previous run.
Commit b9dee46 builds that step, and the top's first global-route step,
on their own before the stage targets, and changes nothing else.

The run rebuilt every level from the committed files. Its final DEFs have
the same checksums as those of ``slice_final_05``, ``resolve_final_06``
and ``top_*_final_40``, so the layouts are those runs'. The flow repeats
exactly at pinned thread counts.

.. list-table::
   :header-rows: 1

   * - Phase
     - Threads
     - Ended (UTC)
   * - Both partitions to GDS
     - 8 and 6
     - 19:44
   * - The partitions' views and the top's synthesis
     - 4
     - 19:45
   * - Both tops to GDS, through the routed ECO
     - 4 each
     - 19:58 and 20:00
   * - Own checks: floorplans, pins, bumps, flat timing and clock, scan
       shift, four-state reset, cell classes
     - 1 to 3
     - 20:04
   * - Sign-off of ``efb_resolve`` and ``efb_slice``
     - 3 and 4 cores
     - 20:13 and 20:25
   * - Sign-off of both tops
     - 7 cores each
     - 22:45 (narrow) and 22:49 (base)
   * - IR budget over the levels
     - 1
     - 22:49

Sign-off
~~~~~~~~

.. code-block:: text

   SIGNOFF PASS efb_resolve: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS efb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   efb_top-narrow  PASS  clocks     16 of 16 items passed, 2646 s
   efb_top-narrow  PASS  lvs        7 of 7 items passed, 2709 s
   efb_top-narrow  PASS  drc        3 of 3 items passed, 8394 s
           note: the deck ran on 392 of the die's 1960 windows; 272654 markers lie in 15 rules that stock blocks break too, and are not judged
   SIGNOFF PASS efb_top-narrow: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   efb_top-base    PASS  clocks     16 of 16 items passed, 1933 s
   efb_top-base    PASS  ir         2 of 2 items passed, 1938 s
           1.7286 % (at most 2), 12.1 mV at u_resolve (198.069, 215.817)
           1.3211 % (at most 2), 9.25 mV at u_slice2 (97.119, 97.767)
   efb_top-base    PASS  lvs        7 of 7 items passed, 2749 s
   efb_top-base    PASS  drc        3 of 3 items passed, 8664 s
           note: the deck ran on 422 of the die's 2107 windows; 284313 markers lie in 15 rules that stock blocks break too, and are not judged
   efb_top-base    PASS  levels     2 of 2 items passed, 0 s
   SIGNOFF PASS efb_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures went to ``runs/signoff.csv`` (``--record``). The partitions'
figures equal those already recorded, since their layouts did not change.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, hold (ps)
     - Static drop
     - Power (mW)
     - Cells placed
     - Tree latency, skew (ps)
   * - ``efb_slice``
     - +15.8, +7.1
     - 0.51%
     - 59.5
     - 43,830
     - 272, 66
   * - ``efb_resolve``
     - +19.9, +6.0
     - 0.39%
     - 14.0
     - 17,658
     - 209, 23
   * - ``efb_top`` base
     - +19.4, +9.8
     - 1.73% (VDD), 1.32% (VSS)
     - 274.4
     - 57,203
     - 498, 76
   * - ``efb_top`` narrow
     - +27.7, +7.8
     - 1.73% (VDD), 1.32% (VSS)
     - 273.8
     - 53,549
     - 497, 74

Slack is the worst over both modes and every corner. Latency and skew are
sign-off's own, over each level's registers; the top's count its own
registers only. Coverage at the top is 99.2% of lines and branches, and
every mutant was killed (30 of 30, and 20 of 20 in control logic).

Own checks
~~~~~~~~~~

.. code-block:: text

   check_floorplan: efb_slice: PASS
   check_floorplan: efb_resolve: PASS
   check_top_floorplan: base: PASS
   check_top_floorplan: narrow: PASS
   PASS: no pin moved on the north, west and south edges, east pins in order (1124 north, 179 west, 343 south, 66 east)
   PASS scan-shift-efb_slice
   PASS scan-shift-efb_resolve
   PASS scan-shift-top-base
   PASS scan-shift-top-narrow
   PASS scan-shift-fault: the trace and the shift failed on chain 0
   PASS xcheck-top-base
   PASS xcheck-top-narrow
   PASS xcheck-netlist-fault: the check failed on axi_awvalid
   cell_classes: PASS: 57,208 cells placed and routed, SLVT 7.8%
   cell_classes: PASS: 53,554 cells placed and routed, SLVT 12.6%
   efb_top-base with efb_slice: 2.24% of 3.0%
   efb_top-narrow with efb_slice: 2.24% of 3.0%
   IR SHARE PASSED

Flat, over every sink of ``core_clk`` (the flops and the 34 SRAM clock
pins), the slack in ps and the insertion delay and skew in ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - Base: setup, hold
     - Base: insertion, skew
     - Narrow: setup, hold
     - Narrow: insertion, skew
   * - slow
     - +19.7, +22.8
     - 567.8, 96.3
     - +23.2, +22.8
     - 572.3, 99.0
   * - typical
     - +106.2, +14.6
     - 435.9, 68.9
     - +113.5, +14.6
     - 437.6, 69.5
   * - fast
     - +141.3, +7.2
     - 381.8, 83.5
     - +152.7, +7.2
     - 378.1, 78.8

The figures are functional mode. Shift mode passed at every corner too,
with the same hold slack and at least +149.0 ps of setup.

Open after this run
~~~~~~~~~~~~~~~~~~~

- Global routing ended 126 (base) and 1,223 (narrow) tracks over before
  detailed routing, as in run 40, and detailed routing cleared both. The
  item stays pending (``own:route_overflow``).
- Because that item is pending, ``signoff run --release`` was not run.
- The narrow revision's flat skew at the slow corner is 99.0 ps against
  100 ps.
- The cell-class tables of this run are in the specification's Sizes
  section: 250,220 cells placed in the base block, nearly twice the
  estimate of 130,000.
