efb_resolve: W register after the clock tree
=============================================

Runs ``resolve_place_04``, ``resolve_place_05`` and ``resolve_cts_03``, on the
RTL with registered partition ports (the fixed AXI4 fields leave the resolve,
and ``axi_awaddr`` is bits 31 to 8). The resolve now meets setup and hold
after the clock tree, with 10.9 ps and 6.6 ps to spare.

Cause
-----

After ``resolve_cts_02`` one endpoint failed:

.. code-block:: text

   -63.6      1  axi_wready -> u_stage.u_out_gate.u_icg

``wready`` formed the enable of the clock gate in front of the 257-bit W
output register. The gate sits near the root of the tree and is clocked
about 200 ps before the registers from whose mean arrival the port delay
counts, so the 227 ps that the partition keeps for an input shrank to a few
picoseconds.

Fix
---

The gate of the W register now opens whenever a beat is waiting, in the FIFO
or in the capture register, which is known from flops. Inside the gate,
``wready`` selects the data pins of every flop between the next beat and the
beat that is shown. Throughput stays at one beat per cycle and the tile at
512 cycles, and the testbench passes its 12 runs (``resolve_cycles 512``).

The first run with this change (``resolve_place_04``) failed by 13.6 ps at
all 257 data flops. Synthesis had folded the select into the four-way FIFO
read, so after the buffer tree of ``wready`` came an ``OA332``, an inverter
and an ``AO21`` (87 ps):

.. code-block:: text

   655.0  655.0 v input external delay
    21.5  679.6 v input20/Y (BUFx6f_ASAP7_75t_SL)
    37.3  716.9 v _12114_/Y (OR2x6_ASAP7_75t_SL)
   ...
    58.8  849.1 ^ _13059_/Y (OA332x1_ASAP7_75t_L)
     8.3  857.4 v _13060_/Y (INVx1_ASAP7_75t_SL)
    20.4  877.8 v _13061_/Y (AO21x1_ASAP7_75t_SL)
   -13.6   slack (VIOLATED)

Both choices (``out_source`` and ``out_shown``) are now kept nets, so the
select is the last gate before the flops. In ``resolve_place_05`` the worst
path from ``wready`` ends at the FIFO pointers (+23.5 ps) and the data flops
have more.

Figures
-------

==================  ========  ========  =========  ========  ==========
Run                 WNS (ps)  TNS (ps)  Hold (ps)  Cells     Area (um2)
==================  ========  ========  =========  ========  ==========
resolve_place_03    +13.5     0         0.0        11,917    5,260
resolve_cts_02      -63.6     -63.6     +6.0       16,513    5,660
resolve_place_04    -13.6     -1,147
resolve_place_05    +23.5     0         +0.6       12,912    5,342
resolve_cts_03      +10.9     0         +6.6       17,899    5,775
==================  ========  ========  =========  ========  ==========

Synthesis gives 10,775 cells, 3,606 of them registers. SLVT is 4.7% of the
placed cells. The tree has a latency of 213.7 to 226.1 ps and 12.4 ps of
skew, and hold repair added 4,765 buffers, most of them at the macro inputs.
The worst setup path after the tree runs from ``axi_wready`` to the W data
flops (+10.9 ps).

Ports
-----

We listed the worst path of every port of the placed resolve. Every input
reaches a flop through at most one gate, except ``axi_wready``, which passes
four gates to the FIFO pointers and one select to the W register. Every
output leaves a flop through an inverter or buffer only. ``cfg_base[7:0]``
and ``cfg_pitch[7:0]`` have input delays but nothing reads them, so they time
no path. ``scan_en`` and ``test_mode`` are held at 0 in this mode.

What was not checked
--------------------

The flow's own ``4_cts_final.rpt`` shows cells from before the repair after
the tree (-218.6 ps, at the scan ports, with port delays from the clock
source), so the figures above come from the saved database. Routing of the
resolve was not run, and the equivalence check was not run on this netlist.
