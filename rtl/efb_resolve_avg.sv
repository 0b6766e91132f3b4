// Sample average, format conversion and slice rotation of the resolve read data.
module efb_resolve_avg (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          scan_en,

  input  logic          capture_enable,
  input  logic [1023:0] read_data,       // slice s in bits 256s+255:256s
  input  logic [3:0]    read_valid,
  input  logic [3:0]    slot_format,     // format of context slot 1 and 0

  output logic [1:0]    write_next,      // staging write one edge ahead, per macro
  output logic [1:0]    fill_next,       // that write ends a chunk
  output logic [1:0]    write_enable,
  output logic [5:0]    write_address,
  output logic [255:0]  write_data
);

  // INPUT REGISTER
  logic          input_clk;
  logic [1023:0] input_data;
  logic [3:0]    input_ready;      // data valid of each slice
  logic          input_valid;
  logic [8:0]    input_beat;
  logic          input_slot;

  efb_clock_gate u_input_gate (
    .clk       (core_clk),
    .enable    (capture_enable),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= read_data;
  end

  assign input_valid = &input_ready;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      input_ready <= 4'b0000;
      input_beat  <= 9'd0;
      input_slot  <= 1'b0;
    end else begin
      input_ready <= read_valid;
      if (input_valid) begin
        input_beat <= input_beat + 9'd1;
        if (input_beat == 9'd511) input_slot <= !input_slot;
      end
    end
  end

  // SAMPLE SUMS
  // One sum per slice, pixel of the pair and channel, ahead of the rotation.
  logic       sum_clk;
  logic [9:0] sum [4][2][4];
  logic       sum_valid;
  logic [5:0] sum_beat;
  logic       sum_macro;
  logic [1:0] sum_format;

  efb_clock_gate u_sum_gate (
    .clk       (core_clk),
    .enable    (input_valid),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    for (int s = 0; s < 4; s++) begin
      for (int p = 0; p < 2; p++) begin
        for (int c = 0; c < 4; c++) begin
          sum[s][p][c] <= 10'(input_data[256*s + 128*p +  0 + 8*c +: 8]) +
                          10'(input_data[256*s + 128*p + 32 + 8*c +: 8]) +
                          10'(input_data[256*s + 128*p + 64 + 8*c +: 8]) +
                          10'(input_data[256*s + 128*p + 96 + 8*c +: 8]);
        end
      end
    end
    sum_beat   <= input_beat[5:0];
    sum_macro  <= input_beat[6];
    sum_format <= input_slot ? slot_format[3:2] : slot_format[1:0];
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) sum_valid <= 1'b0;
    else             sum_valid <= input_valid;
  end

  assign write_next[0] = sum_valid && !sum_macro;
  assign write_next[1] = sum_valid && sum_macro;
  assign fill_next     = (sum_beat == 6'd63) ? write_next : 2'b00;

  // FORMAT AND ROTATION
  function automatic logic [31:0] convert(input logic [1:0] format,
                                          input logic [9:0] red,
                                          input logic [9:0] green,
                                          input logic [9:0] blue,
                                          input logic [9:0] alpha);
    logic [7:0] red_round;
    logic [7:0] green_round;
    logic [7:0] blue_round;
    logic [7:0] alpha_round;
    red_round   = 8'((red + 10'd2) >> 2);
    green_round = 8'((green + 10'd2) >> 2);
    blue_round  = 8'((blue + 10'd2) >> 2);
    alpha_round = 8'((alpha + 10'd2) >> 2);
    case (format)
      2'd1:    convert = {alpha_round, red_round, green_round, blue_round};
      2'd2:    convert = {alpha_round[7:6],
                          blue + 10'(blue[9:8]),
                          green + 10'(green[9:8]),
                          red + 10'(red[9:8])};
      default: convert = {alpha_round, blue_round, green_round, red_round};
    endcase
  endfunction

  // Pixel slot m of the beat comes from slice (m/2 + qy) mod 4, with qy mod 4
  // in bits 5:4 of the beat.
  logic       write_clk;
  logic [1:0] source [4];

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      source[q] = 2'(q) + sum_beat[5:4];
    end
  end

  efb_clock_gate u_write_gate (
    .clk       (core_clk),
    .enable    (sum_valid),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    for (int m = 0; m < 8; m++) begin
      write_data[32*m +: 32] <= convert(sum_format,
                                        sum[source[m/2]][m%2][0],
                                        sum[source[m/2]][m%2][1],
                                        sum[source[m/2]][m%2][2],
                                        sum[source[m/2]][m%2][3]);
    end
    write_address <= {sum_beat[5:4], sum_beat[0], sum_beat[3:1]};
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) write_enable <= 2'b00;
    else             write_enable <= write_next;
  end

endmodule
