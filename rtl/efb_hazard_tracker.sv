// Row-hazard tracker, one age slot per cycle from a bank read until its color write.
module efb_hazard_tracker (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       insert,
  input  logic [7:0] insert_row,
  input  logic [3:0] insert_mask,
  input  logic       insert_blend,
  input  logic [7:0] head_row,
  input  logic [3:0] head_mask,
  output logic       hazard,
  output logic [5:0] slot_valid,
  output logic [5:0] slot_blend,
  output logic [7:0] depth_write_row,
  output logic [3:0] depth_write_mask,
  output logic [7:0] color_write_row,
  output logic [3:0] color_write_mask
);

  // AGE SLOTS
  // The read at edge R sits in slot k from R+k to R+k+1. Its color write at R+7
  // is prepared from slot 5, and the write itself needs no slot.
  logic [7:0] row [6];
  logic [3:0] mask [6];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) slot_valid <= 6'd0;
    else slot_valid <= {slot_valid[4:0], insert};
  end

  always_ff @(posedge core_clk) begin
    row[0] <= insert_row;
    mask[0] <= insert_mask;
    for (int k = 1; k < 6; k++) begin
      row[k] <= row[k-1];
      mask[k] <= mask[k-1];
    end
    slot_blend <= {slot_blend[4:0], insert_blend};
  end

  assign depth_write_row = row[1];
  assign depth_write_mask = {4{slot_valid[1]}} & mask[1];
  assign color_write_row = row[5];
  assign color_write_mask = {4{slot_valid[5]}} & mask[5];

  // HEAD COMPARE
  // Reads fall on even edges only and are decided two edges ahead, so the
  // entries to compare then sit in slots 0, 2 and 4.
  logic [2:0] match;

  for (genvar i = 0; i < 3; i++) begin : g_compare
    assign match[i] = slot_valid[2*i] && row[2*i] == head_row && |(mask[2*i] & head_mask);
  end

  assign hazard = |match;

endmodule
