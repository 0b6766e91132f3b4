Timing constraints
==================

Each level has one SDC per mode in ``constraints/``, named
``LEVEL_MODE.sdc``. Each of these stands alone, because the flow copies it
before it reads it. Times are in ps and loads in fF, the units of the ASAP7
standard-cell libraries. Each file is arranged by clock, mode, derates, port
drive and then one section per interface.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``core_clk``
     - ``fabric_clk``
     - ``scan_en``, ``test_mode``
   * - func
     - 909 ps
     - 2,000 ps, asynchronous
     - 0
   * - shift
     - 10,000 ps
     - 10,000 ps, the same tester clock
     - 1

Setup uncertainty is 27 ps and hold uncertainty 10 ps on both clocks in both
modes. Cells and nets take a 5% derate early and late. The SRAM macros have a
typical view only, so ``fakeram_256x128`` (slice) and ``fakeram7_64x256``
(resolve) take 10% on their cell delays. The top holds no macro of its own,
so its SDC has no macro derate. A flat run across the hierarchy reads
``efb_top_flat.sdc`` after the top's SDC, which adds the two partitions'
macro derates.

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output carries
10 fF. The partition SDCs leave the driver off the clock port when the Tcl
variable ``::abstract_views`` is 1. Abstract timing views are written in that
state, because a view counts the clock port's driver into every one of its
arcs.

Port delays count from the mean clock arrival at the registers. Each SDC
sources the sign-off helper (``/opt/signoff/sdc.tcl``) and takes the clock
arguments from ``at_mean_arrival``. Before the clock tree is built this gives
the plain clock. Minimum delays are 0 everywhere.

At the top the mean is taken over the top's own registers, as sign-off
does with the partitions as blocks. The flat check links every level's
netlist, where the helper would take every level's flops, so it reads the
SDC with ``flow/efb_top/flat_reference.tcl``, which keeps the top's
registers only. The routed ECO reads the SDC again on its extracted
layout, so that its reference register is picked on the routed tree as at
sign-off.

Top-level budgets
-----------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - func, in and out
     - shift, in and out
   * - ``quad0_*``, ``quad1_*``
     - ``core_clk``
     - 360 ps
     - 5,000 ps
   * - ``rast_*``
     - ``core_clk``
     - 360 ps
     - 5,000 ps
   * - ``axi_*``
     - ``core_clk``
     - 500 ps
     - 5,000 ps
   * - ``ahb_*``, ``fabric_rst_n``
     - ``fabric_clk``
     - 1,000 ps
     - 5,000 ps
   * - ``scan_in[42:0]``, ``scan_out[42:0]``
     - ``core_clk``
     - 100 ps
     - 5,000 ps
   * - ``scan_in[43]``, ``scan_out[43]``
     - ``fabric_clk``
     - 100 ps
     - 5,000 ps
   * - ``core_rst_n``
     - ``core_clk``
     - bounded, see below
     - held at 1 by case analysis

``fabric_rst_n`` is released by the fabric on its own clock, so it is timed
as an AHB-Lite input. In shift the tester drives and strobes every pin, and
we give the world outside the block half of the 10 ns period on each. The
scan pins carry nothing in func, but they keep a bound so that no path from
them is left untimed. 100 ps outside leaves the rest of the period for the
route between the west pins and the far slices, about 400 um.

The locked limits give the func budgets of the quad, rasterizer, AXI4 and
AHB-Lite ports. The top's own configuration adds ``[[timing.port]]`` entries
for the rest: ``fabric_rst_n`` with ``input_ns`` [0, 1.0] and ``scan_*`` with
[0, 0.1] in func, and every port with [0, 5.0] in shift.

Partition boundary
------------------

Every partition port is registered on both sides, so a boundary path is a
flop, a wire and a flop. The partition keeps at most a quarter of the period
between its flop and its pin, and the rest of the cycle belongs to the far
side. With period T and setup uncertainty u, the delay outside the partition
is therefore

.. math::

   d = T - u - T/4 = 909 - 27 - 227.25 = 654.75 \text{ ps}

We round it up to 655 ps, so the partition keeps 227 ps. The same rule at the
tester period gives 10,000 - 27 - 2,500 = 7,473 ps in shift. Both figures are
input and output delays on every partition port except the clock, with the
minimum at 0. The ``clr_`` inputs of the slice and the ``cfg_`` inputs of the
resolve are stable through a pass, but they are timed as ordinary boundary
paths, with no exception.

The top's own share follows from the same split:

- from a top flop to a partition input, or from a partition output to a top
  flop, the top has 655 ps for clock to output and wire;
- from a slice's ``rb_data`` to the resolve's ``rbN_data``, both ends are
  partitions, and the wire across the channel has
  909 - 27 - 2 x 227 = 428 ps.

Sign-off takes these budgets from ``[[timing.port]]`` entries in each
partition's configuration (``input_ns`` and ``output_ns`` of [0, 0.655] in
func and [0, 7.473] in shift), with the driver and load above.

Core reset
----------

``core_rst_n`` is asserted at any time and released through seven two-flop
synchronizers, whose flops it clears directly. ``u_reset_sync`` resets the
core, and each gated output has its own copy: ``u_reset_sync_quad0`` and
``u_reset_sync_quad1`` for the quad readys, ``u_reset_sync_aw``,
``u_reset_sync_w`` and ``u_reset_sync_b`` for ``axi_awvalid``,
``axi_wvalid`` and ``axi_bready``, and ``u_reset_sync_east`` for
``rast_valid``. In func the pin has no input delay. A ``set_max_delay`` of
909 ps with ``-ignore_clock_latency`` bounds it into the flops of all seven
(``u_reset_sync*stage*``), and their removal check is cut, because the
release is resampled by the synchronizer. In shift ``test_mode`` routes the
pin around the synchronizers to every core flop, and the tester holds it
steady, so it is held at 1 by case analysis. Each partition registers the
reset it receives, and that register is timed as an ordinary boundary input.

Register crossing
-----------------

The AHB-Lite slave (``u_ahb_slave``, on ``fabric_clk``) raises a request and
holds the address, write flag and write data until the acknowledge returns.
The register file (``u_regfile``, on ``core_clk``) holds the read data while
it acknowledges. The request crosses through ``u_regfile.u_req_sync`` and the
acknowledge through ``u_ahb_slave.u_ack_sync``, each two flops. The core
reset reaches the fabric domain through ``u_ahb_slave.u_core_sync``, a
two-flop reset synchronizer on ``fabric_clk`` whose output clears the
request.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Bound
   * - any ``fabric_clk`` register
     - first stage of ``u_regfile.u_req_sync``
     - 700 ps
   * - ``u_ahb_slave`` held address, write flag and write data
     - any ``core_clk`` register
     - 1,363 ps
   * - ``u_regfile`` read data
     - any ``fabric_clk`` register
     - 909 ps
   * - any ``core_clk`` register
     - first stage of ``u_ahb_slave.u_ack_sync``
     - 500 ps
   * - ``u_reset_sync.stage2``
     - reset pins of ``u_ahb_slave.u_core_sync``
     - 400 ps
   * - any ``fabric_clk`` register
     - reset pin of ``u_ahb_slave.request``
     - 400 ps
   * - ``u_reset_sync.stage2``
     - reset pin of ``u_regfile.acknowledge``
     - 400 ps

Every bound is a ``set_max_delay -ignore_clock_latency``. Those between the
clocks have a matching ``set_false_path -hold``; the last two stay within one
clock and keep their removal checks. The held data bound follows from the
handshake:

- the request and the held data leave their flops on the same fabric edge;
- the synchronizer first samples the request at core edge E1, its output
  rises at E2, and the register file loads or reads the held data at E3;
- so the held data has at least two core periods, 1,818 ps, from its launch
  to the edge that uses it.

The bound takes 1.5 core periods (1,363 ps) and leaves half a period for the
difference in tree latency between the two domains, which
``-ignore_clock_latency`` leaves out. The read data has two fabric periods
by the same count on the other side, and keeps one core period.

The core reset clears the request synchronizer and the acknowledge in the
register file and ``u_core_sync`` in the slave at once, and ``u_core_sync``
clears the request. Two bounds follow from it, and they hold at any ratio of
the two clocks:

- A request from before the reset must be low at ``u_req_sync`` before that
  synchronizer first samples after the release. The release comes at least
  one core period after the assertion and the first sample one period later,
  so the request has two core periods less 100 ps of skew, 1,718 ps. The
  reset into ``u_core_sync``, the cleared synchronizer into the request and
  the request into ``u_req_sync`` add up to 400 + 400 + 700 = 1,500 ps.
- An acknowledge cleared by the reset must be low at ``u_ack_sync`` before
  the slave can raise its next request, which needs ``u_core_sync`` to have
  released, one core period after the assertion at the earliest, and two
  more fabric edges. The reset into the acknowledge and the acknowledge into
  ``u_ack_sync`` add up to 400 + 500 = 900 ps, below the one core period
  alone.

The removal check into ``u_core_sync`` is cut, because the synchronizer
resamples the release. The release of the request's reset needs no such
cut, since both are on ``fabric_clk``.

The exceptions name the sending registers or the synchronizer stages by
query, so a crossing that the RTL adds later, outside these, is timed as a
synchronous path and fails where it should. In shift both clock ports carry
one tester clock, but the two trees are not balanced to each other. The
crossing paths end on functional data pins, which ``scan_en`` deselects
through the whole shift, so shift keeps the same bounds and cuts their hold
as well. The core reset is held inactive in shift, so the reset bounds are
set in func only.

What was checked
----------------

We ran ``signoff run --early`` in both modes on the synthesized netlists of
all three levels, the top with its partitions as black boxes. The sdc,
constrained and exceptions checks passed with the port entries above. At the
top, sign-off counts 22 exceptions over both modes, case analysis included,
and 3,972 excepted endpoints, all behind the register crossing and the reset
synchronizer.

A second early run on the placed top, with timing views of the placed
partitions, failed constrained on 64 endpoints in both modes: the write-strobe
bits of the top's AXI4 register slice. The resolve engine drove
``axi_wstrb`` with a constant, so nothing reached the registers behind those
pins. The fixed AXI4 fields (``axi_awaddr[7:0]``, ``axi_awlen``,
``axi_awsize``, ``axi_awburst`` and ``axi_wstrb``) are now tied at the top
and no longer cross the resolve's boundary. Their pins keep their output
delays but carry no path. On ``top_narrow_place_03`` the placer's
``check_setup`` finds no unconstrained endpoint, and the sign-off run was not
repeated.

Slack was not judged by these runs. The placed figures are in
:doc:`floorplan`.
