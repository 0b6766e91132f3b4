// Staging ping-pong over two SRAM macros and the AXI4 write data channel.
module efb_resolve_stage (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  input  logic [1:0]   write_next,
  input  logic [1:0]   fill_next,
  input  logic [1:0]   write_enable,
  input  logic [5:0]   write_address,
  input  logic [255:0] write_data,

  output logic [2:0]   drain_chunk,
  output logic [5:0]   drain_address,
  output logic         drain_blocked,
  output logic         burst_done,

  output logic         axi_wvalid,
  output logic [255:0] axi_wdata,
  output logic         axi_wlast,
  input  logic         axi_wready
);

  // READER
  // A chunk is read in address order once all 64 of its beats are written.
  // The reader yields to a staging write on the same macro and holds a
  // credit for each beat from its read until the registered W handshake.
  logic [1:0] full;
  logic [2:0] credit;
  logic       drain_macro;
  logic       want;
  logic       credit_ok;
  logic       drain;
  logic       w_fire;
  logic       w_fired;

  assign drain_macro = drain_chunk[0];
  assign w_fire      = axi_wvalid && axi_wready;
  assign want        = full[drain_macro] && !write_next[drain_macro];
  assign credit_ok   = (credit != 3'd0) || w_fired;
  assign drain       = want && credit_ok;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      drain_chunk   <= 3'd0;
      drain_address <= 6'd0;
      drain_blocked <= 1'b0;
      credit        <= 3'd5;
      w_fired       <= 1'b0;
      burst_done    <= 1'b0;
    end else begin
      w_fired       <= w_fire;
      burst_done    <= w_fire && axi_wlast;
      drain_blocked <= want && !credit_ok;
      credit        <= credit - 3'(drain) + 3'(w_fired);
      if (drain) begin
        drain_address <= drain_address + 6'd1;
        if (drain_address == 6'd63) drain_chunk <= drain_chunk + 3'd1;
      end
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_full
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) full[m] <= 1'b0;
      else if (fill_next[m]) full[m] <= 1'b1;
      else if (drain && (drain_macro == 1'(m)) && (drain_address == 6'd63)) full[m] <= 1'b0;
    end
  end

  // STAGING MACROS
  logic [1:0]   read_enable;
  logic [5:0]   read_address;
  logic [255:0] read_data [2];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) read_enable <= 2'b00;
    else             read_enable <= {drain && drain_macro, drain && !drain_macro};
  end

  always_ff @(posedge core_clk) begin
    read_address <= drain_address;
  end

  efb_staging_ram u_staging0 (
    .clk     (core_clk),
    .ce_in   (write_enable[0] || read_enable[0]),
    .we_in   (write_enable[0]),
    .addr_in (write_enable[0] ? write_address : read_address),
    .wd_in   (write_data),
    .rd_out  (read_data[0])
  );

  efb_staging_ram u_staging1 (
    .clk     (core_clk),
    .ce_in   (write_enable[1] || read_enable[1]),
    .we_in   (write_enable[1]),
    .addr_in (write_enable[1] ? write_address : read_address),
    .wd_in   (write_data),
    .rd_out  (read_data[1])
  );

  // READ CAPTURE
  logic         macro_valid;
  logic         macro_select;
  logic         macro_last;
  logic         capture_clk;
  logic         capture_valid;
  logic         capture_last;
  logic [255:0] capture_data;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      macro_valid   <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      macro_valid   <= |read_enable;
      capture_valid <= macro_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    macro_select <= read_enable[1];
    macro_last   <= (read_address[2:0] == 3'd7);
    capture_last <= macro_last;
  end

  efb_clock_gate u_capture_gate (
    .clk       (core_clk),
    .enable    (macro_valid),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_data <= macro_select ? read_data[1] : read_data[0];
  end

  // W BUFFER
  // Four entries behind the output register hold the five credits. A
  // captured beat is always written at the write pointer, which the credits
  // keep free, and is counted only when the output register does not take it.
  logic         out_free;
  logic [2:0]   fifo_count;
  logic [1:0]   fifo_read;
  logic [1:0]   fifo_write;
  logic [256:0] fifo_entry [4];
  logic [3:0]   fifo_clk;

  assign out_free = !axi_wvalid || axi_wready;

  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic [256:0] entry;

    efb_clock_gate u_entry_gate (
      .clk       (core_clk),
      .enable    (capture_valid && (fifo_write == 2'(e))),
      .scan_en   (scan_en),
      .gated_clk (fifo_clk[e])
    );

    always_ff @(posedge fifo_clk[e]) begin
      entry <= {capture_last, capture_data};
    end

    assign fifo_entry[e] = entry;
  end

  // Both outcomes of the handshake are formed from flops, and wready only
  // chooses between them.
  logic       fifo_filled;
  logic [2:0] count_free;
  logic [2:0] count_held;
  logic [1:0] write_free;
  logic [1:0] write_held;

  assign fifo_filled = fifo_count != 3'd0;
  assign count_free  = fifo_filled ? fifo_count + 3'(capture_valid) - 3'd1 : 3'd0;
  assign count_held  = fifo_count + 3'(capture_valid);
  assign write_free  = fifo_write + 2'(capture_valid && fifo_filled);
  assign write_held  = fifo_write + 2'(capture_valid);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      fifo_count <= 3'd0;
      fifo_read  <= 2'd0;
      fifo_write <= 2'd0;
    end else if (out_free) begin
      fifo_count <= count_free;
      fifo_write <= write_free;
      fifo_read  <= fifo_read + 2'(fifo_filled);
    end else begin
      fifo_count <= count_held;
      fifo_write <= write_held;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) axi_wvalid <= 1'b0;
    else if (out_free) axi_wvalid <= (fifo_count != 3'd0) || capture_valid;
  end

  // The clock gate opens on a waiting beat, known from flops, and wready only
  // selects the data pins inside it. An enable from wready would be timed
  // against the gate's clock near the root of the tree, 200 ps early. Both
  // choices are kept as nets, so that synthesis does not fold wready into
  // the entry multiplexer and the select stays the last gate before the flops.
  logic                    out_clk;
  logic                    out_waiting;
  (* keep *) logic [256:0] out_source;
  (* keep *) logic [256:0] out_shown;

  assign out_waiting = fifo_filled || capture_valid;
  assign out_source  = fifo_filled ? fifo_entry[fifo_read] : {capture_last, capture_data};
  assign out_shown   = axi_wvalid ? {axi_wlast, axi_wdata} : out_source;

  efb_clock_gate u_out_gate (
    .clk       (core_clk),
    .enable    (out_waiting),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    {axi_wlast, axi_wdata} <= axi_wready ? out_source : out_shown;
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

  a_single_port: assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
    (write_enable & read_enable) == 2'b00);

endmodule
