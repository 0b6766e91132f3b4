// Two-entry input stage of one quad port, which looks up the render state as a quad is taken.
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

  // An entry holds the marker bit, the slice and the slice bus fields 594:0.
  logic         push;
  logic [3:0]   state_index;
  logic [597:0] incoming;
  logic [1:0]   count;
  logic [1:0]   count_next;
  logic         head_load;
  logic         second_load;
  logic         head_clk;
  logic         second_clk;
  logic [597:0] head;
  logic [597:0] second;

  // RENDER STATE LOOKUP
  assign state_index = quad_data[539:536];

  assign incoming = {quad_data[550],
                     quad_data[541:540] + quad_data[546:545],
                     state_cb[25*state_index +: 25],
                     state_ds[26*state_index +: 26],
                     quad_data[549:545],
                     quad_data[544:542],
                     quad_data[535:0]};

  // ENTRY STORAGE
  // Entry 0 is always the head. It takes the incoming quad when it is empty or leaves in the
  // same cycle, and the second entry when that one moves up.
  assign push         = quad_valid && quad_ready;
  assign marker_taken = push && quad_data[550];
  assign head_load    = (push && (count == 2'd0 || pop)) || (pop && count == 2'd2);
  assign second_load  = push && count == 2'd1 && !pop;

  efb_clock_gate u_head_gate (
    .clk       (core_clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  efb_clock_gate u_second_gate (
    .clk       (core_clk),
    .enable    (second_load),
    .scan_en   (scan_en),
    .gated_clk (second_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= count == 2'd2 ? second : incoming;
  end

  always_ff @(posedge second_clk) begin
    second <= incoming;
  end

  // COUNT AND READY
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
      count      <= 2'd0;
      quad_ready <= 1'b0;
    end else begin
      count      <= count_next;
      quad_ready <= open_next && count_next != 2'd2;
    end
  end

  assign empty = count == 2'd0;

  // HEAD
  assign head_valid  = !empty;
  assign head_marker = head[597];
  assign head_slice  = head[596:595];
  assign head_entry  = head[594:0];

endmodule
