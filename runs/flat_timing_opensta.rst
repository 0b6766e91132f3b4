Flat timing and clock in the sign-off timer
===========================================

Until release 1.0 the flat check (setup and hold in both modes at the slow,
typical and fast corners; insertion delay and skew over every sink of
``core_clk``, flops and the 34 SRAM clock pins) ran in the router's timer on
the flow's own extraction of each level. It now runs in OpenSTA on the
extraction that each level's sign-off run makes (``make -f
flow/efb_top/top.mk top-flat-VARIANT``, called by ``make signoff`` after the
tops' sign-off runs). ``FLAT_TIMER=router`` runs the same sessions in the
router's timer into ``flat_router/``, for comparison only.

Release 1.0.2
-------------

The layouts, netlists and sign-off extractions of ``make signoff`` at
commit b9cf52d (release 1.0.2). OpenSTA's figures are those of the run
itself; the router's come from ``make -f flow/efb_top/top.mk
FLAT_TIMER=router top-flat-base top-flat-narrow``, run on the same build
folder after the release, and ``scripts/flat_compare.py`` wrote the tables.
Both timers passed every bound in both revisions (``FLAT TIMING PASSED``).
In func mode they agree within 0.6 ps for slack and 0.1 ps for insertion
delay and skew; in shift mode they differ as at release 1.0.1, because
OpenSTA times only the registers that no clock gate drives.

Slow corner, release 1.0.2
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - base, router
     - base, OpenSTA
     - narrow, router
     - narrow, OpenSTA
   * - setup, func
     - 18.8
     - 19.0
     - 18.8
     - 18.9
   * - setup, shift
     - 76.9
     - 279.3
     - 117.6
     - 204.6
   * - hold, func
     - 23.3
     - 23.4
     - 23.3
     - 23.4
   * - hold, shift
     - 23.3
     - 27.8
     - 23.3
     - 27.8
   * - insertion delay, func
     - 574.8
     - 574.8
     - 578.0
     - 578.0
   * - skew, func
     - 83.2
     - 83.2
     - 91.0
     - 91.0

Worst paths in OpenSTA:

- base, func, setup: ``axi_wready`` to ``u_axi_slice.w_main[44]$_DFFE_PP_/D``, 19.0 ps
- base, func, hold: ``u_slice0/g_blend[3].u_blend.destination_operand[10]$_DFF_P_/QN`` to ``u_slice0/u_lane3.color_hold[124]$_DFF_P_/SI``, 23.4 ps
- base, shift, setup: ``u_ahb_slave.request_address[1]$_DFFE_PP_/QN`` to ``u_regfile.rt_pitch[7]$_SDFFE_PP0P_/D``, 279.3 ps
- base, shift, hold: ``u_slice0/u_bound_reduce.zb_max[11]$_DFFE_PP_/QN`` to ``u_slice0/u_bound_reduce.zb_max[22]$_DFFE_PP_/SI``, 27.8 ps
- narrow, func, setup: ``axi_wready`` to ``u_axi_slice.w_main[66]$_DFFE_PP_/D``, 18.9 ps
- narrow, func, hold: ``u_slice2/g_blend[3].u_blend.destination_operand[10]$_DFF_P_/QN`` to ``u_slice2/u_lane3.color_hold[124]$_DFF_P_/SI``, 23.4 ps
- narrow, shift, setup: ``u_ahb_slave.request_address[1]$_DFFE_PP_/QN`` to ``u_regfile.rt_pitch[7]$_SDFFE_PP0P_/D``, 204.6 ps
- narrow, shift, hold: ``u_slice0/u_bound_reduce.zb_max[11]$_DFFE_PP_/QN`` to ``u_slice0/u_bound_reduce.zb_max[22]$_DFFE_PP_/SI``, 27.8 ps

Typical corner, release 1.0.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - base, router
     - base, OpenSTA
     - narrow, router
     - narrow, OpenSTA
   * - setup, func
     - 95.7
     - 95.4
     - 105.0
     - 105.2
   * - setup, shift
     - 383.7
     - 426.3
     - 357.4
     - 357.4
   * - hold, func
     - 14.2
     - 14.2
     - 14.2
     - 14.2
   * - hold, shift
     - 14.2
     - 15.3
     - 14.2
     - 15.3
   * - insertion delay, func
     - 453.4
     - 453.4
     - 456.0
     - 456.0
   * - skew, func
     - 84.6
     - 84.6
     - 87.6
     - 87.6

Worst paths in OpenSTA:

- base, func, setup: ``axi_wready`` to ``u_axi_slice.w_main[148]$_DFFE_PP_/D``, 95.4 ps
- base, func, hold: ``u_slice0/rb_data[214]$_DFF_P_/QN`` to ``u_slice0/rb_data[226]$_DFF_P_/SI``, 14.2 ps
- base, shift, setup: ``u_regfile.acknowledge$_DFF_PN0_/QN`` to ``u_ahb_slave.u_ack_sync.stage1$_DFF_P_/D``, 426.3 ps
- base, shift, hold: ``u_slice0/u_bound_reduce.zb_max[11]$_DFFE_PP_/QN`` to ``u_slice0/u_bound_reduce.zb_max[22]$_DFFE_PP_/SI``, 15.3 ps
- narrow, func, setup: ``axi_wready`` to ``u_axi_slice.w_main[175]$_DFFE_PP_/D``, 105.2 ps
- narrow, func, hold: ``u_slice0/rb_data[214]$_DFF_P_/QN`` to ``u_slice0/rb_data[226]$_DFF_P_/SI``, 14.2 ps
- narrow, shift, setup: ``u_regfile.acknowledge$_DFF_PN0_/QN`` to ``u_ahb_slave.u_ack_sync.stage1$_DFF_P_/D``, 357.4 ps
- narrow, shift, hold: ``u_slice0/u_bound_reduce.zb_max[11]$_DFFE_PP_/QN`` to ``u_slice0/u_bound_reduce.zb_max[22]$_DFFE_PP_/SI``, 15.3 ps

Fast corner, release 1.0.2
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - base, router
     - base, OpenSTA
     - narrow, router
     - narrow, OpenSTA
   * - setup, func
     - 133.9
     - 134.0
     - 144.4
     - 145.0
   * - setup, shift
     - 444.0
     - 444.0
     - 394.8
     - 394.8
   * - hold, func
     - 7.5
     - 7.5
     - 7.5
     - 7.5
   * - hold, shift
     - 7.5
     - 8.5
     - 7.5
     - 8.5
   * - insertion delay, func
     - 393.9
     - 394.0
     - 390.5
     - 390.5
   * - skew, func
     - 92.6
     - 92.7
     - 89.7
     - 89.8

Worst paths in OpenSTA:

- base, func, setup: ``axi_wready`` to ``u_axi_slice.w_main[148]$_DFFE_PP_/D``, 134.0 ps
- base, func, hold: ``u_resolve/u_stage.axi_wdata[58]$_DFF_P_/QN`` to ``u_resolve/u_stage.axi_wdata[62]$_DFF_P_/SI``, 7.5 ps
- base, shift, setup: ``u_regfile.acknowledge$_DFF_PN0_/QN`` to ``u_ahb_slave.u_ack_sync.stage1$_DFF_P_/D``, 444.0 ps
- base, shift, hold: ``u_slice0/g_blend[1].u_blend.destination_operand[26]$_DFF_P_/QN`` to ``u_slice0/g_blend[1].u_blend.source_product[3][15]$_DFF_P_/SI``, 8.5 ps
- narrow, func, setup: ``axi_wready`` to ``u_axi_slice.w_main[67]$_DFFE_PP_/D``, 145.0 ps
- narrow, func, hold: ``u_resolve/u_stage.axi_wdata[58]$_DFF_P_/QN`` to ``u_resolve/u_stage.axi_wdata[62]$_DFF_P_/SI``, 7.5 ps
- narrow, shift, setup: ``u_regfile.acknowledge$_DFF_PN0_/QN`` to ``u_ahb_slave.u_ack_sync.stage1$_DFF_P_/D``, 394.8 ps
- narrow, shift, hold: ``u_slice0/g_blend[1].u_blend.destination_operand[26]$_DFF_P_/QN`` to ``u_slice0/g_blend[1].u_blend.source_product[3][15]$_DFF_P_/SI``, 8.5 ps

Release 1.0.1
-------------

The layouts, netlists and sign-off extractions of ``make signoff`` at
commit 91908f7 (release 1.0.1, ``runs/make_signoff.rst``). OpenSTA's
figures are those of the run itself (``top-flat-VARIANT``, called by
``make signoff``); the router's come from ``make -f flow/efb_top/top.mk
FLAT_TIMER=router top-flat-base top-flat-narrow`` on the same build folder,
run once the tops' sign-off runs had written their extraction, and ``scripts/flat_compare.py`` wrote the tables. Both timers
passed every bound in both revisions (``FLAT TIMING PASSED``). The router's
timer times the registers behind clock gates in shift mode, which OpenSTA
leaves without an arrival (9,574 of 43,174 sinks timed), so the two differ
there; in func mode they agree within 0.6 ps, the router's setup slack
the smaller.

Skew over every sink of ``core_clk`` in OpenSTA, release 1.0 against
release 1.0.1, in ps (bound 100 ps):

.. list-table::
   :header-rows: 1

   * - Revision, corner
     - Release 1.0 (b9dee46)
     - Release 1.0.1 (91908f7)
   * - base, slow
     - 96.1
     - 81.2
   * - base, typical
     - 82.5
     - 82.4
   * - base, fast
     - **102.5**
     - 98.3
   * - narrow, slow
     - 94.2
     - 89.1
   * - narrow, typical
     - 76.4
     - 89.4
   * - narrow, fast
     - 95.7
     - 92.2

The cause and the fix, the top's clock rebalanced on the routed layout with
the vias' resistance in the flow's extraction, are in
``runs/efb_top_clock_corners.rst``. The base keeps 1.7 ps of the bound at
the fast corner.

Slow corner, release 1.0.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - base, router
     - base, OpenSTA
     - narrow, router
     - narrow, OpenSTA
   * - setup, func
     - 16.0
     - 16.2
     - 20.0
     - 20.4
   * - setup, shift
     - 253.5
     - 285.4
     - 220.4
     - 364.2
   * - hold, func
     - 23.3
     - 23.4
     - 23.3
     - 23.4
   * - hold, shift
     - 23.3
     - 27.8
     - 23.3
     - 27.8
   * - insertion delay, func
     - 576.7
     - 576.7
     - 578.6
     - 578.6
   * - skew, func
     - 81.2
     - 81.2
     - 89.0
     - 89.1

Worst paths in OpenSTA:

- base, func, setup: ``axi_wready`` to ``u_axi_slice.w_main[62]$_DFFE_PP_/D``, 16.2 ps
- base, func, hold: ``u_slice1/g_blend[3].u_blend.destination_operand[10]$_DFF_P_/QN`` to ``u_slice1/u_lane3.color_hold[124]$_DFF_P_/SI``, 23.4 ps
- base, shift, setup: ``u_ahb_slave.request_address[4]$_DFFE_PP_/QN`` to ``u_regfile.clear_color[29]$_SDFFE_PP0P_/D``, 285.4 ps
- base, shift, hold: ``u_slice0/u_bound_reduce.zb_max[11]$_DFFE_PP_/QN`` to ``u_slice0/u_bound_reduce.zb_max[22]$_DFFE_PP_/SI``, 27.8 ps
- narrow, func, setup: ``axi_wready`` to ``u_axi_slice.w_main[26]$_DFFE_PP_/D``, 20.4 ps
- narrow, func, hold: ``u_slice3/g_blend[3].u_blend.destination_operand[10]$_DFF_P_/QN`` to ``u_slice3/u_lane3.color_hold[124]$_DFF_P_/SI``, 23.4 ps
- narrow, shift, setup: ``u_ahb_slave.request_address[8]$_DFFE_PP_/QN`` to ``u_regfile.clear_color[31]$_SDFFE_PP0P_/D``, 364.2 ps
- narrow, shift, hold: ``u_slice0/u_bound_reduce.zb_max[11]$_DFFE_PP_/QN`` to ``u_slice0/u_bound_reduce.zb_max[22]$_DFFE_PP_/SI``, 27.8 ps

Typical corner, release 1.0.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - base, router
     - base, OpenSTA
     - narrow, router
     - narrow, OpenSTA
   * - setup, func
     - 83.9
     - 84.5
     - 100.6
     - 100.8
   * - setup, shift
     - 549.2
     - 573.9
     - 565.7
     - 603.9
   * - hold, func
     - 14.2
     - 14.2
     - 14.2
     - 14.2
   * - hold, shift
     - 14.2
     - 15.3
     - 14.2
     - 15.3
   * - insertion delay, func
     - 454.4
     - 454.4
     - 456.4
     - 456.4
   * - skew, func
     - 82.3
     - 82.4
     - 89.4
     - 89.4

Worst paths in OpenSTA:

- base, func, setup: ``axi_wready`` to ``u_axi_slice.w_main[62]$_DFFE_PP_/D``, 84.5 ps
- base, func, hold: ``u_slice2/rb_data[214]$_DFF_P_/QN`` to ``u_slice2/rb_data[226]$_DFF_P_/SI``, 14.2 ps
- base, shift, setup: ``u_ahb_slave.request_address[4]$_DFFE_PP_/QN`` to ``u_regfile.clear_color[29]$_SDFFE_PP0P_/D``, 573.9 ps
- base, shift, hold: ``u_slice0/u_bound_reduce.zb_max[11]$_DFFE_PP_/QN`` to ``u_slice0/u_bound_reduce.zb_max[22]$_DFFE_PP_/SI``, 15.3 ps
- narrow, func, setup: ``axi_wready`` to ``u_axi_slice.w_main[123]$_DFFE_PP_/D``, 100.8 ps
- narrow, func, hold: ``u_slice1/rb_data[214]$_DFF_P_/QN`` to ``u_slice1/rb_data[226]$_DFF_P_/SI``, 14.2 ps
- narrow, shift, setup: ``u_regfile.answer_error$_DFFE_PP_/QN`` to ``u_ahb_slave.hresp$_SDFFE_PP0P_/D``, 603.9 ps
- narrow, shift, hold: ``u_slice0/u_bound_reduce.zb_max[11]$_DFFE_PP_/QN`` to ``u_slice0/u_bound_reduce.zb_max[22]$_DFFE_PP_/SI``, 15.3 ps

Fast corner, release 1.0.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - base, router
     - base, OpenSTA
     - narrow, router
     - narrow, OpenSTA
   * - setup, func
     - 120.2
     - 120.5
     - 136.2
     - 136.4
   * - setup, shift
     - 700.2
     - 726.3
     - 683.9
     - 684.2
   * - hold, func
     - 7.5
     - 7.5
     - 7.5
     - 7.5
   * - hold, shift
     - 7.5
     - 8.5
     - 7.5
     - 7.9
   * - insertion delay, func
     - 402.1
     - 402.1
     - 391.3
     - 391.3
   * - skew, func
     - 98.2
     - 98.3
     - 92.1
     - 92.2

Worst paths in OpenSTA:

- base, func, setup: ``axi_wready`` to ``u_axi_slice.w_main[62]$_DFFE_PP_/D``, 120.5 ps
- base, func, hold: ``u_resolve/u_stage.axi_wdata[58]$_DFF_P_/QN`` to ``u_resolve/u_stage.axi_wdata[62]$_DFF_P_/SI``, 7.5 ps
- base, shift, setup: ``u_regfile.answer_error$_DFFE_PP_/QN`` to ``u_ahb_slave.hreadyout$_SDFFE_PP1P_/D``, 726.3 ps
- base, shift, hold: ``u_slice0/g_blend[1].u_blend.destination_operand[26]$_DFF_P_/QN`` to ``u_slice0/g_blend[1].u_blend.source_product[3][15]$_DFF_P_/SI``, 8.5 ps
- narrow, func, setup: ``axi_wready`` to ``u_axi_slice.w_main[123]$_DFFE_PP_/D``, 136.4 ps
- narrow, func, hold: ``u_resolve/u_stage.axi_wdata[58]$_DFF_P_/QN`` to ``u_resolve/u_stage.axi_wdata[62]$_DFF_P_/SI``, 7.5 ps
- narrow, shift, setup: ``u_regfile.answer_error$_DFFE_PP_/QN`` to ``u_ahb_slave.hresp$_SDFFE_PP0P_/D``, 684.2 ps
- narrow, shift, hold: ``ahb_hwdata[25]`` to ``u_ahb_slave.request_wdata[25]$_DFFE_PP_/D``, 7.9 ps

Release 1.0 in the sign-off timer
---------------------------------

On the layouts that ``make signoff`` built at commit b9dee46 (release 1.0,
``top_*_final_40``), skew over every sink of ``core_clk``, in ps:

.. list-table::
   :header-rows: 1

   * - Revision, corner
     - Router, flow's extraction (release 1.0 figures)
     - Router, sign-off's extraction
     - OpenSTA, sign-off's extraction
   * - base, slow
     - 96.3
     - 96.1
     - 96.1
   * - base, typical
     - 68.9
     - 82.4
     - 82.5
   * - base, fast
     - 83.5
     - 102.4
     - 102.5
   * - narrow, slow
     - 99.0
     - 94.2
     - 94.2
   * - narrow, typical
     - 69.5
     - 76.3
     - 76.4
   * - narrow, fast
     - 78.8
     - 95.5
     - 95.7

On the same extraction the two timers agree within 0.2 ps, so the
difference is the extraction's: sign-off's gives the vias their resistance
(17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7), and the top's
clock trunk is long wire with a via stack at every buffer (the platform's
``setRC.tcl`` gives the same cut resistances; the flow's extraction had
left them at 0 ohm). Release 1.0 misses
the skew bound of 100 ps at the fast corner of the base revision by 2.5 ps
in the sign-off timer; the figure that the README gave for it (83.5 ps) was
the router's on the flow's extraction.

The latest sinks at the fast corner are port 0's raw quad registers
(``u_port0.raw``, 407.4 ps), the earliest ``u_slice0``'s read-back
registers (305.0 ps). At the slow corner the latest are ``u_slice2``'s bank
input registers (578.1 ps) and the earliest the tile controller's registers
under one leaf of the band's plain-register tap (482.0 ps).

Release 1.0's other flat figures in OpenSTA on sign-off's extraction, at the
slow, typical and fast corners: setup +19.4, +88.6 and +122.7 ps and hold
+23.4, +14.2 and +7.5 ps in func mode (base); +27.7, +98.6, +136.3 and
+23.4, +14.2, +7.5 ps (narrow); insertion delay 578.1, 455.6 and 407.4 ps
(base) and 584.6, 452.9 and 403.7 ps (narrow). The worst setup path at the
slow corner of the base runs from ``axi_wready`` to
``u_axi_slice.w_main[173]`` (+19.4 ps), the worst hold path at the slow
corner from ``u_slice0``'s blend operand register to a scan input of its
lane 3 (+23.4 ps). Shift mode timed only 9,574 of the 43,174 sinks in
OpenSTA: a clock gate whose test enable is held at 1 passes no rising edge
there, so the registers behind the gates have no arrival in that mode.
Sign-off times them; the flat check judges clock figures in func mode only
and reports the shift mode's count of sinks without an arrival.

The cause and the fixes are in ``runs/efb_top_clock_corners.rst``.

Run 52, the flow after release 1.0
----------------------------------

The layouts of run 52 (not a release; ``runs/efb_top_clock_corners.rst``),
each level's sign-off extraction from ``signoff run ... --only parasitics``,
timed by both timers with ``make -f flow/efb_top/top.mk top-flat-VARIANT`` and
``FLAT_TIMER=router``, and tabled by ``scripts/flat_compare.py``. The router's timer
times the registers behind clock gates in shift mode, which OpenSTA leaves
without an arrival, so the two differ there.

Slow corner
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - base, router
     - base, OpenSTA
     - narrow, router
     - narrow, OpenSTA
   * - setup, func
     - 15.5
     - 16.0
     - 20.0
     - 20.4
   * - setup, shift
     - 253.5
     - 285.4
     - 220.4
     - 364.2
   * - hold, func
     - 23.3
     - 23.4
     - 23.3
     - 23.4
   * - hold, shift
     - 23.3
     - 27.8
     - 23.3
     - 27.8
   * - insertion delay, func
     - 577.4
     - 577.4
     - 578.6
     - 578.6
   * - skew, func
     - 81.7
     - 81.7
     - 89.0
     - 89.1

Worst paths in OpenSTA:

- base, func, setup: ``axi_wready`` to ``u_axi_slice.w_main[62]$_DFFE_PP_/D``, 16.0 ps
- base, func, hold: ``u_slice0/g_blend[3].u_blend.destination_operand[10]$_DFF_P_/QN`` to ``u_slice0/u_lane3.color_hold[124]$_DFF_P_/SI``, 23.4 ps
- base, shift, setup: ``u_ahb_slave.request_address[4]$_DFFE_PP_/QN`` to ``u_regfile.clear_color[29]$_SDFFE_PP0P_/D``, 285.4 ps
- base, shift, hold: ``u_slice0/u_bound_reduce.zb_max[11]$_DFFE_PP_/QN`` to ``u_slice0/u_bound_reduce.zb_max[22]$_DFFE_PP_/SI``, 27.8 ps
- narrow, func, setup: ``axi_wready`` to ``u_axi_slice.w_main[26]$_DFFE_PP_/D``, 20.4 ps
- narrow, func, hold: ``u_slice3/g_blend[3].u_blend.destination_operand[10]$_DFF_P_/QN`` to ``u_slice3/u_lane3.color_hold[124]$_DFF_P_/SI``, 23.4 ps
- narrow, shift, setup: ``u_ahb_slave.request_address[8]$_DFFE_PP_/QN`` to ``u_regfile.clear_color[31]$_SDFFE_PP0P_/D``, 364.2 ps
- narrow, shift, hold: ``u_slice0/u_bound_reduce.zb_max[11]$_DFFE_PP_/QN`` to ``u_slice0/u_bound_reduce.zb_max[22]$_DFFE_PP_/SI``, 27.8 ps

Typical corner
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - base, router
     - base, OpenSTA
     - narrow, router
     - narrow, OpenSTA
   * - setup, func
     - 83.9
     - 84.5
     - 100.6
     - 100.8
   * - setup, shift
     - 547.4
     - 573.9
     - 565.6
     - 603.9
   * - hold, func
     - 14.2
     - 14.2
     - 14.2
     - 14.2
   * - hold, shift
     - 14.2
     - 15.3
     - 14.2
     - 15.3
   * - insertion delay, func
     - 455.0
     - 455.0
     - 456.4
     - 456.4
   * - skew, func
     - 82.9
     - 83.0
     - 89.4
     - 89.4

Worst paths in OpenSTA:

- base, func, setup: ``axi_wready`` to ``u_axi_slice.w_main[62]$_DFFE_PP_/D``, 84.5 ps
- base, func, hold: ``u_slice0/rb_data[214]$_DFF_P_/QN`` to ``u_slice0/rb_data[226]$_DFF_P_/SI``, 14.2 ps
- base, shift, setup: ``u_ahb_slave.request_address[4]$_DFFE_PP_/QN`` to ``u_regfile.clear_color[29]$_SDFFE_PP0P_/D``, 573.9 ps
- base, shift, hold: ``u_slice0/u_bound_reduce.zb_max[11]$_DFFE_PP_/QN`` to ``u_slice0/u_bound_reduce.zb_max[22]$_DFFE_PP_/SI``, 15.3 ps
- narrow, func, setup: ``axi_wready`` to ``u_axi_slice.w_main[123]$_DFFE_PP_/D``, 100.8 ps
- narrow, func, hold: ``u_slice1/rb_data[214]$_DFF_P_/QN`` to ``u_slice1/rb_data[226]$_DFF_P_/SI``, 14.2 ps
- narrow, shift, setup: ``u_regfile.answer_error$_DFFE_PP_/QN`` to ``u_ahb_slave.hresp$_SDFFE_PP0P_/D``, 603.9 ps
- narrow, shift, hold: ``u_slice0/u_bound_reduce.zb_max[11]$_DFFE_PP_/QN`` to ``u_slice0/u_bound_reduce.zb_max[22]$_DFFE_PP_/SI``, 15.3 ps

Fast corner
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - base, router
     - base, OpenSTA
     - narrow, router
     - narrow, OpenSTA
   * - setup, func
     - 120.2
     - 120.5
     - 136.2
     - 136.4
   * - setup, shift
     - 700.2
     - 726.3
     - 683.9
     - 684.2
   * - hold, func
     - 7.5
     - 7.5
     - 7.5
     - 7.5
   * - hold, shift
     - 7.5
     - 8.5
     - 7.5
     - 7.9
   * - insertion delay, func
     - 402.1
     - 402.1
     - 391.3
     - 391.3
   * - skew, func
     - 98.1
     - 98.2
     - 92.1
     - 92.2

Worst paths in OpenSTA:

- base, func, setup: ``axi_wready`` to ``u_axi_slice.w_main[62]$_DFFE_PP_/D``, 120.5 ps
- base, func, hold: ``u_resolve/u_stage.axi_wdata[58]$_DFF_P_/QN`` to ``u_resolve/u_stage.axi_wdata[62]$_DFF_P_/SI``, 7.5 ps
- base, shift, setup: ``u_regfile.answer_error$_DFFE_PP_/QN`` to ``u_ahb_slave.hreadyout$_SDFFE_PP1P_/D``, 726.3 ps
- base, shift, hold: ``u_slice0/g_blend[1].u_blend.destination_operand[26]$_DFF_P_/QN`` to ``u_slice0/g_blend[1].u_blend.source_product[3][15]$_DFF_P_/SI``, 8.5 ps
- narrow, func, setup: ``axi_wready`` to ``u_axi_slice.w_main[123]$_DFFE_PP_/D``, 136.4 ps
- narrow, func, hold: ``u_resolve/u_stage.axi_wdata[58]$_DFF_P_/QN`` to ``u_resolve/u_stage.axi_wdata[62]$_DFF_P_/SI``, 7.5 ps
- narrow, shift, setup: ``u_regfile.answer_error$_DFFE_PP_/QN`` to ``u_ahb_slave.hresp$_SDFFE_PP0P_/D``, 684.2 ps
- narrow, shift, hold: ``ahb_hwdata[25]`` to ``u_ahb_slave.request_wdata[25]$_DFFE_PP_/D``, 7.9 ps

