Interface of the embedded framebuffer block
===========================================

The block ``efb_top`` holds one 64 x 64 pixel screen tile with four samples
per pixel. It takes 2x2 quads on two shader export ports, tests and blends
them into its tile memory, and on an end-of-tile marker resolves the tile
over AXI4 and reports its depth bounds to the rasterizer. This note gives
everything that can be seen at the ports and registers. The numbers here are
the ones the testbench and the reference model use.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Core clock, 909 ps (1.1 GHz). Every port except AHB-Lite is synchronous to it.
   * - ``fabric_clk``
     - in
     - Fabric clock, 2.0 ns, asynchronous to ``core_clk``. AHB-Lite only.
   * - ``core_rst_n``
     - in
     - Core reset, active low. Asserted asynchronously, released through a
       two-flop synchronizer.
   * - ``fabric_rst_n``
     - in
     - AHB-Lite HRESETn, active low, synchronous to ``fabric_clk``.
   * - ``scan_en``, ``test_mode``
     - in
     - Both 0 in functional mode. Both 1 in scan shift.
   * - ``scan_in[43:0]``, ``scan_out[43:0]``
     - in, out
     - Scan chains. Chains 8k to 8k+7 run through slice k, 32 to 37 through
       the resolve engine, 38 to 43 through the top (43 is on ``fabric_clk``).

Core reset
~~~~~~~~~~

``core_rst_n`` resets all core logic, the register file included. It is also
the reset of the AXI4 slave on the fabric, of the rasterizer's receiving port
and of both shader export pipes. The exporters restart at the beginning of a
tile after it. From the assertion of ``core_rst_n``:

- ``axi_awvalid``, ``axi_wvalid``, ``rast_valid``, ``quad0_ready`` and
  ``quad1_ready`` are low (each gated by an asynchronously cleared reset synchronizer of its own);
- every AHB-Lite access that the core has not answered before the assertion
  completes with an ERROR response until ``STATUS.READY`` is set again. One
  that it had answered can still complete with OKAY within two cycles of
  ``fabric_clk`` after the assertion, and was done. While ``core_rst_n`` is
  low the response does not wait for the core: a transfer completes with
  ERROR within 8 cycles of ``fabric_clk``.

After the release the block clears the tile memory with the reset values of
``CLEAR_COLOR`` and ``CLEAR_DEPTH_STENCIL`` (256 cycles). The quad ports take
nothing and AHB-Lite accesses complete with ERROR until that clear is done;
then ``STATUS.READY`` is set and the quad ports open. A quad offered in the
first cycle after ``quadN_ready`` rises is taken.

Fabric reset
~~~~~~~~~~~~

``fabric_rst_n`` resets the AHB-Lite interface only. The register file, the
tile memory and all core traffic carry on. A register write that was in
flight when ``fabric_rst_n`` was asserted is either done once with its own
data or not done, so the register ends with its old or its new value. After
the release, a transfer in the first cycle is accepted. If the reset cut a
write that had already passed to the core, the transfer waits until that
write is done, and then completes with its own response.

Quad ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``quadN_valid``
     - in
     - A quad or a marker is offered (N is 0 or 1).
   * - ``quadN_ready``
     - out
     - The block takes the offer in a cycle where valid and ready are both high.
   * - ``quadN_data[559:0]``
     - in
     - Quad word, below.

Quad word
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 127:0
     - Color of pixel p at bits 32p+31:32p, red in bits 7:0, green 15:8, blue
       23:16, alpha 31:24 (RGBA8)
   * - 143:128
     - Coverage; bit 128+4p+s is sample s of pixel p
   * - 527:144
     - Depth, 24 bits per sample; sample 4p+s at bits 144+24(4p+s)+23:144+24(4p+s)
   * - 535:528
     - Stencil reference
   * - 539:536
     - Render-state index
   * - 544:540
     - Quad x in the tile (qx, 0 to 31)
   * - 549:545
     - Quad y in the tile (qy, 0 to 31)
   * - 550
     - End-of-tile marker; the other fields but the tile index are ignored
   * - 559:551
     - Tile index, reported back with tile-done and used for the tile's address

Pixel p of a quad is at (2qx + p mod 2, 2qy + p div 2) in the tile.

Rules at the quad ports:

- A sender holds ``quadN_valid`` and ``quadN_data`` until the transfer.
- Quads of one port are applied in the order that port took them. Quads of
  the two ports are applied in an order that is free. A sender that needs an
  order between overlapping quads must send them through one port.
- Each port sends exactly one marker per tile, after its last quad of that
  tile. Both markers of a tile carry the same tile index. A port that sent its
  marker takes nothing more (ready low) until the resolve of that tile has
  cleared the tile memory. The other port stays open until its own marker.
- A quad with no coverage bit set changes nothing.

Per-sample operation
~~~~~~~~~~~~~~~~~~~~

For each sample with its coverage bit set, with the render state selected by
the quad's index, and with the stored sample's color ``dst`` (RGBA8), depth
``zd`` and stencil ``sd``:

1. Stencil test: ``s_pass = !stencil_enable || cmp(stencil_func, ref & read_mask, sd & read_mask)``.
2. Depth test: ``z_pass = !depth_enable || cmp(depth_func, z, zd)``, where ``z``
   is the quad's depth of the sample.
3. Stencil update, only when ``stencil_enable``: the operation is
   ``fail_op`` if the stencil test fails, ``zfail_op`` if it passes and the
   depth test fails, else ``pass_op``. The new stencil is
   ``(sd & ~write_mask) | (op(sd) & write_mask)``.
4. Depth write: ``z`` replaces ``zd`` when both tests pass, ``depth_enable``
   and ``depth_write`` are set.
5. Color write: when both tests pass, each channel whose bit of
   ``color_write_mask`` is set takes the new color, which is the pixel's
   color, or, with ``blend_enable``, the blend of it with ``dst``.

Comparison functions (``cmp(f, a, b)``, ``a`` incoming, ``b`` stored):

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - True when
   * - 0
     - NEVER
     - never
   * - 1
     - LESS
     - a < b
   * - 2
     - EQUAL
     - a = b
   * - 3
     - LEQUAL
     - a <= b
   * - 4
     - GREATER
     - a > b
   * - 5
     - NOTEQUAL
     - a != b
   * - 6
     - GEQUAL
     - a >= b
   * - 7
     - ALWAYS
     - always

Stencil operations: 0 KEEP, 1 ZERO, 2 REPLACE (the reference), 3 INCR_SAT
(saturates at 255), 4 DECR_SAT (saturates at 0), 5 INVERT, 6 INCR_WRAP, 7
DECR_WRAP.

Blend
~~~~~

Each channel ``c`` of the result is

``min(255, mul(src_c, Fs) + mul(dst_c, Fd))`` with
``mul(a, b) = (t + (t >> 8)) >> 8`` and ``t = a * b + 128``,

which is ``a * b / 255`` rounded to nearest. Red, green and blue use the color
factors, alpha the alpha factors. Factor codes:

.. list-table::
   :header-rows: 1

   * - Code
     - Factor
     - Value (8 bits)
   * - 0
     - ZERO
     - 0
   * - 1
     - ONE
     - 255
   * - 2
     - SRC_ALPHA
     - source alpha
   * - 3
     - ONE_MINUS_SRC_ALPHA
     - 255 - source alpha
   * - 4
     - DST_ALPHA
     - stored alpha
   * - 5
     - ONE_MINUS_DST_ALPHA
     - 255 - stored alpha
   * - 6
     - SRC_COLOR
     - the source channel itself (alpha for the alpha factor)
   * - 7
     - ONE_MINUS_SRC_COLOR
     - 255 - the source channel

Registers (AHB-Lite)
--------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - AHB-Lite slave inputs on ``fabric_clk``
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     - AHB-Lite slave outputs

The slave takes 32-bit word transfers. A NONSEQ or SEQ transfer with
``hsize`` other than 2 or with ``haddr[1:0]`` not zero completes with an
ERROR response and is not done. Every other transfer inserts wait states while
it crosses to the core domain and back, then completes with OKAY, or with
ERROR when ``STATUS.READY`` is 0 (core reset or the clear after it). A write
to an unmapped or read-only address is ignored and a read of one returns 0,
both with OKAY. Writes take effect in the core in the order they complete.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4546_4231
     - Block identifier
   * - 0x004
     - STATUS
     - RO
     - 0x0000_0000 during reset
     - 0 READY, 1 CLEAR_BUSY, 2 RESOLVE_BUSY, 3 PORT0_MARKED, 4 PORT1_MARKED,
       6:5 DONE_QUEUED (tile-done entries waiting for the rasterizer),
       7 AXI_ERROR (sticky)
   * - 0x008
     - CONTROL
     - WO, reads 0
     - 0
     - 0 CLEAR (write 1 to request a clear), 1 ERROR_CLEAR (write 1 to clear AXI_ERROR)
   * - 0x010
     - CLEAR_COLOR
     - RW
     - 0x0000_0000
     - RGBA8 clear color
   * - 0x014
     - CLEAR_DEPTH_STENCIL
     - RW
     - 0x00FF_FFFF
     - 23:0 clear depth, 31:24 clear stencil
   * - 0x018
     - RESOLVE_FORMAT
     - RW
     - 0
     - 1:0 format, below
   * - 0x020
     - RT_BASE
     - RW
     - 0
     - 31:8 base address of the render target; bits 7:0 read 0
   * - 0x024
     - RT_PITCH
     - RW
     - 0
     - 23:8 bytes from one screen row to the next; other bits read 0
   * - 0x100 + 8n
     - STATE_DS[n]
     - RW
     - 0x0000_0000
     - Render state n, depth and stencil (n = 0 to 15)
   * - 0x104 + 8n
     - STATE_CB[n]
     - RW
     - 0x01E0_0000
     - Render state n, color and blend

``STATE_DS[n]`` fields: 0 depth_enable, 3:1 depth_func, 4 depth_write,
5 stencil_enable, 8:6 stencil_func, 11:9 fail_op, 14:12 zfail_op,
17:15 pass_op, 25:18 read_mask. Bits 31:26 read 0.

``STATE_CB[n]`` fields: 7:0 stencil write_mask, 8 blend_enable,
11:9 color source factor, 14:12 color destination factor, 17:15 alpha source
factor, 20:18 alpha destination factor, 24:21 color_write_mask (bit 21 red to
bit 24 alpha). Bits 31:25 read 0.

The reset state therefore passes every covered sample and writes its color
without blending.

Render state and quads in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A quad takes its render state when it moves from its port's input register
into the port's buffer: in the cycle after its port takes it, or later while
that buffer is full. A write to a state that quads in flight still use is
therefore applied to some of them and not to others, in an order that is
free. Software changes a state that is in use only between tiles, after the tile-done of the last
tile that used it, or writes a different index.

Clear
~~~~~

A write of 1 to ``CONTROL.CLEAR`` requests a clear of the whole tile memory
with the values that ``CLEAR_COLOR`` and ``CLEAR_DEPTH_STENCIL`` hold when the
clear starts. The request waits until neither port has a marker pending, then
both quad ports take nothing until the clear is done. The clear starts once
every quad already taken has been written and no resolve pass is running, and
takes 256 cycles. ``STATUS.CLEAR_BUSY`` is set from the write until the last
row is cleared. Quads of a tile that is not finished are erased, so software
requests a clear between tiles. AHB-Lite accesses complete normally during it.

A clear value written while a resolve runs applies to the next clear pass,
because each pass latches the values when it starts.

Resolve and AXI4 write port
---------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``axi_awvalid``, ``axi_awaddr[31:0]``, ``axi_awlen[7:0]``, ``axi_awsize[2:0]``, ``axi_awburst[1:0]``
     - out
     - Write address. Every burst has AWLEN 7, AWSIZE 5 and INCR.
   * - ``axi_awready``
     - in
     -
   * - ``axi_wvalid``, ``axi_wdata[255:0]``, ``axi_wstrb[31:0]``, ``axi_wlast``
     - out
     - Write data, WSTRB all ones.
   * - ``axi_wready``
     - in
     -
   * - ``axi_bvalid``, ``axi_bresp[1:0]``
     - in
     - Write response.
   * - ``axi_bready``
     - out
     - Always high outside reset.

When both markers of a tile have been taken and every quad before them is
written, the resolve starts, provided fewer than two tile-done messages are
queued or reserved. The start latches ``RT_BASE``, ``RT_PITCH``,
``RESOLVE_FORMAT``, the clear values and the tile index. The resolve writes
the tile as 64 bursts of 8 beats, one burst per screen row y = 0 to 63, in
that order. Beat k of row y holds pixels x = 8k to 8k+7, pixel x at bits
32(x mod 8)+31:32(x mod 8). With tile index t, tile column ``tx = t[4:0]``
and tile row ``ty = t[8:5]``, the burst of screen row y goes to

``RT_BASE + (64 ty + y) * RT_PITCH + 256 tx``

modulo 2^32 (bits 7:0 of base and pitch are zero, so every burst is 256-byte
aligned and never crosses a 4 KB boundary). AW may run ahead of W by at most
17 bursts at the pins. With a slave that never stalls, the 512 W beats
of one tile come in 512 consecutive cycles.

Resolve formats (each channel averaged over the pixel's four samples):

.. list-table::
   :header-rows: 1

   * - Code
     - Format
     - Pixel word
   * - 0, 3
     - RGBA8
     - each channel ``(c0 + c1 + c2 + c3 + 2) >> 2`` in the layout of the quad word
   * - 1
     - BGRA8
     - as RGBA8 with red and blue swapped (blue in bits 7:0)
   * - 2
     - RGB10A2
     - with ``sum`` the four samples' sum of a channel: red, green and blue
       ``sum + (sum >> 8)`` in bits 9:0, 19:10 and 29:20, alpha
       ``((a0 + a1 + a2 + a3 + 2) >> 2) >> 6`` in bits 31:30

The resolve pass also writes the clear values into every sample, so the next
tile starts clear. ``STATUS.RESOLVE_BUSY`` is set while the pass runs in the
tile memory: 513 cycles, or longer when AXI4 back-pressure fills the staging
and the pass waits between reads. The quad ports reopen when it ends.

Rasterizer bus
--------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``rast_valid``, ``rast_data[63:0]``
     - out
     - One tile-done message per resolved tile, in resolve order.
   * - ``rast_ready``
     - in
     - The rasterizer takes the message when valid and ready are high.

``rast_valid`` and ``rast_data`` hold until the rasterizer takes the message.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 23:0
     - Minimum stored depth over the tile's 16,384 samples, read before the clear
   * - 47:24
     - Maximum stored depth
   * - 56:48
     - Tile index
   * - 57
     - Error: some write response of the tile was not OKAY
   * - 63:58
     - Zero

A tile's message is queued once its own last write response has arrived. The
queue holds two messages, and a resolve starts only when a place in it is free
and not reserved by an earlier resolve, so no message is ever lost or
overwritten. While ``rast_ready`` stays low the block finishes at most two
tiles and then holds the quad ports closed after the next pair of markers.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Both ports send quads for one slice in one cycle
     - The slice's arbiter alternates between the ports. Both are taken, one
       cycle apart. No quad is lost.
   * - Both ports send quads on the same pixel
     - Applied in a free order. Within one port, in the port's order.
   * - Two quads of one port on the same bank row
     - The second waits until the first has written back (it reads 8 cycles
       after the first), so it sees the first's result.
   * - Render-state write while quads using it are in flight
     - Free for those quads (above).
   * - Clear-value write against a resolve start
     - The pass uses the values held at its start. A write in the same cycle
       as the start applies to the next pass.
   * - ``RT_BASE``, ``RT_PITCH`` or ``RESOLVE_FORMAT`` write during a resolve
     - The running tile keeps the values latched at its start.
   * - Clear request during a tile or a resolve
     - Waits as stated under Clear.
   * - AHB-Lite access during core reset or the clear after it
     - ERROR, not done.
   * - Core reset during an AXI4 burst
     - The burst is abandoned. The fabric's AXI4 port is reset with the block,
       so no partial burst survives. The tile is lost.
   * - Fabric reset during a register write
     - The register ends with its old or its new value.
   * - Marker taken while the other port is still drawing
     - The marked port waits. The tile resolves after the second marker.
