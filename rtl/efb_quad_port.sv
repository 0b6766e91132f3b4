// Input stage of one quad port: a raw register at the pins and two looked-up entries behind it.
module efb_quad_port (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // SHADER EXPORT PORT
  input  logic         quad_valid,
  input  logic [550:0] quad_data,
  output logic         quad_ready,       // copy for the pin only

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

  logic         ready;
  logic         ready_next;
  logic         push;

  // RAW INPUT REGISTER
  // The raw register loads at every edge where ready is high, with or without a quad. Ready is
  // high only while the register is empty or will move on at the next edge, so nothing is lost.
  logic         raw_valid;
  logic         raw_valid_next;
  logic         raw_clk;
  logic [550:0] raw;
  logic         move;

  assign push         = quad_valid && ready;
  assign marker_taken = push && quad_data[550];

  efb_clock_gate u_raw_gate (
    .clk       (core_clk),
    .enable    (ready),
    .scan_en   (scan_en),
    .gated_clk (raw_clk)
  );

  always_ff @(posedge raw_clk) begin
    raw <= quad_data;
  end

  assign raw_valid_next = push || (raw_valid && !move);

  // RENDER STATE LOOKUP
  // An entry holds the marker bit, the slice and the slice bus fields 594:0.
  logic [3:0]   state_index;
  logic [597:0] incoming;

  assign state_index = raw[539:536];

  assign incoming = {raw[550],
                     raw[541:540] + raw[546:545],
                     state_cb[25*state_index +: 25],
                     state_ds[26*state_index +: 26],
                     raw[549:545],
                     raw[544:542],
                     raw[535:0]};

  // ENTRY STORAGE
  // Entry 0 is always the head. It takes the raw quad when it is empty or leaves in the same
  // cycle, and the second entry when that one moves up.
  logic [1:0]   count;
  logic [1:0]   count_next;
  logic         head_load;
  logic         second_load;
  logic         head_clk;
  logic         second_clk;
  logic [597:0] head;
  logic [597:0] second;

  assign move        = raw_valid && (count != 2'd2 || pop);
  assign head_load   = (move && (count == 2'd0 || (count == 2'd1 && pop))) || (pop && count == 2'd2);
  assign second_load = move && ((count == 2'd1 && !pop) || (count == 2'd2 && pop));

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
  // Ready stays high unless the raw register would still hold a quad behind two full entries,
  // which covers the push that a registered ready lets in at the next edge.
  always_comb begin
    count_next = count;
    if (move && !pop) begin
      count_next = count + 2'd1;
    end else if (pop && !move) begin
      count_next = count - 2'd1;
    end
  end

  assign ready_next = open_next && !(raw_valid_next && count_next == 2'd2);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      raw_valid  <= 1'b0;
      count      <= 2'd0;
      ready      <= 1'b0;
      quad_ready <= 1'b0;
    end else begin
      raw_valid  <= raw_valid_next;
      count      <= count_next;
      ready      <= ready_next;
      quad_ready <= ready_next;
    end
  end

  assign empty = count == 2'd0 && !raw_valid;

  // HEAD
  assign head_valid  = count != 2'd0;
  assign head_marker = head[597];
  assign head_slice  = head[596:595];
  assign head_entry  = head[594:0];

endmodule
