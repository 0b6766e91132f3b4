// One slice of the tile memory: input FIFO, hazard tracker, four lanes and the blend array.
module efb_slice #(
  parameter int BLEND_SAMPLES = 4
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         quad_valid,
  input  logic [596:0] quad_data,
  output logic         quad_credit,
  input  logic [31:0]  clr_color,
  input  logic [31:0]  clr_zs,
  input  logic         rb_start,
  input  logic         rb_read_en,
  input  logic [7:0]   rb_read_row,
  input  logic         rb_read_pair,
  input  logic         rb_read_last,
  input  logic         rb_clear_en,
  input  logic [7:0]   rb_clear_row,
  input  logic [3:0]   rb_clear_mask,
  output logic [255:0] rb_data,
  output logic         rb_data_valid,
  output logic [23:0]  zb_min,
  output logic [23:0]  zb_max,
  output logic         zb_valid,
  output logic         drained,
  output logic         idle
);

  function automatic logic [3:0] pixel_mask(input logic [15:0] coverage);
    for (int p = 0; p < 4; p++) begin
      pixel_mask[p] = |coverage[4*p +: 4];
    end
  endfunction

  // RESET
  // The reset pin is registered here and drives the tree of the partition from this flop.
  logic rst_n;

  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  // PHASE
  logic read_cycle;  // the coming edge is a bank read edge

  always_ff @(posedge core_clk) begin
    if (!rst_n) read_cycle <= 1'b0;
    else read_cycle <= !read_cycle;
  end

  // INPUT FIFO
  logic         fifo_pop;
  logic         fifo_empty;
  logic         fifo_empty_next;
  logic [596:0] head;

  efb_slice_fifo u_fifo (
    .core_clk   (core_clk),
    .core_rst_n (rst_n),
    .scan_en    (scan_en),
    .push       (quad_valid),
    .push_data  (quad_data),
    .pop        (fifo_pop),
    .empty      (fifo_empty),
    .empty_next (fifo_empty_next),
    .head       (head)
  );

  // CANDIDATE ENTRY
  logic         candidate_present;
  logic [7:0]   candidate_row;
  logic [15:0]  candidate_coverage;
  logic         candidate_marker;
  logic         candidate_port;
  logic         candidate_blend;
  logic         candidate_split;
  logic [3:0]   candidate_rows;
  logic [3:0]   candidate_mask;
  logic         half;  // the second pixel row of a split quad is next

  assign candidate_present = !fifo_empty;
  assign candidate_row = head[543:536];
  assign candidate_coverage = head[143:128];
  assign candidate_blend = head[578];
  assign candidate_marker = head[595];
  assign candidate_port = head[596];
  assign candidate_split = BLEND_SAMPLES == 2 && candidate_blend;
  assign candidate_rows = !candidate_split ? 4'b1111 : half ? 4'b1100 : 4'b0011;
  assign candidate_mask = candidate_present ? pixel_mask(candidate_coverage) & candidate_rows : 4'b0000;

  // ISSUE
  // A read at R is decided between R-2 and R-1 and registered at R-1, so the
  // FIFO pop, the tracker and the stage-0 clock gate at R start from a flop.
  logic [5:0]  slot_valid;
  logic [5:0]  slot_blend;
  logic [5:0]  slot_half;
  logic [7:0]  depth_write_row;
  logic [3:0]  depth_write_mask;
  logic [7:0]  color_write_row;
  logic [3:0]  color_write_mask;
  logic        hazard;
  logic        issue_next;
  logic        issue;
  logic        token_pop;

  // A blended read waits until no read was issued at the previous read edge.
  assign issue_next = !read_cycle && candidate_present && !candidate_marker && !hazard
                   && !(candidate_blend && slot_valid[0]);

  always_ff @(posedge core_clk) begin
    if (!rst_n) issue <= 1'b0;
    else issue <= issue_next;
  end

  assign token_pop = read_cycle && !fifo_empty && candidate_marker;
  assign fifo_pop = token_pop || (issue && !(candidate_split && !half));

  efb_hazard_tracker u_tracker (
    .core_clk         (core_clk),
    .core_rst_n       (rst_n),
    .insert           (issue),
    .insert_row       (candidate_row),
    .insert_mask      (candidate_mask),
    .insert_blend     (candidate_blend),
    .head_row         (candidate_row),
    .head_mask        (candidate_mask),
    .hazard           (hazard),
    .slot_valid       (slot_valid),
    .slot_blend       (slot_blend),
    .depth_write_row  (depth_write_row),
    .depth_write_mask (depth_write_mask),
    .color_write_row  (color_write_row),
    .color_write_mask (color_write_mask)
  );

  // No branch is built for an illegal BLEND_SAMPLES, which leaves half undriven
  // and stops elaboration under the lint rules.
  if (BLEND_SAMPLES == 2) begin : g_split
    logic [5:0] half_slot;

    always_ff @(posedge core_clk) begin
      if (!rst_n) half <= 1'b0;
      else if (issue && candidate_split) half <= !half;
    end

    always_ff @(posedge core_clk) begin
      half_slot <= {half_slot[4:0], half};
    end

    assign slot_half = half_slot;
  end else if (BLEND_SAMPLES == 4) begin : g_whole
    assign half = 1'b0;
    assign slot_half = 6'd0;
  end

  // STAGE 0 QUAD FIELDS
  logic [127:0] s0_color;
  logic [15:0]  s0_coverage;
  logic [383:0] s0_depth;
  logic [7:0]   s0_reference;
  logic [25:0]  s0_state_ds;
  logic [7:0]   s0_write_mask;
  logic [11:0]  s0_factors;
  logic [3:0]   s0_channels;
  logic         s0_clk;

  efb_clock_gate u_stage0_gate (
    .clk       (core_clk),
    .enable    (issue),
    .scan_en   (scan_en),
    .gated_clk (s0_clk)
  );

  always_ff @(posedge s0_clk) begin
    s0_color <= head[127:0];
    s0_coverage <= head[143:128];
    s0_depth <= head[527:144];
    s0_reference <= head[535:528];
    s0_state_ds <= head[569:544];
    s0_write_mask <= head[577:570];
    s0_factors <= head[590:579];
    s0_channels <= head[594:591];
  end

  // BANK CONTROL
  // Reads are prepared at odd edges for the next even edge from the candidate,
  // whether or not it then issues. Writes are prepared at even edges: depth from
  // the read two edges back, color from the read six edges back.
  logic [3:0] color_ce;
  logic [3:0] depth_ce;
  logic [3:0] color_we;
  logic [3:0] depth_we;
  logic [7:0] color_row;
  logic [7:0] depth_row;

  assign depth_ce = read_cycle ? depth_write_mask : candidate_mask;
  assign color_ce = read_cycle ? color_write_mask : candidate_mask;
  assign depth_we = read_cycle ? depth_write_mask : 4'b0000;
  assign color_we = read_cycle ? color_write_mask : 4'b0000;
  assign depth_row = read_cycle ? depth_write_row : candidate_row;
  assign color_row = read_cycle ? color_write_row : candidate_row;

  // RESOLVE REQUESTS
  // Every request pin goes straight into a flop without reset, because the
  // resolve holds its request flops at zero while the reset is on. The lanes
  // decode the registered request on the way to the banks.
  logic        start;
  logic        read_request;
  logic        read_request_pair;
  logic        read_request_last;
  logic [7:0]  read_request_row;
  logic        clear_request;
  logic [7:0]  clear_request_row;
  logic [3:0]  clear_request_mask;
  logic [31:0] clear_color;
  logic [31:0] clear_zs;

  always_ff @(posedge core_clk) begin
    start <= rb_start;
    read_request <= rb_read_en;
    read_request_pair <= rb_read_pair;
    read_request_last <= rb_read_last;
    read_request_row <= rb_read_row;
    clear_request <= rb_clear_en;
    clear_request_row <= rb_clear_row;
    clear_request_mask <= rb_clear_mask;
    clear_color <= clr_color;
    clear_zs <= clr_zs;
  end

  logic [3:0]  resolve_read;
  logic [3:0]  resolve_clear;
  logic [7:0]  resolve_row [4];

  for (genvar p = 0; p < 4; p++) begin : g_resolve
    assign resolve_read[p] = read_request && read_request_pair == (p >= 2);
    assign resolve_clear[p] = clear_request && clear_request_mask[p];
    assign resolve_row[p] = resolve_clear[p] ? clear_request_row : read_request_row;
  end

  logic fetch;
  logic fetch_pair;
  logic fetch_last;

  always_ff @(posedge core_clk) begin
    if (!rst_n) fetch <= 1'b0;
    else fetch <= read_request;
  end

  always_ff @(posedge core_clk) begin
    fetch_pair <= read_request_pair;
    fetch_last <= read_request_last;
  end

  // COLOR METADATA
  logic [127:0] meta_source;
  logic [3:0]   meta_channels;
  logic [15:0]  meta_pass;
  logic [15:0]  color_pass;

  always_ff @(posedge core_clk) begin
    if (slot_valid[1]) begin
      meta_source <= s0_color;
      meta_channels <= s0_channels;
      meta_pass <= color_pass;
    end
  end

  // LANES
  logic [127:0] lane_color_bank [4];
  logic [127:0] lane_color_read [4];
  logic [127:0] lane_depth_read [4];
  logic [127:0] lane_color_hold [4];
  logic [3:0]   lane_sample_load [4];
  logic [31:0]  lane_blend_result [4];
  logic         color_capture;
  logic         depth_capture;
  logic         hold_load;
  logic         hold_blend;
  logic         out_load;

  assign color_capture = slot_valid[0];
  assign depth_capture = slot_valid[0] || fetch;
  assign hold_load = slot_valid[2];
  assign hold_blend = slot_blend[2];
  assign out_load = slot_valid[4] && !slot_blend[4];

  efb_lane u_lane0 (
    .core_clk          (core_clk),
    .core_rst_n        (rst_n),
    .scan_en           (scan_en),
    .color_ce          (color_ce[0]),
    .color_we          (color_we[0]),
    .color_row         (color_row),
    .depth_ce          (depth_ce[0]),
    .depth_we          (depth_we[0]),
    .depth_row         (depth_row),
    .resolve_ce        (resolve_read[0] || resolve_clear[0]),
    .resolve_we        (resolve_clear[0]),
    .resolve_row       (resolve_row[0]),
    .clear_color       (clear_color),
    .clear_zs          (clear_zs),
    .color_capture     (color_capture),
    .depth_capture     (depth_capture),
    .color_bank_data   (lane_color_bank[0]),
    .color_read        (lane_color_read[0]),
    .depth_read        (lane_depth_read[0]),
    .depth_load        (slot_valid[1]),
    .depth             (s0_depth[95:0]),
    .coverage          (s0_coverage[3:0]),
    .stencil_reference (s0_reference),
    .state_ds          (s0_state_ds),
    .write_mask        (s0_write_mask),
    .color_pass        (color_pass[3:0]),
    .hold_load         (hold_load),
    .hold_blend        (hold_blend),
    .source            (meta_source[31:0]),
    .source_pass       (meta_pass[3:0]),
    .channel_mask      (meta_channels),
    .color_hold        (lane_color_hold[0]),
    .out_load          (out_load),
    .sample_load       (lane_sample_load[0]),
    .blend_result      (lane_blend_result[0])
  );

  efb_lane u_lane1 (
    .core_clk          (core_clk),
    .core_rst_n        (rst_n),
    .scan_en           (scan_en),
    .color_ce          (color_ce[1]),
    .color_we          (color_we[1]),
    .color_row         (color_row),
    .depth_ce          (depth_ce[1]),
    .depth_we          (depth_we[1]),
    .depth_row         (depth_row),
    .resolve_ce        (resolve_read[1] || resolve_clear[1]),
    .resolve_we        (resolve_clear[1]),
    .resolve_row       (resolve_row[1]),
    .clear_color       (clear_color),
    .clear_zs          (clear_zs),
    .color_capture     (color_capture),
    .depth_capture     (depth_capture),
    .color_bank_data   (lane_color_bank[1]),
    .color_read        (lane_color_read[1]),
    .depth_read        (lane_depth_read[1]),
    .depth_load        (slot_valid[1]),
    .depth             (s0_depth[191:96]),
    .coverage          (s0_coverage[7:4]),
    .stencil_reference (s0_reference),
    .state_ds          (s0_state_ds),
    .write_mask        (s0_write_mask),
    .color_pass        (color_pass[7:4]),
    .hold_load         (hold_load),
    .hold_blend        (hold_blend),
    .source            (meta_source[63:32]),
    .source_pass       (meta_pass[7:4]),
    .channel_mask      (meta_channels),
    .color_hold        (lane_color_hold[1]),
    .out_load          (out_load),
    .sample_load       (lane_sample_load[1]),
    .blend_result      (lane_blend_result[1])
  );

  efb_lane u_lane2 (
    .core_clk          (core_clk),
    .core_rst_n        (rst_n),
    .scan_en           (scan_en),
    .color_ce          (color_ce[2]),
    .color_we          (color_we[2]),
    .color_row         (color_row),
    .depth_ce          (depth_ce[2]),
    .depth_we          (depth_we[2]),
    .depth_row         (depth_row),
    .resolve_ce        (resolve_read[2] || resolve_clear[2]),
    .resolve_we        (resolve_clear[2]),
    .resolve_row       (resolve_row[2]),
    .clear_color       (clear_color),
    .clear_zs          (clear_zs),
    .color_capture     (color_capture),
    .depth_capture     (depth_capture),
    .color_bank_data   (lane_color_bank[2]),
    .color_read        (lane_color_read[2]),
    .depth_read        (lane_depth_read[2]),
    .depth_load        (slot_valid[1]),
    .depth             (s0_depth[287:192]),
    .coverage          (s0_coverage[11:8]),
    .stencil_reference (s0_reference),
    .state_ds          (s0_state_ds),
    .write_mask        (s0_write_mask),
    .color_pass        (color_pass[11:8]),
    .hold_load         (hold_load),
    .hold_blend        (hold_blend),
    .source            (meta_source[95:64]),
    .source_pass       (meta_pass[11:8]),
    .channel_mask      (meta_channels),
    .color_hold        (lane_color_hold[2]),
    .out_load          (out_load),
    .sample_load       (lane_sample_load[2]),
    .blend_result      (lane_blend_result[2])
  );

  efb_lane u_lane3 (
    .core_clk          (core_clk),
    .core_rst_n        (rst_n),
    .scan_en           (scan_en),
    .color_ce          (color_ce[3]),
    .color_we          (color_we[3]),
    .color_row         (color_row),
    .depth_ce          (depth_ce[3]),
    .depth_we          (depth_we[3]),
    .depth_row         (depth_row),
    .resolve_ce        (resolve_read[3] || resolve_clear[3]),
    .resolve_we        (resolve_clear[3]),
    .resolve_row       (resolve_row[3]),
    .clear_color       (clear_color),
    .clear_zs          (clear_zs),
    .color_capture     (color_capture),
    .depth_capture     (depth_capture),
    .color_bank_data   (lane_color_bank[3]),
    .color_read        (lane_color_read[3]),
    .depth_read        (lane_depth_read[3]),
    .depth_load        (slot_valid[1]),
    .depth             (s0_depth[383:288]),
    .coverage          (s0_coverage[15:12]),
    .stencil_reference (s0_reference),
    .state_ds          (s0_state_ds),
    .write_mask        (s0_write_mask),
    .color_pass        (color_pass[15:12]),
    .hold_load         (hold_load),
    .hold_blend        (hold_blend),
    .source            (meta_source[127:96]),
    .source_pass       (meta_pass[15:12]),
    .channel_mask      (meta_channels),
    .color_hold        (lane_color_hold[3]),
    .out_load          (out_load),
    .sample_load       (lane_sample_load[3]),
    .blend_result      (lane_blend_result[3])
  );

  // BLEND ARRAY
  // A blended read at R loads the unit's source at R+1 and the destination
  // sample of pass k at R+1+k, multiplies in the next cycle and rounds in the one
  // after, so sample k reaches the color write register at R+3+k.
  logic [5:0]  blended;
  logic        source_half;
  logic        operand_half;
  logic        pass_half;
  logic        result_half;
  logic [3:0]  result_sample;
  logic [31:0] unit_result [BLEND_SAMPLES];

  assign blended = slot_valid & slot_blend;
  assign source_half = slot_half[0];
  assign operand_half = |(blended[3:0] & slot_half[3:0]);
  assign pass_half = slot_half[1];
  assign result_half = |(blended[5:2] & slot_half[5:2]);
  assign result_sample = blended[5:2];

  for (genvar u = 0; u < BLEND_SAMPLES; u++) begin : g_blend
    logic [1:0]  source_lane;
    logic [1:0]  operand_lane;
    logic [1:0]  pass_lane;
    logic [31:0] destination;

    assign source_lane = 2'(u) | {source_half, 1'b0};
    assign operand_lane = 2'(u) | {operand_half, 1'b0};
    assign pass_lane = 2'(u) | {pass_half, 1'b0};

    // Pass 0 takes its sample from the bank output, the later passes from registers.
    assign destination = blended[1] ? lane_color_read[operand_lane][63:32] :
                         blended[2] ? lane_color_read[operand_lane][95:64] :
                         blended[3] ? lane_color_hold[operand_lane][127:96] : lane_color_bank[operand_lane][31:0];

    efb_blend u_blend (
      .core_clk    (core_clk),
      .source_load (blended[0]),
      .source      (s0_color[32*source_lane +: 32]),
      .factors     (s0_factors),
      .channels    (s0_channels),
      .destination (destination),
      .pass_load   (blended[1]),
      .sample_pass (color_pass[4*pass_lane +: 4]),
      .result      (unit_result[u])
    );
  end

  for (genvar p = 0; p < 4; p++) begin : g_lane_blend
    assign lane_sample_load[p] = p / BLEND_SAMPLES == int'(result_half) ? result_sample : 4'b0000;
    assign lane_blend_result[p] = unit_result[p % BLEND_SAMPLES];
  end

  // RESOLVE READ DATA
  logic rb_data_clk;

  efb_clock_gate u_rb_data_gate (
    .clk       (core_clk),
    .enable    (fetch),
    .scan_en   (scan_en),
    .gated_clk (rb_data_clk)
  );

  always_ff @(posedge rb_data_clk) begin
    rb_data <= fetch_pair ? {lane_color_bank[3], lane_color_bank[2]} : {lane_color_bank[1], lane_color_bank[0]};
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) rb_data_valid <= 1'b0;
    else rb_data_valid <= fetch;
  end

  // DEPTH BOUNDS
  logic         bound_pair;
  logic         bound_last;
  logic [383:0] bound_depth;

  for (genvar p = 0; p < 4; p++) begin : g_bound_lane
    for (genvar s = 0; s < 4; s++) begin : g_sample
      assign bound_depth[96*p+24*s +: 24] = lane_depth_read[p][32*s +: 24];
    end
  end

  always_ff @(posedge core_clk) begin
    bound_pair <= fetch_pair;
    bound_last <= fetch_last;
  end

  efb_bound_reduce u_bound_reduce (
    .core_clk   (core_clk),
    .core_rst_n (rst_n),
    .start      (start),
    .valid      (rb_data_valid),
    .last       (bound_last),
    .pair       (bound_pair),
    .depth_read (bound_depth),
    .zb_min     (zb_min),
    .zb_max     (zb_max),
    .zb_valid   (zb_valid)
  );

  // STATUS
  logic [1:0] token;
  logic [1:0] token_next;
  logic       idle_next;

  assign token_next = start ? 2'b00 : token | {token_pop && candidate_port, token_pop && !candidate_port};
  assign idle_next = fifo_empty_next && !issue && !(|slot_valid[5:0]);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      token <= 2'b00;
      idle <= 1'b1;
      drained <= 1'b0;
      quad_credit <= 1'b0;
    end else begin
      token <= token_next;
      idle <= idle_next;
      drained <= idle_next && &token_next;
      quad_credit <= fifo_pop;
    end
  end

  // SCAN
  assign scan_out = 8'h00;

  // ASSERTIONS
  // The checks wait for a reset to have acted, because a random start can hold any state. A reset
  // counts once it is low at two edges in a row: a random start can also give one low sample just
  // before the real reset arrives. The flags feed only the assertions, so synthesis removes them.
  logic reset_seen = 1'b0;
  logic reset_held = 1'b0;

  always_ff @(posedge core_clk) begin
    reset_held <= !rst_n;
    if (!rst_n && reset_held) reset_seen <= 1'b1;
  end

  legal_blend_samples: assert property (@(posedge core_clk) BLEND_SAMPLES == 2 || BLEND_SAMPLES == 4);
  disjoint_resolve: assert property (@(posedge core_clk) disable iff (!rst_n || !reset_seen) !(|(resolve_read & resolve_clear)));

endmodule
