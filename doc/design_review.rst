Design review
=============

The plan was reviewed before design work by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. A second reading of the plan and the requirements added DR-13 to
DR-18. Every finding below is fixed in the specification; the last column
names the testbench run (``+test=NAME``), model or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A quad stalls behind a same-row quad read at R, so it reads at R+8.
       With the slice's ready in a flop and the bus registered both ways,
       three quads are already committed when the top sees ready fall, and a
       two-entry skid holds one. Quads are lost, or the slice drops to one
       quad per 3 cycles.
     - high
     - Credit flow control with four credits per slice and a four-entry FIFO;
       the tracker stalls only the FIFO head. Loop sizes are derived in the
       specification (Partition interfaces).
     - ``hazard`` run; ``workload`` figures; slice pipeline model
   * - DR-2
     - Port 0's last quad is in the top's bus flop when its marker lands, and
       the slice's idle flag is two flops old, so the resolve reads and
       clears row 0 before the quad writes it.
     - high
     - Markers travel as tokens behind each port's quads on all four slice
       buses; a slice is drained after both tokens and its last write; each
       port is closed from its marker to the end of the pass.
     - ``markers`` run; tile protocol model
   * - DR-3
     - Core reset in the middle of an 8-beat burst leaves the fabric waiting
       for beats, so later bursts shift and a stale response ends a tile
       early.
     - high
     - ``core_rst_n`` also resets the fabric's AXI4 port and the rasterizer's
       port; the valid outputs fall at the assertion; responses are counted
       per tile.
     - ``core_reset`` run
   * - DR-4
     - At 30 um the north strip gives about 1,094 tracks on M4 and M6 for
       1,264 wires crossing the vertical midline.
     - high
     - The strip height is derived from the midline cut at 70% use (about
       50 um); the outline follows.
     - Top global route and congestion map (not yet run)
   * - DR-5
     - A fabric reset 0.1 ns after a write request cannot stop the core from
       sampling it; a reset held-data register would write a value nobody
       issued.
     - high
     - A sampled write completes once with its own data, any other is not
       done; held address and data have no reset; the fabric reset leaves
       the request up until its acknowledge, and the next request waits for
       the handshake to end.
     - ``fabric_reset`` run
   * - DR-6
     - With a synchronizer on the fabric reset, a write in the first cycle
       after release completes with OKAY while the interface still sees
       reset, so it is lost.
     - medium
     - ``fabric_rst_n`` is the bus reset, released synchronously, used
       without a synchronizer.
     - ``fabric_reset`` run
   * - DR-7
     - After reset the only clear uses the reset values, so with reverse
       depth the first tile renders nothing; a clear-value write is not
       ordered against a resolve start.
     - medium
     - Clear command register with a busy status; stated reset values; clear
       values latched at the start of every pass.
     - ``clear`` run
   * - DR-8
     - With ``rast_ready`` low, tile N+2's bounds overwrite tile N+1's.
     - medium
     - A resolve starts only with a free entry in the two-entry tile-done
       queue; each entry completes on its own tile's last response.
     - ``rast_backpressure`` run; tile protocol model
   * - DR-9
     - Both 632-bit slice buses of S0 and S2 come down M7 over the same
       104 um of S0's read-data window.
     - medium
     - Quad pins spread along the whole interface edge; read-data and clock
       pins only where the slice faces the resolve; S2 and S3 buses cross over
       the resolve and the side top logic.
     - Top global route (not yet run)
   * - DR-10
     - 8 x 16.72 um of macros leave 56.24 um of a 190 um slice, so 16 um lane
       gaps do not fit.
     - low
     - Lane gaps of 12 to 14 um.
     - Floorplan check in CI
   * - DR-11
     - Top rows in the north strip and band have horizontal rails and M8
       above, with no vertical layer between, so their supply is unconnected.
     - low
     - Top cell regions get the partitions' M1, M2, M5 and M6 grid, joined by
       M7 straps to M8.
     - Grid check at the top (not yet run)
   * - DR-12
     - The top's registers, selects and port buffers alone reach about 9,000
       cells.
     - low
     - The first synthesis decides the figure; the plan is corrected from it.
     - Cell count table in the README
   * - DR-13
     - With ``rast_ready`` low and one free queue entry, tile B starts; its
       pass ends and the ports reopen while its responses are outstanding.
       Tile C has only markers, drains at once and starts because the entry
       still looks free. B's response then fills the queue and C's message
       has no entry.
     - high
     - A resolve start reserves its queue entry; the start needs queued plus
       reserved entries below two.
     - ``rast_backpressure`` run; tile protocol model with the reservation
       removed fails
   * - DR-14
     - A core reset alone forgets port 0's marker of tile 7 while port 1 is
       still sending tile 7, so the ports stay one tile apart for good.
     - high
     - ``core_rst_n`` is also the reset of both shader export pipes, which
       restart at the start of a tile; the ready outputs fall at the
       assertion.
     - ``core_reset`` run
   * - DR-15
     - The clear command has no order against quads or a running resolve; a
       clear of one row per cycle overtakes a resolve reading one row per two
       cycles; an AHB access during a commanded clear faults.
     - medium
     - The clear waits for a tile boundary, closes both ports, waits for
       accepted quads and any pass, then clears; ERROR only in reset and the
       clear after it.
     - ``clear`` run
   * - DR-16
     - The address of a resolved tile is undefined, and a base written during
       a pass moves the rest of the tile.
     - medium
     - Address formula from ``RT_BASE``, ``RT_PITCH`` and the tile index;
       base, pitch, format and tile index latched at the resolve start.
     - ``workload``, ``vectors`` and ``random`` runs
   * - DR-17
     - Quads of the two ports on the same pixel can reach the slice in either
       order, so the image depends on arbitration.
     - medium
     - Order is kept within a port and free between ports; the reference
       model takes either order.
     - ``random`` run (overlap only within a port)
   * - DR-18
     - ``fabric_rst_n`` is a timed synchronous input without a budget, so its
       paths go unchecked.
     - medium
     - It is constrained on ``fabric_clk`` with the AHB-Lite budget of 0 to
       1.0 ns.
     - Constraints and ``signoff --early`` in CI

Top floorplan review
--------------------

The top-level floorplan was read against the requirements and the plan by a
reviewer who had no part in it: data flow, channels, pin sides, the east
strip, power and clock, with track counts taken from the floorplan DEF and
figures from the placed runs. The findings and their state:

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - TR-1
     - Nothing holds the ports and the dispatch in the north strip. The
       placer puts most slice-bus registers and the render-state table near
       the slices' pins, and their nets cross the midline in the upper
       channel (1,227 nets in the base against about 330 free tracks).
     - high
     - Fixed. A region for the ports, the dispatch and the register file in
       the north strip was tried twice and left placed timing at -1.3 ns,
       because repair buffers for the strip's nets were placed in the upper
       channel. In its place, 6,698 datapath registers are fixed in bands of
       the north strip over the pins they take from or drive
       (``flow/efb_top/datapath_registers.tcl``), and port 1's pins are
       mirrored so that each port's bits lie over its own column's slice
       pins (``runs/efb_top_route.rst``, second pass).
     - ``top_*_final_16`` and later: no detailed-route violation
   * - TR-2
     - The north strip was sized from raw track counts, but its own grid
       blocks a third of M4 and 107 M6 tracks, so the crossing needs 93% of
       the free tracks.
     - high
     - Fixed: the strip is derived from the free tracks (27.2 per um) and is
       62.64 um tall (``flow/efb_top/outline.tcl``).
     - Floorplan log of every top run
   * - TR-3
     - The read-data pins of ``u_slice1`` and ``u_slice3`` run in the reverse
       order to the resolve's, so all 282 nets of each cross in a channel.
     - high
     - Fixed: the resolve spreads ``rb1_*`` and ``rb3_*`` east to west.
     - ``resolve_final_03``
   * - TR-4
     - Every AXI4 pin has about 170 um of wire over a slice that cannot be
       buffered, inside its 382 ps budget.
     - high
     - Partly fixed: a south strip of 20 rows holds the AXI4 pin registers
       and every register whose next state depends on an AXI4 input. The W
       channel still misses at placement (``axi_wready`` to ``w_main``,
       -84.9 ps narrow and -147.3 ps base; the ``w_valid`` synchronizer to
       ``axi_wvalid``, -168.2 ps and -108.4 ps).
     - Timing groups of ``top_*_final_10`` at placement
   * - TR-5
     - No clock trunk exists, and the stock tree put a top register at
       1,100 ps with 864 ps of skew.
     - high
     - Partly fixed: our own trunk with seven taps and five partition
       branches, balanced after the tree (``flow/efb_top/cts_pre.tcl``,
       ``cts_post.tcl``). The flat targets are not met yet.
     - ``top-flat-*`` on ``top_*_final_10``
   * - TR-6
     - The AXI4 region swept in every reset synchronizer through the reset
       and tie nets, so ``u_reset_sync_quad0`` sat 456 um from its pin.
     - medium
     - Fixed: the sweep passes by nets to fixed cells, synchronizers and tie
       cells.
     - Region counts in the floorplan log
   * - TR-7
     - The two ports' valid and ready pins are 196 um apart, but the marker
       and clear logic reads both valids in one cycle.
     - medium
     - Fixed: both pairs meet at the midline.
     - Top placement timing groups
   * - TR-8
     - The bump points are written but sign-off never reads them, so the IR
       figure is fed over whole M9 straps.
     - medium
     - Fixed: ``signoff/efb_top.toml`` includes each revision's
       ``power_sources.toml``.
     - ``signoff run`` of the top (ir)
   * - TR-9
     - 42 south pins, 72 north pins and 64 to 103 pins per partition lie in
       line with a strap and need a jog.
     - low
     - No change: the router makes the jogs, and the top routes with no
       violation.
     - ``top_*_final_16`` and later
   * - TR-10
     - The resolve's AXI4 pins are in name order, the top's by channel, so
       B runs 142 um along the lower channel.
     - low
     - Fixed: the resolve uses the top's order.
     - ``resolve_final_03``
   * - TR-11
     - The integration notes gave the AXI4 pin order wrongly.
     - low
     - Fixed: the table follows the pin script.
     - ``doc/integration.rst``
   * - TR-12
     - No automatic check holds the top's floorplan rules, and the pin-move
       check runs by hand.
     - low
     - Fixed: ``scripts/check_top_floorplan.py`` holds both revisions to
       the rules of ``doc/floorplan.rst``, and CI runs it with its bad cases,
       the pin-move check and the bump check on floorplans made from the
       partitions' floorplans.
     - ``make top-floorplan-check`` in CI
