Top level: closure for a whole sign-off
=======================================

Runs 30 to 34 of the top (``top_VARIANT_final_NN``) took the misses of run
29's sign-off (``runs/efb_top_route.rst``) one by one, and run 34 went
through the whole sign-off in both revisions. Each run started from
synthesis (run 30), placement (31), global routing (32) or the tree (33,
34), and took 5 to 9 minutes a revision on 6 or 7 threads. Between runs the
sign-off command ran with ``--only`` the checks concerned (``quick`` below),
and the flat check (``make -f flow/efb_top/top.mk top-flat-VARIANT``) ran
on each layout.

Reset crossing
--------------

Sign-off's crossings check followed ``core_rst_n`` past every synchronizer
to 1,152 places. The bypass multiplexer of ``efb_reset_sync`` was mapped
as ``OA222(!test_mode | !rst_n_in, test_mode | stage2_n, !rst_n_in |
stage2_n)``: the third term is the consensus term, which case analysis at
``test_mode = 0`` does not cut. Synthesis of the module alone gave the same
cell. The bypass is now written as two kept terms (commit bc672c2, listed
under RTL freeze in the specification), and the check passes from run 30
on. The bench's ``core_reset`` run gained a test-mode phase, since the first
mutation run after the change left the new bypass term's stuck input
uncaught.

Slew on held nets
-----------------

Run 29's slew misses (0.474 ns on a BUFx2 over a southern slice in the base,
23 pins up to 0.334 ns in the narrow revision) lay on the ``scan_en`` tree,
and run 32's (0.425 and 0.444 ns) on the inverter of ``test_mode`` that
feeds the new bypass terms. Both inputs are held by case analysis, and the
router's timing puts no edge on a held net's drivers:

.. code-block:: text

   load_slew30352/A, sign-off's extraction:
     router's timing, scan_en held at the port        223.3 ps
     router's timing, held at the SE pins instead     473.4 ps
     OpenSTA                                          474.0 ps

The routed ECO now lifts ``test_mode``'s case analysis and moves
``scan_en``'s to the scan enable pins for its repair, and puts both back
before writing (``eco_pre.tcl``, ``eco_post.tcl``). Electrical passes from
run 33 on. The ECO's own slew margin went back to the flow's 20%, since
the 30% of run 29 was set for the same misses.

Port reference and port skew
----------------------------

The routed ECO kept the port reference register picked when the tree was
built. Sign-off picks it again on the routed tree, and in run 30 its pick
lay 37 ps ahead of the raw quad registers at FF: 307 quad inputs missed hold
by up to 4 ps. The ECO now extracts and reads the constraints again first.
Hold at sign-off has passed since.

The rasterizer bus registers, 52 ps early on the band's tap in run 29, have
their own tap. The raw quad registers aimed 40 ps early and came out up to
49 ps early once routed in run 32, so they aim 35 ps early. The AXI4
registers' 20 ps late aim was cut to 12 ps in run 33, which cost the
``axi_wready`` inputs (257-register fanout) 8 ps of setup, and went back to
20 ps in run 34. Sign-off read those inputs 19 to 28 ps slower than the
ECO, most of it in the extraction (with sign-off's SPEF, the router's timing
gave +33.8 ps against sign-off's -5.6 ps on the path into
``u_axi_slice.w_main[121]``; with its own, +62.0 ps), so the ECO keeps 30 ps
of setup in hand.

Fast-corner skew
----------------

At the fast corner the flat skew was 112.8 and 119.2 ps (run 29): the quad
ports' and the dispatch's clock gates clocked 551 to 598 registers each over
a column of the north strip, and those subtrees were mostly wire, which
does not scale with the corner as cells do. Gates of more than 320
registers are cloned into bins of x at most 50 um wide. The first try
shared them out by count, which left one clone with the column's sparse
tail (135 um wide, 50 ps late); bins of equal width fixed that.

Global-route overflow
---------------------

The overflow before detailed routing sits in the upper channel. Placement
now fills that channel to half at most until detailed placement (the
detailed placer takes the density limit for a blockage of the taps, so it
comes off after global placement; run 31's first try stopped there with
DPL-0033). The flow's last incremental global route, after a power
recovery that changes nothing here, rerouted around congestion in three
passes only and took the narrow revision from 82 to 420 tracks over, so the
whole design is routed globally once more after the repairs.

Runs
----

ECO figures are the flow's own after the routed ECO; quick figures are
sign-off's (``--only``).

.. list-table::
   :header-rows: 1

   * - Run
     - ECO setup, hold (ps)
     - Global-route overflow before detailed routing
     - Sign-off, quick
     - Flat skew slow, typical, fast (ps)
   * - ``top_base_final_30``
     - +21.3, +10.5
     - 167
     - hold at FF -4.0 ps (307 quad inputs); electrical and crossings pass
     - not run
   * - ``top_base_final_31``
     - +0.3, +8.7
     - 78
     - not run
     - not run
   * - ``top_narrow_final_31``
     - +10.6, +9.7
     - 420
     - not run
     - not run
   * - ``top_base_final_32``
     - +10.7, +7.2
     - 30
     - setup +9.1, hold +7.1; 7 pins over the slew limit (0.444 ns)
     - 104.3, 69.5, 84.0
   * - ``top_narrow_final_32``
     - +10.8, +10.0
     - 47
     - setup -8.9 (``axi_wready``); 8 pins over the slew limit (0.425 ns)
     - 89.6, 70.3, 84.8
   * - ``top_base_final_33``
     - +22.9, +10.5
     - 66
     - setup -5.6 (``axi_wready``), hold +10.0; electrical passes
     - 74.7, 76.5, 90.4
   * - ``top_narrow_final_33``
     - +23.6, +10.9
     - 85
     - setup -0.6 (``axi_wready``), hold +10.5; electrical passes
     - not run
   * - ``top_base_final_34``
     - +24.6, +10.6
     - 39
     - whole run below
     - 93.6, 72.4, 86.4
   * - ``top_narrow_final_34``
     - +17.6, +7.3
     - 39
     - whole run below
     - 83.4, 68.9, 85.3

Every run had 0 detailed-route violations. The flat check passed on both
revisions of run 34, with setup +17.2 and +16.9 ps, hold +6.5 ps at FF and
insertion delay 582.9 and 573.6 ps at the slow corner.

Whole sign-off of run 34
------------------------

Both revisions went through ``signoff run signoff/efb_top.toml --record``
(``-D variant=narrow`` for the narrow one) at commit ecafeb0, in 2 h 50 min
and 2 h 58 min on 7 cores each, most of it in the DRC deck (392 and 422 of
the die's windows). Every check of the layout passed, the DRC deck
included; only ``levels`` failed:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  crossings    6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed, 10596 s
           note: 290843 markers lie in 15 rules that stock blocks break too, and are not judged
   FAIL  levels       0 of 2 items passed, 0 s
           fail efb_slice: build/signoff/efb_slice/report.json says PASS, but changed since: rtl/efb_reset_sync.sv
           fail efb_resolve: build/signoff/efb_resolve/report.json says PASS, but changed since: rtl/efb_reset_sync.sv
   figures: ... period_ns=0.909 setup_slack_ns=0.01423 hold_slack_ns=0.010136 ...
   SIGNOFF FAIL efb_top-base (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

   PASS  drc          3 of 3 items passed, 10145 s
   figures: ... period_ns=0.909 setup_slack_ns=0.015086 hold_slack_ns=0.007098 ...
   SIGNOFF FAIL efb_top-narrow (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

``levels`` holds the top to its partitions' own sign-off reports, and those
predated the reset synchronizer's RTL edit. The file is in every level's
source list, though no partition instantiates the module. The partitions
were signed off again on the same layouts at commit 27e06f5
(``SIGNOFF PASS efb_slice: 27 passed``, ``SIGNOFF PASS efb_resolve: 27
passed``), and ``signoff run signoff/efb_top.toml --only levels`` then
passed on both revisions (``PASS levels 2 of 2 items passed``). A whole
top run on those reports has not been run.

Worst slack over every mode and corner: setup +14.2 ps and hold +10.1 ps
(base), +15.1 ps and +7.1 ps (narrow). Static drop 1.73% (VDD) and 1.32%
(VSS) in both. The DRC deck's 290,843 (base) and 273,542 (narrow) markers
all lie in the 15 rules that stock blocks break too. In the base, 262,936
are vias narrower or wider than their metal across the wire (V2 to V7
AUX.2), 7,655 short parallel runs on M4 and M5 (S.3 to S.5), and the rest
the cells' own spacing at abutment (M1.S.2, LIG, V0, V1). The windows' own files also
held GCUT.AUX.1, M4.W.5 and M5.W.5 markers, on shapes cut at a window's
edge (a cell's gate cut without its gate, a via's pad without its wire);
the check did not count them. The figures went to ``runs/signoff.csv``.

Runs 35 to 40
-------------

Runs 35 to 39 took the partitions' new clock trees and port buffers and the
dispatch's bus drivers (``runs/efb_clock_sinks.rst``,
``runs/efb_top_overflow.rst``). Run 39 rebuilt run 38 after an edit to the
RTL's assertions alone, from the same netlists, and reproduced it. Both
revisions of run 39 went through the whole sign-off at commit a7894b6, on
7 cores each, started once both partitions had passed theirs.

.. code-block:: text

   FAIL  clocks       15 of 16 items passed, 3100 s
           fail port_skew/func/FF/core_clk: 0.053754 ns (at most 0.04545),
           u_axi_slice.w_valid$_SDFFE_PP0P_/CLK at 0.3237, mean 0.3775; 22 of 1499 port registers over

The base failed ``clocks`` at the fast corner. The 22 registers are the
AXI4 valid and ready pin registers and their reset synchronizers, all on
the south strip's own tap, which the balance pads with 16 SLVT delay
buffers to the mean arrival at the slow corner. That chain shrinks more
than the trunk at the fast corner, where the registers sat 45 to 54 ps
ahead of the mean (377.5 ps). Run 34 had passed with the same tap a few ps
inside the bound. The base's run was stopped in its DRC deck after every
other check had passed (26 checks, setup +6.1 ps, hold +10.4 ps, drop
1.73% and 1.32%), to give the narrow revision's run the cores.

The south strip's tap now aims 20 ps late, as the AXI4 output registers
already did. Run 40 rebuilt both revisions with it, in a build folder of
their own:

=======================  ==========================================  ================  ====================
Run                      Sign-off with --only                        Setup, hold (ps)  Flat skew, SS and FF
=======================  ==========================================  ================  ====================
``top_base_final_40``    clocks, slack, electrical, crossings: pass  +19.4, +9.8       96.3 and 83.5 ps
``top_narrow_final_40``  slack, electrical: pass                     +27.7, +7.8       99.0 and 78.8 ps
=======================  ==========================================  ================  ====================

Run 40 took one more delay buffer on the south tap. The base then ended
global routing 126 tracks over (88 in run 39) and the narrow revision
1,223 (89), 3.7% of the die over capacity at the west end of the upper
channel; detailed routing cleared both, with no violation. Neither has had
a whole run, and the narrow revision's slow-corner skew leaves 1 ps.

The narrow revision's whole run of run 39 passed every check, in 2 h 49 min
on 7 cores, and the partitions' whole runs before it passed too (all at
commit a7894b6):

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 3072 s
   PASS  lvs          7 of 7 items passed, 3174 s
   PASS  drc          3 of 3 items passed, 9970 s
           note: 277161 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  levels       2 of 2 items passed, 0 s
   figures: ... period_ns=0.909 setup_slack_ns=0.020763 hold_slack_ns=0.009508 ...
   SIGNOFF PASS efb_top-narrow: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS efb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS efb_resolve: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Static drop 1.73% (VDD) and 1.32% (VSS); 99.2% of lines and branches
covered; every mutant killed. The figures went to ``runs/signoff.csv``.

Run 40 had its whole run in the signed-off ``make signoff`` at commit
b9dee46, which rebuilt it with the same checksums: ``SIGNOFF PASS
efb_top-base`` and ``SIGNOFF PASS efb_top-narrow``, 29 checks each, with
setup +19.4 and +27.7 ps and hold +9.8 and +7.8 ps
(``make_signoff.rst``).
