Top level: first pass to GDS
============================

The top was taken from placement through our own clock trunk, global and
detailed routing, and the GDS merge in both revisions, on the routed
partitions' views (``slice_final_02``, ``resolve_final_03``). The runs below
are named ``top_VARIANT_final_NN``. The flow settings are those of commit
07e8c08 and its successors named here.

Stock tree and the review
-------------------------

The first runs used the tree builder on the whole clock, with the
partitions' clock pins as sinks. It built 705 buffers and 26.6 mm of clock
wire, with latencies of 497 to 995 ps at the top's registers and 264 ps at
the partitions' pins. Global routing then overflowed on 464,107 tracks
(base) and 212,565 (narrow). These runs were stopped, and a review of the
top floorplan (``doc/design_review.rst``, TR-1 to TR-12) traced the overflow
to the midline crossing in the upper channel, the reversed read ports of the
eastern slices and the AXI4 wire over the southern slices.

Regions for the crossbar (TR-1)
-------------------------------

A region in the north strip for ``u_port0``, ``u_port1`` and ``u_dispatch``
(and in a second try also ``u_regfile``) was tried three times. Placed
timing fell to between -870 and -1,308 ps, and global routing still
overflowed:

.. code-block:: text

   -1308.1    598  u_port0.count[*] -> u_port0.head[*]
   -1146.8    914  u_port0.head[*] -> u_dispatch.g_slice[*].bus_data[*]

The worst path runs from the strip down to repair buffers in the upper
channel and back several times: the gates that the region sweep leaves free
(nets of more than 40 pins) and the repair buffers, which join no region,
were placed in the channel next to the slices' pins. A probe global route of
the region run still put 29% of the die over capacity, up to 261% at
(189.2, 248.5) um, and filled M7 over ``u_slice0``. The region was taken out
again, and TR-1 stays open.

Clock trunk
-----------

Our own trunk (``flow/efb_top/cts_pre.tcl``) builds the spine and taps by
hand and lets the builder make only the subtrees. The subtrees came out at
80 to 595 ps. The spine, whose hops over the slices are up to 170 um of
wire with no place for a repeater, reaches the slice pins at about 560 ps,
so the slices' registers lie near 890 ps:

.. code-block:: text

   Clock balance step 0: clkbuf_tap_lower at 612.9 ps, aim 890.3 ps.

The balance then added its limit of 80 delay buffers and left the groups
between 1,013 and 1,140 ps (narrow). The repair after the tree ran out of
buffers (RSZ-0060) on the hold misses this spread causes, and the flow went
on with what it had repaired: setup -495.2 ps and hold -721.6 ps in the
base after the tree.

Routing and GDS
---------------

.. list-table::
   :header-rows: 1

   * - Run
     - Placed WNS (ps)
     - After the tree (ps)
     - Hold after the tree (ps)
     - Global route
     - Detailed route
   * - ``top_base_final_10``
     - -154.0
     - -495.2
     - -721.6
     - 17% of the die over capacity
     - 750,540 violations
   * - ``top_narrow_final_10``
     - -172.8
     - -485.7
     - -493.9
     - 24% of the die over capacity
     - 315,723 violations

Global routing kept its overflow (``-allow_congestion``) and detailed routing
stopped after four passes (``DETAILED_ROUTE_END_ITERATION``). Extraction then
refused the layout (``RCX-0577: 43276 faults of the layout``), so the final
report has no SPEF and no timing, and ``make -f flow/efb_top/top.mk
top-gds-VARIANT`` merged the GDS from the final DEF. The worst global-route
spot of the base is at (301.0, 233.7) um, at the east end of the resolve's
top edge.

Sign-off
--------

The narrow revision's whole sign-off run read the dirty route with its own
extraction (14 nets partial) and ended:

.. code-block:: text

   FAIL  slack        setup/func/SS: -0.9752 ns, u_resolve/axi_wdata[38] to u_axi_slice.w_main[38]$_DFFE_PP_/D
   FAIL  clocks       port_skew/func/SS/core_clk: 0.47091 ns (at most 0.04545)
   FAIL  ir           drop/VDD: 9.1177 % (at most 2), drop/VSS: 7.117 %
   FAIL  lvs          shorts: 272 shorts
   SIGNOFF FAIL efb_top-narrow (not signed off): 19 passed; failed: crossings, routing, ir, drc, lvs, parasitics, slack, clocks, electrical, levels, record

With each bump fed over its 16 um pad (nine points along its strap in
place of one), a run of the IR check alone read 3.6% on VDD and 4.9% on VSS,
still over 2.0%, worst inside ``u_slice1`` and ``u_slice2`` in line with
their clock pins. The base's run could not read its extraction (a net with
no connections in the SPEF), failed routing on 46 of 49 items, and was
stopped for memory in its DRC, so it has no verdict. Every miss is in
``signoff/pending``.

What was not checked
--------------------

Flat timing, insertion delay and skew across the hierarchy need the top's
extraction and did not run. The top's hand-off views were not written for
the same reason.

Second pass: a top that routes
==============================

Runs ``top_VARIANT_*_11`` to ``_21`` (this section) start from the same
routed partitions and the same netlist, and change only the top's floorplan
scripts, clock tree and flow settings, in the commits named.

Datapath registers in the north strip (TR-1)
--------------------------------------------

The placement of ``top_base_final_10`` showed why the upper channel
overflowed: the bus registers of the southern slices and most of port 1's
registers sat in the middle band and the upper channel, next to their
slices' pins, and their 597-bit buses ran along the channel. In place of a
region, ``flow/efb_top/datapath_registers.tcl`` fixes 6,698 registers in
bands of the north strip before global placement: the raw quad registers
under their pins, the render-state table at the midline, the head and
second entries under the raw bits they load, and each slice's bus
registers over that slice's pins (the northern and southern slice of a
column share an x). Port 1's pins were mirrored, so that each port's bit i
lies over its own column's bit i (commit 759a228).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed WNS (ps)
     - Routability (the router's estimate on the placed database)
   * - ``top_base_place_11``
     - datapath registers fixed
     - -669.2
     - 5% of the die over 100%
   * - ``top_base_place_12``
     - no port buffers
     - -150.6
     - 4% of the die over 100%
   * - ``top_base_route_15``
     - AXI4 slice and skid registers in a 40-row south strip, table spread
     - -62.0 (narrow -13.6)
     - global route 128 (base) and 393 (narrow) tracks over before
       detailed routing

In ``top_base_place_11`` the port buffer of ``axi_wready``, for which the
south strip had no room, was placed 238 um from its pin in the upper
channel, and the W channel missed by 669 ps; without port buffers
(``DONT_BUFFER_PORTS``) it was back at -150.6 ps. The skid registers in the
lower channel drew their source multiplexers with them, so ``resolve_wready``
reached ``w_main`` over a southern slice and back; with every register of
the AXI4 slice in the south strip, and the strip at 40 rows after 20 rows
overflowed (``top_base_route_13``), the base placed at -62.0 ps.

``top_*_route_15`` was the first top to finish detailed routing: 6 (base)
and 192 (narrow) violations after the four passes then allowed, against
750,540 and 315,723 in ``top_*_final_10``. Without the bound,
``top_*_final_16`` and every run since end with no violation.

Clock trunk
-----------

The trunk was rebuilt along the lower channel under the slices' clock pins
(``doc/floorplan.rst``, Clock). Its estimates, read in a 2-second session on
the placed database, put the slices' pins at 264 to 271 ps; after
extraction (``top_base_final_16``) they were at 229 to 240 ps, so the
slices' registers see the clock at about 570 ps. A trial of the slice with
an SLVT tree (185 to 199 ps to its registers, against 286 to 315 ps) routed
clean with +20.5 ps of setup, but was not kept (commit b196970).

The runs after that mended what extraction showed:

- clock gates placed by their enable logic, up to a column away from their
  registers (subtrees of 230 to 455 ps): moved to their registers' middle,
  and subtrees built of SLVT buffers (about 110 ps);
- the builder's buffers and the south strip's tap were legalised out of the
  AXI4 region, one 142 um from its gate and the tap 275 um from its line,
  and the south group came out 90 ps late (``top_base_final_17``): they
  join the region now;
- the quad inputs, whose budgets have no hold margin against the mean
  arrival, took 11,000 hold buffers; the raw registers' taps are fed from
  one midline buffer and aim 40 ps early (``top_*_final_19``). Hold repair
  still puts three or four buffers on each quad input, since the 5%
  derates on the clock paths cost some 40 ps at the fast corner;
- ``core_rst_n`` grew a 50-buffer chain (1.65 ns against its 909 ps bound,
  ``top_base_final_19``): it now has a buffer at its pin and one at each
  synchronizer;
- the AXI4 input registers 40 ps early missed setup by 47 ps
  (``top_*_final_20``); they aim at the mean, and the south strip's line got
  a repeater half way (its group was 50 ps late after extraction).

.. list-table::
   :header-rows: 1

   * - Run
     - Setup (ps), flow
     - TNS (ns)
     - Hold (ps)
     - Detailed-route violations
   * - ``top_base_final_16``
     - -106.4
     - -20.9
     - -7.3
     - 0
   * - ``top_narrow_final_16``
     - -82.5
     - -2.0
     - -17.6
     - 0
   * - ``top_base_final_18``
     - -77.5
     - -3.3
     - -14.1
     - 0
   * - ``top_narrow_final_18``
     - -68.1
     - -9.0
     - -24.4
     - 0
   * - ``top_base_final_20``
     - -57.1
     - -1.2
     - -8.3
     - 0
   * - ``top_narrow_final_20``
     - -54.3
     - -0.9
     - +7.1
     - 0

The flow's figures are those of its final report, from its own extraction
at the slow corner (setup) and the fast corner (hold).

Closing the top (runs 22 to 28)
-------------------------------

``top_*_final_22`` added the timing ECO on the routed database
(``make -f flow/efb_top/top.mk top-eco-VARIANT``): the flow's final report
then read setup met in both revisions. Sign-off on that layout (base,
checks ``slack``, ``clocks``, ``electrical``) showed what the flow's view
missed, and each following run mended one cause:

.. list-table::
   :header-rows: 1

   * - Finding at sign-off
     - Cause
     - Mended in
   * - 38, then 6, ports meet logic with no buffer
     - no port buffers; the AXI4 valid and ready outputs and the quad
       markers passed by port buffering
     - port buffers at their pins (22), a buffer of its own for each such
       port (24), kept from the repairs (27)
   * - ``u_reset_sync_w`` stage 1 to stage 2, -32 ps
     - the inverter between the stages placed in the lower channel
     - the synchronizers' inner gates fixed at their pins (24)
   * - paths from ``core_rst_n`` in shift, -5.4 ns and -1.6 ns
     - the reset taken as a plain input in shift, through the
       synchronizers' test bypass
     - case analysis 1 on ``core_rst_n`` in the shift SDC (22)
   * - VSS drop 2.30% at ``u_slice2``
     - the slice's current drawn at the middle of its M6 pins, 2.5 to 5.4 um
       from the nearest M7 strap of its rail
     - an M7 strap of each rail 0.9 um from each slice's middle (24):
       1.73% (VDD) and 1.32% (VSS) on ``top_narrow_final_24``
   * - 53 to 89 pins over the slew limit, most on the scan enable tree of
       the south strip
     - the AXI4 region kept repair and ECO buffers out of the strip
     - the region removed after detailed placement (26), and the ECO
       buffers case-analysed ports (24)
   * - 25 port registers 50 to 74 ps from the mean arrival
       (``u_axi_slice.aw_skid``)
     - one balance group per tap, so a small clock gate's registers came
       out early
     - each clock gate a group of its own (28)

The balance's aim moved from a partition's latest clock tree path to the
middle of its earliest and latest (26): in flat timing of
``top_narrow_final_24`` the top's registers had come out some 100 ps after
the slices'.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup (ps), flow after the ECO
     - Hold (ps)
     - Detailed-route violations
     - Flat insertion, skew at the slow corner
   * - ``top_base_final_26``
     - +11.1
     - +10.2
     - 0
     - 594.7 ps, 98.0 ps
   * - ``top_base_final_28``
     - +10.8
     - +10.5
     - 0
     - 584.2 ps, 83.1 ps
   * - ``top_narrow_final_28``
     - +10.5
     - +10.6
     - 0
     - see the README

The sign-off DRC of the top was started once, on ``top_narrow_final_24``,
and stopped after 44 of its 392 windows (about 45 minutes), since the
whole deck would have taken about three hours. Those windows held 55,770
``V5.M6.AUX.2``, 14,266 ``V7.M8.AUX.2``, 7,489 ``V4.M5.AUX.2``, 5,171
``V6.M7.AUX.2`` (a via narrower or wider than its metal across the wire),
4,526 ``M4.S.5`` and 2,062 ``M5.S.5`` (parallel run on adjacent tracks),
2,003 ``LIG.S.4-5`` and smaller counts of 15 other rules. They were not
traced to their cells or wires in this pass.

Sign-off of run 29
------------------

``top_*_final_29`` are the routes of run 28 with the routed ECO run on them
once more (commit 4d10b73): it gave ``rast_ready`` its port buffer again
and kept 30% of the slew limit in hand. Both revisions were signed off with
every check but ``drc`` (``--only`` the other 32), at commit 4d10b73:

.. code-block:: text

   PASS  slack        39 of 39 items passed
   FAIL  clocks       15 of 16 items passed
           fail port_skew/func/SS/core_clk: 0.051686 ns (at most 0.04545), u_tile_ctrl.rast_data[47]$_DFF_P_/CLK at 0.4893, mean 0.541; 69 of 1500 port registers over
   FAIL  electrical   9 of 13 items passed
           fail slew/func/SS: 2 pins over; worst load_slew30352/A 0.474 ns (at most 0.32), rebuffer607/Y 0.3923 ns (at most 0.32)
   PASS  ir           2 of 2 items passed
   PASS  lvs          7 of 7 items passed
   SIGNOFF FAIL efb_top-base (not signed off): 25 passed; failed: clocks, electrical; open: crossings, record; not applicable: frozen, antenna, rebuilt, faults; not run: drc

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 23 pins over; worst load_slew33526/A 0.3338 ns (at most 0.32), load_slew33495/A 0.3325 ns (at most 0.32)
   PASS  clocks       16 of 16 items passed
   SIGNOFF FAIL efb_top-narrow (not signed off): 26 passed; failed: electrical; open: crossings, record; not applicable: frozen, antenna, rebuilt, faults; not run: drc

Setup and hold at sign-off: +11.6 ps and +8.2 ps (base), +19.8 ps and
+9.3 ps (narrow). Static drop 1.73% (VDD) and 1.32% (VSS) in both. The
flat check (``make -f flow/efb_top/top.mk top-flat-VARIANT``) and the
scan shift test and four-state reset check on both flat tops (run 28's
netlists) are in the README. What failed stands in ``signoff/pending``.
