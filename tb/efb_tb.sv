// Self-checking top-level testbench of the embedded framebuffer block.
module efb_tb;
  import efb_tb_pkg::*;
  import efb_scoreboard_pkg::*;
  import efb_stimulus_pkg::*;

  // CLOCKS AND RESETS
  logic core_clk     = 1'b0;
  logic fabric_clk   = 1'b0;
  logic core_rst_n   = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic test_mode    = 1'b0;
  real  period_ns    = 0.909;

  // periods a test may change
  real  core_half_ns;
  real  fabric_half_ns  = 1.0;
  real  fabric_phase_ns = -1.0;  // next fabric rise this long after a core rise

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    core_half_ns = period_ns / 2.0;
    forever #(core_half_ns) core_clk = ~core_clk;
  end

  // An odd start offset lets the fabric edges drift against the core edges. A phase request
  // stretches the next low phase, so the rising edge after it comes fabric_phase_ns after a
  // core rising edge.
  initial begin
    #0.3137;
    forever begin
      #(fabric_half_ns) fabric_clk = ~fabric_clk;
      if (!fabric_clk && fabric_phase_ns >= 0.0) begin
        #(fabric_half_ns);
        @(posedge core_clk);
        #(fabric_phase_ns) fabric_clk = 1'b1;
        fabric_phase_ns = -1.0;
      end
    end
  end

  // PORTS
  logic         quad0_valid;
  logic         quad0_ready;
  logic [559:0] quad0_data;
  logic         quad1_valid;
  logic         quad1_ready;
  logic [559:0] quad1_data;
  logic         rast_valid;
  logic         rast_ready;
  logic [63:0]  rast_data;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [31:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic [43:0]  scan_out;

  efb_top dut (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .scan_en       (1'b0),
    .test_mode     (test_mode),
    .scan_in       (44'b0),
    .scan_out      (scan_out),
    .quad0_valid   (quad0_valid),
    .quad0_ready   (quad0_ready),
    .quad0_data    (quad0_data),
    .quad1_valid   (quad1_valid),
    .quad1_ready   (quad1_ready),
    .quad1_data    (quad1_data),
    .rast_valid    (rast_valid),
    .rast_ready    (rast_ready),
    .rast_data     (rast_data),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_awlen     (axi_awlen),
    .axi_awsize    (axi_awsize),
    .axi_awburst   (axi_awburst),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wlast     (axi_wlast),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata)
  );

  // BENCH COMPONENTS
  int rast_ready_percent = 100;
  int aw_ready_percent   = 100;
  int w_ready_percent    = 100;
  int error_percent      = 0;
  int b_delay_max        = 0;
  logic b_hold           = 1'b0;

  efb_quad_driver u_port0 (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .ready (quad0_ready),
    .valid (quad0_valid),
    .data  (quad0_data)
  );

  efb_quad_driver u_port1 (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .ready (quad1_ready),
    .valid (quad1_valid),
    .data  (quad1_data)
  );

  efb_rast_sink u_rast (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .ready_percent (rast_ready_percent),
    .ready         (rast_ready)
  );

  efb_axi_slave u_axi (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .aw_ready_percent (aw_ready_percent),
    .w_ready_percent  (w_ready_percent),
    .error_percent    (error_percent),
    .b_delay_max      (b_delay_max),
    .b_hold           (b_hold),
    .awvalid          (axi_awvalid),
    .awready          (axi_awready),
    .wvalid           (axi_wvalid),
    .wready           (axi_wready),
    .wlast            (axi_wlast),
    .bvalid           (axi_bvalid),
    .bresp            (axi_bresp),
    .bready           (axi_bready)
  );

  logic foreign_wait;

  efb_ahb_master u_ahb (
    .clk          (fabric_clk),
    .hresetn      (fabric_rst_n),
    .hsel         (ahb_hsel),
    .haddr        (ahb_haddr),
    .htrans       (ahb_htrans),
    .hwrite       (ahb_hwrite),
    .hsize        (ahb_hsize),
    .hwdata       (ahb_hwdata),
    .hready       (ahb_hready),
    .hreadyout    (ahb_hreadyout),
    .hresp        (ahb_hresp),
    .hrdata       (ahb_hrdata),
    .foreign_wait (foreign_wait)
  );

  // The bus HREADY is this slave's own, except while another slave stretches its data phase.
  assign ahb_hready = ahb_hreadyout && !foreign_wait;

  // RUN STATE
  efb_scoreboard model = new();
  efb_stimulus   stimulus = new();

  string  test_name;
  int     max_errors = 1;
  int     errors = 0;
  longint cycle = 0;
  longint watchdog_cycles = 60000;
  bit     use_model = 1'b1;

  // reset and automatic clear
  longint release_cycle = 0;
  bit     out_of_reset = 1'b0;
  bit     first_ready_seen [2];
  longint first_ready_cycle [2];
  longint first_accept_cycle [2];
  longint open_latency = -1;     // release to the opening of the ports

  // tile protocol
  bit       marked [2];
  bit [8:0] marker_index [2];
  bit       pass_pending;
  bit       reopened [2];
  longint   second_marker_cycle = 0;
  int       quads_taken = 0;
  int       markers_taken = 0;

  // commanded clear
  bit clear_armed = 1'b0;
  int closed_cycles = 0;
  int clears_seen = 0;

  // AXI4 and rasterizer
  int     address_count;
  int     beat_count;
  int     response_count;
  bit     tile_error [int];
  bit     axi_error_seen;
  longint first_beat_cycle = 0;
  bit     tile_stalled = 1'b0;
  longint resolve_cycles = 0;
  int     messages_seen;
  int     beats_checked = 0;
  int     messages_checked = 0;
  bit     aw_waiting;
  bit [31:0] aw_held;
  bit     w_waiting;
  bit [255:0] w_held;
  bit     w_last_held;
  bit     rast_waiting;
  bit [63:0] rast_held;

  // throughput meter
  bit     meter_on = 1'b0;
  longint meter_first = 0;
  longint meter_last = 0;
  int     meter_quads = 0;
  longint meter_cycles [$];

  // beats kept for a test to judge, in place of the model's
  bit         capture_beats = 1'b0;
  bit [255:0] captured_beat [$];

  // AHB-Lite
  int ahb_transfers = 0;

  // CHECKING
  // Checks call fail from many places and Verilator inlines each call, so the report is a
  // function of its own that it keeps out of line.
  function automatic void fail(string message);
    errors++;
    report_failure(message, cycle, $time, errors >= max_errors);
  endfunction

  function automatic void report_failure(string message, longint at_cycle, time at_time, bit last);
    /*verilator no_inline_task*/
    $display("BENCH FAIL %s (cycle %0d, time %0t)", message, at_cycle, at_time);
    if (last) begin
      $error("%s", message);
      $finish;
    end
  endfunction

  function automatic void check_equal(string what, logic [255:0] seen, logic [255:0] expected);
    if (seen !== expected) fail($sformatf("%s: expected %0h, seen %0h", what, expected, seen));
  endfunction

  // PORT MONITOR
  function automatic void take_quad(int port, quad_word_t word);
    if (!first_ready_seen[port]) fail($sformatf("port %0d took a quad without ready", port));
    if (first_accept_cycle[port] < 0) first_accept_cycle[port] = cycle;
    if (marked[port]) fail($sformatf("port %0d took an entry after its marker", port));
    if (pass_pending && cycle - second_marker_cycle < 513)
      fail($sformatf("port %0d took an entry %0d cycles after the tile's second marker", port,
                     cycle - second_marker_cycle));

    if (word[MARKER_BIT]) begin
      markers_taken++;
      marked[port] = 1'b1;
      marker_index[port] = word[559:551];
      if (marked[0] && marked[1]) begin
        if (marker_index[0] != marker_index[1]) fail("the bench sent markers with different tile indices");
        if (use_model) model.end_tile(marker_index[0]);
        marked[0] = 1'b0;
        marked[1] = 1'b0;
        pass_pending = 1'b1;
        reopened[0] = 1'b0;
        reopened[1] = 1'b0;
        second_marker_cycle = cycle;
      end
    end else begin
      quads_taken++;
      if (use_model) model.apply_quad(word);
      if (meter_on) begin
        if (meter_quads == 0) meter_first = cycle;
        meter_last = cycle;
        meter_quads++;
        meter_cycles.push_back(cycle);
      end
    end
  endfunction

  // Both ports open in one cycle when the automatic clear is done. Nothing else runs after a
  // release, so the ports open the same number of cycles after every release. In test mode
  // the release skips the two synchronizer flops and the ports open two cycles sooner.
  function automatic void check_opening();
    longint latency;
    latency = first_ready_cycle[0] - release_cycle;
    if (first_ready_cycle[1] != first_ready_cycle[0])
      fail($sformatf("after the reset release port 0 opened at cycle %0d and port 1 at cycle %0d",
                     first_ready_cycle[0], first_ready_cycle[1]));
    if (open_latency < 0) open_latency = latency;
    else if (test_mode && latency != open_latency - 2)
      fail($sformatf("ports opened %0d cycles after a reset release in test mode, not %0d", latency, open_latency - 2));
    else if (!test_mode && latency != open_latency)
      fail($sformatf("ports opened %0d cycles after a reset release, %0d after the first", latency, open_latency));
  endfunction

  always @(posedge core_clk) begin
    cycle++;
    if (cycle > watchdog_cycles) fail($sformatf("watchdog: run still busy after %0d cycles", watchdog_cycles));

    // Outputs are judged from the fifth cycle, once the reset has reached every flop.
    if (cycle > 4 && (!core_rst_n || !out_of_reset)) begin
      // gated outputs in reset and during the automatic clear
      if (quad0_ready || quad1_ready) begin
        if (!core_rst_n) fail("quad ready high in core reset");
        else if (cycle - release_cycle < 256) fail($sformatf("quad ready high %0d cycles after the reset release",
                                                             cycle - release_cycle));
      end
      if (!core_rst_n && (axi_awvalid || axi_wvalid || axi_bready || rast_valid))
        fail("AXI4 valid, bready or rast_valid high in core reset");
      if (core_rst_n) begin
        for (int p = 0; p < 2; p++) begin
          if ((p == 0 ? quad0_ready : quad1_ready) && !first_ready_seen[p]) begin
            first_ready_seen[p] = 1'b1;
            first_ready_cycle[p] = cycle;
          end
        end
        if (first_ready_seen[0] && first_ready_seen[1]) begin
          out_of_reset = 1'b1;
          check_opening();
        end
      end
    end

    if (core_rst_n) begin
      // marked ports stay closed until the pass has cleared the tile
      for (int p = 0; p < 2; p++) begin
        logic ready;
        ready = p == 0 ? quad0_ready : quad1_ready;
        if (marked[p] && ready) fail($sformatf("port %0d ready after its marker", p));
        if (pass_pending && ready && !reopened[p]) begin
          if (cycle - second_marker_cycle < 513)
            fail($sformatf("port %0d reopened %0d cycles after the second marker", p, cycle - second_marker_cycle));
          reopened[p] = 1'b1;
        end
      end

      if (quad0_valid && quad0_ready) take_quad(0, quad0_data);
      if (quad1_valid && quad1_ready) take_quad(1, quad1_data);

      if (pass_pending && reopened[0] && reopened[1]) pass_pending = 1'b0;

      // A commanded clear shows as both ports closed for far longer than any stall.
      if (clear_armed && !pass_pending && !marked[0] && !marked[1]) begin
        closed_cycles = (!quad0_ready && !quad1_ready) ? closed_cycles + 1 : 0;
        if (closed_cycles == 64) begin
          if (use_model) model.clear_memory();
          clear_armed = 1'b0;
          clears_seen++;
        end
      end

      // bready outside reset
      if (out_of_reset && !axi_bready) fail("axi_bready low outside reset");

      // AXI4 write address
      if (aw_waiting && (!axi_awvalid || axi_awaddr !== aw_held)) fail("AW changed before it was taken");
      if (axi_awvalid && axi_awready) begin
        if (model.expected_address.size() == 0) fail($sformatf("AW %0h with no burst expected", axi_awaddr));
        else check_equal($sformatf("AW address of burst %0d", address_count), axi_awaddr, model.expected_address.pop_front());
        check_equal("AWLEN", axi_awlen, 8'd7);
        check_equal("AWSIZE", axi_awsize, 3'd5);
        check_equal("AWBURST", axi_awburst, 2'd1);
        address_count++;
      end
      aw_waiting = axi_awvalid && !axi_awready;
      aw_held = axi_awaddr;

      // AXI4 write data
      if (w_waiting && (!axi_wvalid || axi_wdata !== w_held || axi_wlast !== w_last_held)) fail("W changed before it was taken");
      if (axi_wvalid && axi_wready) begin
        if (model.expected_beat.size() == 0) fail("W beat with no beat expected");
        else if (capture_beats) begin
          void'(model.expected_beat.pop_front());
          captured_beat.push_back(axi_wdata);
        end else check_equal($sformatf("W beat %0d (row %0d, beat %0d)", beat_count, (beat_count % 512) / 8, beat_count % 8),
                         axi_wdata, model.expected_beat.pop_front());
        check_equal("WSTRB", axi_wstrb, 32'hFFFF_FFFF);
        check_equal($sformatf("WLAST of beat %0d", beat_count), axi_wlast, beat_count % 8 == 7);
        if (beat_count % 512 == 0) begin
          first_beat_cycle = cycle;
          tile_stalled = 1'b0;
        end
        if (beat_count % 512 == 511) begin
          if (resolve_cycles == 0) resolve_cycles = cycle - first_beat_cycle + 1;
          if (!tile_stalled && cycle - first_beat_cycle + 1 != 512)
            fail($sformatf("a tile's 512 beats took %0d cycles with a slave that never stalled", cycle - first_beat_cycle + 1));
        end
        beat_count++;
        beats_checked++;
      end
      if ((axi_wvalid && !axi_wready) || (axi_awvalid && !axi_awready) || b_hold || b_delay_max > 0) tile_stalled = 1'b1;
      w_waiting = axi_wvalid && !axi_wready;
      w_held = axi_wdata;
      w_last_held = axi_wlast;

      // AXI4 write response
      if (axi_bvalid && axi_bready) begin
        if (axi_bresp != 2'b00) begin
          tile_error[response_count / 64] = 1'b1;
          axi_error_seen = 1'b1;
        end
        response_count++;
      end

      // rasterizer bus
      if (rast_waiting && (!rast_valid || rast_data !== rast_held)) fail("tile-done message changed before it was taken");
      if (rast_valid && rast_ready) begin
        if (model.expected_message.size() == 0) fail($sformatf("tile-done %0h with no tile expected", rast_data));
        else begin
          bit [63:0] expected;
          expected = model.expected_message.pop_front();
          expected[57] = tile_error.exists(messages_seen) ? tile_error[messages_seen] : 1'b0;
          if (response_count < 64 * (messages_seen + 1))
            fail($sformatf("tile-done of tile %0d after %0d write responses", messages_seen, response_count));
          check_equal($sformatf("tile-done message %0d", messages_seen), rast_data, expected);
        end
        messages_seen++;
        messages_checked++;
      end
      rast_waiting = rast_valid && !rast_ready;
      rast_held = rast_data;
    end
  end

  `include "efb_bank_schedule.svh"

  // WAITING
  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_ports_empty(int limit = 20000);
    int count;
    count = 0;
    while (u_port0.pending() + u_port1.pending() > 0) begin
      @(posedge core_clk);
      if (++count > limit) begin
        fail($sformatf("timeout: %0d and %0d quads still queued at the ports", u_port0.pending(), u_port1.pending()));
        return;
      end
    end
  endtask

  task automatic wait_pass_end(int limit = 20000);
    int count;
    wait_ports_empty(limit);
    count = 0;
    while (pass_pending || marked[0] || marked[1]) begin
      @(posedge core_clk);
      if (++count > limit) begin
        fail("timeout: the tile's pass did not end");
        return;
      end
    end
  endtask

  task automatic wait_outputs(int limit = 20000);
    int count;
    count = 0;
    while (model.expected_address.size() + model.expected_beat.size() + model.expected_message.size() > 0
           || response_count < 64 * messages_seen) begin
      @(posedge core_clk);
      if (++count > limit) begin
        fail($sformatf("timeout: %0d bursts, %0d beats and %0d tile-done messages missing",
                       model.expected_address.size(), model.expected_beat.size(), model.expected_message.size()));
        return;
      end
    end
  endtask

  task automatic wait_ready(int limit = 2000);
    int count;
    count = 0;
    while (!out_of_reset) begin
      @(posedge core_clk);
      if (++count > limit) begin
        fail("timeout: the quad ports did not open after reset");
        return;
      end
    end
  endtask

  // RESETS
  function automatic void forget_outputs();
    model.reset();
    address_count = 0;
    beat_count = 0;
    response_count = 0;
    messages_seen = 0;
    tile_error.delete();
    axi_error_seen = 1'b0;
    aw_waiting = 1'b0;
    w_waiting = 1'b0;
    rast_waiting = 1'b0;
    marked[0] = 1'b0;
    marked[1] = 1'b0;
    pass_pending = 1'b0;
    clear_armed = 1'b0;
    closed_cycles = 0;
    out_of_reset = 1'b0;
    first_ready_seen[0] = 1'b0;
    first_ready_seen[1] = 1'b0;
    first_accept_cycle[0] = -1;
    first_accept_cycle[1] = -1;
  endfunction

  // Assert core_rst_n between edges and check the gated outputs at once.
  task automatic assert_core_reset(int hold_cycles);
    #(period_ns * 0.37);
    core_rst_n = 1'b0;
    forget_outputs();
    #(period_ns * 0.05);
    if (axi_awvalid || axi_wvalid || axi_bready || rast_valid || quad0_ready || quad1_ready)
      fail($sformatf("gated outputs still high just after core_rst_n fell%s: awvalid %b, wvalid %b, bready %b, rast_valid %b, quad0_ready %b, quad1_ready %b",
                     test_mode ? " in test mode" : "", axi_awvalid, axi_wvalid, axi_bready, rast_valid, quad0_ready, quad1_ready));
    wait_cycles(hold_cycles);
    #(period_ns * 0.61);
    core_rst_n = 1'b1;
    release_cycle = cycle;
  endtask

  // AHB-LITE ACCESS
  // fabric_rst_n follows fabric_reset_hold at the next fabric edge, as the fabric releases it.
  bit fabric_reset_hold = 1'b1;

  always @(posedge fabric_clk) fabric_rst_n <= !fabric_reset_hold;

  function automatic void ahb_start(bit write, bit [11:0] address, bit [31:0] data, bit [2:0] size,
                                    bit [1:0] trans = 2'b10);
    u_ahb.request_write = write;
    u_ahb.request_address = address;
    u_ahb.request_data = data;
    u_ahb.request_size = size;
    u_ahb.request_trans = trans;
    u_ahb.request_pending = 1'b1;
    ahb_transfers++;
  endfunction

  // The transfers of ahb_access run in one process of their own, so that the bench holds one
  // copy of a transfer and its checks, not one in every place that asks for a transfer.
  bit        access_pending = 1'b0;
  bit        access_write;
  bit [11:0] access_address;
  bit [31:0] access_data;
  bit [2:0]  access_size;
  bit [1:0]  access_trans;

  // A transfer started with core_rst_n low must end within 8 fabric cycles while the reset
  // stays low. The count is 1 at the edge that drives the address phase, so a transfer still
  // open at count 10 has taken at least 9.
  int reset_access_edges = -1;

  always @(posedge fabric_clk) begin
    if (reset_access_edges >= 0) begin
      if (core_rst_n) reset_access_edges = -1;
      else if (++reset_access_edges >= 10) begin
        fail("AHB-Lite transfer started in core reset still waits after 8 fabric cycles");
        reset_access_edges = -1;
      end
    end
  end

  initial forever begin
    wait (access_pending);
    ahb_start(access_write, access_address, access_data, access_size, access_trans);
    reset_access_edges = core_rst_n ? -1 : 0;
    wait (!u_ahb.request_pending);
    reset_access_edges = -1;
    if (u_ahb.response_aborted) fail("AHB-Lite transfer aborted without a fabric reset");
    if (u_ahb.protocol_errors != 0) fail("AHB-Lite ERROR response not in two cycles");
    if (u_ahb.idle_errors != 0) fail("AHB-Lite HREADYOUT low or HRESP high outside a data phase");
    access_pending = 1'b0;
  end

  task automatic ahb_access(bit write, bit [11:0] address, bit [31:0] data, bit [2:0] size,
                            output bit [31:0] read_data, output bit error, input bit [1:0] trans = 2'b10);
    wait (!access_pending);
    access_write = write;
    access_address = address;
    access_data = data;
    access_size = size;
    access_trans = trans;
    access_pending = 1'b1;
    wait (!access_pending);
    read_data = u_ahb.response_data;
    error = u_ahb.response_error;
  endtask

  task automatic reg_write(bit [11:0] address, bit [31:0] data, bit expect_error = 1'b0);
    bit [31:0] unused;
    bit        error;
    if (address == REG_CONTROL && data[0]) begin
      clear_armed = 1'b1;
      closed_cycles = 0;
    end
    ahb_access(1'b1, address, data, 3'd2, unused, error);
    if (error != expect_error) fail($sformatf("write of %03h: response %s", address, error ? "ERROR" : "OKAY"));
    if (!error) begin
      model.write_register(address, data);
      if (address == REG_CONTROL && data[1]) axi_error_seen = 1'b0;
    end
  endtask

  task automatic reg_read(bit [11:0] address, output bit [31:0] data, input bit expect_error = 1'b0);
    bit error;
    ahb_access(1'b0, address, 32'h0, 3'd2, data, error);
    if (error != expect_error) fail($sformatf("read of %03h: response %s", address, error ? "ERROR" : "OKAY"));
  endtask

  task automatic reg_check(bit [11:0] address);
    bit [31:0] data;
    reg_read(address, data);
    check_equal($sformatf("register %03h", address), data, model.read_register(address));
  endtask

  task automatic status_check(bit [31:0] expected, bit [31:0] mask = 32'hFFFF_FFFF);
    bit [31:0] data;
    reg_read(REG_STATUS, data);
    check_equal("STATUS", data & mask, expected & mask);
  endtask

  // Request a clear with no quads offered and wait for CLEAR_BUSY to fall.
  task automatic quiet_clear();
    bit [31:0] status;
    int        polls;
    reg_write(REG_CONTROL, 32'h1);
    reg_read(REG_STATUS, status);
    if (!status[STATUS_CLEAR_BUSY]) fail("STATUS.CLEAR_BUSY low right after the clear request");
    polls = 0;
    while (status[STATUS_CLEAR_BUSY]) begin
      if (++polls > 400) begin
        fail("timeout: STATUS.CLEAR_BUSY stays high");
        return;
      end
      reg_read(REG_STATUS, status);
    end
    if (clear_armed) begin
      model.clear_memory();
      clear_armed = 1'b0;
    end
  endtask

  // Poll STATUS through the reset and the automatic clear: ERROR until READY.
  task automatic poll_until_ready(int limit = 400);
    bit [31:0] status;
    bit        error;
    int        polls;
    polls = 0;
    do begin
      ahb_access(1'b0, REG_STATUS, 32'h0, 3'd2, status, error);
      if (++polls > limit) begin
        fail("timeout: AHB-Lite still answers ERROR after reset");
        return;
      end
    end while (error);
    if (!status[STATUS_READY]) fail($sformatf("first OKAY after reset read STATUS %0h without READY", status));
  endtask

  task automatic start_run();
    core_rst_n = 1'b0;
    forget_outputs();
    repeat (3) @(posedge fabric_clk);
    fabric_reset_hold = 1'b0;
    wait_cycles(4);
    #(period_ns * 0.3);
    core_rst_n = 1'b1;
    release_cycle = cycle;
  endtask

  // QUAD TRAFFIC
  function automatic void push_quad(int port, quad_word_t word, int gap = 0);
    if (port == 0) u_port0.push(word, gap);
    else           u_port1.push(word, gap);
  endfunction

  // Random quads on both ports, some revisiting a few locations.
  function automatic void random_quads(int count, bit [8:0] tile_index, bit [15:0] states, int gap_percent);
    bit [4:0] hot_x [6];
    bit [4:0] hot_y [6];
    for (int i = 0; i < 6; i++) begin
      hot_x[i] = 5'(random32());
      hot_y[i] = 5'(random32());
    end
    for (int n = 0; n < count; n++) begin
      int       port;
      int       hot;
      bit [3:0] state;
      bit [4:0] qx;
      bit [4:0] qy;
      port = int'(random_below(2));
      hot = int'(random_below(6));
      qx = random_percent(40) ? hot_x[hot] : 5'(random32());
      qy = random_percent(40) ? hot_y[hot] : 5'(random32());
      do state = 4'(random32()); while (!states[state]);
      push_quad(port, stimulus.random_quad(port, qx, qy, state, tile_index),
                random_percent(gap_percent) ? int'(random_below(4)) + 1 : 0);
    end
  endfunction

  function automatic void push_markers(bit [8:0] tile_index, int gap0 = 0, int gap1 = 0);
    u_port0.push(stimulus.marker(tile_index), gap0);
    u_port1.push(stimulus.marker(tile_index), gap1);
  endfunction

  task automatic program_states(int first, int last);
    for (int n = first; n <= last; n++) begin
      reg_write(REG_STATE_BASE + 12'(8 * n), stimulus.random_state_ds());
      reg_write(REG_STATE_BASE + 12'(8 * n + 4), stimulus.random_state_cb());
    end
  endtask

  task automatic program_target(bit [1:0] format, bit [31:0] base, bit [31:0] pitch);
    reg_write(REG_RESOLVE_FORMAT, 32'(format));
    reg_write(REG_RT_BASE, base);
    reg_write(REG_RT_PITCH, pitch);
  endtask

  // One tile of random quads with its markers, checked to its tile-done.
  task automatic random_tile(int count, bit [8:0] tile_index, bit [15:0] states, int gap_percent = 20);
    stimulus.new_owners();
    random_quads(count, tile_index, states, gap_percent);
    push_markers(tile_index, int'(random_below(3)), int'(random_below(3)));
    wait_pass_end();
  endtask

  // THROUGHPUT METER
  function automatic void meter_start();
    meter_on = 1'b1;
    meter_quads = 0;
    meter_cycles.delete();
  endfunction

  // Rate once the input stages, buses and FIFOs have filled, from the take of quad skip on
  function automatic real meter_steady_rate(int skip);
    meter_on = 1'b0;
    if (meter_cycles.size() < skip + 2) return 0.0;
    return real'(meter_cycles.size() - 1 - skip) / real'(meter_cycles[$] - meter_cycles[skip]);
  endfunction

  function automatic real meter_quads_per_cycle();
    meter_on = 1'b0;
    if (meter_quads < 2) return 0.0;
    return real'(meter_quads) / real'(meter_last - meter_first + 1);
  endfunction

  // VECTORS FROM THE PYTHON MODEL
  bit [599:0] vector_stimulus [4096];
  bit [287:0] vector_beats    [8192];
  bit [63:0]  vector_messages [64];

  // TESTS
  // Each test runs in its own process once the run has started.
  bit run_started  = 1'b0;
  bit run_finished = 1'b0;

  `include "efb_tb_tests.svh"

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    seed_random(seed);
    forget_outputs();
    $display("run %s, seed %0d, core period %0.3f ns", test_name, seed, period_ns);

    if (!(test_name inside {"workload", "hazard", "markers", "core_reset", "fabric_reset", "clear",
                            "rast_backpressure", "axi_backpressure", "registers", "random", "vectors"}))
      fail($sformatf("unknown test %s", test_name));
    start_run();
    run_started = 1'b1;
    wait (run_finished);

    // nothing more may come out
    wait_outputs();
    wait_cycles(200);
    if (u_ahb.protocol_errors != 0 || u_ahb.idle_errors != 0) fail("AHB-Lite protocol errors");
    $display("summary: %0d quads, %0d markers, %0d tiles, %0d beats and %0d tile-done messages checked, %0d AHB-Lite transfers, %0d cycles",
             quads_taken, markers_taken, model.tiles_resolved, beats_checked, messages_checked, ahb_transfers, cycle);
    report_schedule();
    if (errors == 0) $display("BENCH PASS");
    else             $display("BENCH FAIL %0d mismatches", errors);
    $finish;
  end

endmodule
