efb_slice: registered ports and clock-gate enables
==================================================

Runs ``slice_place_04`` and ``slice_cts_04`` on the RTL without the FIFO
bypass and with ``core_rst_n`` registered, then ``slice_place_05``,
``slice_cts_05`` and ``slice_grt_03`` on the RTL described below. The slice
now meets setup and hold after placement, after the clock tree and after
global routing, with scan flops, clock gates, OCV derates and uncertainty.

Cause
-----

With the bypass gone, ``slice_place_04`` met at ideal clocks (+13.9 ps), but
the clock tree broke four endpoints:

.. code-block:: text

   -155.9      4  quad_valid -> u_fifo.g_entry[*].u_gate.u_icg

The write gate of each FIFO entry took ``push && write_pointer == i`` as its
enable, with ``push`` straight from the pin. A clock gate sits two buffers
below the root and sees the clock at about 108 ps, while the port delay counts
from the registers' mean arrival of about 300 ps, so the pin had roughly zero
time left to reach the gate. The stage-0 gate passed at +45 ps, but its enable
was the whole issue decision (FIFO head, hazard compare, blend rule), 14
cells after the read pointer:

.. code-block:: text

    53.2  172.2 ^ clkbuf_1_1__f_core_clk/Y (BUFx12_ASAP7_75t_R)
   ...
    53.0  373.9 ^ u_fifo.read_pointer[0]$_DFFE_PP_/QN (SDFHx4_ASAP7_75t_SL)
   ...
     7.1  882.4 ^ u_stage0_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
     5.0 1016.9 ^ u_stage0_gate.u_icg/CLK (ICGx1_ASAP7_75t_R)
    45.4   slack (MET)

The resolve request pins and ``rb_start`` still went through decode or
clear logic before their first flop. At ideal clocks they passed, but they
gave up the 227 ps that the partition keeps for every pin.

Fix
---

- FIFO. ``quad_valid`` is registered before it moves the pointers. The bus
  word goes straight into the next free entry at every edge, so the entry
  gate opens on ``write_pointer + push_q`` and on the FIFO not being full,
  both known from flops. The head counts as present as soon as its entry is
  written, so the credit loop keeps its length (4 credits, 8.000 pixels per
  cycle unblended).
- Issue. The head is stable from the even edge two edges before its read, so
  the decision is made in that cycle and registered at R-1. The hazard
  compare looks at slots 0, 2 and 4 instead of 1, 3 and 5, which hold the
  same three reads one cycle earlier. The stage-0 gate, the FIFO pop, the
  tracker entry and the credit now start from this flop.
- Resolve requests. Every ``rb_`` pin goes into one flop. The per-lane decode
  moved behind these flops, into the bank pins, so the banks still see a
  request two edges after the pin. ``rb_start`` is registered as well, so the
  token flags and the bounds clear one edge later and ``drained`` falls two
  edges after ``rb_start``.
- Blend. The multiplier (the factor, complemented by the sample's alpha for
  DST_ALPHA) is registered together with the pass operand. The product stage
  is now an 8 x 8 product and the +128 between two flops.

The testbench passed its 12 runs on this RTL (unblended 8.000, blended 4.055,
resolve 512 cycles), and the equivalence check found the globally placed
netlist of ``slice_place_05`` equivalent to the RTL.

Figures
-------

==================  ========  ========  =========  ========  ==========
Run                 WNS (ps)  TNS (ps)  Hold (ps)  Cells     Area (um2)
==================  ========  ========  =========  ========  ==========
slice_place_03      -179.5    -21,225   -11.9      33,966    16,619
slice_place_04      +13.9     0         -12.6      33,794    16,632
slice_cts_04        -155.9    -617      6.1        44,027    17,520
slice_place_05      +16.0     0         -11.3      34,105    16,706
slice_cts_05        +6.0      0         6.7        45,467    17,703
slice_grt_03        +9.2      0         6.2        46,819    17,837
==================  ========  ========  =========  ========  ==========

The new RTL has 7,848 registers (7,609 before), most of the difference being
the 256 multiplier flops. SLVT cells are 6.8% of the cells after placement
and 5.4% after the tree.

Worst path of each group in ``slice_cts_05``:

======================================  =========
Group                                   Slack (ps)
======================================  =========
``quad_data`` into the FIFO entries     6.0
clear values into the bank data pins    8.6
blend product                           15.3
depth and stencil result                17.3
outputs (``zb_min``)                    20.0
FIFO entry gate enables                 178.5
stage-0 gate enable                     224.4
======================================  =========

The tree has 346 leaf buffers, depth 4 to 5, latency 260.9 to 291.7 ps and
30.8 ps of skew. Hold repair added 10,854 buffers, most of them on the bank
inputs as before. Global routing ends with 55 overflowing tracks (85 in
``slice_grt_02``), at 14% of M2, 32% of M3, 25% of M4 and M5 and 23% of M6.

What was not checked
--------------------

Detailed routing, extraction and sign-off timing were not run, nor was
shift-mode hold, because the functional SDC holds ``scan_en`` at 0. The
paths into the FIFO entries and into the bank data pins keep under 10 ps
after the tree, which routing may use up.
