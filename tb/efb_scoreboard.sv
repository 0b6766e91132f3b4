// Expected tile memory, registers and outputs of the block.
package efb_scoreboard_pkg;
  import efb_tb_pkg::*;

  class efb_scoreboard;

    // TILE MEMORY (pixel 64y+x, sample s at index 4*pixel+s)
    bit [31:0] color   [16384];
    bit [23:0] depth   [16384];
    bit [7:0]  stencil [16384];

    // REGISTER MIRROR (word address)
    bit [31:0] registers [1024];

    // EXPECTED OUTPUTS
    bit [31:0]  expected_address [$];
    bit [255:0] expected_beat    [$];
    bit [63:0]  expected_message [$];

    int tiles_resolved = 0;

    function new();
      reset();
    endfunction

    function void reset();
      for (int i = 0; i < 1024; i++) registers[i] = 0;
      registers[REG_CLEAR_DEPTH_STENCIL >> 2] = register_reset(REG_CLEAR_DEPTH_STENCIL);
      for (int n = 0; n < 16; n++) registers[(REG_STATE_BASE >> 2) + 2*n + 1] = register_reset(REG_STATE_BASE + 12'h4);
      clear_memory();
      expected_address.delete();
      expected_beat.delete();
      expected_message.delete();
    endfunction

    function void write_register(bit [11:0] address, bit [31:0] data);
      if (register_is_rw(address)) registers[address >> 2] = data & register_mask(address);
    endfunction

    function bit [31:0] read_register(bit [11:0] address);
      if (address == REG_ID) return ID_VALUE;
      if (register_is_rw(address)) return registers[address >> 2];
      return 0;
    endfunction

    // Fill every sample with the clear registers' present values.
    function void clear_memory();
      bit [31:0] clear_color;
      bit [31:0] clear_depth_stencil;
      clear_color = registers[REG_CLEAR_COLOR >> 2];
      clear_depth_stencil = registers[REG_CLEAR_DEPTH_STENCIL >> 2];
      for (int i = 0; i < 16384; i++) begin
        color[i]   = clear_color;
        depth[i]   = clear_depth_stencil[23:0];
        stencil[i] = clear_depth_stencil[31:24];
      end
    endfunction

    function void apply_quad(quad_word_t word);
      int qx;
      int qy;
      bit [31:0] state_ds;
      bit [31:0] state_cb;
      qx = int'(word[544:540]);
      qy = int'(word[549:545]);
      state_ds = registers[(REG_STATE_BASE >> 2) + 2 * word[539:536]];
      state_cb = registers[(REG_STATE_BASE >> 2) + 2 * word[539:536] + 1];
      for (int p = 0; p < 4; p++) begin
        int pixel;
        pixel = 64 * (2 * qy + p / 2) + 2 * qx + p % 2;
        for (int s = 0; s < 4; s++) begin
          int i;
          i = 4 * pixel + s;
          if (word[COVERAGE_LSB + 4*p + s])
            sample_update(color[i], depth[i], stencil[i], word[32*p +: 32],
                          word[DEPTH_LSB + 24*(4*p + s) +: 24], word[535:528], state_ds, state_cb);
        end
      end
    endfunction

    // Both markers taken: queue the tile's bursts and message, then clear.
    function void end_tile(bit [8:0] tile_index);
      bit [1:0]  format;
      bit [31:0] base;
      bit [31:0] pitch;
      bit [23:0] depth_min;
      bit [23:0] depth_max;
      format = registers[REG_RESOLVE_FORMAT >> 2][1:0];
      base   = registers[REG_RT_BASE >> 2];
      pitch  = registers[REG_RT_PITCH >> 2];
      // beat b holds pixels 8b to 8b+7 of the tile in screen order
      for (int b = 0; b < 512; b++) begin
        bit [255:0] beat;
        if (b % 8 == 0) expected_address.push_back(burst_address(base, pitch, tile_index, b / 8));
        for (int n = 0; n < 8; n++) begin
          int i;
          i = 4 * (8 * b + n);
          beat[32*n +: 32] = resolve_pixel(color[i], color[i+1], color[i+2], color[i+3], format);
        end
        expected_beat.push_back(beat);
      end

      // depth bounds
      depth_min = 24'hFF_FFFF;
      depth_max = 24'h00_0000;
      for (int i = 0; i < 16384; i++) begin
        if (depth[i] < depth_min) depth_min = depth[i];
        if (depth[i] > depth_max) depth_max = depth[i];
      end
      expected_message.push_back({6'b0, 1'b0, tile_index, depth_max, depth_min});
      tiles_resolved++;
      clear_memory();
    endfunction

  endclass

endpackage
