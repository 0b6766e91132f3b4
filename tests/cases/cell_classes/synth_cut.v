module case_block(clk, scan_in, quad_data, result);
  input clk;
  input scan_in;
  input [1:0] quad_data;
  output result;
  wire _1_;
  wire _2_;
  DFFHQNx1_ASAP7_75t_R \stage[0]$_DFF_P_  (.CLK(clk), .D(quad_data[0]), .QN(_1_));
