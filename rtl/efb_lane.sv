// One pixel lane: its color and depth/stencil banks and the logic between them.
module efb_lane (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  // QUAD BANK ACCESS AT THE NEXT EDGE
  input  logic         color_ce,
  input  logic         color_we,
  input  logic [7:0]   color_row,
  input  logic         depth_ce,
  input  logic         depth_we,
  input  logic [7:0]   depth_row,
  // RESOLVE BANK ACCESS AT THIS EDGE
  input  logic         resolve_ce,
  input  logic         resolve_we,
  input  logic [7:0]   resolve_row,
  input  logic [31:0]  clear_color,
  input  logic [31:0]  clear_zs,
  // READ CAPTURE
  input  logic         color_capture,
  input  logic         depth_capture,
  output logic [127:0] color_bank_data,
  output logic [127:0] color_read,
  output logic [127:0] depth_read,
  // DEPTH AND STENCIL TEST
  input  logic         depth_load,
  input  logic [95:0]  depth,
  input  logic [3:0]   coverage,
  input  logic [7:0]   stencil_reference,
  input  logic [25:0]  state_ds,
  input  logic [7:0]   write_mask,
  output logic [3:0]   color_pass,
  // COLOR PATH
  input  logic         hold_load,
  input  logic         hold_blend,
  input  logic [31:0]  source,
  input  logic [3:0]   source_pass,
  input  logic [3:0]   channel_mask,
  output logic [127:0] color_hold,
  input  logic         out_load,
  input  logic [3:0]   sample_load,
  input  logic [31:0]  blend_result
);

  // BANK CONTROL REGISTERS
  logic       color_ce_q;
  logic       color_we_q;
  logic [7:0] color_row_q;
  logic       depth_ce_q;
  logic       depth_we_q;
  logic [7:0] depth_row_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      color_ce_q <= 1'b0;
      color_we_q <= 1'b0;
      depth_ce_q <= 1'b0;
      depth_we_q <= 1'b0;
    end else begin
      color_ce_q <= color_ce;
      color_we_q <= color_we;
      depth_ce_q <= depth_ce;
      depth_we_q <= depth_we;
    end
  end

  always_ff @(posedge core_clk) begin
    color_row_q <= color_row;
    depth_row_q <= depth_row;
  end

  // BANKS
  logic [127:0] color_out;
  logic [127:0] depth_out;
  logic [127:0] depth_bank_data;

  efb_bank u_color_bank (
    .clk     (core_clk),
    .ce_in   (color_ce_q || resolve_ce),
    .we_in   (resolve_ce ? resolve_we : color_we_q),
    .addr_in (resolve_ce ? resolve_row : color_row_q),
    .wd_in   (resolve_ce ? {4{clear_color}} : color_out),
    .rd_out  (color_bank_data)
  );

  efb_bank u_depth_bank (
    .clk     (core_clk),
    .ce_in   (depth_ce_q || resolve_ce),
    .we_in   (resolve_ce ? resolve_we : depth_we_q),
    .addr_in (resolve_ce ? resolve_row : depth_row_q),
    .wd_in   (resolve_ce ? {4{clear_zs}} : depth_out),
    .rd_out  (depth_bank_data)
  );

  // READ CAPTURE
  logic color_read_clk;
  logic depth_read_clk;

  efb_clock_gate u_color_read_gate (
    .clk       (core_clk),
    .enable    (color_capture),
    .scan_en   (scan_en),
    .gated_clk (color_read_clk)
  );

  efb_clock_gate u_depth_read_gate (
    .clk       (core_clk),
    .enable    (depth_capture),
    .scan_en   (scan_en),
    .gated_clk (depth_read_clk)
  );

  always_ff @(posedge color_read_clk) begin
    color_read <= color_bank_data;
  end

  always_ff @(posedge depth_read_clk) begin
    depth_read <= depth_bank_data;
  end

  // DEPTH AND STENCIL TEST
  logic [127:0] depth_result;
  logic         depth_out_clk;

  efb_depth_test u_depth_test (
    .stored            (depth_read),
    .depth             (depth),
    .coverage          (coverage),
    .stencil_reference (stencil_reference),
    .state_ds          (state_ds),
    .write_mask        (write_mask),
    .result            (depth_result),
    .color_pass        (color_pass)
  );

  efb_clock_gate u_depth_out_gate (
    .clk       (core_clk),
    .enable    (depth_load),
    .scan_en   (scan_en),
    .gated_clk (depth_out_clk)
  );

  always_ff @(posedge depth_out_clk) begin
    depth_out <= depth_result;
  end

  // COLOR HOLD
  logic [127:0] merged;
  logic         hold_clk;

  for (genvar s = 0; s < 4; s++) begin : g_merge
    for (genvar c = 0; c < 4; c++) begin : g_channel
      assign merged[32*s+8*c +: 8] = source_pass[s] && channel_mask[c] ? source[8*c +: 8] : color_read[32*s+8*c +: 8];
    end
  end

  efb_clock_gate u_hold_gate (
    .clk       (core_clk),
    .enable    (hold_load),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    color_hold <= hold_blend ? color_read : merged;
  end

  // COLOR WRITE DATA
  logic out_clk;

  efb_clock_gate u_out_gate (
    .clk       (core_clk),
    .enable    (out_load || |sample_load),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  for (genvar s = 0; s < 4; s++) begin : g_out
    always_ff @(posedge out_clk) begin
      if (out_load) color_out[32*s +: 32] <= color_hold[32*s +: 32];
      else if (sample_load[s]) color_out[32*s +: 32] <= blend_result;
    end
  end

  // ASSERTIONS
  // The checks wait for a reset to have acted, because a random start can hold any state. A reset
  // counts once it is low at two edges in a row: a random start can also give one low sample just
  // before the real reset arrives. The flags feed only the assertions, so synthesis removes them.
  logic reset_seen = 1'b0;
  logic reset_held = 1'b0;

  always_ff @(posedge core_clk) begin
    reset_held <= !core_rst_n;
    if (!core_rst_n && reset_held) reset_seen <= 1'b1;
  end

  no_bank_conflict: assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
                                     !(resolve_ce && (color_ce_q || depth_ce_q)));

endmodule
