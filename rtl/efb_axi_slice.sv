// AXI4 write-channel register slices between the resolve engine and the south pins.
module efb_axi_slice (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // FROM THE RESOLVE ENGINE
  input  logic         resolve_awvalid,
  input  logic [31:8]  resolve_awaddr,
  output logic         resolve_awready,
  input  logic         resolve_wvalid,
  input  logic [255:0] resolve_wdata,
  input  logic         resolve_wlast,
  output logic         resolve_wready,
  output logic         resolve_bvalid,
  output logic [1:0]   resolve_bresp,
  input  logic         resolve_bready,

  // PINS
  output logic         axi_awvalid,      // copy for the pin only
  output logic [31:8]  axi_awaddr,
  input  logic         axi_awready,
  output logic         axi_wvalid,       // copy for the pin only
  output logic [255:0] axi_wdata,
  output logic         axi_wlast,
  input  logic         axi_wready,
  input  logic         axi_bvalid,
  input  logic [1:0]   axi_bresp,
  output logic         axi_bready,

  output logic         bresp_error
);

  // AW SLICE
  // The pins always see the main register. The skid register takes every address that arrives,
  // and the ready flop is low while it holds one that came during a stall.
  logic                    aw_valid;
  logic                    aw_load;
  logic                    aw_main_enable;
  logic                    aw_skid_load;
  logic                    aw_clk;
  logic                    aw_skid_clk;
  logic [31:8]             aw_skid;
  (* keep *) logic [31:8]  aw_source;
  (* keep *) logic         aw_advance;

  // The clock gates open from flops alone, and awready only selects the data pins behind them.
  // An enable from the pin would be timed against the gate's clock near the root of the tree.
  assign aw_load        = !aw_valid || axi_awready;
  assign aw_main_enable = !resolve_awready || resolve_awvalid;
  assign aw_skid_load   = resolve_awready && resolve_awvalid;
  assign aw_source      = resolve_awready ? resolve_awaddr : aw_skid;
  assign aw_advance     = axi_awready || !aw_valid;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      aw_valid        <= 1'b0;
      axi_awvalid     <= 1'b0;
      resolve_awready <= 1'b1;
    end else if (aw_load) begin
      aw_valid        <= !resolve_awready || resolve_awvalid;
      axi_awvalid     <= !resolve_awready || resolve_awvalid;
      resolve_awready <= 1'b1;
    end else if (aw_skid_load) begin
      resolve_awready <= 1'b0;
    end
  end

  efb_clock_gate u_aw_gate (
    .clk       (core_clk),
    .enable    (aw_main_enable),
    .scan_en   (scan_en),
    .gated_clk (aw_clk)
  );

  efb_clock_gate u_aw_skid_gate (
    .clk       (core_clk),
    .enable    (aw_skid_load),
    .scan_en   (scan_en),
    .gated_clk (aw_skid_clk)
  );

  always_ff @(posedge aw_clk) begin
    axi_awaddr <= aw_advance ? aw_source : axi_awaddr;
  end

  always_ff @(posedge aw_skid_clk) begin
    aw_skid <= resolve_awaddr;
  end

  // W SLICE
  // Each group of 32 data bits has its own copy of the valid flop and its own advance gate, so
  // wready drives nine gates, each beside its group, rather than 257 selects.
  localparam int W_GROUPS = 9;

  logic                            w_valid;
  logic [W_GROUPS-1:0]             w_valid_group;
  logic                            w_load;
  logic                            w_main_enable;
  logic                            w_skid_load;
  logic                            w_clk;
  logic                            w_skid_clk;
  logic [256:0]                    w_skid;
  logic [255:0]                    w_main;
  logic                            w_main_last;
  (* keep *) logic [256:0]         w_source;
  (* keep *) logic [W_GROUPS-1:0]  w_advance;

  assign w_load        = !w_valid || axi_wready;
  assign w_main_enable = !resolve_wready || resolve_wvalid;
  assign w_skid_load   = resolve_wready && resolve_wvalid;
  assign w_source      = resolve_wready ? {resolve_wlast, resolve_wdata} : w_skid;
  assign w_advance     = {W_GROUPS{axi_wready}} | ~w_valid_group;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      w_valid        <= 1'b0;
      w_valid_group  <= '0;
      axi_wvalid     <= 1'b0;
      resolve_wready <= 1'b1;
    end else if (w_load) begin
      w_valid        <= !resolve_wready || resolve_wvalid;
      w_valid_group  <= {W_GROUPS{!resolve_wready || resolve_wvalid}};
      axi_wvalid     <= !resolve_wready || resolve_wvalid;
      resolve_wready <= 1'b1;
    end else if (w_skid_load) begin
      resolve_wready <= 1'b0;
    end
  end

  efb_clock_gate u_w_gate (
    .clk       (core_clk),
    .enable    (w_main_enable),
    .scan_en   (scan_en),
    .gated_clk (w_clk)
  );

  efb_clock_gate u_w_skid_gate (
    .clk       (core_clk),
    .enable    (w_skid_load),
    .scan_en   (scan_en),
    .gated_clk (w_skid_clk)
  );

  // Group g holds data bits 32g+31:32g.
  for (genvar g = 0; g < W_GROUPS - 1; g++) begin : g_w_group
    always_ff @(posedge w_clk) begin
      w_main[32*g +: 32] <= w_advance[g] ? w_source[32*g +: 32] : w_main[32*g +: 32];
    end
  end

  // The last group holds wlast alone. It is reset, so the pin is known while no beat is offered.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      w_main_last <= 1'b0;
    end else if (w_main_enable && w_advance[W_GROUPS-1]) begin
      w_main_last <= w_source[256];
    end
  end

  assign axi_wdata = w_main;
  assign axi_wlast = w_main_last;

  always_ff @(posedge w_skid_clk) begin
    w_skid <= {resolve_wlast, resolve_wdata};
  end

  // B REGISTERS
  // bready follows the resolve engine's own flop one cycle later, so the pin leaves a flop here.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      axi_bready     <= 1'b0;
      resolve_bvalid <= 1'b0;
    end else begin
      axi_bready     <= resolve_bready;
      resolve_bvalid <= axi_bvalid && axi_bready;
    end
  end

  always_ff @(posedge core_clk) begin
    resolve_bresp <= axi_bresp;
  end

  assign bresp_error = resolve_bvalid && resolve_bresp != 2'b00;

endmodule
