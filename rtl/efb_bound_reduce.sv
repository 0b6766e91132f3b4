// Depth bounds of a resolve pass, reduced from the depth pair read each cycle.
module efb_bound_reduce (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         start,
  input  logic         valid,
  input  logic         last,
  input  logic         pair,
  input  logic [383:0] depth_read,
  output logic [23:0]  zb_min,
  output logic [23:0]  zb_max,
  output logic         zb_valid
);

  // Every value is compared with every other in parallel, and ties select equal values.
  function automatic logic [23:0] lowest(input logic [95:0] value);
    logic [23:0] chosen;
    logic        smallest;
    chosen = 24'd0;
    for (int i = 0; i < 4; i++) begin
      smallest = 1'b1;
      for (int j = 0; j < 4; j++) begin
        smallest = smallest && !(value[24*j +: 24] < value[24*i +: 24]);
      end
      chosen = chosen | ({24{smallest}} & value[24*i +: 24]);
    end
    return chosen;
  endfunction

  function automatic logic [23:0] highest(input logic [95:0] value);
    logic [23:0] chosen;
    logic        largest;
    chosen = 24'd0;
    for (int i = 0; i < 4; i++) begin
      largest = 1'b1;
      for (int j = 0; j < 4; j++) begin
        largest = largest && !(value[24*j +: 24] > value[24*i +: 24]);
      end
      chosen = chosen | ({24{largest}} & value[24*i +: 24]);
    end
    return chosen;
  endfunction

  // STAGE 1 PER PIXEL
  logic [95:0] pixel_depth [2];
  logic [23:0] pixel_min [2];
  logic [23:0] pixel_max [2];
  logic        stage_valid;
  logic        stage_last;

  for (genvar g = 0; g < 2; g++) begin : g_pixel
    for (genvar s = 0; s < 4; s++) begin : g_sample
      assign pixel_depth[g][24*s +: 24] = pair ? depth_read[96*(2+g)+24*s +: 24] : depth_read[96*g+24*s +: 24];
    end

    always_ff @(posedge core_clk) begin
      pixel_min[g] <= lowest(pixel_depth[g]);
      pixel_max[g] <= highest(pixel_depth[g]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stage_valid <= 1'b0;
      stage_last <= 1'b0;
    end else begin
      stage_valid <= valid;
      stage_last <= valid && last;
    end
  end

  // STAGE 2 RUNNING BOUNDS
  // The running bound fills the fourth input.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || start) begin
      zb_min <= 24'hff_ffff;
      zb_max <= 24'h00_0000;
    end else if (stage_valid) begin
      zb_min <= lowest({zb_min, zb_min, pixel_min[1], pixel_min[0]});
      zb_max <= highest({zb_max, zb_max, pixel_max[1], pixel_max[0]});
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) zb_valid <= 1'b0;
    else zb_valid <= stage_valid && stage_last;
  end

endmodule
