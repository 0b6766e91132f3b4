// Depth and stencil test of the four samples of one pixel.
module efb_depth_test (
  input  logic [127:0] stored,
  input  logic [95:0]  depth,
  input  logic [3:0]   coverage,
  input  logic [7:0]   stencil_reference,
  input  logic [25:0]  state_ds,
  input  logic [7:0]   write_mask,
  output logic [127:0] result,
  output logic [3:0]   color_pass
);

  // STATE FIELDS
  logic       depth_enable;
  logic [2:0] depth_func;
  logic       depth_write;
  logic       stencil_enable;
  logic [2:0] stencil_func;
  logic [2:0] fail_op;
  logic [2:0] zfail_op;
  logic [2:0] pass_op;
  logic [7:0] read_mask;

  assign depth_enable = state_ds[0];
  assign depth_func = state_ds[3:1];
  assign depth_write = state_ds[4];
  assign stencil_enable = state_ds[5];
  assign stencil_func = state_ds[8:6];
  assign fail_op = state_ds[11:9];
  assign zfail_op = state_ds[14:12];
  assign pass_op = state_ds[17:15];
  assign read_mask = state_ds[25:18];

  function automatic logic compare(input logic [2:0] func, input logic less, input logic equal, input logic greater);
    return (func[0] && less) || (func[1] && equal) || (func[2] && greater);
  endfunction

  function automatic logic [7:0] stencil_op(input logic [2:0] op, input logic [7:0] value, input logic [7:0] replace);
    case (op)
      3'd0: return value;
      3'd1: return 8'd0;
      3'd2: return replace;
      3'd3: return value == 8'hff ? value : value + 8'd1;
      3'd4: return value == 8'h00 ? value : value - 8'd1;
      3'd5: return ~value;
      3'd6: return value + 8'd1;
      default: return value - 8'd1;
    endcase
  endfunction

  // PER SAMPLE
  logic [7:0] masked_reference;

  assign masked_reference = stencil_reference & read_mask;

  for (genvar s = 0; s < 4; s++) begin : g_sample
    logic [23:0] stored_depth;
    logic [7:0]  stored_stencil;
    logic [23:0] quad_depth;
    logic [7:0]  masked_stencil;
    logic        stencil_pass;
    logic        depth_pass;
    logic [7:0]  depth_pass_value;
    logic [7:0]  depth_fail_value;
    logic [7:0]  op_value;
    logic [7:0]  new_stencil;

    assign stored_depth = stored[32*s +: 24];
    assign stored_stencil = stored[32*s+24 +: 8];
    assign quad_depth = depth[24*s +: 24];
    assign masked_stencil = stored_stencil & read_mask;

    assign stencil_pass = !stencil_enable || compare(stencil_func, masked_reference < masked_stencil,
                                                     masked_reference == masked_stencil,
                                                     masked_reference > masked_stencil);
    assign depth_pass = !depth_enable || compare(depth_func, quad_depth < stored_depth,
                                                 quad_depth == stored_depth,
                                                 quad_depth > stored_depth);

    // Both stencil candidates are formed before the late depth result picks one.
    assign depth_pass_value = stencil_op(stencil_pass ? pass_op : fail_op, stored_stencil, stencil_reference);
    assign depth_fail_value = stencil_op(stencil_pass ? zfail_op : fail_op, stored_stencil, stencil_reference);
    assign op_value = depth_pass ? depth_pass_value : depth_fail_value;
    assign new_stencil = (stored_stencil & ~write_mask) | (op_value & write_mask);

    assign result[32*s+24 +: 8] = coverage[s] && stencil_enable ? new_stencil : stored_stencil;
    assign result[32*s +: 24] = coverage[s] && stencil_pass && depth_pass && depth_enable && depth_write ? quad_depth : stored_depth;
    assign color_pass[s] = coverage[s] && stencil_pass && depth_pass;
  end

endmodule
