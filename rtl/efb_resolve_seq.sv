// Pass sequencer that drives the read and clear requests of the four slices.
module efb_resolve_seq (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        start,
  input  logic        start_clear_only,
  output logic        tile_busy,
  output logic        tile_pass_done,

  input  logic [2:0]  drain_chunk,      // chunk the staging reader is on
  input  logic [5:0]  drain_address,    // next staging address it reads
  input  logic        drain_blocked,    // reader held by W back-pressure
  output logic        capture_enable,   // clock enable of the input register

  output logic [3:0]  rb_start,
  output logic [3:0]  rb_read_en,
  output logic [31:0] rb_read_row,
  output logic [3:0]  rb_read_pair,
  output logic [3:0]  rb_read_last,
  output logic [3:0]  rb_clear_en,
  output logic [31:0] rb_clear_row,
  output logic [15:0] rb_clear_mask
);

  // The mask is 0011, 1100 or 1111, so each slice holds one flop per pair.
  logic [3:0] clear_low;
  logic [3:0] clear_high;

  // A read issued at edge E is written into the staging at E+7. A chunk may
  // start into the macro that the reader still drains when the reader has at
  // most six addresses left, because those are read by E+6 unless W stalls.
  localparam logic [5:0] EARLY_ADDRESS = 6'd58;
  localparam logic [5:0] EARLY_BEATS   = 6'd48;

  logic       active;
  logic       clear_only;
  logic [9:0] step;
  logic [3:0] capture_hold;

  // STAGING ROOM
  logic [2:0] chunk;
  logic [5:0] beat;
  logic [2:0] lead;
  logic       read_cycle;
  logic       room;
  logic       advance;
  logic       last;

  assign chunk      = step[8:6];
  assign beat       = step[5:0];
  assign lead       = chunk - drain_chunk;
  assign read_cycle = !clear_only && !step[9];

  // Writes of an early chunk stay below address 48 while the reader is at
  // 58 or above, so a reader held by W back-pressure loses no data.
  assign room = (lead == 3'd0) || (lead == 3'd1) ||
                ((lead == 3'd2) && (drain_address >= EARLY_ADDRESS) &&
                 (beat < EARLY_BEATS) && !drain_blocked);

  assign advance = active && (!read_cycle || room);
  assign last    = clear_only ? (step[7:0] == 8'd255) : step[9];

  // PASS STATE
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      active     <= 1'b0;
      clear_only <= 1'b0;
      step       <= 10'd0;
    end else if (start && !active) begin
      active     <= 1'b1;
      clear_only <= start_clear_only;
      step       <= 10'd0;
    end else if (advance) begin
      step <= step + 10'd1;
      if (last) active <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      tile_busy      <= 1'b0;
      tile_pass_done <= 1'b0;
    end else begin
      tile_pass_done <= advance && last;
      if (start) tile_busy <= 1'b1;
      else if (tile_pass_done) tile_busy <= 1'b0;
    end
  end

  // REQUEST OF THIS CYCLE
  logic [8:0] previous;
  logic       next_start;
  logic       next_read_en;
  logic [7:0] next_read_row;
  logic       next_read_pair;
  logic       next_read_last;
  logic       next_clear_en;
  logic [7:0] next_clear_row;
  logic       next_clear_low;
  logic       next_clear_high;

  assign previous       = step[8:0] - 9'd1;
  assign next_start     = advance && (step == 10'd0);
  assign next_read_en   = advance && read_cycle;
  assign next_read_row  = step[8:1];
  assign next_read_pair = step[0];
  assign next_read_last = advance && read_cycle && (step[8:0] == 9'd511);
  assign next_clear_en  = advance && (clear_only || (step != 10'd0));

  always_comb begin
    if (clear_only) begin
      next_clear_row  = step[7:0];
      next_clear_low  = 1'b1;
      next_clear_high = 1'b1;
    end else begin
      next_clear_row  = previous[8:1];
      next_clear_low  = !previous[0];
      next_clear_high = previous[0];
    end
  end

  // SLICE REQUEST FLOPS
  // Each slice gets its own copy so that it can be placed by that slice's pins.
  for (genvar n = 0; n < 4; n++) begin : g_slice
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        rb_start[n]    <= 1'b0;
        rb_read_en[n]  <= 1'b0;
        rb_read_last[n] <= 1'b0;
        rb_clear_en[n] <= 1'b0;
      end else begin
        rb_start[n]    <= next_start;
        rb_read_en[n]  <= next_read_en;
        rb_read_last[n] <= next_read_last;
        rb_clear_en[n] <= next_clear_en;
      end
    end

    always_ff @(posedge core_clk) begin
      rb_read_row[8*n +: 8]   <= next_read_row;
      rb_read_pair[n]         <= next_read_pair;
      rb_clear_row[8*n +: 8]  <= next_clear_row;
      clear_low[n]            <= next_clear_low;
      clear_high[n]           <= next_clear_high;
    end

    assign rb_clear_mask[4*n +: 4] = {clear_high[n], clear_high[n], clear_low[n], clear_low[n]};
  end

  // INPUT REGISTER WINDOW
  // Kept open for 15 cycles after the last read so that every beat in flight
  // is captured.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      capture_hold   <= 4'd0;
      capture_enable <= 1'b0;
    end else begin
      if (next_read_en) capture_hold <= 4'd15;
      else if (capture_hold != 4'd0) capture_hold <= capture_hold - 4'd1;
      capture_enable <= next_read_en || (capture_hold != 4'd0);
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

  a_start_idle: assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
    start |-> !active);

endmodule
