// Rules of the block's port behaviour, shared by the testbench.
package efb_tb_pkg;

  // REGISTER MAP
  localparam bit [11:0] REG_ID                  = 12'h000;
  localparam bit [11:0] REG_STATUS              = 12'h004;
  localparam bit [11:0] REG_CONTROL             = 12'h008;
  localparam bit [11:0] REG_CLEAR_COLOR         = 12'h010;
  localparam bit [11:0] REG_CLEAR_DEPTH_STENCIL = 12'h014;
  localparam bit [11:0] REG_RESOLVE_FORMAT      = 12'h018;
  localparam bit [11:0] REG_RT_BASE             = 12'h020;
  localparam bit [11:0] REG_RT_PITCH            = 12'h024;
  localparam bit [11:0] REG_STATE_BASE          = 12'h100;

  localparam bit [31:0] ID_VALUE = 32'h4546_4231;

  // STATUS BITS
  localparam int STATUS_READY        = 0;
  localparam int STATUS_CLEAR_BUSY   = 1;
  localparam int STATUS_RESOLVE_BUSY = 2;
  localparam int STATUS_PORT0_MARKED = 3;
  localparam int STATUS_PORT1_MARKED = 4;
  localparam int STATUS_DONE_LSB     = 5;
  localparam int STATUS_AXI_ERROR    = 7;

  // QUAD WORD
  localparam int COVERAGE_LSB = 128;
  localparam int DEPTH_LSB    = 144;
  localparam int STENCIL_LSB  = 528;
  localparam int STATE_LSB    = 536;
  localparam int QX_LSB       = 540;
  localparam int QY_LSB       = 545;
  localparam int MARKER_BIT   = 550;
  localparam int TILE_LSB     = 551;

  typedef bit [559:0] quad_word_t;

  // RANDOM NUMBERS
  // A private generator keeps every run the same in every simulator.
  class random_source;
    static int unsigned state = 32'h2545_F491;

    static function void seed(int unsigned value);
      state = value * 32'h9E37_79B9 + 32'h2545_F491;
      if (state == 0) state = 1;
    endfunction

    static function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

  endclass

  function automatic void seed_random(int unsigned seed);
    random_source::seed(seed);
  endfunction

  function automatic int unsigned random32();
    return random_source::next();
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return random32() % limit;
  endfunction

  function automatic bit random_percent(int unsigned percent);
    return random_below(100) < percent;
  endfunction

  // REGISTERS
  function automatic bit register_is_rw(bit [11:0] address);
    /*verilator no_inline_task*/
    if (address inside {REG_CLEAR_COLOR, REG_CLEAR_DEPTH_STENCIL, REG_RESOLVE_FORMAT, REG_RT_BASE, REG_RT_PITCH})
      return 1;
    return address >= REG_STATE_BASE && address < REG_STATE_BASE + 12'h080 && address[1:0] == 2'b00;
  endfunction

  function automatic bit [31:0] register_mask(bit [11:0] address);
    /*verilator no_inline_task*/
    case (address)
      REG_CLEAR_COLOR:         return 32'hFFFF_FFFF;
      REG_CLEAR_DEPTH_STENCIL: return 32'hFFFF_FFFF;
      REG_RESOLVE_FORMAT:      return 32'h0000_0003;
      REG_RT_BASE:             return 32'hFFFF_FF00;
      REG_RT_PITCH:            return 32'h00FF_FF00;
      default:                 return address[2] ? 32'h01FF_FFFF : 32'h03FF_FFFF;
    endcase
  endfunction

  function automatic bit [31:0] register_reset(bit [11:0] address);
    /*verilator no_inline_task*/
    if (address == REG_CLEAR_DEPTH_STENCIL) return 32'h00FF_FFFF;
    if (address >= REG_STATE_BASE && address[2]) return 32'h01E0_0000;
    return 32'h0;
  endfunction

  function automatic bit [31:0] state_ds_word(bit depth_enable, bit [2:0] depth_function, bit depth_write,
                                              bit stencil_enable, bit [2:0] stencil_function,
                                              bit [2:0] fail_op, bit [2:0] zfail_op, bit [2:0] pass_op,
                                              bit [7:0] read_mask);
    /*verilator no_inline_task*/
    return {6'b0, read_mask, pass_op, zfail_op, fail_op, stencil_function, stencil_enable,
            depth_write, depth_function, depth_enable};
  endfunction

  function automatic bit [31:0] state_cb_word(bit [7:0] write_mask, bit blend_enable,
                                              bit [2:0] color_source, bit [2:0] color_destination,
                                              bit [2:0] alpha_source, bit [2:0] alpha_destination,
                                              bit [3:0] color_mask);
    /*verilator no_inline_task*/
    return {7'b0, color_mask, alpha_destination, alpha_source, color_destination, color_source,
            blend_enable, write_mask};
  endfunction

  // PER-SAMPLE RULES
  function automatic bit compare(bit [2:0] code, bit [23:0] a, bit [23:0] b);
    /*verilator no_inline_task*/
    case (code)
      3'd0: return 0;
      3'd1: return a < b;
      3'd2: return a == b;
      3'd3: return a <= b;
      3'd4: return a > b;
      3'd5: return a != b;
      3'd6: return a >= b;
      default: return 1;
    endcase
  endfunction

  function automatic bit [7:0] stencil_operation(bit [2:0] code, bit [7:0] value, bit [7:0] reference);
    /*verilator no_inline_task*/
    case (code)
      3'd0: return value;
      3'd1: return 8'd0;
      3'd2: return reference;
      3'd3: return value == 8'hFF ? 8'hFF : value + 8'd1;
      3'd4: return value == 8'h00 ? 8'h00 : value - 8'd1;
      3'd5: return ~value;
      3'd6: return value + 8'd1;
      default: return value - 8'd1;
    endcase
  endfunction

  function automatic bit [8:0] multiply(bit [7:0] a, bit [7:0] b);
    /*verilator no_inline_task*/
    bit [16:0] t;
    t = 17'(a) * 17'(b) + 17'd128;
    return 9'((t + (t >> 8)) >> 8);
  endfunction

  function automatic bit [7:0] blend_factor(bit [2:0] code, bit [31:0] source, bit [31:0] destination,
                                            int channel);
    /*verilator no_inline_task*/
    bit [7:0] source_channel;
    source_channel = source[8*channel +: 8];
    case (code)
      3'd0: return 8'd0;
      3'd1: return 8'd255;
      3'd2: return source[31:24];
      3'd3: return 8'd255 - source[31:24];
      3'd4: return destination[31:24];
      3'd5: return 8'd255 - destination[31:24];
      3'd6: return source_channel;
      default: return 8'd255 - source_channel;
    endcase
  endfunction

  function automatic bit [31:0] blend(bit [31:0] source, bit [31:0] destination, bit [31:0] state_cb);
    /*verilator no_inline_task*/
    bit [31:0] result;
    for (int channel = 0; channel < 4; channel++) begin
      bit [2:0] source_code;
      bit [2:0] destination_code;
      bit [9:0] sum;
      source_code      = channel == 3 ? state_cb[17:15] : state_cb[11:9];
      destination_code = channel == 3 ? state_cb[20:18] : state_cb[14:12];
      sum = 10'(multiply(source[8*channel +: 8], blend_factor(source_code, source, destination, channel)))
          + 10'(multiply(destination[8*channel +: 8], blend_factor(destination_code, source, destination, channel)));
      result[8*channel +: 8] = sum > 10'd255 ? 8'd255 : sum[7:0];
    end
    return result;
  endfunction

  // One covered sample: color, depth and stencil are read and updated in place.
  function automatic void sample_update(inout bit [31:0] color, inout bit [23:0] depth, inout bit [7:0] stencil,
                                        input bit [31:0] source, input bit [23:0] z, input bit [7:0] reference,
                                        input bit [31:0] state_ds, input bit [31:0] state_cb);
    /*verilator no_inline_task*/
    bit       stencil_pass;
    bit       depth_pass;
    bit [2:0] op;
    bit [7:0] write_mask;
    bit [31:0] value;

    stencil_pass = !state_ds[5] || compare(state_ds[8:6], reference & state_ds[25:18], stencil & state_ds[25:18]);
    depth_pass   = !state_ds[0] || compare(state_ds[3:1], z, depth);

    // stencil update
    if (state_ds[5]) begin
      if (!stencil_pass)    op = state_ds[11:9];
      else if (!depth_pass) op = state_ds[14:12];
      else                  op = state_ds[17:15];
      write_mask = state_cb[7:0];
      stencil = (stencil & ~write_mask) | (stencil_operation(op, stencil, reference) & write_mask);
    end

    if (stencil_pass && depth_pass) begin
      // depth write
      if (state_ds[0] && state_ds[4]) depth = z;

      // color write
      value = state_cb[8] ? blend(source, color, state_cb) : source;
      for (int channel = 0; channel < 4; channel++)
        if (state_cb[21 + channel]) color[8*channel +: 8] = value[8*channel +: 8];
    end
  endfunction

  // RESOLVE
  function automatic bit [31:0] resolve_pixel(bit [31:0] s0, bit [31:0] s1, bit [31:0] s2, bit [31:0] s3,
                                              bit [1:0] format);
    /*verilator no_inline_task*/
    bit [9:0]  sum [4];
    bit [7:0]  mean [4];
    bit [31:0] word;
    for (int channel = 0; channel < 4; channel++) begin
      sum[channel] = 10'(s0[8*channel +: 8]) + 10'(s1[8*channel +: 8])
                   + 10'(s2[8*channel +: 8]) + 10'(s3[8*channel +: 8]);
      mean[channel] = 8'((sum[channel] + 10'd2) >> 2);
    end
    case (format)
      2'd1: word = {mean[3], mean[0], mean[1], mean[2]};
      2'd2: begin
        for (int channel = 0; channel < 3; channel++)
          word[10*channel +: 10] = sum[channel] + (sum[channel] >> 8);
        word[31:30] = mean[3][7:6];
      end
      default: word = {mean[3], mean[2], mean[1], mean[0]};
    endcase
    return word;
  endfunction

  function automatic bit [31:0] burst_address(bit [31:0] base, bit [31:0] pitch, bit [8:0] tile_index, int y);
    /*verilator no_inline_task*/
    bit [31:0] row;
    row = 32'(64 * tile_index[8:5] + y);
    return base + row * pitch + 32'(256 * tile_index[4:0]);
  endfunction

  // QUAD LOCATIONS
  // Location of slice s, bank row r
  function automatic void row_location(int slice, int row, output bit [4:0] qx, output bit [4:0] qy);
    /*verilator no_inline_task*/
    qy = 5'(row / 8);
    qx = 5'(4 * (row % 8) + ((slice - int'(qy)) % 4 + 4) % 4);
  endfunction

endpackage
