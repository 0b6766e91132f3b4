Protocol models
===============

We check the tile protocol and the slice pipeline with two explicit-state
models in the Murphi language, at the smallest size at which requests collide.
The message model (``model/protocol/tile.m``) follows quads, marker tokens,
passes, write responses and tile-done messages as atomic events in every
order. The pipeline model (``model/protocol/slice_pipe.m``) steps one slice
clock edge by clock edge. Both were written from the protocol as specified,
and neither was checked against the RTL.

In both models a message that the receiving state does not expect is an
error, so an error trace names the first unit that sees something wrong. Data
is abstracted. A quad is an identity, a depth bound is the index of the tile
whose depths were reduced, and bank contents are a version count per bank row.

Running the models
------------------

The checker is rumur (Debian package ``rumur``, version 2025.02.02). It
translates a model to C, which we compile with ``cc -O2 -mcx16`` and run with
two threads. ``model/protocol/model.mk`` provides two make targets, and
neither installs anything:

- ``make model`` checks both models and fails on any error, on a coverage
  point that is never reached, or when a model runs longer than 300 s;
- ``make model-faults`` applies each broken variant in ``tests/cases/``
  (``tile_*.patch`` and ``slice_*.patch``) and passes only if every variant
  fails with the message named on the first line of its patch. These runs use
  one thread, so the search order and the first error are the same every time.

Deadlock detection is on for both models in the mode where a state with no
enabled rule is an error. The models are not part of CI.

Tile protocol model
-------------------

The model holds:

- two quad ports, each with a two-entry input stage and a registered ready
  that follows the port's gate one cycle late;
- the dispatch with one credit counter and one round-robin arbiter per slice.
  A marker is sent as a token to every slice behind the port's quads, one
  slice at a time as credits and grants allow;
- per slice, the bus from the dispatch (an entry is sent, then arrives), the
  credit FIFO, the pipeline up to the color write, and the two token flags;
- the tile controller with drain, the resolve start and its reservation rule,
  and the clear request with its hold, its gate and its clear-only pass;
- the resolve pass at row granularity. Step k reads row k in every slice and
  clears row k-1, and the ports reopen after the last clear;
- the staging (two bursts), the AXI4 side (one event per burst) and in-order
  write responses counted per tile;
- the two-entry tile-done queue with reservations and the rasterizer, which
  takes the head entry whenever it likes or never;
- the core reset alone, followed by the automatic clear with the reset value.

The sender, the AXI4 slave, the rasterizer and the register writes are free
to act or wait at any point, with no fairness assumed.

.. list-table:: Tile model size
   :header-rows: 1

   * - Item
     - Design
     - Model
   * - Slices
     - 4
     - 2 (symmetric, reduced by the checker)
   * - Credits and FIFO entries per slice
     - 4
     - 2
   * - Bank rows per slice
     - 256
     - 2
   * - AXI4 bursts per tile
     - 64
     - 2, one per row
   * - Tiles
     - unbounded
     - 3, the third with markers only
   * - Quads per port and tile
     - any
     - 1 in the first two tiles, to a slice the sender picks
   * - Quads between FIFO pop and color write
     - up to 4
     - 1
   * - Input stage, tile-done queue, staging
     - 2, 2, 2 chunks
     - 2, 2, 2 bursts
   * - Core resets, clear requests, clear-value writes per run
     - any
     - 1 each

Rows alternate with tile and port, so every tile has a quad in the row that is
read last. The checks are:

- errors on an unexpected message: a second token from one port before the
  resolve start, a quad entering the pipeline during a pass, a pass request to
  a slice that still holds quads, a write response with no tile outstanding
  or counted to another tile, and a tile-done arriving at a full queue;
- ownership: every row read must hold only quads of the tile being resolved,
  every row clear must find only quads already read or erased by a clear
  request, and no quad is written twice;
- data: when a tile's last row has been read every quad of the tile has been
  read, every row of the tile starts from the clear value of the pass before
  it, and no row is read before the clear that follows a core reset;
- order: tile-done messages reach the rasterizer in tile order, one per tile,
  each with the bounds of its own tile;
- deadlock: no reachable state is stuck, and from every reachable state the
  rasterizer can still receive every tile (a rumur ``liveness`` property);
- coverage points that must be reached: both ports asking for one slice, a
  slice out of credits, a full tile-done queue, a drained tile held back by
  the reservation rule, bursts of two tiles outstanding, a clear-value write
  during a pass, a marker pending through a clear, a clear erasing a written
  quad, and a core reset after a tile was reported.

Left out of the tile model:

- two quads per port and tile. With them the run did not finish in five
  minutes, so the order of two quads of one port is covered only by the FIFO
  order of the buses;
- the credit-return delay. The credit comes back at the FIFO pop, and the
  slice's drained and idle levels are read at once (decision 8);
- data values, render states, the render-target registers and the BRESP
  error flag;
- the fabric side, which means the AHB-Lite interface, the fabric reset and
  the request/acknowledge crossing. A register write is one atomic event in
  the core domain;
- clear-value writes outside a pass. The next pass latches such a write
  whole, so only writes during a pass are offered;
- the 513-cycle pass length and every other cycle count. Events happen in any
  order and with any delay, except the registered ready.

Slice pipeline model
--------------------

The model steps one slice by clock edges with a free-running phase bit. At
each edge the environment may push one quad (row, coverage mask, blended or
not), start one pass, or do nothing. The model holds:

- the credit FIFO with its credit counter and a credit pulse that returns one
  edge after the pop;
- the eight-entry row-hazard tracker as a shift register of (valid, row,
  mask), compared with the FIFO head in the cycle before a read edge;
- the pipeline as a shift register indexed by edges since the read. The
  depth/stencil banks are written at R+3 and the color banks at R+7;
- the blend array, held for 4 cycles from R+1 by every read that blends;
- ``BLEND_SAMPLES`` as a choice at the start state, 4 or 2. At 2 a blended
  quad reads and writes its two pixel rows separately;
- a resolve pass (a read of one bank pair per cycle, and a clear of the pair
  read in the cycle before) or a clear-only pass (one whole row per cycle),
  started when the slice's registered idle output is high and every credit is
  back;
- per bank row and pixel, a version count for the color bank and one for the
  depth/stencil bank, and the number of writes issued so far.

.. list-table:: Pipeline model size
   :header-rows: 1

   * - Item
     - Design
     - Model
   * - Bank rows
     - 256
     - 2
   * - Pixels (banks of each kind)
     - 4
     - 2, one per pixel row at ``BLEND_SAMPLES`` = 2
   * - FIFO entries
     - 4
     - 2
   * - Tracker entries
     - 8
     - 8
   * - Quads per run
     - any
     - 4
   * - Passes per run
     - any
     - 1, resolve or clear-only
   * - Pass length
     - 513 or 256 cycles
     - 5 or 2 cycles

The checks are:

- read after write: a quad or a resolve read of a bank row must see the
  version left by every earlier write to that row and pixel, for color and
  depth alike;
- single-port banks: no bank takes two accesses at one edge, whether two
  writes or a read and a write;
- blend array: no two reads share the blend array in one cycle;
- quads read only on even edges and never during a pass;
- at most four tracker entries are valid at any edge;
- from every reachable state every quad can still be written back (liveness);
- coverage points that must be reached: the head stalled by the tracker, the
  head stalled by the blend array, a same-row read 8 edges after the last
  one, the second half of a split blended quad, a full FIFO, a resolve after
  quad traffic, and quad traffic after a pass.

Left out of the pipeline model:

- the bus delay from the dispatch, the depth test result (write enables are
  the coverage mask whatever the test gives), stencil, and the depth-bound
  reduction;
- the path from the slice's idle output through the tile controller to the
  pass request, which the model shortens to one edge, the worst case;
- the blend timing of a blended quad, or at ``BLEND_SAMPLES`` = 2 a pixel row,
  without coverage: the model lets it read without holding the blend array,
  where the slice keeps the timing of a covered one (decision 15);
- the extra edge before a new quad can be read (decision 18): the model reads
  a quad at the first even edge after its write.

Decisions
---------

The protocol left the following choices open. Each is a rule that the
specification has to state, and the models hold only under it.

Tile protocol:

1. The ready of a port falls in the cycle after it takes a marker. No
   transfer follows a marker until the port reopens.
2. The clear request closes both ports once neither has a marker pending.
   Because ready is registered, one more quad or marker can be taken in the
   cycle after that. The clear pass starts only when ``quad0_ready`` and
   ``quad1_ready`` are both low, both input stages are empty, every credit is
   back, every slice is idle and no pass runs (finding 1).
3. Every quad taken before its port's ready falls for a clear is written and
   then erased by that clear. A marker taken in that last cycle stays pending
   through the clear, and its tile resolves after the other port's marker with
   only the quads taken after the clear.
4. A clear request that still waits for the tile boundary does not hold back a
   resolve start. Only a clear that has closed the ports does (finding 2).
5. A tile's depth bounds are stored with its queue reservation once its last
   row has been read, so a later pass cannot overwrite them.
6. Write responses count to the oldest reserved entry. That entry becomes a
   queued tile-done at its own 64th response.
7. The read and clear pass stops between rows while both staging chunks are
   full, so AXI4 back-pressure can stretch it beyond 513 cycles. The ports
   stay closed until its last clear.
8. A slice's drained and idle levels reach the tile controller with no more
   delay than its credit pulses. The controller's view is then old but
   consistent, and nothing it sent since is unaccounted for.
9. A slice clears its token flags at the resolve start. A second token from
   one port before that is a protocol error and can be asserted in the RTL.
10. A core reset drops every reservation, queued entry, staged burst, token
    and credit. The quad ports stay closed until the automatic clear has
    written the last row. The senders restart at the first tile whose
    tile-done the rasterizer has not taken, which the integration notes must
    require of the GPU.
11. A clear value written during a pass applies to the next pass, whether a
    resolve or a clear.
12. The tile-done index is taken from port 0's marker. Port 1's index is not
    compared.

Slice pipeline:

13. A tracker entry blocks reads of its row and pixels at R+2, R+4 and R+6.
    A read at R+8 is allowed and sees the color write of R+7.
14. Read enables follow the coverage mask, as write enables do.
15. A quad without coverage, and at ``BLEND_SAMPLES`` = 2 a pixel row without
    coverage, takes its read edge with no bank access and no tracker match; a
    blended one keeps the blend timing of a covered one.
16. A read that uses the blend array waits while the blending read of two
    edges earlier still holds it, so blending reads are at least 4 edges
    apart.
17. A slice starts a pass only when its registered idle output (FIFO empty,
    no read in flight) is high and every credit is back. Its first bank access
    comes at least one edge later.
18. A quad written at edge E can be read at the first even edge after E+1,
    and a marker token popped at the first even edge after E.

Findings
--------

The protocol as first modelled had two faults. Both were fixed in the model
by the decision named, and the runs below are with the fixes.

Finding 1, a quad taken after the clear gate. The clear request closed the
ports and the clear pass started at once, while the registered ready of
port 0 was still high. The trace, after the automatic clear::

    clear request written, no marker pending
    clear gate closes both ports
    clear pass starts (all slices idle, all credits back)
    port 0 takes a quad (ready still high)
    dispatch sends it to slice 0, it enters the pipeline
    error: quad issued to the banks during a bank pass

Decision 2 fixes it. The variant ``tile_clear_ready_race`` keeps the trace.

Finding 2, a deadlock between a held clear and a drained tile. With "no clear
pending" read as "no clear request at all", a clear request written after both
markers of a tile were taken holds the resolve, while the clear waits for the
markers to be released by that resolve::

    both ports take a quad and a marker, all tokens reach the slices
    both quads are written, every slice is drained
    clear request written
    error: deadlock (resolve waits for the clear, clear waits for the markers)

Decision 4 fixes it. The variant ``tile_held_clear_blocks`` keeps the trace.

The pipeline model found no fault in the schedule. It also shows that at most
four tracker entries are valid at any edge and at most three take part in a
compare, because reads fall on even edges only. Those three are the reads of
the last three read edges, so a tracker of three entries would do where the
plan has eight. We leave the size to the RTL, and the model checks the
eight-entry shift register as planned.

Broken variants
---------------

Each variant changes one rule and must fail. They show that the checks can
fail, and each trace is a testbench case below.

.. list-table::
   :header-rows: 1

   * - Variant
     - Change
     - First error
   * - ``tile_no_reservation``
     - Resolve start counts queued entries only
     - tile-done lost, queue full
   * - ``tile_early_drain``
     - Drained ignores the pipeline
     - bank pass request while the slice holds quads
   * - ``tile_early_reopen``
     - Ports reopen when the last row has been read
     - quad issued to the banks during a bank pass
   * - ``tile_clear_ready_race``
     - Clear pass starts without waiting for ready low
     - quad issued to the banks during a bank pass
   * - ``tile_held_clear_blocks``
     - A held clear request blocks the resolve start
     - deadlock
   * - ``slice_short_tracker``
     - Tracker entries compared up to R+5 only
     - quad read a bank row before an earlier quad wrote it
   * - ``slice_even_color_write``
     - Color write at R+8
     - two accesses to one bank at one edge
   * - ``slice_no_blend_stall``
     - No blend-array stall
     - two quads in the blend array in one cycle

Traces in short:

- ``tile_no_reservation``. The rasterizer takes nothing and no write response
  arrives. Tiles A and B resolve, leaving two reserved entries and no queued
  one. Tile C (markers only) drains and starts, since the broken rule sees no
  queued entry. Six responses then arrive, and C's tile-done finds A and B
  in the queue.
- ``tile_early_drain``. Each port sends one quad and its marker. All tokens
  reach the slices, and both quads are in the pipelines and not yet written
  when the resolve starts. The first pass request finds them.
- ``tile_early_reopen``. Tile 0 resolves. After the read of the last row and
  before its clear, port 0 reopens and takes tile 1's quad for that row, which
  reaches the pipeline while the pass still runs. Had it been written, the
  clear would have erased it.
- ``slice_short_tracker``. A quad on row 0, pixel 0 reads at edge 2. A second
  quad on the same row and pixel reads at edge 8, one edge before the first
  quad's color write.
- ``slice_even_color_write``. A quad on row 0, pixel 0 reads at edge 2 and
  writes its color at edge 10. The next quad on that row and pixel reads at
  edge 10, which the tracker allows, so the bank takes a read and a write at
  one edge.
- ``slice_no_blend_stall``. At ``BLEND_SAMPLES`` = 2 a blended quad with full
  coverage reads its first pixel row at edge 2 and its second at edge 4, so
  both hold the blend array at edge 5.

Testbench cases
---------------

Every trace above becomes a case of the top-level testbench. Quad positions
are given as (qx, qy) and bank row r = 8 qy + qx div 4. The last column names
the run and the task of ``tb/efb_tb_tests.svh`` that holds the case. Each such
task runs as a process of its own (see the note at the top of that file),
which keeps the bench's Verilator compile short.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Expected outcome
     - Run
   * - ``clear_ready_race``
     - No marker pending, both ports open. Write ``CONTROL.CLEAR`` and keep
       ``quad0_valid`` high with quads from that cycle on.
     - Quads taken before ``quad0_ready`` falls are written and then erased by
       the clear. The clear pass starts only after both readys are low. The
       next resolve shows the clear value at their pixels. No quad is lost
       after the ports reopen.
     - ``clear``, ``clear_race``
   * - ``clear_held_at_marker``
     - Hold ``rast_ready`` low until two tile-done messages are queued. Send
       both markers of the next tile and let it drain. Write
       ``CONTROL.CLEAR``, then raise ``rast_ready``.
     - The tile resolves once a queue entry is free, then the clear runs.
       ``STATUS.CLEAR_BUSY`` falls and every tile-done arrives. The block
       never hangs.
     - ``clear``, ``clear_behind_full_queue``
   * - ``tile_done_three_tiles``
     - Hold ``rast_ready`` low and hold back every AXI4 write response. Send
       tile A and tile B with quads and tile C with markers only, then release
       the responses, then raise ``rast_ready``.
     - C's resolve starts only after the rasterizer has taken A's message.
       Messages A, B and C arrive in that order, once each, each with its own
       index and bounds (C's bounds are the clear depth).
     - ``rast_backpressure``, ``rast_reservations_held``
   * - ``marker_behind_stalled_quad``
     - On each port, the last quad of the tile follows a quad on the same
       row and slice, so it waits 8 cycles in the tracker. The port's marker
       follows in the next cycle.
     - The resolve starts only after that quad's color write. The quad is in
       the tile's output, and the next tile shows the clear value there.
     - ``markers``, ``markers_behind_stalled_quad``
   * - ``next_tile_last_row``
     - During tile T's resolve, offer on port 0 the first quad of tile T+1
       on row 255, for example (28, 31), from the cycle after the marker.
     - ``quad0_ready`` rises only after the pass has cleared row 255. The
       quad is in tile T+1's output and not in tile T's.
     - ``markers``, ``markers_next_tile_last_row``, through the quad's depth
       test and blend
   * - ``same_row_back_to_back``
     - Two unblended quads on the same position, both covering pixel 0, from
       one port in consecutive cycles.
     - The second reads 8 cycles after the first. Its depth test and color
       see the first quad's results.
     - ``hazard``, ``hazard_same_row_back_to_back``
   * - ``one_bank_stream``
     - A stream of quads into one slice, all covering pixel 0, on alternating
       rows, for example (0, 0), (4, 0), (0, 0), (4, 0), with both ports
       active.
     - Results match the reference model. No bank takes two accesses at one
       edge (checked at the bank wrapper), and the same-row quads are 8 cycles
       apart.
     - ``hazard``, ``hazard_one_bank_stream``, without a check at the bank
       wrapper
   * - ``blended_back_to_back``
     - Two fully covered blended quads into one slice on different rows, at
       ``BLEND_SAMPLES`` = 4 and again at 2.
     - At 4 the second reads 4 cycles after the first. At 2 the two pixel
       rows of a quad read 4 cycles apart and the quads 8 cycles apart.
       Results match the reference model.
     - ``hazard``, ``hazard_blended_back_to_back``, at 4 only

Run times
---------

Runs on the project machine, rumur 2025.02.02, two threads for the models and
one for the variants. Times vary with the load on the machine, and the table
gives the last run.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``tile.m``
     - 2,898,195
     - 13,400,685
     - 159 s
     - no error, all coverage points reached
   * - ``slice_pipe.m``
     - 3,095,304
     - 6,726,048
     - 148 s
     - no error, all coverage points reached

Over our runs the tile model took 159 to 188 s and the pipeline model 148 to
158 s, so ``make model`` takes about 5.5 minutes with translation and
compilation. The liveness pass takes most of each run (about 130 s of the
tile model's). The variants fail after 786 states
(``tile_clear_ready_race``) to 2,820,075 states (``tile_no_reservation``,
74 s), and ``make model-faults`` runs all eight in under 3 minutes.

Our first tile model had four credits, a credit-return delay, two quads per
port and tile, and a free row choice. It passed 94 million states in 20
minutes without finishing, which led to the sizes above.
