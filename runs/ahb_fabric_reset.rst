AHB-Lite crossing: a read after a fabric reset, and the top's clock trunk
=========================================================================

The fault
---------

After a fabric reset the slave dropped its request and raised the next one
two fabric cycles later, as soon as the synchronized acknowledge was low.
The acknowledge of a request that the reset had cut could still be on its
way: through the register file's synchronizer, ``request_seen`` and
``acknowledge``, the wire, and the slave's synchronizer. The slave then took
it as the answer to the next access and loaded ``hrdata`` from the read
data that the cut access had left. With the core at 1.5 ns and the fabric
at 2.0 ns, a read of ID in the first cycle after a fabric reset that cut a
CLEAR_COLOR write completed with OKAY and CLEAR_COLOR's old value. At the
rated clocks, with no wire delay, the acknowledge happened to arrive inside
the two-cycle window, so the bench had never seen it.

The same pairing of an acknowledge with the wrong request could follow a
core reset: the slave dropped its request when it saw the core in reset
through a two-flop synchronizer, while a short core reset could already be
over, with the core taking the dropped request after its release.

The test
--------

The ``fabric_reset`` run now also cuts a CLEAR_COLOR write with
``fabric_rst_n`` low at one edge of each cycle of its data phase, reads ID
in the first cycle after the release, and checks the value and the
response, then checks that CLEAR_COLOR holds its old or its new value. It
does so over 30 phases between the clocks at four ratios. Cases that
returned the wrong value, out of 30 phases a ratio:

.. list-table::
   :header-rows: 1

   * - Core / fabric period (ns)
     - Writes cut
     - RTL before the mend (6b0bab9's bench on a4bf710's RTL)
     - RTL at 6f42772
   * - 0.909 / 2.0
     - 180
     - 0
     - 0
   * - 0.909 / 1.2
     - 212
     - 30
     - 0
   * - 1.1 / 2.0
     - 191
     - 5
     - 0
   * - 1.5 / 2.0
     - 210
     - 30
     - 0

The run failed on the old RTL in the bench's Verilator build and in the
simulator (``BENCH FAIL core 0.909 ns, fabric 1.200 ns, phase 0 of 30,
fabric reset at data-phase edge 2: read of ID after the fabric reset
returned 43f10d28, not 45464231``), and every one of the 65 wrong cases
read CLEAR_COLOR's old value. With the mend the twelve runs take 3.4 s in
all, the ``fabric_reset`` run 1.0 s of it. The first read after a reset
that cut a request took at most 9 wait states at the rated clocks over the
sweep, against 5 for an isolated access. The sweep's largest figure is not the
bound: counted edge by edge, such a read takes up to 10 wait states at the
rated clocks, and an access after exactly one idle cycle takes 6 (the
specification, Top, latencies).

The mend
--------

The crossing is a four-phase handshake that no reset breaks on one side
only (commit 6f42772):

- The slave's request is not cleared by ``fabric_rst_n``. It falls only on
  its acknowledge, and the next one rises only when the request and the
  synchronized acknowledge are both low. A write whose request rose before
  a fabric reset is done once, and a transfer after the reset waits for it.
- The core reset clears both ends at once. ``u_core_sync`` is now the fabric
  domain's reset synchronizer of the core reset (``efb_sync_clear``), and
  its output clears the request. The register file's request synchronizer
  and acknowledge take the reset asynchronously.
- The bounds that keep this true at any clock ratio are derived in the
  constraints notes (Register crossing): 700 ps and 500 ps on the request
  and acknowledge into their synchronizers, and 400 ps on the three
  core-reset paths. In the flat check of a27dc77's base at the fast corner
  the three reset paths took 75 to 114 ps and the acknowledge 41 ps.

What this does not check:

- The bench runs the RTL without wire delay, so the bounds rest on the
  derivation and on sign-off's timing of them, not on a simulation with
  the crossing wires at their bounds.
- The core reset across clock ratios is swept since commit c8943bc (below,
  Core reset sweep); release 1.0.2's own bench had the rated clocks only.
- The new flops with an asynchronous clear (the request, the acknowledge
  and both synchronizers that take the core reset) have no scan twin in
  the kit and left the chains.

Core reset sweep
----------------

The ``core_reset`` run ends with a sweep (commit c8943bc) that asserts
``core_rst_n`` half a fabric cycle before each data-phase edge of a
CLEAR_DEPTH_STENCIL write, until the write completes before the reset, at
the same four ratios with 20 phases each, and holds the reset 1, 2, 3, 5 or
16 core cycles. Each case checks the cut write's answer (ERROR, or OKAY
within two fabric cycles of the assertion), ERROR through the reset and the
clear, STATUS at the first OKAY, ID, the cut register's reset value and a
written CLEAR_COLOR after READY, and at the rated clocks no access waiting
over 7 cycles. On the release's RTL none of the 608 cases fails:

.. code-block:: text

   core reset write: core 0.909 ns, fabric 2.000 ns, 20 phases, 140 cases, 120 writes cut (20 answered OKAY) and 20 completed, 0 cases wrong
   core reset write: core 0.909 ns, fabric 1.200 ns, 20 phases, 161 cases, 141 writes cut (20 answered OKAY) and 20 completed, 0 cases wrong
   core reset write: core 1.100 ns, fabric 2.000 ns, 20 phases, 147 cases, 127 writes cut (20 answered OKAY) and 20 completed, 0 cases wrong
   core reset write: core 1.500 ns, fabric 2.000 ns, 20 phases, 160 cases, 140 writes cut (20 answered OKAY) and 20 completed, 0 cases wrong

The run grew from 11,032 to 237,201 cycles, and the twelve runs take about
6 s in Verilator. Broken copies of the RTL, each run through the whole
bench:

.. list-table::
   :header-rows: 1

   * - Copy
     - Sweep
     - Bench before the sweep
   * - ``efb_ahb_slave``: the request not cleared by ``u_core_sync``
       (``tests/cases/core_reset_crossing.patch``)
     - fails 32 of 140 cases at the rated clocks, none at the other ratios
     - passes
   * - ``efb_regfile``: ``u_req_sync`` without its clear
     - passes
     - passes
   * - ``efb_regfile``: the acknowledge without its reset
     - passes
     - passes
   * - both register-file changes
     - passes
     - passes

The slave's copy fails only on latency: the request left from before the
reset is taken during the clear and answered ERROR, and the first access
after the reset waits 10 or 11 cycles for that handshake, against at most 7.
Every answer is still right. ``make bench-fault`` now builds that copy and
requires the ``core_reset`` run to fail with it, beside the held bank
enable.

The three register-file copies survive. By reading of the RTL, not by a
run, the core clock keeps running through every case, the internal reset
stays low for at least two core edges after the release, and the
register file's request flag takes that reset synchronously, which flushes
the synchronizer and the acknowledge anyway. The asynchronous clears then
act only before the first core edge of the reset, and no port shows them.
No test at the ports was found that tells them apart, and no proof was
made that none can, so they stay listed as surviving mutants.

The layout
----------

The change touches the top only. ``make signoff`` at a27dc77, in a working
build, passed sign-off at every level and revision (``SIGNOFF PASS`` at
``efb_slice``, ``efb_resolve``, ``efb_top-base`` and ``efb_top-narrow``),
but the flat check failed: skew at the base's fast corner was 100.2 ps
against 100 ps. The latest sinks there were the north strip's gated groups
(port 1's heads, the dispatch's bus registers, the render states), at up to
411.6 ps, and the earliest slice 0's read-back registers at 311.4 ps. On
the routed layout those groups were 13 to 18 ps after their aim at the
slow corner, with no delay buffer left to take out.

Flat skew over every sink of ``core_clk`` at the slow, typical and fast
corners, in OpenSTA on sign-off's extraction of each top (``signoff run
--only parasitics``), with the partitions of the same run:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Base skew (ps)
     - Narrow skew (ps)
     - Insertion, slow (ps)
     - Overflow base / narrow
   * - a27dc77 (``make signoff``)
     - none
     - 84.2, 79.2, **100.2**
     - 84.0, 85.2, 96.9
     - 583.6 / 582.1
     - not kept
   * - ``top_*_trunk_01``
     - every top clock gate at x3 in SLVT
     - 84.5, 75.8, 96.4
     - **102.7**, 95.1, 94.5
     - 584.7 / 591.6
     - not kept
   * - ``top_*_trunk_02``
     - SLVT gates, trunk at twice the spacing
     - 87.9, 84.7, 99.4
     - **103.5**, 82.7, 93.3
     - 578.0 / 572.4
     - not kept
   * - ``top_*_trunk_03``
     - trunk at twice the spacing
     - 83.2, 84.6, 92.7
     - 91.0, 87.6, 89.8
     - 574.8 / 578.0
     - 149 / 114

- In ``_01`` the narrow's trunk hop to the south-eastern slice read 12 ps
  slower in sign-off's extraction than before: 17.9 fF of its 41.6 fF was
  coupling to signal wires beside it on M7, against 9.3 of 37.1 in the
  base, and the flow's balance did not see it.
- In ``_02`` the spaced trunk took that away, but with the faster gates
  port 1's raw registers came 10 ps ahead of their aim, inside the routed
  balance's dead band of 12 ps, and were the earliest sinks at the slow
  corner.
- ``_03`` keeps the spacing alone (commit b9cf52d), and holds the bound at
  every corner in both revisions with at least 7.3 ps to spare. Its
  global routes end 149 and 114 tracks over, within 2 tracks of release
  1.0.1's 151 and 112 without the spacing, and detailed routing ends with
  no violation.

The overflow column is the total of the congestion report of the last
global route (``make congestion``). This record first gave 154, 264 / 165
and 320 / 184 here, the router's count at its last congestion iteration,
which is not the route that detailed routing starts from; the reports of
a27dc77 and ``_02`` were not kept, so their overflow is not known, and no
figure shows that the spaced trunk added overflow.

No ECO or metal change was made on a routed database for this change, so
no such script or patch stays in the tree. Release 1.0.2 rebuilt every level
from commit b9cf52d (``runs/make_signoff.rst``).
