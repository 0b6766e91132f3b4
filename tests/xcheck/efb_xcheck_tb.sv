// Four-state check that no control output of the block is unknown once its resets have acted.
module efb_xcheck_tb;

  // CLOCKS AND RESETS
  logic core_clk     = 1'b0;
  logic fabric_clk   = 1'b0;
  logic core_rst_n   = 1'b0;
  logic fabric_rst_n = 1'b0;

  always #0.4545 core_clk = ~core_clk;

  initial begin
    #0.3137;
    forever #1.0 fabric_clk = ~fabric_clk;
  end

  // INPUTS, ALL KNOWN FROM TIME 0
  logic         quad0_valid = 1'b0;
  logic [559:0] quad0_data  = '0;
  logic         quad1_valid = 1'b0;
  logic [559:0] quad1_data  = '0;
  logic         rast_ready  = 1'b1;
  logic         axi_awready = 1'b1;
  logic         axi_wready  = 1'b1;
  logic         axi_bvalid  = 1'b0;
  logic [1:0]   axi_bresp   = 2'b00;
  logic         ahb_hsel    = 1'b0;
  logic [11:0]  ahb_haddr   = '0;
  logic [1:0]   ahb_htrans  = 2'b00;
  logic         ahb_hwrite  = 1'b0;
  logic [2:0]   ahb_hsize   = 3'd2;
  logic [31:0]  ahb_hwdata  = '0;

  // OUTPUTS
  logic         quad0_ready;
  logic         quad1_ready;
  logic         rast_valid;
  logic [63:0]  rast_data;
  logic         axi_awvalid;
  logic [31:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_wvalid;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bready;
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
    .test_mode     (1'b0),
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
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata)
  );

  // CHECK
  // Checking starts once each reset has been low across a few edges of its clock.
  int  core_cycle   = 0;
  int  fabric_cycle = 0;
  bit  armed        = 1'b0;
  int  failures     = 0;
  int  beats        = 0;
  int  bursts       = 0;
  int  messages     = 0;
  int  quads        = 0;
  bit  write_done   = 1'b0;

  string  names [9] = '{"quad0_ready", "quad1_ready", "rast_valid", "axi_awvalid", "axi_wvalid", "axi_wlast",
                        "axi_bready", "ahb_hreadyout", "ahb_hresp"};
  int     unknown_edges [9];
  longint first_unknown [9];
  longint last_unknown [9];

  function automatic void check_edge(string clock_name, int number);
    logic [8:0]  controls;
    logic [14:0] inputs;
    if (!armed) return;
    controls = {quad0_ready, quad1_ready, rast_valid, axi_awvalid, axi_wvalid, axi_wlast,
                axi_bready, ahb_hreadyout, ahb_hresp};
    inputs = {quad0_valid, quad1_valid, rast_ready, axi_awready, axi_wready, axi_bvalid, axi_bresp,
              ahb_hsel, ahb_htrans, ahb_hwrite, ahb_hsize[0], core_rst_n, fabric_rst_n};
    if ($isunknown(inputs)) begin
      failures++;
      $display("XCHECK FAIL input unknown at %s edge %0d, time %0t: %b", clock_name, number, $time, inputs);
    end
    for (int i = 0; i < 9; i++) begin
      if ($isunknown(controls[8 - i])) begin
        if (unknown_edges[i] == 0) begin
          first_unknown[i] = $time;
          $display("XCHECK FAIL %s is %b at %s edge %0d, time %0t", names[i], controls[8 - i], clock_name, number,
                   $time);
        end
        unknown_edges[i]++;
        last_unknown[i] = $time;
      end
    end
  endfunction

  always @(posedge core_clk) begin
    core_cycle++;
    check_edge("core", core_cycle);
  end

  always @(posedge fabric_clk) begin
    fabric_cycle++;
    check_edge("fabric", fabric_cycle);
  end

  // RESETS
  initial begin
    repeat (3) @(posedge fabric_clk);
    fabric_rst_n <= 1'b1;
  end

  initial begin
    repeat (6) @(posedge core_clk);
    armed = 1'b1;
    repeat (6) @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b1;
  end

  // AHB-LITE WRITE OF CLEAR_COLOR, REPEATED UNTIL OKAY
  initial begin
    wait (core_rst_n);
    while (!write_done) begin
      @(posedge fabric_clk);
      ahb_hsel   <= 1'b1;
      ahb_htrans <= 2'b10;
      ahb_hwrite <= 1'b1;
      ahb_haddr  <= 12'h010;
      @(posedge fabric_clk);
      ahb_hsel   <= 1'b0;
      ahb_htrans <= 2'b00;
      ahb_hwdata <= 32'h1234_5678;
      do @(posedge fabric_clk); while (ahb_hreadyout !== 1'b1);
      write_done = ahb_hresp === 1'b0;
      repeat (20) @(posedge fabric_clk);
    end
  end

  // QUAD AND MARKER PAIR
  task automatic offer(int port, logic [559:0] word);
    if (port == 0) begin
      quad0_valid <= 1'b1;
      quad0_data  <= word;
      do @(posedge core_clk); while (quad0_ready !== 1'b1);
      quad0_valid <= 1'b0;
    end else begin
      quad1_valid <= 1'b1;
      quad1_data  <= word;
      do @(posedge core_clk); while (quad1_ready !== 1'b1);
      quad1_valid <= 1'b0;
    end
    quads++;
  endtask

  initial begin
    logic [559:0] word;
    wait (core_rst_n);
    @(posedge core_clk);
    word = '0;
    for (int i = 0; i < 4; i++) word[32*i +: 32] = 32'h8040_2010 + 32'(i);
    word[143:128] = 16'hFFFF;
    word[544:540] = 5'd3;
    word[549:545] = 5'd7;
    offer(0, word);
    word = '0;
    word[550] = 1'b1;
    word[559:551] = 9'h021;
    fork
      offer(0, word);
      offer(1, word);
    join
  end

  // AXI4 SLAVE AND RASTERIZER
  int addresses = 0;
  int lasts = 0;

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      if (axi_awvalid === 1'b1 && axi_awready) begin
        addresses++;
        bursts++;
      end
      if (axi_wvalid === 1'b1 && axi_wready) begin
        beats++;
        if (axi_wlast === 1'b1) lasts++;
      end
      if (axi_bvalid && axi_bready === 1'b1) axi_bvalid <= 1'b0;
      else if (!axi_bvalid && addresses > 0 && lasts > 0) begin
        axi_bvalid <= 1'b1;
        addresses--;
        lasts--;
      end
      if (rast_valid === 1'b1 && rast_ready) messages++;
    end
  end

  // RESULT
  initial begin
    wait (messages > 0 || core_cycle > 3000);
    repeat (20) @(posedge core_clk);
    if (!write_done || quads != 3 || bursts != 64 || beats != 512 || messages != 1) begin
      failures++;
      $display("XCHECK FAIL traffic incomplete: write %0d, %0d of 3 offers, %0d bursts, %0d beats, %0d messages",
               write_done, quads, bursts, beats, messages);
    end
    $display("xcheck: %0d core cycles, %0d bursts, %0d beats, %0d tile-done messages", core_cycle, bursts, beats,
             messages);
    for (int i = 0; i < 9; i++) begin
      if (unknown_edges[i] > 0) begin
        failures++;
        $display("XCHECK FAIL %s unknown at %0d edges, from %0t to %0t", names[i], unknown_edges[i], first_unknown[i],
                 last_unknown[i]);
      end
    end
    if (failures == 0) $display("XCHECK PASS");
    else begin
      $display("XCHECK FAIL %0d findings", failures);
      $error("control outputs unknown or traffic incomplete");
    end
    $finish;
  end

endmodule
