Core clock over every sink
==========================

Runs ``slice_final_03`` and ``slice_final_04``, ``resolve_final_04`` and
``resolve_final_05``, and the tops ``top_*_final_35`` to ``top_*_final_38``.
The specification bounds the core clock's insertion delay (595 ps) and skew
(100 ps) over every sink of ``core_clk``, so the 32 bank clock pins and the
resolve's two staging SRAMs count as the flops do. The flat check reported
them apart until now, and in ``top_base_final_34`` they reached 611 ps at the
slow corner, 28 ps after the latest flop (583 ps).

Cause
-----

Each partition takes its SRAM clock pins off the net before the tree is
built and hangs each SRAM on a BUFx4 of its own, driven from the net above
the leaf buffer of the nearest ungated flop. That buffer stage sees the
flops' depth, but the SRAM's clock pin is 25 fF against a flop's 0.5 fF, so
the SRAMs came out after the flops they sit among.

Fix
---

``flow/common/cts_post.tcl`` drives each SRAM's buffer from one tree level
higher, the net above the buffer that drives the leaf buffer. We now judge
insertion delay and skew over every sink in ``flow/efb_top/flat_timing.tcl``
and ``scripts/check_flat.py``, and give flops and SRAMs apart as well. The
check fails if it finds other than 34 SRAM clock pins, and the cases
``macro_late`` and ``macro_count`` under ``tests/cases/check_flat`` show it
failing.

The slice was built twice from the same files but for this change
(``slice_final_04``, and the same flow with the old hook in a folder of its
own). Figures from a timing session on each routed slice with its
extraction, the slow corner for setup and the fast one for hold, the SRAM
derates as at sign-off:

=================================  ==============================  =============================
Slice                              SRAM one level down (old hook)  One level up (slice_final_04)
=================================  ==============================  =============================
SRAM clock arrival, slow           346.8 to 359.5 ps               319.0 to 328.6 ps
SRAM clock arrival, fast           179.6 to 193.2 ps               181.4 to 189.2 ps
Flop clock arrival, slow           not measured                    284.2 to 342.6 ps
Setup into the banks, slow         +65.6 ps                        +35.4 ps
Hold into the banks, fast          +11.3 ps                        +14.3 ps
Setup out of the banks, slow       +160.9 ps                       +189.6 ps
Hold out of the banks, fast        +183.9 ps                       +184.8 ps
Hold buffers inserted at the tree  7,792                           8,221
Hold-named cells in the final DEF  8,926                           9,335
=================================  ==============================  =============================

At the slow corner the SRAMs moved 29 ps earlier and now lie inside the
flops' spread. At the fast corner they hardly moved, because there one tree
level is about as fast as the BUFx4 and its wire, so hold into the banks,
which is judged at the fast corner, gained only 3 ps, and hold repair put
409 more buffers into the slice rather than fewer. Setup into the banks lost
30 ps and still has 35 ps in hand. The flop arrivals of the old build were
not measured.

Flat over every sink (``make -f flow/efb_top/top.mk top-flat-VARIANT``):

==========================  ===========  ==========  ==========  ==========
Run                         Corner       Every sink  Flops       SRAMs
==========================  ===========  ==========  ==========  ==========
``top_base_final_34``       slow         611 ps      583/93.6    553 to 611
``top_base_final_38``       slow         574.8/94.7  574.8/94.7  566.7/50.8
``top_base_final_38``       typical      447.8/74.5  447.8/74.5  438.5/38.8
``top_base_final_38``       fast         399.2/94.9  399.2/94.9  370.2/34.1
``top_narrow_final_38``     slow         572.1/94.2  572.1/94.2  564.0/58.0
``top_narrow_final_38``     typical      437.7/69.9  437.7/69.9  432.3/41.7
``top_narrow_final_38``     fast         382.5/83.3  382.5/83.3  364.4/36.9
==========================  ===========  ==========  ==========  ==========

Each cell gives insertion delay and skew in ps, except the SRAM column of
run 34, which gives the range of arrivals (the skew over every sink was not
reported then). Every corner of both revisions now meets both bounds over
every sink. The skew at the fast corner of the base, 94.9 ps, leaves 5 ps.

Ports
-----

The first slice of this series (``slice_final_03``) failed sign-off's port
buffer check on ``rb_read_row[5]`` and ``rb_read_row[7]``, with a hold miss
of 10 ps on the second at the slow corner. Timing-driven global placement
had taken their port buffers out again. Naming both directions for the
port buffering changed nothing, so ``flow/common/global_place_post.tcl``
now gives every switching port that is left without a buffer one of its
own, kept from the repairs: 23 ports of the slice and 7 of the resolve
(``scan_en`` and the scan inputs).

Sign-off of the partitions
--------------------------

The whole run of ``resolve_final_05`` passed every check but ``gatesim``:
from its second random start, the final netlist stopped on the slice RTL's
``disjoint_resolve`` assertion one clock after the start.

.. code-block:: text

   FAIL  gatesim      12 of 24 items passed, 2074 s
           fail final/test=workload: fails from seed2: %Error: efb_slice.sv:579:
           Assertion failed in efb_tb.dut.u_slice2.disjoint_resolve

A trace of that run showed the slice's registered reset starting low, then
taking the top synchronizer's random high for one cycle before the real
reset reached it. The assertions' reset flag had been set by the first low
sample, so the checks ran on random state. The flag now needs the reset low
at two edges in a row, in the six modules that have one (RTL freeze table
in the specification). The flag feeds only assertions, so the netlists came
out the same, and the partitions were rebuilt from them as
``slice_final_05`` and ``resolve_final_06``, equal to runs 04 and 05.

==============  ==================  ==================  ====================
Figure          ``slice_final_02``  ``slice_final_05``  ``resolve_final_06``
==============  ==================  ==================  ====================
Verdict         PASS                PASS                PASS
Setup slack     +21.6 ps            +15.8 ps            +19.9 ps
Hold slack      +0.004 ps           +7.1 ps             +6.0 ps
Latency, skew   276 ps, 42 ps       272 ps, 66 ps       209 ps, 23 ps
Static IR drop  0.58%               0.51%               0.39%
Placed cells    43,825              43,830              17,658
==============  ==================  ==================  ====================

The whole runs were made at commit a7894b6 (``SIGNOFF PASS efb_slice``,
``SIGNOFF PASS efb_resolve``, 28 checks passed each). Latency and skew are
the sign-off command's, over each partition's own registers. The resolve's
figures before this series were +11.1 ps and +2.5 ps (``resolve_final_03``).
