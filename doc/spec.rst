Embedded framebuffer block: specification
=========================================

The embedded framebuffer (``efb_top``) is one of the GPU's eight render
backends. It holds one 64 x 64 pixel screen tile at four samples per pixel in
32 single-port SRAM banks, tests and blends 2x2 quads into it at up to 8
pixels per clock, and resolves the finished tile to memory over AXI4 while it
clears the banks for the next one. The ports and registers are specified in
:doc:`interface`. This note specifies the structure behind them, its timing
and the sizes and margins that the implementation is built to.

The block is built as a top level that holds two hardened partitions: the
slice ``efb_slice``, placed four times (``u_slice0`` to ``u_slice3``), and the
resolve engine ``efb_resolve``, placed once (``u_resolve``). The kit is ASAP7
and the core clock is 1.1 GHz (909 ps) at SS, 0.63 V, 100 C.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Logic
   * - ``core_clk``
     - 909 ps
     - slices, resolve, dispatch, register storage, AXI4, rasterizer bus
   * - ``fabric_clk``
     - 2.0 ns, asynchronous
     - AHB-Lite slave interface only

We have two modes. In ``func`` the inputs ``scan_en`` and ``test_mode`` are 0.
In ``shift`` both are 1 and both clock ports carry the 100 MHz tester clock.
The clock names are the same in both modes.

Resets:

- ``core_rst_n`` is asserted asynchronously and released through a two-flop
  synchronizer (``efb_reset_sync``) whose flops are cleared asynchronously.
  Its output is the synchronous reset of the whole core domain, so every
  functional flop is a plain scan flop. The synchronizer output also gates the
  valid outputs of AXI4 and the rasterizer bus and the quad ready outputs, so
  they fall at the assertion and not two cycles later. Each gated output
  group has its own copy of the synchronizer (each quad port, AXI4 AW, W and
  B, and the rasterizer bus), so a gate is driven by a flop with a fanout of
  a few rather than by the reset tree. In ``test_mode``
  the reset pin bypasses every copy. Each partition registers the reset once
  at its input, so the partitions enter and leave reset one edge after the
  top.
- ``fabric_rst_n`` is the AHB-Lite HRESETn. The fabric releases it
  synchronously to ``fabric_clk``, so the AHB-Lite interface uses it without a
  synchronizer and takes a transfer in the first cycle after the release. It
  is timed as an input on ``fabric_clk`` with the AHB-Lite budget
  (0 to 1.0 ns).

Each reset acts alone. Their effects at the ports are given in
:doc:`interface`. Inside the block:

- ``core_rst_n`` resets all core logic, the register file, the tile
  controller, the dispatch credits, the slices' FIFOs and trackers and the
  resolve engine. The tile memory contents are not reset; the automatic clear
  after the release overwrites them.
- ``fabric_rst_n`` resets the AHB-Lite state machine only. Its held address
  and data flops have no reset, so a request that the core has already
  sampled completes once with its own data. After the release the interface
  waits until the acknowledge is low before it raises a new request.

Tile memory
-----------

A quad at (qx, qy) in the tile, qx and qy from 0 to 31, is stored in

- slice ``s = (qx + qy) mod 4``, so four neighbours in a row or a column go to
  four slices;
- bank row ``r = 8 qy + qx div 4`` (256 rows);
- bank ``b = p`` for pixel p, so a quad is one row in all eight banks of its
  slice.

Each slice has four color banks and four depth/stencil banks, each a
``fakeram_256x128``. The row of bank b holds pixel b's four samples, sample s
at bits 32s+31:32s. In a color bank a sample is RGBA8 in the layout of the
quad word. In a depth/stencil bank a sample holds depth in bits 23:0 and
stencil in bits 31:24.

The resolve reads, in each cycle, the same row r and the same bank pair
h (banks 2h and 2h+1) in all four slices. With r = 8 qy + k this gives pixels
x = 8k to 8k+7 of screen row y = 2 qy + h: slice s holds the quad
qx = 4k + ((s - qy) mod 4), so a rotation by ``qy mod 4`` puts the four
slices' pixels in screen order. One read cycle is exactly one 256-bit AXI4
beat, and a tile is 256 rows x 2 pairs = 512 cycles.

Data flow and tile protocol
---------------------------

Normal operation:

1. A quad is taken on either port into a raw register at the north edge. In
   the next cycle its render state, slice and row are looked up into a
   two-entry buffer with a fixed head. The ready output is registered, and
   the raw register plus two entries let it be so at one quad per cycle
   without losing a quad.
2. The dispatch sends the head to its slice over the slice's bus when it
   holds a credit for the slice and the slice's arbiter grants the port. The
   arbiter alternates between the ports when both ask in one cycle.
3. The slice takes the entry into its four-entry FIFO and returns a registered
   credit when the entry leaves the FIFO. The FIFO head issues a read of its
   row when the hazard tracker allows it, tests, blends and writes back.
4. An end-of-tile marker on port p is sent as a token entry (marker bit set,
   port bit p) on all four slice buses, behind all of p's earlier quads. Each
   slice is sent its token as soon as it has a credit and grants the port; the
   marker leaves the input stage when all four have been sent. From the
   marker's acceptance the port is closed.
5. A slice is drained when it holds both ports' tokens and its FIFO, pipeline
   and tracker are empty (its last color write is done).
6. The tile controller starts the resolve when all four slices are drained, no
   pass is running in the banks, no clear has closed the ports, and the
   tile-done queue holds fewer than two entries, queued and reserved
   together. The start reserves one entry and latches the clear values, the
   render-target registers and the tile index.
7. The resolve pass reads each row and pair once and writes the clear value
   into the pair read in the cycle before (513 cycles). Each slice reduces the
   depth bounds from the depth pair it reads. When the last row is cleared
   both ports reopen.
8. The resolve averages, stages and writes the tile as 64 bursts. It counts
   the write responses per tile, in order. At a tile's 64th response its
   tile-done message, with the depth bounds and the error flag, becomes a
   queued entry for the rasterizer.

A clear request (``CONTROL.CLEAR``) is held until neither port has a marker
pending. It then closes both ports, waits until both ready outputs are low,
both input stages are empty, every credit is back, every slice is idle and no
pass is running, and runs a 256-cycle clear pass that writes all eight banks
of one row per cycle. Waiting for the ready outputs matters: a port whose
registered ready was still high in the cycle the clear closed it can take one
more quad, which must reach its bank before the clear starts. The automatic clear after core
reset is the same pass with the registers' reset values.

Order and ownership rules that follow from this protocol, and that the
testbench and the models check:

- A quad of tile T+1 never reaches the banks before tile T's pass has cleared
  its row, because its port is closed from T's marker to the end of the pass.
- Quads of one port reach each slice in port order, because one input stage
  feeds all four buses in order and each bus is in order.
- No tile-done message is lost, because every resolve that starts owns a queue
  entry until the rasterizer takes it.

The protocol was model-checked before the RTL was trusted; :doc:`models`
gives the models, their sizes and what they found.

Units
-----

Top (``efb_top``):

- two quad input stages with render-state lookup (``efb_quad_port``);
- the dispatch, a 2-to-4 crossbar with one round-robin arbiter and four
  credit counters per slice (``efb_dispatch``), whose slice-bus registers are
  the top's side of the slice boundary;
- the AHB-Lite slave on ``fabric_clk`` (``efb_ahb_slave``) and the
  request/acknowledge crossing into the core-domain register file
  (``efb_regfile``);
- the tile controller (``efb_tile_ctrl``): markers, drain, resolve and clear
  start, the two-entry tile-done queue with reservations, depth-bound
  combine and the rasterizer bus;
- register slices on the AXI4 channels at the south pins;
- the reset synchronizer and the scan and clock-gate wrappers.

Slice (``efb_slice``):

- the four-entry input FIFO with credit return;
- the row-hazard tracker, eight entries of (row, bank mask), compared with
  the FIFO head in one cycle;
- four lanes, each a color bank and a depth/stencil bank with its wrapper;
- the depth/stencil test array, 16 samples in one cycle;
- the blend array, ``BLEND_SAMPLES`` samples per cycle (4 by default, 2
  accepted), RGBA8;
- the resolve read port (256 bits per cycle) and the depth-bound reduction
  (8 samples per cycle).

Resolve (``efb_resolve``):

- the pass sequencer, which drives the four slices' read and clear requests;
- the 1,024-bit input register, the rotation by ``qy mod 4``, the four-sample
  average and the format conversion;
- the staging ping-pong over two ``fakeram7_64x256`` macros;
- the AXI4 write master (AW, W and B) with its per-tile response count.

SRAMs sit behind ``efb_bank`` and ``efb_staging_ram``, clock gates behind
``efb_clock_gate`` (the kit's ICG with its test enable on ``scan_en``) and
synchronizers behind ``efb_sync`` and ``efb_reset_sync``.

Partition interfaces
--------------------

Every partition port is registered on both sides, so a boundary path is a
flop, a wire and a flop. The partitions take ``core_clk``, ``core_rst_n``
(the synchronized reset), ``scan_en``, ``test_mode`` and their scan chains.

Slice bus
~~~~~~~~~

``quad_valid`` and ``quad_data[596:0]`` come from the dispatch, and
``quad_credit`` goes back to it.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 535:0
     - Quad word bits 535:0 (color, coverage, depth, stencil reference)
   * - 543:536
     - Bank row ``8 qy + qx div 4``
   * - 569:544
     - ``STATE_DS`` bits 25:0 of the quad's render state
   * - 594:570
     - ``STATE_CB`` bits 24:0
   * - 595
     - Marker token (the other fields are zero)
   * - 596
     - Port that sent the entry

Credit loop. The dispatch sends at edge t from its bus register. The slice
writes the entry into its FIFO at t+1, and the FIFO head can first issue a
quad at t+3, or t+4 in the other bank phase, and pop a marker token at t+2 or
t+3. The credit flop is set at the pop edge and the dispatch's credit flop
one edge later, so the credit is used again for a send at t+5 or t+6. At one quad per slice every 2 cycles the loop needs
``ceil(6 / 2) + 1 = 4`` credits, and four FIFO entries cover a stall of the
FIFO head for a hazard (8 cycles) at the cost of a bubble, not a loss. The
``hazard`` run sends all quads to one slice and measures it.

Resolve requests
~~~~~~~~~~~~~~~~

The resolve drives, per slice, ``rb_start`` (a pulse at the start of a pass),
``rb_read_en``, ``rb_read_row[7:0]``, ``rb_read_pair``, ``rb_read_last``,
``rb_clear_en``, ``rb_clear_row[7:0]`` and ``rb_clear_mask[3:0]`` (one bit per
bank pair member: 0011 pair 0, 1100 pair 1, 1111 the whole row). The slice
registers them at the next edge and presents them to the banks at the edge
after, color and depth banks alike. The read data of the color pair is
registered at the following edge and leaves on ``rb_data[255:0]`` (pixel 2h
in bits 127:0, pixel 2h+1 in 255:128) with ``rb_data_valid``. A read request
at edge E gives data at the slice output after E+3. The depth pair of the same
read feeds the reduction, and ``zb_valid`` pulses once the read that carried
``rb_read_last`` has been reduced, with ``zb_min`` and ``zb_max`` held until
the next ``rb_start``. The slice never receives a quad during a pass.

Tile control
~~~~~~~~~~~~

The top drives ``tile_start``, ``tile_clear_only`` and ``tile_index[8:0]`` to
the resolve, with ``cfg_format``, ``cfg_base`` and ``cfg_pitch`` that the
resolve samples at the start. The resolve returns ``tile_busy`` (a pass runs in
the banks), ``tile_pass_done`` (a pulse once the last clear request has left),
and ``tile_done`` with ``tile_done_index`` and ``tile_done_error`` at the 64th
write response of a tile. The slices return ``drained`` and ``idle``.

AXI4 between the resolve and the pins. The resolve drives ``axi_awvalid``,
``axi_awaddr[31:8]``, ``axi_wvalid``, ``axi_wdata``, ``axi_wlast`` and
``axi_bready``, and takes ``axi_awready``, ``axi_wready``, ``axi_bvalid`` and
``axi_bresp``. The fields that never change (AWLEN, AWSIZE, AWBURST, WSTRB and
address bits 7:0) are tied at the top and never cross the boundary. The top's
register slices keep a main and a skid register per channel, so the pins come
straight from flops and the ready back to the resolve is a flop.

Slice pipeline
--------------

The banks run a two-cycle schedule from a free-running phase flop: reads on
even edges, writes on odd edges. With R the edge at which the banks capture a
quad's read:

.. list-table::
   :header-rows: 1

   * - Edge
     - Action
   * - R-2 to R-1
     - The hazard compare of the FIFO head against the tracker, registered
       at R-1 as the issue decision
   * - R-1
     - Bank address and enable registers of every lane load the head's row
       and mask; the issue flop opens the stage-0 clock gate
   * - R
     - Banks capture the read; the FIFO pops; the tracker takes the entry;
       the stage-0 quad register loads
   * - R+1
     - Read data registered; the blend units load source, factors and the
       sample of pass 0
   * - R+2
     - Depth and stencil results registered
   * - R+3
     - Depth/stencil banks capture the write; the color hold register loads
   * - R+1+k to R+3+k
     - Blend pass k (k = 0 to 3): operand, product, then the rounded and
       clamped sample into the color write register
   * - R+5
     - An unblended quad's merged color moves into the color write register
   * - R+7
     - Color banks capture the write; the tracker entry retires

Every bank input comes straight from a flop, and every clock-gate enable in
the slice comes from flops, because a gate sits near the root of the clock
tree and sees the clock about 200 ps before the registers do. The slice
registers ``quad_valid`` and every resolve request pin before any logic.
``quad_data`` is written into the next free FIFO entry at every edge, valid
or not, and the registered valid then advances the pointer. Marker tokens pop
at even edges like quads, so a token takes one read slot.

Read-to-write-back is 7 cycles. A write enables only the banks of pixels with
coverage, so two quads on the same row but disjoint pixels do not stall each
other, and the tracker compares bank masks as well as rows. A quad behind a
same-row quad read at R therefore reads at R+8, after the color write at R+7.

Hazard tracker. The requirement is a one-cycle compare of the incoming row and
bank against the eight writes that can be in flight, which are the depth and
the color write of each of four quads between read and write-back. Because
reads fall only on even edges, those four quads are the one being issued and
the three read 2, 4 and 6 cycles earlier, so the tracker keeps its entries by
age and compares the head with the three older ones in one cycle. A quad with
no coverage takes a slot and an entry with an empty mask, and writes nothing.

Blend stages. The factor of each operand, XORed with the destination alpha
where the factor needs it, is registered with the operand, so the product
stage holds only the 8 x 8 multiply and the rounding constant.

Blend rate. An unblended quad reads every 2 cycles. Each lane has one color
write register, so a blended quad reads only when no read was issued at the
previous read edge, which is 4 cycles after any read. At ``BLEND_SAMPLES`` =
4 each lane blends one of its pixel's samples per cycle. At ``BLEND_SAMPLES``
= 2 one blend unit serves lanes u and u+2, and a blended quad is split into
its two pixel rows, each read and written on its own bank pair on the same
schedule, 8 cycles per quad. The parameter takes only 2 or 4, because 16
samples do not divide by 3.

``idle`` is high from the edge of the last color write while the FIFO is
empty, and falls one edge after a quad is captured. The token flags and the
bound registers are cleared from the registered ``rb_start``, so ``drained``
falls two edges after it. The tile controller does not start a second pass in
that window, because its own pass flag is still set.

Resolve engine
--------------

The resolve registers ``tile_start``, ``tile_clear_only``, ``tile_index`` and
the ``cfg_`` inputs on arrival. If the top's start flop loads at edge T,
``tile_busy`` rises after T+2 and the first request, with ``rb_start``, leaves
after T+3. ``tile_pass_done`` is high in exactly the cycle of the last clear
request, and ``tile_busy`` falls at the following edge.

Pipeline, with E the edge that loads a read request into the ``rbN`` flops:
slice data at E+3, the 1,024-bit input register at E+4, the four-sample sums
at E+5, the staging write registers (after rotation and format) at E+6, and
the staging macro write at E+7. The first W beat leaves about 73 cycles after
the first read request.

Staging. Chunk c holds quad rows 4c to 4c+3 (64 beats, screen rows 8c to
8c+7) in macro c mod 2 at address ``8 (y mod 8) + k``. The reader drains a
whole chunk in address order, so bursts leave in screen-row order. An address
is written only after it has been read: a new chunk may start writing low
addresses of a macro while the reader is still in its last eight, which keeps
the stream at one beat per cycle without a ninth chunk of buffering.

Back-pressure. A read cycle waits, with no read, clear or start request, when
the staging cannot take its data. Let lead be the chunk of the read minus the
reader's chunk, modulo 8. The read may go when lead is at most 1, or when lead
is 2, the reader's next address is at least 58, the read's beat is below 48,
and W credits did not hold the reader in the previous cycle. The bound 58
follows from the seven-edge write latency. Clear requests and clear-only
passes never wait.

AXI4 side:

- W has five credits (the output register and a four-entry buffer), returned
  from the registered handshake, so ``axi_wready`` only selects precomputed
  next states.
- An AW may issue while fewer than 16 bursts have an AW but no accepted
  WLAST. AW issues at most every other cycle.
- ``axi_bready`` is high from the first edge after reset. ``tile_done``
  pulses two edges after a tile's 64th response, and any BRESP other than
  OKAY (EXOKAY too) sets ``tile_done_error``.
- Two tile contexts (index, format, origin, pitch, error) are held in order.
  The origin is ``base + 64 ty pitch + 256 tx``, computed in two stages at
  the start.

Top
---

Tile control follows the protocol above. The rules that it adds are:

- A clear request closes the ports only when no marker is pending and none is
  being taken at the same edge, so one port is never left marked while its
  partner is closed. A clear that still waits for markers does not block a
  resolve start, or the two would wait for each other.
- A ``CONTROL.CLEAR`` write merges with a clear that is still pending. A
  write during a running clear pass gives one more pass.
- The tile index is taken from port 0's marker.
- The depth bounds are captured when all four slices' ``zb_valid`` pulse
  (they pulse together), combined over two stages and written into the
  tile's record. Clear-only passes reserve no record.
- ``tile_done`` completes the oldest record that is not done.
- ``STATUS.AXI_ERROR`` is set by any response other than OKAY seen at the
  pins. A set wins over ``ERROR_CLEAR`` in the same cycle.
- The core answers every legal AHB access itself, OKAY or ERROR, from a
  register that it loads with ``STATUS.READY`` and the read data one cycle
  after the synchronized request. It performs a write only with READY set, so
  OKAY always means done. The fabric side answers ERROR on its own only while
  it sees the core in reset through ``u_core_sync``, its own reset
  synchronizer of the core reset. A transfer started after READY is set
  therefore completes with OKAY.
- The register file reads in two stages: the read multiplexer over the 16
  render states is registered before the held read data.
- The request and the acknowledge form a four-phase handshake. The AHB side
  holds a request until it sees the acknowledge, through a fabric reset too,
  and raises the next one only when the request and the synchronized
  acknowledge are both low, so an acknowledge always answers the request
  that is up. A write whose request rose before a fabric reset is done once,
  and one whose request had not risen is not done. The first transfer after
  the release waits for the cut request's handshake to end.
- The core reset clears both ends of the handshake at once: the register
  file's request synchronizer and acknowledge, and ``u_core_sync``, whose
  output clears the request. ``u_core_sync`` releases two fabric edges after
  the core, so no request from before a core reset is taken after it and no
  acknowledge cleared by it reaches a later request (bounds in
  :doc:`constraints`, Register crossing).
- The AHB address phase is captured into flops without reset and copied with
  the write data into the held request flops only when the request rises, so
  the held values never change while the core may still act on a request.
- ``axi_bready`` is gated with the reset like the valid outputs.

Latencies at the top, with E the edge at which a handshake or pulse is
sampled: a quad taken at E is on its slice bus after E+1 when the credit and
the grant are there; a credit pulse is captured one edge later and used for a
send in the next cycle; ``tile_start`` follows the last ``drained`` by two
edges; the ports reopen and ``STATUS.READY`` is set two edges after
``tile_pass_done``; ``rast_valid`` rises two edges after ``tile_done``.
An AHB access takes 5 wait states at the rated clocks, 6 when exactly one
idle cycle separates it from the access before it, and 7 when its address
phase falls in the last cycle of the access before it. The first access
after a fabric reset that cut a request also waits for that request's
handshake, up to 10 wait states at the rated clocks. An ERROR response
takes 2 cycles.

Throughput
----------

Each slice takes one unblended quad every 2 cycles, so four slices take 2
quads (8 pixels) per cycle, which the two ports supply at one quad per cycle
each. Blended fill is one quad every 16 / ``BLEND_SAMPLES`` cycles per slice,
4 pixels per cycle at 4 and 2 at 2. Bank-row stalls lower these figures. A
tile resolves in 512 cycles of W beats.

The workload run of the testbench measures ``unblended_pixels_per_cycle``,
``blended_pixels_per_cycle`` and ``resolve_cycles`` (cycles from the first to
the last W beat of one tile, both counted, with a slave that never stalls).

Test
----

Full scan: 8 chains per slice, 6 in the resolve and 6 in the top, one of them
on ``fabric_clk``, so 44 at the top. Chains never mix domains or end on a
synchronizer's first stage. The scan ports are declared in the RTL of every
level, with the outputs tied low until the flow stitches the chains. Clock
gates use the kit's ICG with its test enable on ``scan_en``. Flops with an
asynchronous clear have no scan twin in the kit and stay out of the chains:
the reset synchronizers, which ``test_mode`` bypasses, and at the register
crossing the request, the acknowledge, the request synchronizer and
``u_core_sync``, which the core reset clears.

Physical plan
-------------

The floorplan, the power grid and the clock structure are derived in
:doc:`floorplan`, and the constraints and boundary budgets in
:doc:`constraints`.

RTL freeze
----------

The RTL was frozen at commit 9715281. The first full pass of every level to
GDS and its sign-off runs called for no RTL change: the top's misses were
mended in its floorplan, clock tree and flow. The quad pin order is set with
it: port 0 on the west half of the north edge from bit 0 at its west end,
port 1 on the east half from bit 0 at its east end (:doc:`floorplan`, Pins).
From here an RTL change needs a reason from a report, a review or a failing
test, written in its commit and run record.

Changes after the freeze:

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
     - Reason
   * - ``efb_reset_sync``
     - The test-mode bypass is written as two kept terms,
       ``(stage2 | test_mode) & (rst_n_in | !test_mode)``, in place of a
       multiplexer. The function is unchanged.
     - Sign-off's crossings check on ``top_base_final_29`` found
       ``core_rst_n`` reaching 1,152 places past the synchronizers.
       Synthesis had mapped the multiplexer with its consensus term
       (``rst_n_in & stage2``), which case analysis at ``test_mode = 0``
       does not cut, so the raw reset had a gate path to every reset load.
       With the kept terms the OR with ``!test_mode`` is constant in
       function mode.
   * - ``efb_slice``, ``efb_lane``, ``efb_slice_fifo``, ``efb_tile_ctrl``,
       ``efb_resolve_seq``, ``efb_resolve_stage``
     - The assertions' reset flag is set once the reset is low at two
       edges in a row, in place of one. Only assertions read the flag, and
       synthesis removes it, so no netlist changes.
     - Sign-off's gate-level run of the resolve's final netlist
       (``resolve_final_05``) failed ``disjoint_resolve`` in a slice from
       its second random start. The slice's registered reset started low
       and then took the top synchronizer's random high for one cycle, so
       the flag was set and the checks ran before the real reset had
       acted, on random state.
   * - ``efb_ahb_slave``, ``efb_regfile``, new ``efb_sync_clear``
     - The register crossing is a four-phase handshake that neither reset
       breaks on one side only (Top, the register crossing's rules above).
     - A read in the first cycle after a fabric reset that cut a write
       could take that write's acknowledge as its own and return another
       register's value with OKAY.

Sizes
-----

Cell counts are from synthesis at SS with registers kept by name, before
scan, placement repair and the clock tree. The plan's estimates were first
figures; the corrected figures below replace them.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Synthesized
     - Corrected plan
   * - efb_slice
     - 26,000
     - 29,726
     - 30,000
   * - efb_resolve
     - 18,000
     - 10,775
     - 11,000
   * - efb_top (own logic)
     - 9,000
     - 22,971
     - 23,000

Two things set these figures. Every flop of the kit has an inverted output,
and registers keep their stored polarity so that scan and the equivalence
check can pair them with the RTL, which adds an inverter to most registers
(about 5,300 in the top alone). Clock gates replace the load multiplexers of
wide registers, which took the slice from 38,358 cells at its first synthesis
to under 30,000.

``BLEND_SAMPLES`` stays at 4. At 2 the slice would lose two of its four blend
units (about 5,000 cells) and come nearer its planned size, but blended fill
would drop to 2 pixels per cycle, below the 4 that the block owes. The slice's
planned size is corrected instead.

Placed and routed cells
~~~~~~~~~~~~~~~~~~~~~~~

The requirements estimate about 130,000 cells as placed, which is close to
the sum of the planned synthesized sizes above (131,000) and leaves nothing
for layout. The figures here are counted by ``make signoff`` at commit
b9cf52d (release 1.0.2), from the final databases that it built and signed
off. The partitions' counts equal those of releases 1.0 and 1.0.1.

The placed count is far above the estimate. The block as built holds
243,599 cells placed and routed without taps and fill in the base revision
(247,307 in the narrow one; both counts take the 34 SRAMs and the five
partition instances as one cell each), nearly twice the estimate; release
1.0.1 held 247,593 and 246,767. The synthesized netlists already hold
153,976 cells (4 x 29,726 + 10,775 + 24,297, the top's own cells having
grown to 24,297 since the table above), of which repair rebuilt or removed
2,740. Layout adds 92,363 in the base block:

- Hold repair, 54,379 buffers in the base block, 59% of what layout adds.
  The largest groups are the bank inputs of the slices (4 x 4,393), whose
  50 ps hold time the tree's early macro clocks make hard, and the quad
  inputs (4 x 1,957 in the slices and 4,657 at the top; 8,323 in the
  narrow top). These take their data from ports whose minimum delay is 0
  from the mean clock arrival, so registers clocked after the mean need
  hold buffers.
- Setup repair, 23,045 cells, two thirds of them in the slices, and slew
  and load repair, 5,335, nearly all at the top (the long-wire ECO's
  buffers among them).
- Scan. The scan flops replace the synthesized flops one for one and add no
  cells, but each chain link is a flop-to-flop path with no logic in it,
  and 12,940 hold buffers stand on these links in the block.
- Port and reset buffers, 7,178, one on nearly every partition and top port.
- The clock tree, 2,386 buffers, only a small part of the increase.

The tables below are written by ``scripts/cell_classes.py`` (``make
cell-classes``) from each level's final DEF, and name the database that they
were counted from. Taps and end caps, fillers and decaps are counted apart.
Every other cell falls into exactly one class, and a name that no rule
covers fails the count:

- Synthesized logic and scan flops carry their names from the synthesized
  netlist, and scan flops are those swapped to the kit's ``SDF`` cells.
- The clock tree holds the builder's buffers (``clkbuf_*``), our own trunk,
  taps, branches, balance delays and macro leaf buffers, and the clock gate
  clones.
- Setup repair holds the router's rebuffering and rebuilt logic
  (``rebuffer*``, ``remap*``), slew and load repair its ``load_slew*``,
  ``max_cap*``, ``max_length*`` and ``wire*`` buffers and the long-wire
  ECO's ``long_wire*`` buffers, and hold repair its ``hold*`` buffers.
- Port and reset buffers are the flow's ``input*`` and ``output*`` buffers,
  our port buffers, the scan output buffers and the top's reset tree.
- Tie cells are copied by the flow, one per load, and named after the load.

Each hold buffer is traced forward through buffers to the endpoints that it
feeds, and through logic where it stands in front of a gate. It is counted
in the first of these groups that one of its endpoints falls in:

#. bank inputs, the SRAMs' input pins,
#. quad inputs, register pins in the combinational fan-out of a ``quad*``
   input port,
#. the dispatch's bus registers (``u_dispatch.g_slice[*].bus_*``),
#. partition inputs, at the top,
#. scan chain links, the ``SI`` pins,
#. other endpoints.

The count also reports, for the same databases, that 11,232 hold buffers
of the base block reach their endpoints through logic, that 603 reach
endpoints of more than one group, and where the other endpoints lie. They
are mostly the resolve's read-back data registers (``u_avg.input_data``,
2,959 endpoints), which take the slices' ``rb*_data`` ports, and at the top
the quad ports' entry registers (``u_port*.head`` and ``u_port*.second``),
which load from the raw quad registers, and the AXI4 write entry
registers (``u_axi_slice.w_main``).

SLVT cells (the kit's masters ending in ``_SL``) must stay at or below 35% of
the cells without taps and fill at every level, and the count fails above
it. They are 7.3% of the slice, 5.3% of the resolve, and 6.6% and 6.3% of
the top in the base and narrow revisions.

.. list-table:: Cells of the final database of efb_slice counted at commit b9cf52d
   :header-rows: 1
   :widths: 60 20

   * - Class
     - Cells
   * - Synthesized logic
     - 21,280
   * - Scan flops
     - 7,848
   * - SRAM macros
     - 8
   * - Clock tree
     - 370
   * - Setup repair
     - 3,970
   * - Slew and load repair
     - 14
   * - Hold repair
     - 9,335
   * - Hold repair on bank inputs (SRAM macro pins)
     - 4,393
   * - Hold repair on quad inputs (registers fed from quad ports)
     - 1,957
   * - Hold repair on scan chain links (SI pins)
     - 2,756
   * - Hold repair on other endpoints
     - 229
   * - Port and reset buffers
     - 1,013
   * - **Placed and routed, without taps and fill**
     - **43,838**
   * - SLVT cells among these
     - 3,196 (7.3%)
   * - Taps and end caps
     - 4,163
   * - Fillers and decaps
     - 72,020
   * - Synthesized netlist, for comparison
     - 29,726

.. list-table:: Cells of the final database of efb_resolve counted at commit b9cf52d
   :header-rows: 1
   :widths: 60 20

   * - Class
     - Cells
   * - Synthesized logic
     - 7,044
   * - Scan flops
     - 3,606
   * - SRAM macros
     - 2
   * - Clock tree
     - 209
   * - Setup repair
     - 708
   * - Slew and load repair
     - 0
   * - Hold repair
     - 4,586
   * - Hold repair on bank inputs (SRAM macro pins)
     - 368
   * - Hold repair on quad inputs (registers fed from quad ports)
     - 0
   * - Hold repair on scan chain links (SI pins)
     - 1,079
   * - Hold repair on other endpoints
     - 3,139
   * - Port and reset buffers
     - 1,505
   * - **Placed and routed, without taps and fill**
     - **17,660**
   * - SLVT cells among these
     - 928 (5.3%)
   * - Taps and end caps
     - 788
   * - Fillers and decaps
     - 25,039
   * - Synthesized netlist, for comparison
     - 10,775

.. list-table:: Cells of the final database of efb_top base counted at commit b9cf52d
   :header-rows: 1
   :widths: 60 20

   * - Class
     - Cells
   * - Synthesized logic
     - 15,817
   * - Scan flops
     - 8,218
   * - Partitions
     - 5
   * - Clock tree
     - 697
   * - Setup repair
     - 6,457
   * - Slew and load repair
     - 5,279
   * - Hold repair
     - 12,453
   * - Hold repair on bank inputs (SRAM macro pins)
     - 0
   * - Hold repair on quad inputs (registers fed from quad ports)
     - 4,657
   * - Hold repair on dispatch bus registers
     - 118
   * - Hold repair on partition inputs
     - 1,456
   * - Hold repair on scan chain links (SI pins)
     - 837
   * - Hold repair on other endpoints
     - 5,385
   * - Port and reset buffers
     - 1,621
   * - Tie cells, one per load
     - 40
   * - **Placed and routed, without taps and fill**
     - **50,587**
   * - SLVT cells among these
     - 3,329 (6.6%)
   * - Taps and end caps
     - 6,121
   * - Fillers and decaps
     - 180,551
   * - Synthesized netlist, for comparison
     - 24,297

.. list-table:: Cells of the final database of efb_top narrow counted at commit b9cf52d
   :header-rows: 1
   :widths: 60 20

   * - Class
     - Cells
   * - Synthesized logic
     - 15,466
   * - Scan flops
     - 8,218
   * - Partitions
     - 5
   * - Clock tree
     - 714
   * - Setup repair
     - 6,209
   * - Slew and load repair
     - 5,226
   * - Hold repair
     - 16,836
   * - Hold repair on bank inputs (SRAM macro pins)
     - 0
   * - Hold repair on quad inputs (registers fed from quad ports)
     - 8,323
   * - Hold repair on dispatch bus registers
     - 108
   * - Hold repair on partition inputs
     - 1,363
   * - Hold repair on scan chain links (SI pins)
     - 808
   * - Hold repair on other endpoints
     - 6,234
   * - Port and reset buffers
     - 1,581
   * - Tie cells, one per load
     - 40
   * - **Placed and routed, without taps and fill**
     - **54,295**
   * - SLVT cells among these
     - 3,445 (6.3%)
   * - Taps and end caps
     - 4,582
   * - Fillers and decaps
     - 154,152
   * - Synthesized netlist, for comparison
     - 24,297
