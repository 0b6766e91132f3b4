// Scan shift test of a level's gate-level netlist.
module efb_scan_tb;

`ifdef SCAN_EFB_TOP
  localparam int Chains = 44;
`elsif SCAN_EFB_RESOLVE
  localparam int Chains = 6;
`else
  localparam int Chains = 8;
`endif
  localparam int MaxCycles  = 16384;
  localparam int WalkBits   = 128;   // eight walking ones, then eight walking zeros, in bytes
  localparam int RandomBits = 512;
  localparam int Pattern    = WalkBits + RandomBits;

  // CLOCK AND SCAN PORTS
  // Both clock ports take the same 100 MHz clock. No chain crosses domains, so they need no offset.
  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic [Chains-1:0] scan_in = '0;
  wire  [Chains-1:0] scan_out;

  // DESIGN
`ifdef SCAN_EFB_TOP
  efb_top dut (
    .core_clk     (clk),
    .fabric_clk   (clk),
    .core_rst_n   (1'b1),
    .fabric_rst_n (1'b1),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .quad0_valid  (1'b0),
    .quad0_data   (560'd0),
    .quad1_valid  (1'b0),
    .quad1_data   (560'd0),
    .rast_ready   (1'b0),
    .axi_awready  (1'b0),
    .axi_wready   (1'b0),
    .axi_bvalid   (1'b0),
    .axi_bresp    (2'd0),
    .ahb_hsel     (1'b0),
    .ahb_haddr    (12'd0),
    .ahb_htrans   (2'd0),
    .ahb_hwrite   (1'b0),
    .ahb_hsize    (3'd0),
    .ahb_hwdata   (32'd0),
    .ahb_hready   (1'b1)
  );
`elsif SCAN_EFB_RESOLVE
  efb_resolve dut (
    .core_clk        (clk),
    .core_rst_n      (1'b1),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .rb0_data        (256'd0),
    .rb0_data_valid  (1'b0),
    .rb1_data        (256'd0),
    .rb1_data_valid  (1'b0),
    .rb2_data        (256'd0),
    .rb2_data_valid  (1'b0),
    .rb3_data        (256'd0),
    .rb3_data_valid  (1'b0),
    .tile_start      (1'b0),
    .tile_clear_only (1'b0),
    .tile_index      (9'd0),
    .cfg_format      (2'd0),
    .cfg_base        (32'd0),
    .cfg_pitch       (32'd0),
    .axi_awready     (1'b0),
    .axi_wready      (1'b0),
    .axi_bvalid      (1'b0),
    .axi_bresp       (2'd0)
  );
`else
  efb_slice dut (
    .core_clk      (clk),
    .core_rst_n    (1'b1),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .quad_valid    (1'b0),
    .quad_data     (597'd0),
    .clr_color     (32'd0),
    .clr_zs        (32'd0),
    .rb_start      (1'b0),
    .rb_read_en    (1'b0),
    .rb_read_row   (8'd0),
    .rb_read_pair  (1'b0),
    .rb_read_last  (1'b0),
    .rb_clear_en   (1'b0),
    .rb_clear_row  (8'd0),
    .rb_clear_mask (4'd0)
  );
`endif

  // EXPECTED CHAINS
  // Each line of the +expect file gives a chain, its length in flops and whether it inverts.
  int   expected_length    [Chains];
  int   expected_inversion [Chains];
  int   longest  = 0;
  int   failures = 0;

  task automatic read_expected();
    string path;
    int    file;
    int    chain;
    int    length;
    int    inversion;
    int    lines = 0;
    for (int k = 0; k < Chains; k++) expected_length[k] = -1;
    if (!$value$plusargs("expect=%s", path)) begin
      $display("SCAN FAIL no +expect file given");
      failures++;
      return;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN FAIL cannot open %s", path);
      failures++;
      return;
    end
    while ($fscanf(file, "%d %d %d", chain, length, inversion) == 3) begin
      if (chain >= 0 && chain < Chains) begin
        expected_length[chain]    = length;
        expected_inversion[chain] = inversion;
        if (length > longest) longest = length;
        lines++;
      end
    end
    $fclose(file);
    if (lines != Chains) begin
      $display("SCAN FAIL %s lists %0d of %0d chains", path, lines, Chains);
      failures++;
    end
  endtask

  // PATTERN
  // The chains are flushed with zeros, then take the walking bytes and random bits, then zeros
  // until the last bit has come out. Each chain gets its own random bits, so that two crossed
  // chains cannot pass.
  logic in_bits  [Chains][MaxCycles];
  logic out_bits [Chains][MaxCycles];
  int   flush;
  int   cycles;

  function automatic logic walk_bit(int index);
    int  byte_index = index / 8;
    int  position   = index % 8;
    logic one       = (position == byte_index % 8);
    return index < WalkBits / 2 ? one : !one;
  endfunction

  task automatic make_pattern();
    logic [31:0] lfsr;
    for (int k = 0; k < Chains; k++) begin
      lfsr = 32'hACE1_0000 ^ (32'(k) * 32'h9E37_79B9) | 32'd1;
      for (int t = 0; t < cycles; t++) begin
        int index = t - flush;
        if (index < 0 || index >= Pattern) in_bits[k][t] = 1'b0;
        else if (index < WalkBits) in_bits[k][t] = walk_bit(index);
        else begin
          in_bits[k][t] = lfsr[0];
          lfsr = {1'b0, lfsr[31:1]} ^ (lfsr[0] ? 32'h8020_0003 : 32'h0);
        end
      end
    end
  endtask

  // SHIFT
  // The scan inputs change on the falling edge, where scan_out is sampled first.
  initial begin
    read_expected();
    flush  = longest + 16;
    cycles = 2 * flush + Pattern;
    if (cycles > MaxCycles) begin
      $display("SCAN FAIL chains of %0d flops exceed the bench's %0d cycles", longest, MaxCycles);
      failures++;
      cycles = MaxCycles;
    end
    make_pattern();
    $display("scan: %0d chains, longest expected %0d flops, %0d shift cycles", Chains, longest, cycles);

    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int k = 0; k < Chains; k++) begin
        out_bits[k][t] = scan_out[k];
        scan_in[k]     = in_bits[k][t];
      end
    end

    check_chains();
    if (failures == 0) $display("SCAN PASS");
    else begin
      $display("SCAN FAIL %0d findings", failures);
      $error("scan shift failed");
    end
    $finish;
  end

  // CHECK
  // A chain's length is the delay of the first walking one, seen as the first change at its
  // scan_out after the flush. Every later bit must then match the input that many cycles back,
  // inverted when the chain inverts.
  task automatic check_chains();
    for (int k = 0; k < Chains; k++) begin
      logic level = out_bits[k][flush];
      int   length = -1;
      int   wrong = 0;
      int   unknown = 0;
      int   first_wrong = -1;
      string polarity;

      if ($isunknown(level)) begin
        $display("SCAN FAIL chain %0d: scan_out is %b after %0d flush cycles", k, level, flush);
        failures++;
        continue;
      end
      for (int t = flush + 1; t < cycles && length < 0; t++) begin
        if (out_bits[k][t] !== level) length = t - flush;
      end
      if (length <= 0) begin
        $display("SCAN FAIL chain %0d: the pattern never reached scan_out", k);
        failures++;
        continue;
      end

      for (int t = length > flush ? length : flush; t < cycles; t++) begin
        logic want = in_bits[k][t - length] ^ level;
        if ($isunknown(out_bits[k][t])) unknown++;
        else if (out_bits[k][t] !== want) begin
          wrong++;
          if (first_wrong < 0) first_wrong = t;
        end
      end

      polarity = level ? "inverting" : "not inverting";
      $display("chain %0d: %0d flops (expected %0d), %s, %0d bits compared, %0d wrong, %0d unknown", k, length,
               expected_length[k], polarity, cycles - flush, wrong, unknown);
      if (length != expected_length[k] || int'(level) != expected_inversion[k]) begin
        $display("SCAN FAIL chain %0d: %0d flops and inversion %0d, expected %0d and %0d", k, length, level,
                 expected_length[k], expected_inversion[k]);
        failures++;
      end
      if (wrong > 0 || unknown > 0) begin
        $display("SCAN FAIL chain %0d: %0d wrong and %0d unknown bits, first wrong at cycle %0d", k, wrong,
                 unknown, first_wrong);
        failures++;
      end
    end
  endtask

endmodule
