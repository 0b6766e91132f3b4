// Random quads and render states for the testbench.
package efb_stimulus_pkg;
  import efb_tb_pkg::*;

  class efb_stimulus;

    bit [4095:0] owner;   // port of each pixel in the tile being drawn

    function void new_owners();
      for (int i = 0; i < 128; i++) owner[32*i +: 32] = random32();
    endfunction

    function void give_all(int port);
      owner = port == 0 ? '0 : '1;
    endfunction

    // A marker with random bits in the fields that a marker ignores
    function quad_word_t marker(bit [8:0] tile_index);
      quad_word_t word;
      for (int i = 0; i < 18; i++) word[32*i +: 32] = random32();
      word[MARKER_BIT] = 1'b1;
      word[559:551] = tile_index;
      return word;
    endfunction

    // A quad with random colors and depths
    function quad_word_t quad(bit [4:0] qx, bit [4:0] qy, bit [15:0] coverage, bit [3:0] render_state,
                              bit [7:0] reference, bit [8:0] tile_index);
      quad_word_t word;
      word = '0;
      for (int p = 0; p < 4; p++) word[32*p +: 32] = random32();
      word[143:128] = coverage;
      for (int i = 0; i < 16; i++) word[DEPTH_LSB + 24*i +: 24] = 24'(random32());
      word[535:528] = reference;
      word[539:536] = render_state;
      word[544:540] = qx;
      word[549:545] = qy;
      word[559:551] = tile_index;
      return word;
    endfunction

    // Keep only the samples of pixels that the port owns.
    function bit [15:0] owned_coverage(int port, bit [4:0] qx, bit [4:0] qy, bit [15:0] coverage);
      for (int p = 0; p < 4; p++)
        if (owner[64 * (2 * int'(qy) + p / 2) + 2 * int'(qx) + p % 2] != port[0]) coverage[4*p +: 4] = 4'h0;
      return coverage;
    endfunction

    // Depths that meet often, so that EQUAL and the bounds get exercised
    function bit [23:0] pick_depth();
      case (random_below(6))
        0: return 24'h000000;
        1: return 24'hFFFFFF;
        2: return 24'h800000;
        3: return 24'h7FFFFF;
        default: return 24'(random32());
      endcase
    endfunction

    function quad_word_t random_quad(int port, bit [4:0] qx, bit [4:0] qy, bit [3:0] state, bit [8:0] tile_index);
      quad_word_t word;
      bit [15:0]  coverage;
      case (random_below(4))
        0: coverage = 16'(random32());
        1: coverage = 16'hFFFF;
        2: coverage = 16'(random32()) & 16'(random32());
        default: coverage = 16'h000F << (4 * random_below(4));
      endcase
      if (random_percent(3)) coverage = 16'h0;
      coverage = owned_coverage(port, qx, qy, coverage);
      word = quad(qx, qy, coverage, state, 8'(random32()), tile_index);
      for (int i = 0; i < 16; i++) word[DEPTH_LSB + 24*i +: 24] = pick_depth();
      if (random_percent(50)) word[535:528] = random_percent(50) ? 8'h00 : 8'h80;
      return word;
    endfunction

    function bit [31:0] random_state_ds();
      bit [31:0] word;
      word = random32() & 32'h03FF_FFFF;
      if (random_percent(50)) word[25:18] = 8'hFF;
      return word;
    endfunction

    function bit [31:0] random_state_cb();
      bit [31:0] word;
      word = random32() & 32'h01FF_FFFF;
      if (random_percent(50)) word[24:21] = 4'hF;
      if (random_percent(50)) word[7:0] = 8'hFF;
      return word;
    endfunction

  endclass

endpackage
