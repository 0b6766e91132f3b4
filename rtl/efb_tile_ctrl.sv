// Tile controller: markers, drain, resolve and clear starts, tile-done queue and rasterizer bus.
module efb_tile_ctrl (
  input  logic         core_clk,
  input  logic         rst_n,

  // QUAD PORTS AND DISPATCH
  input  logic [1:0]   marker_taken,
  input  logic [1:0]   port_empty,
  output logic [1:0]   port_open_next,
  input  logic [8:0]   marker0_tile,     // tile index on port 0, read with its marker
  input  logic         credits_home,

  // SLICES
  input  logic [3:0]   slice_drained,
  input  logic [3:0]   slice_idle,
  input  logic [3:0]   zb_valid,
  input  logic [95:0]  zb_min,           // 4 x 24 bits, slice s at 24s
  input  logic [95:0]  zb_max,
  output logic [31:0]  clr_color,
  output logic [31:0]  clr_zs,

  // RESOLVE
  output logic         tile_start,
  output logic         tile_clear_only,
  output logic [8:0]   tile_index,
  output logic [1:0]   cfg_format,
  output logic [31:0]  cfg_base,
  output logic [31:0]  cfg_pitch,
  input  logic         tile_busy,
  input  logic         tile_pass_done,
  input  logic         tile_done,
  input  logic [8:0]   tile_done_index,
  input  logic         tile_done_error,

  // REGISTER FILE
  input  logic         clear_command,
  input  logic [31:0]  clear_color,
  input  logic [31:0]  clear_zs,
  input  logic [1:0]   resolve_format,
  input  logic [23:0]  rt_base,          // RT_BASE[31:8]
  input  logic [15:0]  rt_pitch,         // RT_PITCH[23:8]
  output logic [6:0]   status,

  // RASTERIZER BUS
  output logic         rast_valid,
  output logic [63:0]  rast_data,
  input  logic         rast_ready
);

  // PARTITION INPUT REGISTERS
  logic [3:0]  drained_q;
  logic [3:0]  idle_q;
  logic [3:0]  zb_valid_q;
  logic [95:0] zb_min_q;
  logic [95:0] zb_max_q;
  logic        busy_q;
  logic        pass_done_q;
  logic        done_q;
  logic [8:0]  done_index_q;
  logic        done_error_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      drained_q   <= 4'd0;
      idle_q      <= 4'd0;
      zb_valid_q  <= 4'd0;
      busy_q      <= 1'b0;
      pass_done_q <= 1'b0;
      done_q      <= 1'b0;
    end else begin
      drained_q   <= slice_drained;
      idle_q      <= slice_idle;
      zb_valid_q  <= zb_valid;
      busy_q      <= tile_busy;
      pass_done_q <= tile_pass_done;
      done_q      <= tile_done;
    end
  end

  always_ff @(posedge core_clk) begin
    zb_min_q     <= zb_min;
    zb_max_q     <= zb_max;
    done_index_q <= tile_done_index;
    done_error_q <= tile_done_error;
  end

  // MARKERS, CLEAR AND PORT OPENING
  logic       ready;                     // STATUS.READY, the clear after reset is done
  logic       clear_request;
  logic       clear_closed;
  logic       pass_active;
  logic       pass_clear;
  logic [1:0] marked;
  logic [1:0] marked_next;
  logic       clear_request_next;
  logic       clear_closed_next;
  logic       ready_next;
  logic       pass_end;
  logic       clear_start;
  logic       resolve_start;
  logic       start;
  logic [8:0] next_tile;

  assign pass_end = pass_active && pass_done_q;

  assign marked_next        = (marked & {2{!pass_end}}) | marker_taken;
  assign clear_request_next = (clear_request && !clear_start) || clear_command;

  // The clear closes the ports only when no marker is pending or being taken at this edge, so a
  // port can never be left marked behind a closed partner.
  assign clear_closed_next = (clear_closed && !(pass_end && pass_clear))
                          || (clear_request_next && marked_next == 2'b00);

  assign ready_next     = ready || (pass_end && pass_clear);
  assign port_open_next = {2{ready_next && !clear_closed_next}} & ~marked_next;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ready         <= 1'b0;
      clear_request <= 1'b1;
      clear_closed  <= 1'b1;
      marked        <= 2'b00;
      next_tile     <= 9'd0;
    end else begin
      ready         <= ready_next;
      clear_request <= clear_request_next;
      clear_closed  <= clear_closed_next;
      marked        <= marked_next;
      if (marker_taken[0]) begin
        next_tile <= marker0_tile;
      end
    end
  end

  // TILE-DONE RECORDS
  logic [1:0]  record_used;
  logic [1:0]  record_done;
  logic [1:0]  record_error;
  logic [8:0]  record_index [2];
  logic [23:0] record_zmin [2];
  logic [23:0] record_zmax [2];
  logic        record_head;
  logic        record_tail;
  logic        bounds_record;
  logic        bounds_pending;
  logic        done_target;
  logic        take;
  logic        head_next;
  logic [1:0]  done_next;
  logic [1:0]  error_next;

  // RESOLVE AND CLEAR START
  assign clear_start = clear_request && clear_closed && !pass_active && !busy_q
                    && credits_home && &idle_q && &port_empty;

  assign resolve_start = &drained_q && !pass_active && !busy_q && !record_used[record_tail]
                      && !(clear_request && clear_closed);

  assign start = clear_start || resolve_start;

  // The pass registers load one edge after the decision, from a flop, and tile_start follows
  // them, so the resolve samples them at the edge after tile_start as before.
  logic pass_load;
  logic pass_load_clear;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pass_load       <= 1'b0;
      pass_load_clear <= 1'b0;
      tile_start      <= 1'b0;
      pass_active     <= 1'b0;
      pass_clear      <= 1'b0;
    end else begin
      pass_load       <= start;
      pass_load_clear <= clear_start;
      tile_start      <= pass_load;
      if (start) begin
        pass_active <= 1'b1;
        pass_clear  <= clear_start;
      end else if (pass_done_q) begin
        pass_active <= 1'b0;
      end
    end
  end

  // Pass values are latched one edge after the start, so a register write up to that edge applies
  // to this pass. The ports are closed from the start, so the tile index cannot change meanwhile.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      tile_clear_only <= 1'b0;
      tile_index      <= 9'd0;
      cfg_format      <= 2'd0;
      cfg_base[31:8]  <= 24'd0;
      cfg_pitch[23:8] <= 16'd0;
      clr_color       <= 32'd0;
      clr_zs          <= 32'd0;
    end else if (pass_load) begin
      tile_clear_only <= pass_load_clear;
      tile_index      <= next_tile;
      cfg_format      <= resolve_format;
      cfg_base[31:8]  <= rt_base;
      cfg_pitch[23:8] <= rt_pitch;
      clr_color       <= clear_color;
      clr_zs          <= clear_zs;
    end
  end

  assign cfg_base[7:0]   = 8'd0;
  assign cfg_pitch[7:0]  = 8'd0;
  assign cfg_pitch[31:24] = 8'd0;

  // DEPTH BOUNDS
  logic        pair_valid;
  logic [23:0] min01;
  logic [23:0] min23;
  logic [23:0] max01;
  logic [23:0] max23;
  logic [23:0] tile_min;
  logic [23:0] tile_max;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= &zb_valid_q;
    end
  end

  always_ff @(posedge core_clk) begin
    min01 <= zb_min_q[23:0]  < zb_min_q[47:24] ? zb_min_q[23:0]  : zb_min_q[47:24];
    min23 <= zb_min_q[71:48] < zb_min_q[95:72] ? zb_min_q[71:48] : zb_min_q[95:72];
    max01 <= zb_max_q[23:0]  > zb_max_q[47:24] ? zb_max_q[23:0]  : zb_max_q[47:24];
    max23 <= zb_max_q[71:48] > zb_max_q[95:72] ? zb_max_q[71:48] : zb_max_q[95:72];
  end

  assign tile_min = min01 < min23 ? min01 : min23;
  assign tile_max = max01 > max23 ? max01 : max23;

  // RECORD STATE
  assign take        = rast_valid && rast_ready;
  assign done_target = record_done[record_head] ? !record_head : record_head;
  assign head_next   = take ? !record_head : record_head;

  always_comb begin
    done_next  = record_done;
    error_next = record_error;
    if (take) begin
      done_next[record_head] = 1'b0;
    end
    if (done_q) begin
      done_next[done_target]  = 1'b1;
      error_next[done_target] = done_error_q;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      record_used    <= 2'b00;
      record_done    <= 2'b00;
      record_head    <= 1'b0;
      record_tail    <= 1'b0;
      bounds_pending <= 1'b0;
      bounds_record  <= 1'b0;
      rast_valid     <= 1'b0;
    end else begin
      record_done <= done_next;
      record_head <= head_next;
      if (take) begin
        record_used[record_head] <= 1'b0;
      end
      if (resolve_start) begin
        record_used[record_tail] <= 1'b1;
        record_tail              <= !record_tail;
        bounds_record            <= record_tail;
        bounds_pending           <= 1'b1;
      end else if (pair_valid) begin
        bounds_pending <= 1'b0;
      end
      rast_valid <= done_next[head_next];
    end
  end

  always_ff @(posedge core_clk) begin
    record_error <= error_next;
    if (resolve_start) begin
      record_index[record_tail] <= next_tile;
    end
    if (pair_valid && bounds_pending) begin
      record_zmin[bounds_record] <= tile_min;
      record_zmax[bounds_record] <= tile_max;
    end
    rast_data <= {6'd0, error_next[head_next], record_index[head_next],
                  record_zmax[head_next], record_zmin[head_next]};
  end

  // STATUS
  assign status = {record_done[1] && record_done[0], record_done[1] ^ record_done[0],
                   marked, pass_active && !pass_clear, clear_request || (pass_active && pass_clear), ready};

  // CHECKS
  // The checks wait for a reset to have acted, because a random start can hold any state. A reset
  // counts once it is low at two edges in a row: a random start can also give one low sample just
  // before the real reset arrives. The flags feed only the assertions, so synthesis removes them.
  logic reset_seen = 1'b0;
  logic reset_held = 1'b0;

  always_ff @(posedge core_clk) begin
    reset_held <= !rst_n;
    if (!rst_n && reset_held) reset_seen <= 1'b1;
  end

  assert property (@(posedge core_clk) disable iff (!rst_n || !reset_seen) done_q |-> record_used[done_target] && !record_done[done_target]);
  assert property (@(posedge core_clk) disable iff (!rst_n || !reset_seen) done_q |-> done_index_q == record_index[done_target]);
  assert property (@(posedge core_clk) disable iff (!rst_n || !reset_seen) |zb_valid_q |-> &zb_valid_q);

  // The resolve runs a pass only when this controller has started one.
  assert property (@(posedge core_clk) disable iff (!rst_n || !reset_seen) busy_q |-> pass_active);
  assert property (@(posedge core_clk) disable iff (!rst_n || !reset_seen) pass_done_q |-> pass_active);

endmodule
