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
