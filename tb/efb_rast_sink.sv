// Rasterizer receiving port with a random ready.
module efb_rast_sink (
  input  logic clk,
  input  logic rst_n,
  input  int   ready_percent,
  output logic ready
);
  import efb_tb_pkg::*;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) ready <= 1'b0;
    else        ready <= random_percent(ready_percent);
  end

endmodule
