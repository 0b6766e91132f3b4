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

  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [2:0]   count;
  logic [2:0]   count_next;
  logic [596:0] entry [4];

  // POINTERS
  assign count_next = count + {2'b00, push} - {2'b00, pop};
  assign empty = count == 3'd0;
  assign empty_next = count_next == 3'd0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      if (push) write_pointer <= write_pointer + 2'd1;
      if (pop) read_pointer <= read_pointer + 2'd1;
      count <= count_next;
    end
  end

  // ENTRY STORAGE
  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic         write_enable;
    logic         gated_clk;
    logic [596:0] data;

    assign write_enable = push && write_pointer == 2'(i);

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
  // The checks wait for a reset to have acted, because a random start can hold any count. The flag
  // feeds only the assertions, so synthesis removes it.
  logic reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) reset_seen <= 1'b1;
  end

  no_overflow: assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen) push |-> count != 3'd4);
  no_underflow: assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen) pop |-> count != 3'd0);

endmodule
