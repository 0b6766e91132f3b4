efb_slice: floorplan and placement
==================================

Runs ``slice_place_01`` to ``slice_place_03``. The slice was synthesized at
the slow corner, floorplanned by our scripts and placed with setup repair.
Timing misses by far more than the 45 ps we aim at after placement, and
nearly all of the miss is in paths that the RTL makes long.

Outline
-------

The bank row sets the width: eight banks of 16.72 um and four lane gaps of
13.5 um give 8 x 16.72 + 4 x 13.5 = 187.76 um. The height follows from the
target of 53%, counted as cells and macros over the core after the scan swap
and the taps:

===================================  ==============
Item                                 Area (um2)
===================================  ==============
banks, 8 x 16.72 x 84 (LEF)          11,235.8
cells with scan flops and taps       5,206.2
total at the floorplan               16,442
===================================  ==============

16,442 / (0.53 x 187.76) = 165.23 um, so the core is 612 rows, 187.76 x
165.24 um, at 53.0%. The die adds 1.08 um on every side (189.92 x 167.40 um),
so that the M5 signal pins at its edge keep clear of the M5 straps, which end
at the core. The first estimate of 190 x 151 um assumed 4,000 um2 of cells;
scan flops and taps account for most of the difference.

The first RTL gave 39,769 cells and a core 174.96 um tall. The revised RTL
gave 30,871 cells (RVT and LVT), which left that core at 51.5%, and the
outline above was derived again from the build with SLVT and high effort
(29,731 cells).

Floorplan
---------

- Banks: color banks MY with their pins facing east into the lane gap, depth
  banks R0 facing west into the same gap, pairs abutting back to back, the
  row flush with the north edge of the core and its ends flush with the west
  and east edges. The row sits on a multiple of the M4 pitch, so the bank pins
  stay on tracks.
- Keep-outs: rows stop 1.08 um from every bank. That leaves room for the vias
  from the 266 M4 pins of each pin face down to the cells, and 11.3 um of rows
  in each lane gap.
- Taps: tap cells every 25 um, staggered, with tap cells as end caps, so each
  of the 1,264 short rows in the lane gaps has a tap at both ends. The worst
  distance from a site to a tap in its row is 24.9 um, under the kit's 30 um.
- Grid: M1 and M2 followpins, M5 straps of 0.12 um and M6 straps of 0.288 um
  at 5.4 um, supply pins on the M6 straps. The M5 straps cross the banks, whose
  M4 supply bars get 657 to 767 vias each. 109 crossings at bank edges have no
  room for a via (PDN-0110) and are left out.
- Pins: all on the south edge, on M5, on every second track. The resolve,
  207.58 um wide and centred under a row of two slices 12 um apart, faces
  (207.58 - 12) / 2 = 97.8 um of this edge from its east end, so the 282
  ``rb_`` pins lie in the east 96 um. ``core_clk`` is at the middle of the
  edge (x = 94.96 um), inside that stretch. The 599 ``quad_`` pins spread over
  the whole edge, the chain pins over their eighths.
- Scan: 7,607 DFFHQN flops became SDFH of the same drive and Vt after the
  floorplan, and were stitched after global placement into 8 chains of 950 and
  951 flops.

Threshold voltages
------------------

========================  ==============  =============  ============
Build                     Cells           SLVT           Estimate
========================  ==============  =============  ============
RVT, LVT                  30,871          none           -50 ps
RVT, LVT, SLVT, high      29,731          6.6%           -28 ps
========================  ==============  =============  ============

After placement 6.2% of the 33,966 cells are SLVT, far under the limit of 35%.

Placed timing
-------------

Slow corner, ideal clocks, 5% derates, 10% on the banks, 27 ps of
uncertainty, ports at 655 ps against the mean register arrival:

==============  ============  =============  ===========
Run             WNS (ps)      TNS (ns)       Cells
==============  ============  =============  ===========
slice_place_01  -243.7        -436.9         39,769
slice_place_02  -202.6        -18.9          30,871
slice_place_03  -179.5        -21.2          29,731
==============  ============  =============  ===========

The worst groups of ``3_place_timing_groups.rpt`` (385 failing endpoints):

.. code-block:: text

   -179.5     54  g_blend[*].u_blend.destination_operand[*] -> g_blend[*].u_blend.source_product[*][*]
   -172.3     23  g_blend[*].u_blend.source_uses_alpha[*] -> g_blend[*].u_blend.source_product[*][*]
   -160.6     23  g_blend[*].u_blend.destination_uses_alpha[*] -> g_blend[*].u_blend.destination_product[*][*]
   -151.5      1  quad_data[*] -> drained
   -149.7      3  quad_data[*] -> u_fifo.count[*]
   -140.5      1  quad_data[*] -> idle
   -132.1      2  quad_data[*] -> u_fifo.read_pointer[*]
   -110.3      1  quad_data[*] -> quad_credit
    -90.2      1  quad_data[*] -> u_lane0.color_ce_q
    -64.4      1  rb_read_en -> u_lane0.resolve_ce_q
    -48.3     23  rb_start -> u_bound_reduce.zb_min[*]

Two causes cover nearly all of it:

- Blend product stage. ``destination_operand`` (alpha byte) goes through the
  multiplier select (XOR with the factor), an 8 x 8 product and the +128 into
  ``source_product`` and ``destination_product`` in one cycle: 15 to 20 cells,
  ten of them full adders, about 1,025 ps where 845 ps are left. The multiplier
  select needs its own register stage, or the product needs two.
- Ports read through logic. ``quad_data``, ``quad_valid``, ``rb_read_en``,
  ``rb_start`` and ``core_rst_n`` reach FIFO pointers, the credit, the tracker,
  the lanes' bank enables and the bound registers through logic, where the
  slice keeps only 227 ps between pin and flop. Each port needs a flop first,
  as the partition interface requires.

What was not checked
--------------------

Hold is not meaningful at ideal clocks. The functional SDC holds ``scan_en``
at 0, so no shift path is timed in the flow.
