// Blend unit, one RGBA8 sample per cycle after an operand register and two stages.
module efb_blend (
  input  logic        core_clk,
  input  logic        source_load,
  input  logic [31:0] source,
  input  logic [11:0] factors,       // color source, color destination, alpha source, alpha destination
  input  logic [3:0]  channels,      // color write mask
  input  logic [31:0] destination,   // sample of the coming pass
  input  logic        pass_load,
  input  logic [3:0]  sample_pass,   // depth and stencil result of the pixel's samples
  output logic [31:0] result
);

  // Factors are formed when the source is loaded. Only DST_ALPHA and its
  // complement change from pass to pass, so for them the stored value is the
  // complement mask, and the sample's alpha is applied as the operand of the
  // pass is registered.
  function automatic logic [7:0] factor(input logic [2:0] code, input logic [7:0] source_alpha, input logic [7:0] source_channel);
    logic [7:0] base;
    case (code[2:1])
      2'd0: base = 8'd0;
      2'd1: base = source_alpha;
      2'd2: base = 8'd0;
      default: base = source_channel;
    endcase
    return base ^ {8{code[0]}};
  endfunction

  // OPERANDS
  logic [31:0] source_operand;
  logic [7:0]  source_factor [4];
  logic [7:0]  destination_factor [4];
  logic [3:0]  source_uses_alpha;
  logic [3:0]  destination_uses_alpha;
  logic [3:0]  channel_mask;
  logic [31:0] destination_operand;
  logic [7:0]  source_multiplier [4];
  logic [7:0]  destination_multiplier [4];
  logic [3:0]  pass_flags;

  // The pass-0 operand is registered at the same edge as the factors, so it
  // takes them from the source on its way in.
  for (genvar c = 0; c < 4; c++) begin : g_factor
    logic [2:0] source_code;
    logic [2:0] destination_code;
    logic [7:0] source_factor_now;
    logic [7:0] destination_factor_now;
    logic       source_alpha_now;
    logic       destination_alpha_now;

    assign source_code = c == 3 ? factors[8:6] : factors[2:0];
    assign destination_code = c == 3 ? factors[11:9] : factors[5:3];

    always_ff @(posedge core_clk) begin
      if (source_load) begin
        source_factor[c] <= factor(source_code, source[31:24], source[8*c +: 8]);
        destination_factor[c] <= factor(destination_code, source[31:24], source[8*c +: 8]);
        source_uses_alpha[c] <= source_code[2:1] == 2'd2;
        destination_uses_alpha[c] <= destination_code[2:1] == 2'd2;
      end
    end

    assign source_factor_now = source_load ? factor(source_code, source[31:24], source[8*c +: 8]) : source_factor[c];
    assign destination_factor_now = source_load ? factor(destination_code, source[31:24], source[8*c +: 8])
                                                : destination_factor[c];
    assign source_alpha_now = source_load ? source_code[2:1] == 2'd2 : source_uses_alpha[c];
    assign destination_alpha_now = source_load ? destination_code[2:1] == 2'd2 : destination_uses_alpha[c];

    always_ff @(posedge core_clk) begin
      source_multiplier[c] <= source_factor_now ^ ({8{source_alpha_now}} & destination[31:24]);
      destination_multiplier[c] <= destination_factor_now ^ ({8{destination_alpha_now}} & destination[31:24]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (source_load) begin
      source_operand <= source;
      channel_mask <= channels;
    end
  end

  always_ff @(posedge core_clk) begin
    destination_operand <= destination;
  end

  // STAGE 1 PRODUCTS
  logic [15:0] source_product [4];
  logic [15:0] destination_product [4];
  logic [31:0] destination_hold;
  logic [3:0]  channel_hold;

  always_ff @(posedge core_clk) begin
    destination_hold <= destination_operand;
    channel_hold <= channel_mask;
  end

  for (genvar c = 0; c < 4; c++) begin : g_product
    always_ff @(posedge core_clk) begin
      source_product[c] <= source_operand[8*c +: 8] * source_multiplier[c] + 16'd128;
      destination_product[c] <= destination_operand[8*c +: 8] * destination_multiplier[c] + 16'd128;
    end
  end

  // STAGE 2 ROUND, ADD AND CLAMP
  // The flags shift once per pass, so bit 0 belongs to the sample in this stage.
  always_ff @(posedge core_clk) begin
    if (pass_load) pass_flags <= sample_pass;
    else pass_flags <= {1'b0, pass_flags[3:1]};
  end

  // With t = 256 h + l, (t + (t >> 8)) >> 8 is h plus the carry of l + h.
  for (genvar c = 0; c < 4; c++) begin : g_sum
    logic [7:0] source_high;
    logic [7:0] destination_high;
    logic       source_carry;
    logic       destination_carry;
    logic [8:0] sum;

    assign source_high = source_product[c][15:8];
    assign destination_high = destination_product[c][15:8];
    assign source_carry = 9'({1'b0, source_product[c][7:0]} + {1'b0, source_high}) >= 9'd256;
    assign destination_carry = 9'({1'b0, destination_product[c][7:0]} + {1'b0, destination_high}) >= 9'd256;
    assign sum = {1'b0, source_high} + {1'b0, destination_high} + {8'd0, source_carry} + {8'd0, destination_carry};
    assign result[8*c +: 8] = !(pass_flags[0] && channel_hold[c]) ? destination_hold[8*c +: 8] : sum[8] ? 8'hff : sum[7:0];
  end

endmodule
