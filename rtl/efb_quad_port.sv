// Two-entry input stage of one quad port, with render-state lookup at its head.
module efb_quad_port (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // SHADER EXPORT PORT
  input  logic         quad_valid,
  input  logic [550:0] quad_data,
  output logic         quad_ready,

  // TILE CONTROL
  input  logic         open_next,        // port may take a quad after this edge
  output logic         marker_taken,
  output logic         empty,

  // RENDER STATE TABLE
  input  logic [415:0] state_ds,         // 16 x 26 bits
  input  logic [399:0] state_cb,         // 16 x 25 bits

  // HEAD TO DISPATCH
  output logic         head_valid,
  output logic         head_marker,
  output logic [1:0]   head_slice,
  output logic [594:0] head_entry,
  input  logic         pop
);

  logic         push;
  logic [1:0]   write_enable;
  logic [1:0]   entry_clk;
  logic [550:0] entry0;
  logic [550:0] entry1;
  logic         write_pointer;
  logic         read_pointer;
  logic [1:0]   count;
  logic [1:0]   count_next;
  logic [550:0] head;
  logic [3:0]   state_index;
  logic [25:0]  head_ds;
  logic [24:0]  head_cb;

  // ENTRY STORAGE
  assign push            = quad_valid & quad_ready;
  assign marker_taken    = push & quad_data[550];
  assign write_enable[0] = push & !write_pointer;
  assign write_enable[1] = push & write_pointer;

  efb_clock_gate u_entry0_gate (
    .clk       (core_clk),
    .enable    (write_enable[0]),
    .scan_en   (scan_en),
    .gated_clk (entry_clk[0])
  );

  efb_clock_gate u_entry1_gate (
    .clk       (core_clk),
    .enable    (write_enable[1]),
    .scan_en   (scan_en),
    .gated_clk (entry_clk[1])
  );

  always_ff @(posedge entry_clk[0]) begin
    entry0 <= quad_data;
  end

  always_ff @(posedge entry_clk[1]) begin
    entry1 <= quad_data;
  end

  // POINTERS AND READY
  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 2'd1;
    end else if (pop && !push) begin
      count_next = count - 2'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      count         <= 2'd0;
      quad_ready    <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
      count      <= count_next;
      quad_ready <= open_next && count_next != 2'd2;
    end
  end

  assign empty = count == 2'd0;

  // HEAD
  assign head        = read_pointer ? entry1 : entry0;
  assign head_valid  = !empty;
  assign head_marker = head[550];
  assign head_slice  = head[541:540] + head[546:545];

  // RENDER STATE LOOKUP
  assign state_index = head[539:536];
  assign head_ds     = state_ds[state_index * 26 +: 26];
  assign head_cb     = state_cb[state_index * 25 +: 25];

  assign head_entry = {head_cb, head_ds, head[549:545], head[544:542], head[535:0]};

endmodule
