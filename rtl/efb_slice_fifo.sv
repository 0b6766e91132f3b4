// Four-entry input FIFO of the slice bus, one clock gate per entry.
module efb_slice_fifo (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         push,
  input  logic [596:0] push_data,
  input  logic         pop,
  output logic         empty,
  output logic         empty_next,
  output logic [596:0] head
);

  logic         push_q;  // entry captured at the last edge, counted at the next
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [2:0]   count;
  logic [2:0]   count_next;
  logic [1:0]   target;
  logic         full;
  logic [596:0] entry [4];

  // POINTERS
  // The valid bit is registered before it moves the pointers, so the entry it
  // belongs to is already in place one edge ahead of the count.
  always_ff @(posedge core_clk) begin
    push_q <= push;
  end

  assign count_next = count + {2'b00, push_q} - {2'b00, pop};
  assign empty = count == 3'd0 && !push_q;
  assign empty_next = count_next == 3'd0;
  assign target = write_pointer + {1'b0, push_q};
  assign full = count == 3'd4 || (count == 3'd3 && push_q);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      if (push_q) write_pointer <= write_pointer + 2'd1;
      if (pop) read_pointer <= read_pointer + 2'd1;
      count <= count_next;
    end
  end

  // ENTRY STORAGE
  // The next free entry takes the bus word at every edge, valid or not, so that
  // its gate enable comes from the pointers alone. A full FIFO takes nothing,
  // because its next entry is the head.
  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic         write_enable;
    logic         gated_clk;
    logic [596:0] data;

    assign write_enable = target == 2'(i) && !full;

    efb_clock_gate u_gate (
      .clk       (core_clk),
      .enable    (write_enable),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= push_data;
    end

    assign entry[i] = data;
  end

  assign head = entry[read_pointer];

  // ASSERTIONS
  // The checks wait for a reset to have acted, because a random start can hold any count. A reset
  // counts once it is low at two edges in a row: a random start can also give one low sample just
  // before the real reset arrives. The flags feed only the assertions, so synthesis removes them.
  logic reset_seen = 1'b0;
  logic reset_held = 1'b0;

  always_ff @(posedge core_clk) begin
    reset_held <= !core_rst_n;
    if (!core_rst_n && reset_held) reset_seen <= 1'b1;
  end

  no_overflow: assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen) push |-> !full);
  no_underflow: assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen) pop |-> !empty);

endmodule
