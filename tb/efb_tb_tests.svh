// PROCESSES
// The bench's tasks are inlined by Verilator into the process that calls them, and each
// process becomes one C++ coroutine, which takes long to compile when it is large.
// So the later cases of a test, and the larger steps within them, are tasks called in a
// one-branch fork ... join: each runs as a process of its own, and the caller waits for it as
// for a plain task call. Loops that Verilator would unroll hold no large bodies either.

// WORKLOAD
// Each port offers one quad per cycle and every slice gets one quad every
// two cycles, alternating between the ports, with no location repeated.
task automatic test_workload();
  bit [4:0] order_x [1024];
  bit [4:0] order_y [1024];
  int       next_row [4];
  real      unblended;
  real      blended;

  watchdog_cycles = 12000;
  wait_ready();
  reg_write(REG_STATE_BASE + 12'h00C, state_cb_word(8'hFF, 1'b1, 3'd2, 3'd3, 3'd1, 3'd3, 4'hF));
  program_target(2'd0, 32'h4000_0000, 32'h0000_2000);

  for (int s = 0; s < 4; s++) next_row[s] = 0;
  for (int t = 0; t < 512; t++) begin
    for (int port = 0; port < 2; port++) begin
      int slice;
      slice = port == 0 ? t % 4 : (t + 2) % 4;
      row_location(slice, next_row[slice], order_x[2*t + port], order_y[2*t + port]);
      next_row[slice]++;
    end
  end

  // unblended phase
  meter_start();
  for (int i = 0; i < 1024; i++)
    push_quad(i % 2, stimulus.quad(order_x[i], order_y[i], 16'hFFFF, 4'd0, 8'h00, 9'h021));
  wait_ports_empty();
  unblended = 4.0 * meter_quads_per_cycle();
  wait_cycles(40);

  // blended phase, same locations on the same ports
  meter_start();
  for (int i = 0; i < 1024; i++)
    push_quad(i % 2, stimulus.quad(order_x[i], order_y[i], 16'hFFFF, 4'd1, 8'h00, 9'h021));
  wait_ports_empty();
  blended = 4.0 * meter_quads_per_cycle();

  push_markers(9'h021);
  wait_pass_end();
  wait_outputs();

  $display("FIGURE unblended_pixels_per_cycle %0.3f", unblended);
  $display("FIGURE blended_pixels_per_cycle %0.3f", blended);
  $display("FIGURE resolve_cycles %0d", resolve_cycles);
endtask

// HAZARD
// All quads go to slice 0. Rates are quads per cycle at the slice.
task automatic test_hazard();
  bit [4:0]   qx;
  bit [4:0]   qy;
  quad_word_t word;
  real        distinct_rate;
  real        pair_rate;
  real        disjoint_rate;
  real        pair_steady;

  watchdog_cycles = 16000;
  wait_ready();
  reg_write(REG_STATE_BASE + 12'h010, state_ds_word(1'b0, 3'd0, 1'b0, 1'b1, 3'd7, 3'd0, 3'd0, 3'd6, 8'hFF));
  reg_write(REG_STATE_BASE + 12'h014, state_cb_word(8'hFF, 1'b1, 3'd1, 3'd1, 3'd1, 3'd1, 4'hF));
  reg_write(REG_STATE_BASE + 12'h018, state_ds_word(1'b1, 3'd3, 1'b1, 1'b1, 3'd7, 3'd0, 3'd2, 3'd3, 8'hFF));
  reg_write(REG_STATE_BASE + 12'h01C, state_cb_word(8'h0F, 1'b0, 3'd0, 3'd0, 3'd0, 3'd0, 4'hF));
  program_target(2'd1, 32'h0010_0000, 32'h0000_4000);

  // distinct rows from both ports
  meter_start();
  for (int r = 0; r < 128; r++) begin
    row_location(0, r, qx, qy);
    push_quad(0, stimulus.quad(qx, qy, 16'hFFFF, 4'd0, 8'h00, 9'h005));
    row_location(0, 128 + r, qx, qy);
    push_quad(1, stimulus.quad(qx, qy, 16'hFFFF, 4'd0, 8'h00, 9'h005));
  end
  wait_ports_empty();
  distinct_rate = meter_quads_per_cycle();
  wait_cycles(30);

  // same-row pairs on one port: the second reads 8 cycles after the first
  meter_start();
  for (int r = 0; r < 64; r++) begin
    row_location(0, r, qx, qy);
    push_quad(0, stimulus.quad(qx, qy, 16'hFFFF, 4'd0, 8'h00, 9'h005));
    push_quad(0, stimulus.quad(qx, qy, 16'hFFFF, 4'd0, 8'h00, 9'h005));
  end
  wait_ports_empty();
  pair_steady = meter_steady_rate(16);
  pair_rate = meter_quads_per_cycle();
  wait_cycles(30);

  // same-row pairs on disjoint pixels do not wait
  meter_start();
  for (int r = 0; r < 64; r++) begin
    for (int port = 0; port < 2; port++) begin
      row_location(0, 64 + 128 * port + r, qx, qy);
      push_quad(port, stimulus.quad(qx, qy, 16'h00FF, 4'd0, 8'h00, 9'h005));
      push_quad(port, stimulus.quad(qx, qy, 16'hFF00, 4'd0, 8'h00, 9'h005));
    end
  end
  wait_ports_empty();
  disjoint_rate = meter_quads_per_cycle();
  wait_cycles(30);

  // read-modify-write order: blends, stencil counts and depth on few rows
  for (int i = 0; i < 240; i++) begin
    int       port;
    bit [3:0] state;
    port = i % 2;
    row_location(0, 8 * int'(random_below(3)) + 200 * port, qx, qy);
    case (random_below(3))
      0: state = 4'd0;
      1: state = 4'd2;
      default: state = 4'd3;
    endcase
    word = stimulus.quad(qx, qy, 16'(random32()) | 16'h0001, state, 8'(random32()), 9'h005);
    word[127:0] = word[127:0] & {4{32'h1F1F_1F1F}};
    for (int s = 0; s < 16; s++) word[DEPTH_LSB + 24*s +: 24] = 24'(random_below(8)) << 20;
    push_quad(port, word, random_percent(20) ? 1 : 0);
  end

  push_markers(9'h005);
  wait_pass_end();
  wait_outputs();

  $display("hazard: distinct rows %0.3f, same-row pairs %0.3f (steady %0.3f), disjoint same-row pairs %0.3f quads per cycle",
           distinct_rate, pair_rate, pair_steady, disjoint_rate);
  if (distinct_rate < 0.48) fail($sformatf("one slice took %0.3f quads per cycle on distinct rows, not 0.5", distinct_rate));
  if (pair_rate < 0.19) fail($sformatf("same-row pairs ran at %0.3f quads per cycle, not 0.2", pair_rate));
  if (pair_steady > 0.205) fail($sformatf("same-row pairs ran at %0.3f quads per cycle, faster than one pair in 10 cycles", pair_steady));
  if (disjoint_rate < 0.48) fail($sformatf("disjoint same-row pairs ran at %0.3f quads per cycle, not 0.5", disjoint_rate));

  fork hazard_same_row_back_to_back(); join
  fork hazard_one_bank_stream(); join
  fork hazard_blended_back_to_back(); join
  push_markers(9'h006);
  wait_pass_end();
  wait_outputs();

  fork rounding_and_bounds_tile(); join
endtask

// A quad word with every sample at one depth.
function automatic quad_word_t at_depth(quad_word_t word, bit [23:0] depth);
  for (int s = 0; s < 16; s++) word[DEPTH_LSB + 24*s +: 24] = depth;
  return word;
endfunction

// Render state n from its two words.
task automatic set_state(int n, bit [31:0] ds, bit [31:0] cb);
  reg_write(REG_STATE_BASE + 12'(8 * n), ds);
  reg_write(REG_STATE_BASE + 12'(8 * n + 4), cb);
endtask

// Two quads from port 0 in consecutive cycles, then a quiet gap.
task automatic back_to_back(quad_word_t first, quad_word_t second);
  push_quad(0, first);
  push_quad(0, second);
  wait_ports_empty();
  wait_cycles(20);
endtask

// SAME ROW BACK TO BACK
// Pixel 0 of each pair is read by the second quad 8 cycles after the first, and its depth
// test, color merge and stencil test depend on what the first wrote.
task automatic hazard_same_row_back_to_back();
  quad_word_t word;
  quad_word_t second;

  set_state(4, state_ds_word(1'b0, 3'd0, 1'b0, 1'b1, 3'd2, 3'd0, 3'd0, 3'd6, 8'hFF),
               state_cb_word(8'hFF, 1'b0, 3'd0, 3'd0, 3'd0, 3'd0, 4'hF));
  set_state(5, state_ds_word(1'b1, 3'd1, 1'b1, 1'b0, 3'd0, 3'd0, 3'd0, 3'd0, 8'hFF),
               state_cb_word(8'hFF, 1'b0, 3'd0, 3'd0, 3'd0, 3'd0, 4'hF));
  set_state(6, state_ds_word(1'b0, 3'd0, 1'b0, 1'b0, 3'd0, 3'd0, 3'd0, 3'd0, 8'hFF),
               state_cb_word(8'hFF, 1'b0, 3'd0, 3'd0, 3'd0, 3'd0, 4'h1));

  word = at_depth(stimulus.quad(5'd8, 5'd2, 16'h000F, 4'd5, 8'h00, 9'h006), 24'h000100);
  second = at_depth(word, 24'h000200);
  second[31:0] = ~word[31:0];
  back_to_back(word, second);
  word = stimulus.quad(5'd9, 5'd2, 16'h000F, 4'd0, 8'h00, 9'h006);
  second = stimulus.quad(5'd9, 5'd2, 16'h000F, 4'd6, 8'h00, 9'h006);
  back_to_back(word, second);
  word = stimulus.quad(5'd10, 5'd2, 16'h000F, 4'd4, 8'h00, 9'h006);
  second = stimulus.quad(5'd10, 5'd2, 16'h000F, 4'd4, 8'h01, 9'h006);
  back_to_back(word, second);
endtask

// ONE BANK STREAM
// Port 0 draws on row 0 and port 1 on row 1 of slice 0, both on pixel 0. The arbiter
// alternates, so the rows alternate and each same-row read waits for the write 8 cycles back.
// A quad passes the stencil test only if the previous quad's stencil write is visible.
task automatic hazard_one_bank_stream();
  real rate;

  meter_start();
  for (int k = 0; k < 96; k++) begin
    push_quad(0, stimulus.quad(5'd0, 5'd0, 16'h000F, 4'd4, 8'(k), 9'h006));
    push_quad(1, stimulus.quad(5'd4, 5'd0, 16'h000F, 4'd4, 8'(k), 9'h006));
  end
  wait_ports_empty();
  rate = meter_steady_rate(16);
  wait_cycles(30);
  $display("hazard: one-bank stream %0.3f quads per cycle", rate);
  if (rate < 0.245 || rate > 0.255)
    fail($sformatf("alternating rows in one bank ran at %0.3f quads per cycle, not 0.25", rate));
endtask

// BLENDED BACK TO BACK
task automatic hazard_blended_back_to_back();
  bit [4:0] qx;
  bit [4:0] qy;
  real      rate;

  meter_start();
  for (int r = 32; r < 96; r++) begin
    row_location(0, r, qx, qy);
    push_quad(0, stimulus.quad(qx, qy, 16'hFFFF, 4'd2, 8'h00, 9'h006));
  end
  wait_ports_empty();
  rate = meter_steady_rate(16);
  $display("hazard: blended stream %0.3f quads per cycle", rate);
  if (rate < 0.245 || rate > 0.255)
    fail($sformatf("blended quads on distinct rows of one slice ran at %0.3f quads per cycle, not 0.25", rate));
endtask

// ROUNDING AND DEPTH BOUNDS
// With a factor of 0x30, t + (t >> 8) of the blend rule lies 1 or 2 below a multiple of 256 for
// the sources 77, 162 and 247, so a product that is 2 too large gives a result one higher. Every
// sample of a pixel has the same color, so the resolve's average keeps that difference.
localparam bit [7:0]  ROUNDING_FACTOR = 8'h30;
localparam bit [23:0] BOUND_DEPTH = 24'h800008;

function automatic bit [7:0] rounding_source(int n);
  case (n % 3)
    0: return 8'd77;
    1: return 8'd162;
    default: return 8'd247;
  endcase
endfunction

// Tile 7, drawn over a clear with alpha 0x30 and depth 0.
// Every channel blends its source with DST_ALPHA, so the clear alpha is the factor. Each pixel
// has BOUND_DEPTH in sample 3 and one less in the others, so the tile's maximum depth is decided
// by the low bits of every compare against sample 3.
task automatic rounding_and_bounds_tile();
  bit [4:0]   qx;
  bit [4:0]   qy;
  quad_word_t word;

  reg_write(REG_CLEAR_COLOR, {ROUNDING_FACTOR, 24'h204060});
  reg_write(REG_CLEAR_DEPTH_STENCIL, 32'h0000_0000);
  quiet_clear();
  set_state(7, state_ds_word(1'b1, 3'd7, 1'b1, 1'b0, 3'd0, 3'd0, 3'd0, 3'd0, 8'hFF),
               state_cb_word(8'hFF, 1'b1, 3'd4, 3'd0, 3'd4, 3'd0, 4'hF));

  for (int n = 0; n < 16; n++) begin
    row_location(n % 4, 100 + n, qx, qy);
    word = at_depth(stimulus.quad(qx, qy, 16'hFFFF, 4'd7, 8'h00, 9'h007), BOUND_DEPTH - 24'd1);
    for (int p = 0; p < 4; p++) begin
      word[DEPTH_LSB + 24*(4*p + 3) +: 24] = BOUND_DEPTH;
      for (int c = 0; c < 4; c++) word[32*p + 8*c +: 8] = rounding_source(n + p + c);
    end
    push_quad(n % 2, word);
  end
  push_markers(9'h007);
  wait_pass_end();
  wait_outputs();
endtask

// MARKERS
function automatic void port_quads(int port, int count, bit [8:0] tile_index, bit [15:0] states);
  for (int n = 0; n < count; n++) begin
    bit [3:0] state;
    do state = 4'(random32()); while (!states[state]);
    push_quad(port, stimulus.random_quad(port, 5'(random32()), 5'(random32()), state, tile_index));
  end
endfunction

task automatic test_markers();
  quad_word_t word;

  watchdog_cycles = 16000;
  wait_ready();
  program_states(0, 3);
  program_target(2'd0, 32'h0200_0000, 32'h0000_8000);

  // tile 1: last quads on row 0, markers right behind them on both ports
  stimulus.new_owners();
  port_quads(0, 60, 9'h011, 16'h000F);
  port_quads(1, 60, 9'h011, 16'h000F);
  push_quad(0, stimulus.quad(5'd0, 5'd0, stimulus.owned_coverage(0, 5'd0, 5'd0, 16'hFFFF), 4'd0, 8'h00, 9'h011));
  push_quad(1, stimulus.quad(5'd1, 5'd0, stimulus.owned_coverage(1, 5'd1, 5'd0, 16'hFFFF), 4'd0, 8'h00, 9'h011));
  push_markers(9'h011);

  // tile 2, queued behind: port 0 marks early, port 1 draws on
  stimulus.new_owners();
  port_quads(0, 4, 9'h012, 16'h000F);
  u_port0.push(stimulus.marker(9'h012), 0);
  port_quads(1, 150, 9'h012, 16'h000F);
  u_port1.push(stimulus.marker(9'h012), 0);

  // tile 3: port 1 marks first
  stimulus.new_owners();
  port_quads(1, 3, 9'h013, 16'h000F);
  u_port1.push(stimulus.marker(9'h013), 0);
  port_quads(0, 120, 9'h013, 16'h000F);
  row_location(3, 0, word[544:540], word[549:545]);
  push_quad(0, stimulus.random_quad(0, word[544:540], word[549:545], 4'd1, 9'h013));
  u_port0.push(stimulus.marker(9'h013), 0);

  // tile 4: markers only, skewed by a few cycles
  u_port0.push(stimulus.marker(9'h014), 0);
  u_port1.push(stimulus.marker(9'h014), 7);

  // tile 5: quads on port 1 only
  stimulus.new_owners();
  stimulus.give_all(1);
  port_quads(1, 80, 9'h015, 16'h000F);
  push_markers(9'h015);

  wait_pass_end(40000);
  wait_outputs();

  fork markers_behind_stalled_quad(); join
  fork markers_next_tile_last_row(); join
endtask

// Colors low enough that a blend with them cannot saturate.
function automatic quad_word_t dim(quad_word_t word);
  word[127:0] = word[127:0] & {4{32'h3F3F_3F3F}};
  return word;
endfunction

// Tile 6: each port's last quad waits in the tracker behind a quad on the same row, and the
// marker follows it at once. Port 1 also leaves depth 0x10 at (28, 31).
task automatic markers_behind_stalled_quad();
  quad_word_t word;

  set_state(4, state_ds_word(1'b1, 3'd1, 1'b1, 1'b0, 3'd0, 3'd0, 3'd0, 3'd0, 8'hFF),
               state_cb_word(8'hFF, 1'b0, 3'd0, 3'd0, 3'd0, 3'd0, 4'hF));
  set_state(5, state_ds_word(1'b1, 3'd1, 1'b1, 1'b0, 3'd0, 3'd0, 3'd0, 3'd0, 8'hFF),
               state_cb_word(8'hFF, 1'b1, 3'd1, 3'd1, 3'd1, 3'd1, 4'hF));
  set_state(6, 32'h0000_0000, state_cb_word(8'hFF, 1'b0, 3'd0, 3'd0, 3'd0, 3'd0, 4'hF));
  word = dim(at_depth(stimulus.quad(5'd28, 5'd31, 16'hFFFF, 4'd4, 8'h00, 9'h016), 24'h000010));
  push_quad(1, word);
  wait_ports_empty();
  for (int port = 0; port < 2; port++) begin
    push_quad(port, stimulus.quad(5'(port), 5'd0, 16'hFFFF, 4'd6, 8'h00, 9'h016));
    push_quad(port, stimulus.quad(5'(port), 5'd0, 16'hFFFF, 4'd6, 8'h00, 9'h016));
  end
  push_markers(9'h016);
endtask

// Tile 7: its first quad on port 0 is offered from the cycle after tile 6's marker, on row 255.
// It passes its depth test and blends with the clear color only if row 255 was cleared first.
task automatic markers_next_tile_last_row();
  push_quad(0, dim(at_depth(stimulus.quad(5'd28, 5'd31, 16'hFFFF, 4'd5, 8'h00, 9'h017), 24'h000020)));
  push_markers(9'h017);
  wait_pass_end();
  wait_outputs();
endtask

// CORE RESET
task automatic test_core_reset();
  bit [31:0] data;
  int        taken;
  bit        write_done;

  watchdog_cycles = 30000;

  // reset while a write crosses, early and late in its data phase
  wait_ready();
  for (int edges = 1; edges <= 3; edges += 2) begin
    ahb_start(1'b1, REG_CLEAR_COLOR, 32'h0DEF_ACED, 3'd2);
    repeat (edges + 1) @(posedge fabric_clk);
    fork
      assert_core_reset(40);
    join_none
    wait (!u_ahb.request_pending);
    if (!u_ahb.response_error) fail($sformatf("write answered OKAY with core_rst_n asserted %0d edges into it", edges));

    // ERROR in reset and through the automatic clear, READY with the first OKAY
    wait_cycles(2);
    reg_read(REG_ID, data, 1'b1);
    reg_write(REG_CLEAR_COLOR, 32'h5555_AAAA, 1'b1);
    poll_until_ready();
    wait_ready();
    reg_check(REG_CLEAR_COLOR);
    if (first_ready_cycle[0] - release_cycle < 256)
      fail($sformatf("ports opened %0d cycles after the reset release", first_ready_cycle[0] - release_cycle));
  end

  // reset in mid-traffic, a quad waiting for the first ready cycle after it
  program_states(0, 3);
  stimulus.new_owners();
  random_quads(400, 9'h040, 16'h000F, 0);
  taken = quads_taken;
  while (quads_taken < taken + 60) @(posedge core_clk);
  assert_core_reset(8);
  stimulus.new_owners();
  push_quad(0, stimulus.random_quad(0, 5'd3, 5'd2, 4'd0, 9'h041));
  write_done = 1'b0;
  fork
    begin
      while (!first_ready_seen[0]) @(posedge core_clk);
      reg_write(REG_CLEAR_COLOR, 32'h1122_3344);
      write_done = 1'b1;
    end
  join_none
  wait_ready();
  while (!write_done) @(posedge core_clk);
  if (first_accept_cycle[0] != first_ready_cycle[0])
    fail($sformatf("quad offered through the automatic clear taken at cycle %0d, ready at %0d",
                   first_accept_cycle[0], first_ready_cycle[0]));

  // clean tile
  program_states(0, 3);
  program_target(2'd0, 32'h0800_0000, 32'h0000_1000);
  random_quads(150, 9'h041, 16'h000F, 10);
  push_markers(9'h041);
  wait_pass_end();
  wait_outputs();

  // reset three beats into the sixth burst
  program_states(0, 3);
  program_target(2'd2, 32'h0900_0000, 32'h0000_1000);
  stimulus.new_owners();
  random_quads(120, 9'h042, 16'h000F, 0);
  push_markers(9'h042);
  while (beat_count < 5 * 8 + 3) @(posedge core_clk);
  assert_core_reset(6);
  wait_ready();

  // clean tile after it
  program_states(0, 3);
  program_target(2'd1, 32'h0A00_0000, 32'h0000_1000);
  random_tile(120, 9'h043, 16'h000F);
  wait_outputs();

  // reset with a tile-done message waiting
  rast_ready_percent = 0;
  random_tile(40, 9'h044, 16'h000F);
  while (!rast_valid) @(posedge core_clk);
  wait_cycles(5);
  assert_core_reset(6);
  rast_ready_percent = 100;
  wait_ready();
  random_tile(60, 9'h045, 16'h0001);
  wait_outputs();

  fork core_reset_during_clear(); join
  fork core_reset_clear_at_marker(); join
  fork core_reset_ahb_errors(); join
  fork core_reset_in_test_mode(); join
  $display("core reset: the ports open %0d cycles after each release, %0d in test mode", open_latency, open_latency - 2);
  fork core_reset_write_sweep(); join
endtask

// Core reset, then the ERROR answers until READY, and the ports open.
task automatic reset_to_ready(int hold_cycles);
  assert_core_reset(hold_cycles);
  poll_until_ready();
  wait_ready();
  status_check(32'h0000_0001);
endtask

// Reset in the middle of a commanded clear pass.
task automatic core_reset_during_clear();
  reg_write(REG_CLEAR_COLOR, 32'h6A6A_6A6A);
  reg_write(REG_CLEAR_DEPTH_STENCIL, 32'h3300_0400);
  reg_write(REG_CONTROL, 32'h1);
  status_check(32'h0000_0003);
  wait_cycles(60);
  reset_to_ready(6);
  reg_check(REG_CLEAR_COLOR);
  reg_check(REG_CLEAR_DEPTH_STENCIL);
  random_tile(60, 9'h046, 16'h0001);
  wait_outputs();
endtask

// Reset while a clear request waits for port 0's marker.
task automatic core_reset_clear_at_marker();
  u_port0.push(stimulus.marker(9'h047), 0);
  wait_ports_empty();
  reg_write(REG_CLEAR_COLOR, 32'h2B2B_2B2B);
  reg_write(REG_CONTROL, 32'h1);
  status_check(32'h0000_000B);
  reset_to_ready(6);
  program_states(0, 3);
  random_tile(60, 9'h047, 16'h000F);
  wait_outputs();
endtask

// AHB-Lite transfers while core_rst_n stays low, once the fabric side has seen the reset. Each
// must end with ERROR within 8 fabric cycles, without an answer from the core.
task automatic core_reset_ahb_errors();
  bit [31:0] data;

  fork
    assert_core_reset(60);
  join_none
  wait_cycles(12);
  reg_write(REG_CLEAR_COLOR, 32'h0BAD_0001, 1'b1);
  reg_read(REG_ID, data, 1'b1);
  reg_write(REG_RT_BASE, 32'h0BAD_0100, 1'b1);
  if (core_rst_n) fail("core_rst_n released before the transfers in reset were answered");
  poll_until_ready();
  wait_ready();
  reg_check(REG_CLEAR_COLOR);
  reg_check(REG_RT_BASE);
endtask

// Core reset with test_mode high, where core_rst_n bypasses every synchronizer. Each reset is
// asserted while its gated outputs are high, because an output that is already low cannot
// show a bypass that failed.
task automatic core_reset_in_test_mode();
  test_mode = 1'b1;
  program_states(0, 3);

  // ports open and a tile-done message waiting
  rast_ready_percent = 0;
  random_tile(40, 9'h048, 16'h000F);
  while (!rast_valid) @(posedge core_clk);
  wait_cycles(5);
  if (!(quad0_ready && quad1_ready && rast_valid && axi_bready))
    fail("quad ready, rast_valid or bready low before the reset in test mode");
  assert_core_reset(6);
  rast_ready_percent = 100;
  poll_until_ready();
  wait_ready();

  // AW and W held by the slave in mid-resolve
  program_states(0, 3);
  aw_ready_percent = 0;
  w_ready_percent = 0;
  stimulus.new_owners();
  random_quads(40, 9'h049, 16'h000F, 0);
  push_markers(9'h049);
  while (!(axi_awvalid && axi_wvalid)) @(posedge core_clk);
  wait_cycles(5);
  if (!(axi_awvalid && axi_wvalid && axi_bready))
    fail("awvalid, wvalid or bready low before the reset in test mode");
  assert_core_reset(6);
  aw_ready_percent = 100;
  w_ready_percent = 100;
  wait_ready();

  // back to function mode through a normal reset
  test_mode = 1'b0;
  assert_core_reset(6);
  wait_ready();
  program_states(0, 3);
  random_tile(60, 9'h04A, 16'h000F);
  wait_outputs();
endtask

// CORE RESET ACROSS THE CROSSING
realtime core_rise_ns = 0.0;

always @(posedge core_clk) core_rise_ns = $realtime;

// Cut a CLEAR_DEPTH_STENCIL write with core_rst_n, asserted half a fabric cycle before the given
// edge of its data phase (1 is the first edge after the address is taken) and held for
// hold_cycles core cycles. Then check the answers through the reset and the clear, and the first
// accesses once STATUS.READY is set.
task automatic core_reset_cut_write(real phase_ns, int edge_number, int hold_cycles, bit [31:0] color,
                                    output bit cut, output bit answered, output string problem);
  real       fabric_period;
  real       asserted_ns;
  real       released_ns;
  real       done_ns;
  bit        opened;
  bit        error;
  bit [31:0] data;
  int        polls;

  problem = "";
  answered = 1'b0;
  watchdog_cycles = cycle + 3000;
  fabric_period = 2.0 * fabric_half_ns;

  // fabric edges at the chosen phase
  fabric_phase_ns = phase_ns;
  @(negedge fabric_clk);
  @(posedge fabric_clk);
  if (fabric_phase_ns >= 0.0) keep_first(problem, "the fabric clock did not take the phase");

  // write, and the reset before the chosen data-phase edge
  @(negedge fabric_clk);
  ahb_start(1'b1, REG_CLEAR_DEPTH_STENCIL, 32'h5A00_0000 | 32'(edge_number), 3'd2);
  repeat (edge_number + 1) @(negedge fabric_clk);

  // Keep the reset off a core rising edge, where the bench checks the gated outputs.
  if ($realtime - core_rise_ns < 0.01 || core_rise_ns + 2.0 * core_half_ns - $realtime < 0.01) #0.02;
  cut = u_ahb.request_pending;
  if (!cut && u_ahb.response_error) keep_first(problem, "write before the core reset answered ERROR");
  core_rst_n = 1'b0;
  forget_outputs();
  asserted_ns = $realtime;
  fork
    begin
      repeat (hold_cycles) @(posedge core_clk);
      @(negedge core_clk);
      core_rst_n = 1'b1;
      release_cycle = cycle;
      released_ns = $realtime;
    end
    begin
      wait (!u_ahb.request_pending);
      done_ns = $realtime;
    end
  join

  // cut write
  if (cut) check_wait_states("cut write", u_ahb.response_error, problem);
  if (cut && !u_ahb.response_error) begin
    answered = 1'b1;
    if (done_ns - asserted_ns > 2.0 * fabric_period)
      keep_first(problem, $sformatf("cut write answered OKAY %0.2f fabric cycles after core_rst_n fell",
                                    (done_ns - asserted_ns) / fabric_period));
  end
  if (cut && done_ns - asserted_ns > 8.0 * fabric_period && released_ns - asserted_ns > 8.0 * fabric_period)
    keep_first(problem, "cut write still waiting 8 fabric cycles into the core reset");

  // ERROR through the reset and the clear
  sweep_access(1'b0, REG_ID, 32'h0, 1'b1, "read of ID in the clear", problem);
  sweep_access(1'b1, REG_CLEAR_COLOR, ~color, 1'b1, "write of CLEAR_COLOR in the clear", problem);

  // A transfer begun once the quad ports are open finds READY set.
  polls = 0;
  do begin
    opened = first_ready_seen[0];
    ahb_access(1'b0, REG_STATUS, 32'h0, 3'd2, data, error);
    check_wait_states("read of STATUS", error, problem);
    polls++;
    if (error && opened) keep_first(problem, "read of STATUS begun after the ports opened answered ERROR");
  end while (error && polls < 200);
  if (error) keep_first(problem, "AHB-Lite still answers ERROR 200 polls after the core reset");
  else if (data != 32'h0000_0001) keep_first(problem, $sformatf("first OKAY after the core reset read STATUS %08h", data));

  // first accesses after READY
  sweep_access(1'b0, REG_ID, 32'h0, 1'b0, "read of ID after READY", problem);
  sweep_access(1'b0, REG_CLEAR_DEPTH_STENCIL, 32'h0, 1'b0, "read of the cut register after READY", problem);
  sweep_access(1'b0, REG_CLEAR_COLOR, 32'h0, 1'b0, "read of CLEAR_COLOR after READY", problem);
  sweep_access(1'b1, REG_CLEAR_COLOR, color, 1'b0, "write of CLEAR_COLOR after READY", problem);
  sweep_access(1'b0, REG_CLEAR_COLOR, 32'h0, 1'b0, "read of CLEAR_COLOR after its write", problem);
  wait_ready();
endtask

// One access of a cut-write case, checked against the expected response and against the model.
task automatic sweep_access(bit write, bit [11:0] address, bit [31:0] value, bit expect_error, string what,
                            inout string problem);
  bit [31:0] data;
  bit        error;

  ahb_access(write, address, value, 3'd2, data, error);
  check_wait_states(what, error, problem);
  if (error != expect_error)
    keep_first(problem, $sformatf("%s answered %s", what, error ? "ERROR" : $sformatf("OKAY with %08h", data)));
  else if (!error && write)
    model.write_register(address, value);
  else if (!error && data != model.read_register(address))
    keep_first(problem, $sformatf("%s returned %08h, not %08h", what, data, model.read_register(address)));
endtask

// At the rated clocks a transfer waits at most 7 cycles before its response. The master counts
// the first cycle of an ERROR response as one more.
function automatic void check_wait_states(string what, bit error, inout string problem);
  if (core_half_ns == period_ns / 2.0 && fabric_half_ns == 1.0 && u_ahb.wait_states - int'(error) > 7)
    keep_first(problem, $sformatf("%s waited %0d cycles at the rated clocks", what, u_ahb.wait_states - int'(error)));
endfunction

function automatic void keep_first(inout string problem, input string text);
  if (problem == "") problem = text;
endfunction

// The cut write at each data-phase edge, over the phases of the fabric-reset sweep's ratios, with
// the reset held from one to sixteen core cycles.
task automatic core_reset_write_sweep();
  real   core_period [4];
  real   fabric_period [4];
  int    holds [5];
  int    phases;
  int    edge_number;
  int    hold;
  int    phase_cuts;
  int    cases;
  int    cuts;
  int    answers;
  int    wrong;
  bit    cut;
  bit    answered;
  string problem;

  core_period = '{period_ns, period_ns, 1.1, 1.5};
  fabric_period = '{2.0, 1.2, 2.0, 2.0};
  holds = '{1, 2, 3, 5, 16};
  phases = 20;

  for (int ratio = 0; ratio < 4; ratio++) begin
    core_half_ns = core_period[ratio] / 2.0;
    fabric_half_ns = fabric_period[ratio] / 2.0;
    cases = 0;
    cuts = 0;
    answers = 0;
    wrong = 0;

    for (int phase = 0; phase < phases; phase++) begin
      phase_cuts = 0;
      edge_number = 1;

      // from the first data-phase edge until the write completes before the reset
      do begin
        hold = holds[(phase + edge_number) % 5];
        fork
          core_reset_cut_write(core_period[ratio] * (real'(phase) + 0.5) / real'(phases), edge_number, hold,
                               32'h3C00_0000 | 32'(ratio << 16) | 32'(phase << 8) | 32'(edge_number),
                               cut, answered, problem);
        join
        cases++;
        if (problem != "") begin
          fail($sformatf("core %0.3f ns, fabric %0.3f ns, phase %0d of %0d, core reset at data-phase edge %0d held %0d cycles: %s",
                         core_period[ratio], fabric_period[ratio], phase, phases, edge_number, hold, problem));
          wrong++;
        end
        if (cut) phase_cuts++;
        if (answered) answers++;
        edge_number++;
      end while (cut && edge_number <= 16);

      if (cut) fail($sformatf("core %0.3f ns, fabric %0.3f ns, phase %0d: write still waiting after 16 edges",
                              core_period[ratio], fabric_period[ratio], phase));
      if (phase_cuts < 5) fail($sformatf("core %0.3f ns, fabric %0.3f ns, phase %0d: write cut at only %0d edges",
                                         core_period[ratio], fabric_period[ratio], phase, phase_cuts));
      cuts += phase_cuts;
    end

    $display("core reset write: core %0.3f ns, fabric %0.3f ns, %0d phases, %0d cases, %0d writes cut (%0d answered OKAY) and %0d completed, %0d cases wrong",
             core_period[ratio], fabric_period[ratio], phases, cases, cuts, answers, phases, wrong);
  end

  // rated clocks
  core_half_ns = period_ns / 2.0;
  fabric_half_ns = 1.0;
  watchdog_cycles = cycle + 2000;
endtask

// FABRIC RESET
// Start a write, assert fabric_rst_n the given number of fabric edges
// after its address phase begins (1 is the edge that takes the address),
// and make the first transfer in the cycle after the release.
task automatic fabric_reset_during_write(int edge_number, bit [11:0] address, bit [31:0] value, bit first_is_write);
  bit [31:0] old_value;
  bit [31:0] new_value;
  bit [31:0] seen;
  bit [31:0] again;
  bit [31:0] third;
  bit        error;

  old_value = model.read_register(address);
  new_value = value & register_mask(address);
  @(negedge fabric_clk);
  ahb_start(1'b1, address, value, 3'd2);
  repeat (edge_number) @(negedge fabric_clk);
  fabric_reset_hold = 1'b1;
  wait (!u_ahb.request_pending);
  repeat (2) @(negedge fabric_clk);
  if (!u_ahb.response_aborted && (u_ahb.response_error || edge_number == 0))
    fail($sformatf("write with fabric_rst_n asserted at its edge %0d completed", edge_number));

  // release and transfer in the same cycle
  fabric_reset_hold = 1'b0;
  if (first_is_write) begin
    third = random32() & register_mask(address);
    ahb_access(1'b1, address, third, 3'd2, seen, error);
    if (error) fail("write in the first cycle after the fabric reset answered ERROR");
    model.write_register(address, third);
    reg_check(address);
  end else begin
    ahb_access(1'b0, address, 32'h0, 3'd2, seen, error);
    if (error) fail("read in the first cycle after the fabric reset answered ERROR");
    if (seen != old_value && seen != new_value)
      fail($sformatf("fabric reset at edge %0d of a write left %0h, neither old %0h nor new %0h",
                     edge_number, seen, old_value, new_value));
    reg_read(address, again);
    if (again != seen) fail($sformatf("register changed from %0h to %0h after the fabric reset", seen, again));
    model.write_register(address, seen);
  end
endtask

task automatic test_fabric_reset();
  bit [11:0] address;
  int        latency;

  watchdog_cycles = 12000;
  wait_ready();
  program_states(0, 15);
  program_target(2'd0, 32'h3000_0000, 32'h0000_2000);

  // core traffic through the sweep, never using state 15
  stimulus.new_owners();
  random_quads(900, 9'h0F0, 16'h7FFF, 30);
  push_markers(9'h0F0);

  address = REG_STATE_BASE + 12'h07C;
  reg_write(address, 32'h0155_5555);
  latency = u_ahb.wait_states;
  for (int edge_number = 0; edge_number <= latency + 8; edge_number++)
    fabric_reset_during_write(edge_number, address, 32'h0133_3333 + 32'(edge_number) * 32'h0101_0101, edge_number % 2 == 1);
  $display("fabric reset: a write takes %0d wait states, reset swept over %0d edges", latency, latency + 9);

  wait_pass_end();
  wait_outputs();
  fork fabric_reset_read_sweep(); join
endtask

// Cut a CLEAR_COLOR write with fabric_rst_n low at one edge of its data phase, then read ID in
// the first cycle after the release. The master is reset with the slave, so its first address
// phase is driven at the first edge that sees fabric_rst_n high again. The cut request's
// acknowledge can then still be in the synchronizer when the read is raised.
task automatic fabric_reset_cut_then_read(real phase_ns, int edge_number, output bit cut, output string problem);
  bit [31:0] old_value;
  bit [31:0] new_value;
  bit [31:0] seen;
  bit [31:0] after;
  bit        error;

  problem = "";
  watchdog_cycles = cycle + 400;
  old_value = model.read_register(REG_CLEAR_COLOR);
  new_value = old_value == 32'hBC0E_F2D7 ? 32'h43F1_0D28 : 32'hBC0E_F2D7;

  // fabric edges at the chosen phase
  fabric_phase_ns = phase_ns;
  @(negedge fabric_clk);
  @(posedge fabric_clk);
  if (fabric_phase_ns >= 0.0) problem = "the fabric clock did not take the phase";

  // write, cut at the chosen data-phase edge
  @(negedge fabric_clk);
  ahb_start(1'b1, REG_CLEAR_COLOR, new_value, 3'd2);
  repeat (edge_number) @(negedge fabric_clk);
  fabric_reset_hold = 1'b1;
  @(negedge fabric_clk);
  fabric_reset_hold = 1'b0;
  wait (!u_ahb.request_pending);
  cut = u_ahb.response_aborted;
  if (!cut && u_ahb.response_error) problem = "write before the fabric reset answered ERROR";

  // read of another register
  @(negedge fabric_clk);
  ahb_access(1'b0, REG_ID, 32'h0, 3'd2, seen, error);
  if (error) problem = "read of ID after the fabric reset answered ERROR";
  else if (seen != model.read_register(REG_ID))
    problem = $sformatf("read of ID after the fabric reset returned %08h, not %08h (CLEAR_COLOR old %08h, new %08h)",
                        seen, model.read_register(REG_ID), old_value, new_value);

  // written register
  ahb_access(1'b0, REG_CLEAR_COLOR, 32'h0, 3'd2, after, error);
  if (problem == "") begin
    if (error) problem = "read of CLEAR_COLOR after the fabric reset answered ERROR";
    else if (after != new_value && (after != old_value || !cut))
      problem = $sformatf("CLEAR_COLOR reads %08h after a %s write of %08h over %08h", after,
                          cut ? "cut" : "completed", new_value, old_value);
  end

  // After a wrong answer the crossing can be a handshake behind, so let it settle and read again.
  if (problem != "") begin
    repeat (16) @(negedge fabric_clk);
    ahb_access(1'b0, REG_CLEAR_COLOR, 32'h0, 3'd2, after, error);
  end
  model.write_register(REG_CLEAR_COLOR, after);
endtask

// The cut and read at each data-phase edge, over a sweep of the phase between the clocks at
// the rated ratio, with a fast fabric clock and with slow core clocks.
task automatic fabric_reset_read_sweep();
  real   core_period [4];
  real   fabric_period [4];
  int    phases;
  int    edge_number;
  int    phase_cuts;
  int    cuts;
  int    wrong;
  int    wrong_phases;
  bit    phase_wrong;
  bit    cut;
  string problem;

  core_period = '{period_ns, period_ns, 1.1, 1.5};
  fabric_period = '{2.0, 1.2, 2.0, 2.0};
  phases = 30;

  for (int ratio = 0; ratio < 4; ratio++) begin
    core_half_ns = core_period[ratio] / 2.0;
    fabric_half_ns = fabric_period[ratio] / 2.0;
    cuts = 0;
    wrong = 0;
    wrong_phases = 0;

    for (int phase = 0; phase < phases; phase++) begin
      phase_wrong = 1'b0;
      phase_cuts = 0;
      edge_number = 1;

      // from the first data-phase edge until the write completes before the cut
      do begin
        fork
          fabric_reset_cut_then_read(core_period[ratio] * (real'(phase) + 0.5) / real'(phases), edge_number, cut, problem);
        join
        if (problem != "") begin
          fail($sformatf("core %0.3f ns, fabric %0.3f ns, phase %0d of %0d, fabric reset at data-phase edge %0d: %s",
                         core_period[ratio], fabric_period[ratio], phase, phases, edge_number, problem));
          wrong++;
          phase_wrong = 1'b1;
        end
        if (cut) phase_cuts++;
        edge_number++;
      end while (cut && edge_number <= 16);

      // A write waits at least 4 cycles, so its data phase has at least 5 edges to cut.
      if (cut) fail($sformatf("core %0.3f ns, fabric %0.3f ns, phase %0d: write still waiting after 16 edges",
                              core_period[ratio], fabric_period[ratio], phase));
      if (phase_cuts < 5) fail($sformatf("core %0.3f ns, fabric %0.3f ns, phase %0d: write cut at only %0d edges",
                                         core_period[ratio], fabric_period[ratio], phase, phase_cuts));
      cuts += phase_cuts;
      if (phase_wrong) wrong_phases++;
    end

    $display("fabric reset read: core %0.3f ns, fabric %0.3f ns, %0d phases, %0d writes cut and %0d completed, %0d cases wrong in %0d phases",
             core_period[ratio], fabric_period[ratio], phases, cuts, phases, wrong, wrong_phases);
  end

  // rated clocks
  core_half_ns = period_ns / 2.0;
  fabric_half_ns = 1.0;
  watchdog_cycles = cycle + 2000;
endtask

// CLEAR
task automatic test_clear();
  bit [31:0] status;
  int        taken;

  watchdog_cycles = 32000;
  wait_ready();

  // clear command after reset with new values
  reg_write(REG_CLEAR_COLOR, 32'h8040_2010);
  reg_write(REG_CLEAR_DEPTH_STENCIL, 32'h5A00_0000);
  quiet_clear();
  program_states(0, 3);
  program_target(2'd0, 32'h0400_0000, 32'h0000_4000);
  random_tile(60, 9'h101, 16'h000F);

  // clear values written while the resolve runs apply to the next pass
  stimulus.new_owners();
  random_quads(60, 9'h102, 16'h000F, 0);
  push_markers(9'h102);
  wait_ports_empty();
  while (address_count <= 64 * (model.tiles_resolved - 1)) @(posedge core_clk);
  reg_write(REG_CLEAR_COLOR, 32'h0F0E_0D0C);
  reg_write(REG_CLEAR_DEPTH_STENCIL, 32'hA512_3456);
  wait_pass_end();
  random_tile(40, 9'h103, 16'h000F);
  random_tile(40, 9'h104, 16'h000F);

  // clear request while a tile is half drawn, quads offered all along
  reg_write(REG_CLEAR_COLOR, 32'hFFFF_0000);
  reg_write(REG_CLEAR_DEPTH_STENCIL, 32'h0300_0100);
  stimulus.new_owners();
  random_quads(500, 9'h105, 16'h000F, 0);
  taken = quads_taken;
  while (quads_taken < taken + 40) @(posedge core_clk);
  reg_write(REG_CONTROL, 32'h1);
  taken = clears_seen;
  while (clears_seen == taken && u_port0.pending() + u_port1.pending() > 0) @(posedge core_clk);
  if (clears_seen == taken) fail("no clear seen at the ports after a clear request in mid-tile");
  push_markers(9'h105);
  wait_pass_end();

  // clear request while a resolve runs
  random_quads(80, 9'h106, 16'h000F, 0);
  push_markers(9'h106);
  wait_ports_empty();
  while (address_count <= 64 * (model.tiles_resolved - 1)) @(posedge core_clk);
  reg_write(REG_CLEAR_COLOR, 32'h0000_FF00);
  reg_write(REG_CLEAR_DEPTH_STENCIL, 32'h0000_0000);
  quiet_clear();
  random_tile(40, 9'h107, 16'h000F);

  // clear request with one marker pending waits for that tile's resolve
  stimulus.new_owners();
  port_quads(0, 10, 9'h108, 16'h000F);
  u_port0.push(stimulus.marker(9'h108), 0);
  wait_ports_empty();
  reg_write(REG_CLEAR_COLOR, 32'h7777_7777);
  reg_write(REG_CLEAR_DEPTH_STENCIL, 32'h1177_7777);
  reg_write(REG_CONTROL, 32'h1);
  port_quads(1, 60, 9'h108, 16'h000F);
  u_port1.push(stimulus.marker(9'h108), 0);
  wait_pass_end();
  reg_read(REG_STATUS, status);
  while (status[STATUS_CLEAR_BUSY]) reg_read(REG_STATUS, status);
  if (clear_armed) begin
    model.clear_memory();
    clear_armed = 1'b0;
  end
  random_tile(40, 9'h109, 16'h000F);
  wait_outputs();

  // clear request while port 0 takes a quad in every cycle
  reg_write(REG_CLEAR_COLOR, 32'h3C5A_7896);
  reg_write(REG_CLEAR_DEPTH_STENCIL, 32'h0480_0000);
  fork clear_race(); join

  // clear request behind a drained tile that waits for a free tile-done entry
  fork clear_behind_full_queue(); join
endtask

// A clear request against an idle block, with port 0 offering quads from about the cycle in
// which the clear closes it. The offset sweeps across that cycle. The first quad of each try is
// on row 0, which the clear pass writes first.
task automatic clear_race();
  int latency;
  int hits;
  int location;
  bit hit;

  fork clear_close_latency(latency); join
  hits = 0;
  location = 0;
  for (int offset = latency - 8; offset <= latency + 3; offset++) begin
    fork clear_race_try(offset, location, hit); join
    if (hit) hits++;
  end
  $display("clear race: write to port closure %0d cycles, %0d of 12 offsets took a quad in the last ready cycle",
           latency, hits);
  if (hits == 0) fail("no quad was taken in the last ready cycle before a clear");
  push_markers(9'h10A);
  wait_pass_end();
  wait_outputs();
endtask

// Cycles from the start of a clear request's write to the fall of quad0_ready, with no quads.
task automatic clear_close_latency(output int latency);
  latency = 0;
  fork
    reg_write(REG_CONTROL, 32'h1);
  join_none
  while (quad0_ready) begin
    @(posedge core_clk);
    latency++;
  end
  while (!quad0_ready || !quad1_ready) @(posedge core_clk);
  wait_cycles(20);
endtask

// Quads for port 0 from row 0 on, each try on fresh locations of the rows below it.
function automatic void race_quads(inout int location);
  push_quad(0, stimulus.quad(5'd0, 5'd0, 16'hFFFF, 4'd0, 8'h00, 9'h10A));
  for (int n = 0; n < 24; n++) begin
    push_quad(0, stimulus.quad(5'(location % 32), 5'(location / 32 + 1), 16'(random32()) | 16'h1111,
                               4'(random_below(4)), 8'(random32()), 9'h10A));
    location++;
  end
endfunction

// One try: the clear request, and quads offered offset cycles after its write starts. Hit when
// port 0 took a quad in the last cycle that quad0_ready was high before the clear.
task automatic clear_race_try(int offset, inout int location, output bit hit);
  int closed;

  fork
    reg_write(REG_CONTROL, 32'h1);
  join_none
  wait_cycles(offset);
  race_quads(location);
  hit = 1'b0;
  closed = 0;
  while (closed < 64) begin
    @(posedge core_clk);
    if (quad0_ready) begin
      hit = quad0_valid;
      closed = 0;
    end else closed++;
  end
  while (!quad0_ready || !quad1_ready) @(posedge core_clk);
  wait_ports_empty();
  wait_cycles(20);
endtask

// Tiles A and B complete and their tile-done messages wait in the queue.
task automatic queue_two_tiles(bit [8:0] tile_a, bit [8:0] tile_b);
  rast_ready_percent = 0;
  random_tile(40, tile_a, 16'h000F);
  random_tile(40, tile_b, 16'h000F);
  while (response_count < 64 * model.tiles_resolved) @(posedge core_clk);
  wait_cycles(4);
  status_check(32'h0000_0041);
endtask

// Open the rasterizer bus. The next burst after the given count of bursts must come only after
// the first tile-done message has been taken.
task automatic burst_after_take(int bursts, string what);
  longint take_at;

  rast_ready_percent = 100;
  take_at = 0;
  while (address_count == bursts) begin
    @(posedge core_clk);
    if (take_at == 0 && rast_valid && rast_ready) take_at = cycle;
  end
  if (take_at == 0 || cycle <= take_at)
    fail($sformatf("%s's first burst at cycle %0d, first tile-done taken at %0d", what, cycle, take_at));
endtask

task automatic clear_behind_full_queue();
  int first_address;

  fork queue_two_tiles(9'h10B, 9'h10C); join
  fork clear_behind_drained_tile(first_address); join

  // C resolves once A's message is taken, then the clear runs
  fork burst_after_take(first_address, "tile"); join
  fork clear_after_tile(); join
endtask

// Tile C drains behind the full queue, then the clear request, which waits with it.
task automatic clear_behind_drained_tile(output int first_address);
  stimulus.new_owners();
  random_quads(40, 9'h10D, 16'h000F, 0);
  push_markers(9'h10D);
  wait_ports_empty();
  wait_cycles(100);
  status_check(32'h0000_0059);
  first_address = address_count;
  reg_write(REG_CONTROL, 32'h1);
  status_check(32'h0000_005B);
  wait_cycles(300);
  if (address_count != first_address) fail("tile resolved while two tile-done messages waited");
  status_check(32'h0000_005B);
endtask

// New clear values written during the tile's pass go to the clear behind it.
task automatic clear_after_tile();
  bit [31:0] status;
  int        polls;

  reg_write(REG_CLEAR_COLOR, 32'hC3A5_5A3C);
  reg_write(REG_CLEAR_DEPTH_STENCIL, 32'h1100_2200);
  wait_pass_end();
  polls = 0;
  do begin
    reg_read(REG_STATUS, status);
    if (++polls > 400) begin
      fail("timeout: STATUS.CLEAR_BUSY stays high behind a tile");
      return;
    end
  end while (status[STATUS_CLEAR_BUSY]);
  model.clear_memory();
  clear_armed = 1'b0;
  wait_outputs();
  random_tile(40, 9'h10E, 16'h000F);
  wait_outputs();
endtask

// RASTERIZER BACK-PRESSURE
task automatic test_rast_backpressure();
  int taken;

  watchdog_cycles = 24000;
  wait_ready();
  program_states(0, 3);
  program_target(2'd0, 32'h0600_0000, 32'h0000_2000);
  rast_ready_percent = 0;

  // tile A completes and waits in the queue
  random_tile(80, 9'h0A0, 16'h000F);
  while (response_count < 64) @(posedge core_clk);
  b_hold = 1'b1;

  // tile B resolves with its responses held back; its pass leaves clear depth for C
  reg_write(REG_CLEAR_DEPTH_STENCIL, 32'h2C45_6789);
  random_tile(80, 9'h0B0, 16'h000F);

  // tile C, markers only, with tile D queued behind
  push_markers(9'h0C0);
  stimulus.new_owners();
  random_quads(60, 9'h0D0, 16'h000F, 0);
  taken = quads_taken;
  wait_cycles(600);
  status_check(32'h0000_0039);
  b_hold = 1'b0;
  while (response_count < 128) @(posedge core_clk);
  wait_cycles(400);
  status_check(32'h0000_0059);
  if (address_count > 128) fail("tile C resolved while two tile-done messages waited");
  if (quads_taken != taken) fail("next tile's quads taken while tile C waited to resolve");

  rast_ready_percent = 100;
  push_markers(9'h0D0);
  wait_pass_end();
  wait_outputs();

  fork rast_reservations_held(); join
endtask

// Two tiles reserved with no response yet, a third drained behind them.
task automatic rast_reservations_held();
  int first_address;

  rast_ready_percent = 0;
  b_hold = 1'b1;
  first_address = address_count;
  random_tile(60, 9'h0E0, 16'h000F);
  random_tile(60, 9'h0E1, 16'h000F);
  push_markers(9'h0E2);
  wait_cycles(700);
  if (address_count != first_address + 128) fail("tile C resolved while tiles A and B held their reservations");
  status_check(32'h0000_0019);
  b_hold = 1'b0;
  while (response_count < first_address + 128) @(posedge core_clk);
  wait_cycles(400);
  if (address_count != first_address + 128) fail("tile C resolved while two tile-done messages waited");
  status_check(32'h0000_0059);

  fork burst_after_take(first_address + 128, "tile C"); join
  wait_pass_end();
  wait_outputs();
endtask

// AXI4 BACK-PRESSURE
task automatic test_axi_backpressure();
  watchdog_cycles = 22000;
  wait_ready();
  program_states(0, 7);

  // stalls and error responses
  aw_ready_percent = 40;
  w_ready_percent = 60;
  b_delay_max = 6;
  error_percent = 10;
  program_target(2'd0, 32'h7000_0000, 32'h0001_0000);
  random_tile(100, 9'h1E1, 16'h00FF);
  wait_outputs();
  if (!axi_error_seen) fail("the bench sent no error response");
  status_check(32'h0000_0081);

  // clean responses keep the sticky error; the next target is written during the resolve
  error_percent = 0;
  aw_ready_percent = 100;
  w_ready_percent = 30;
  b_delay_max = 20;
  program_target(2'd1, 32'hFFFF_FF00, 32'h0000_0100);
  stimulus.new_owners();
  random_quads(100, 9'h1FF, 16'h00FF, 20);
  push_markers(9'h1FF);
  wait_ports_empty();
  while (address_count <= 64 * (model.tiles_resolved - 1)) @(posedge core_clk);
  program_target(2'd2, 32'h0000_0000, 32'h00FF_FF00);
  wait_pass_end();
  wait_outputs();
  status_check(32'h0000_0081);
  reg_write(REG_CONTROL, 32'h2);
  status_check(32'h0000_0001);

  // rare errors, slow addresses
  error_percent = 2;
  aw_ready_percent = 10;
  w_ready_percent = 80;
  b_delay_max = 2;
  random_tile(100, 9'h0E7, 16'h00FF);
  wait_outputs();
  status_check(32'h0000_0001 | 32'(axi_error_seen) << 7);
endtask

// REGISTERS
task automatic test_registers();
  bit [11:0] unmapped [8] = '{12'h00C, 12'h01C, 12'h028, 12'h0FC, 12'h180, 12'h184, 12'h800, 12'hFFC};
  bit [11:0] mapped [$];
  bit [31:0] data;
  bit        error;

  watchdog_cycles = 20000;
  wait_ready();

  // ERROR in reset and during the automatic clear
  fork
    assert_core_reset(30);
  join_none
  wait_cycles(2);
  reg_read(REG_STATUS, data, 1'b1);
  reg_write(REG_RT_BASE, 32'h1234_5600, 1'b1);
  poll_until_ready();
  wait_ready();

  // reset values
  mapped = '{REG_CLEAR_COLOR, REG_CLEAR_DEPTH_STENCIL, REG_RESOLVE_FORMAT, REG_RT_BASE, REG_RT_PITCH};
  for (int n = 0; n < 32; n++) mapped.push_back(REG_STATE_BASE + 12'(4 * n));
  reg_check(REG_ID);
  status_check(32'h0000_0001);
  reg_check(REG_CONTROL);
  foreach (mapped[i]) reg_check(mapped[i]);

  // write and read back
  foreach (mapped[i]) begin
    reg_write(mapped[i], 32'hFFFF_FFFF);
    reg_check(mapped[i]);
    reg_write(mapped[i], random32());
    reg_check(mapped[i]);
  end

  // read-only, write-only and unmapped
  reg_write(REG_ID, 32'h0000_0000);
  reg_check(REG_ID);
  reg_write(REG_STATUS, 32'hFFFF_FFFE);
  status_check(32'h0000_0001);
  reg_write(REG_CONTROL, 32'hFFFF_FFFC);
  reg_check(REG_CONTROL);
  foreach (unmapped[i]) begin
    reg_write(unmapped[i], 32'hFFFF_FFFF);
    reg_read(unmapped[i], data);
    check_equal($sformatf("unmapped %03h", unmapped[i]), data, 32'h0);
  end
  foreach (mapped[i]) reg_check(mapped[i]);

  // size and alignment errors, not done
  for (int size = 0; size < 8; size++) begin
    if (size == 2) continue;
    ahb_access(1'b1, REG_CLEAR_COLOR, 32'h0BAD_0000 + 32'(size), 3'(size), data, error);
    if (!error) fail($sformatf("write with HSIZE %0d answered OKAY", size));
    ahb_access(1'b0, REG_CLEAR_COLOR, 32'h0, 3'(size), data, error);
    if (!error) fail($sformatf("read with HSIZE %0d answered OKAY", size));
  end
  for (int offset = 1; offset < 4; offset++) begin
    ahb_access(1'b1, REG_CLEAR_COLOR + 12'(offset), 32'h0BAD_1000, 3'd2, data, error);
    if (!error) fail($sformatf("write to %03h answered OKAY", REG_CLEAR_COLOR + 12'(offset)));
    ahb_access(1'b0, REG_RT_BASE + 12'(offset), 32'h0, 3'd2, data, error);
    if (!error) fail($sformatf("read of %03h answered OKAY", REG_RT_BASE + 12'(offset)));
  end
  reg_check(REG_CLEAR_COLOR);

  // IDLE and BUSY do nothing, SEQ is checked like NONSEQ
  ahb_access(1'b1, REG_CLEAR_COLOR, 32'h0BAD_2000, 3'd2, data, error, 2'b00);
  ahb_access(1'b1, REG_CLEAR_COLOR, 32'h0BAD_3000, 3'd2, data, error, 2'b01);
  reg_check(REG_CLEAR_COLOR);
  ahb_access(1'b1, REG_CLEAR_COLOR, 32'h0BAD_4000, 3'd1, data, error, 2'b11);
  if (!error) fail("SEQ write with HSIZE 1 answered OKAY");
  reg_check(REG_CLEAR_COLOR);
  ahb_access(1'b1, REG_CLEAR_COLOR, 32'h600D_5000, 3'd2, data, error, 2'b11);
  if (error) fail("SEQ write answered ERROR");
  model.write_register(REG_CLEAR_COLOR, 32'h600D_5000);
  reg_check(REG_CLEAR_COLOR);

  // status fields through a tile
  for (int n = 0; n < 32; n++) reg_write(REG_STATE_BASE + 12'(4 * n), register_reset(REG_STATE_BASE + 12'(4 * n)));
  rast_ready_percent = 0;
  u_port0.push(stimulus.marker(9'h033), 0);
  wait_ports_empty();
  status_check(32'h0000_0009);
  u_port1.push(stimulus.marker(9'h033), 0);
  wait_ports_empty();
  status_check(32'h0000_0005, 32'h0000_0007);
  wait_pass_end();
  while (response_count < 64) @(posedge core_clk);
  wait_cycles(4);
  status_check(32'h0000_0021);
  rast_ready_percent = 100;
  wait_outputs();
  status_check(32'h0000_0001);

  u_port1.push(stimulus.marker(9'h034), 0);
  wait_ports_empty();
  status_check(32'h0000_0011);
  u_port0.push(stimulus.marker(9'h034), 0);
  wait_pass_end();
  wait_outputs();

  // CLEAR_BUSY, with OKAY answers during the clear
  quiet_clear();
  status_check(32'h0000_0001);

  fork registers_behind_other_slave(); join
  fork render_state_in_flight(); join
endtask

// Transfers whose address phase waits behind another slave's data phase, stretched by 1, 4
// and 7 cycles: each write and its read-back go behind one.
task automatic registers_behind_other_slave();
  int stretch [$] = '{1, 4, 7};

  foreach (stretch[i]) begin
    u_ahb.foreign_cycles = stretch[i];
    u_ahb.foreign_data = 32'hBAD0_0000 + 32'(stretch[i]);
    reg_write(REG_CLEAR_COLOR, 32'h1357_9BD0 + 32'(stretch[i]));
    u_ahb.foreign_cycles = stretch[i];
    reg_check(REG_CLEAR_COLOR);
  end
  if (u_ahb.foreign_errors != 0)
    fail($sformatf("HREADYOUT low or HRESP high at %0d edges while another slave held HREADY low", u_ahb.foreign_errors));
endtask

// RENDER STATE IN FLIGHT
// A render state is rewritten while both ports stream quads that use it, each on its own
// location. With the old state a quad writes its colors, with the new depth state it writes
// nothing. Old depth with the new color state would write red alone and is a mix.
localparam int RS_QUADS = 400;
localparam bit [23:0] RS_DEPTH = 24'h123456;

task automatic render_state_in_flight();
  quad_word_t words [$];
  bit [31:0]  clear_color;
  bit [23:0]  clear_depth;
  int         old_count;
  bit [23:0]  depth_min;
  bit [23:0]  depth_max;

  set_state(9, state_ds_word(1'b1, 3'd1, 1'b1, 1'b0, 3'd0, 3'd0, 3'd0, 3'd0, 8'hFF),
               state_cb_word(8'hFF, 1'b0, 3'd0, 3'd0, 3'd0, 3'd0, 4'hF));
  program_target(2'd0, 32'h0C00_0000, 32'h0000_1000);
  clear_color = model.color[0];
  clear_depth = model.depth[0];
  rast_ready_percent = 0;
  capture_beats = 1'b1;
  captured_beat.delete();

  render_state_quads(words);
  fork render_state_rewrite(); join
  push_markers(9'h035);
  wait_pass_end();
  while (model.expected_beat.size() > 0) @(posedge core_clk);
  capture_beats = 1'b0;

  judge_render_state(words, clear_color, old_count);
  check_untouched_pixels(words.size(), clear_color);

  // the tile-done message follows from the same outcome
  depth_min = old_count > 0 && RS_DEPTH < clear_depth ? RS_DEPTH : clear_depth;
  depth_max = old_count > 0 && RS_DEPTH > clear_depth ? RS_DEPTH : clear_depth;
  model.expected_message[model.expected_message.size() - 1] = {6'b0, 1'b0, 9'h035, depth_max, depth_min};
  rast_ready_percent = 100;
  wait_outputs();
endtask

// Fully covered quads with render state 9 at depth RS_DEPTH, one per location, alternating
// between the ports, row by row from (0, 0).
function automatic void render_state_quads(ref quad_word_t words [$]);
  for (int n = 0; n < RS_QUADS; n++) begin
    quad_word_t word;
    word = at_depth(stimulus.quad(5'(n % 32), 5'(n / 32), 16'hFFFF, 4'd9, 8'h00, 9'h035), RS_DEPTH);
    words.push_back(word);
    push_quad(n % 2, word);
  end
endfunction

// Once 40 of the quads are taken, state 9 turns to a depth test that never passes and a
// color mask of red alone. Some quads must still wait at the ports.
task automatic render_state_rewrite();
  int taken;

  taken = quads_taken;
  while (quads_taken < taken + 40) @(posedge core_clk);
  set_state(9, state_ds_word(1'b1, 3'd0, 1'b1, 1'b0, 3'd0, 3'd0, 3'd0, 3'd0, 8'hFF),
               state_cb_word(8'hFF, 1'b0, 3'd0, 3'd0, 3'd0, 3'd0, 4'h1));
  if (quads_taken >= taken + RS_QUADS) fail("the render-state writes came after every quad was taken");
endtask

// The color of pixel (x, y) in the captured beats of a 64-pixel wide tile.
function automatic bit [31:0] captured_pixel(int x, int y);
  bit [255:0] beat;
  beat = captured_beat[(64 * y + x) / 8];
  return beat[32 * (x % 8) +: 32];
endfunction

// How quad n came out at pixel p: 0 its own color (old state), 1 the clear color (new state),
// 2 anything else.
function automatic int pixel_outcome(int n, int p, quad_word_t word, bit [31:0] clear_color);
  bit [31:0] seen;
  bit [31:0] color;
  seen = captured_pixel(2 * (n % 32) + p % 2, 2 * (n / 32) + p / 2);
  color = word[32*p +: 32];
  if (seen == color) return 0;
  if (seen == clear_color) return 1;
  $display("render state in flight: quad %0d pixel %0d seen %08h, color %08h, clear %08h", n, p, seen,
           color, clear_color);
  return 2;
endfunction

// Each quad's four pixels show the old state or the new, never a mix, and both occur.
function automatic void judge_render_state(ref quad_word_t words [$], input bit [31:0] clear_color,
                                           output int old_count);
  int new_count;
  old_count = 0;
  new_count = 0;
  foreach (words[n]) begin
    int outcome [4];
    for (int p = 0; p < 4; p++) outcome[p] = pixel_outcome(n, p, words[n], clear_color);
    if (outcome[0] == 2 || outcome[0] != outcome[1] || outcome[0] != outcome[2] || outcome[0] != outcome[3])
      fail($sformatf("quad %0d at (%0d, %0d) mixed the old and new render state: pixel outcomes %0d %0d %0d %0d",
                     n, n % 32, n / 32, outcome[0], outcome[1], outcome[2], outcome[3]));
    if (outcome[0] == 0) old_count++;
    else new_count++;
  end
  $display("render state in flight: %0d quads with the old state, %0d with the new", old_count, new_count);
  if (old_count == 0 || new_count == 0) fail("the render-state write did not fall among the quads");
endfunction

// Every pixel outside the locations of the first quads, which no quad covers, keeps the clear color.
function automatic void check_untouched_pixels(int quads, bit [31:0] clear_color);
  for (int i = 0; i < 64 * 64; i++) begin
    int x;
    int y;
    x = i % 64;
    y = i / 64;
    if (32 * (y / 2) + x / 2 >= quads && captured_pixel(x, y) != clear_color)
      fail($sformatf("pixel (%0d, %0d) with no quad is not the clear color", x, y));
  end
endfunction

// RANDOM
task automatic test_random();
  watchdog_cycles = 22000;
  wait_ready();
  aw_ready_percent = 70;
  w_ready_percent = 80;
  b_delay_max = 3;
  rast_ready_percent = 60;

  for (int tile = 0; tile < 8; tile++) begin
    bit [15:0] states;
    program_states(0, 15);
    program_target(2'(random32()), random32(), random32());
    if (random_percent(60)) begin
      reg_write(REG_CLEAR_COLOR, random32());
      reg_write(REG_CLEAR_DEPTH_STENCIL, random32());
    end
    if (tile == 2 || tile == 6) quiet_clear();
    states = 16'(random32()) | 16'h0001;
    random_tile(120 + int'(random_below(120)), 9'(random32()), states, 25);
  end
  wait_outputs();
endtask

// VECTORS
// The stimulus and the expected outputs come from the Python model.
task automatic test_vectors();
  int beat_total;

  watchdog_cycles = 22000;
  use_model = 1'b0;
  $readmemh("tests/cases/vectors_stim.hex", vector_stimulus);
  $readmemh("tests/cases/vectors_axi.hex", vector_beats);
  $readmemh("tests/cases/vectors_rast.hex", vector_messages);
  wait_ready();

  beat_total = int'(vector_beats[0]);
  for (int i = 1; i <= beat_total; i++) begin
    if (i % 8 == 1) model.expected_address.push_back(vector_beats[i][287:256]);
    model.expected_beat.push_back(vector_beats[i][255:0]);
  end
  for (int i = 1; i <= int'(vector_messages[0]); i++) model.expected_message.push_back(vector_messages[i]);
  if (beat_total == 0 || vector_messages[0] == 0) fail("vector files missing or empty");

  for (int i = 0; i < 4096; i++) begin
    bit [7:0] op;
    op = vector_stimulus[i][599:592];
    if (op == 8'h01 || op == 8'h02) push_quad(op == 8'h01 ? 0 : 1, vector_stimulus[i][559:0], int'(vector_stimulus[i][575:560]));
    else if (op == 8'h10) begin
      wait_ports_empty();
      reg_write(vector_stimulus[i][43:32], vector_stimulus[i][31:0]);
    end else if (op == 8'h11) begin
      wait_ports_empty();
      quiet_clear();
    end else if (op == 8'h20) wait_pass_end();
    else break;
  end
  wait_outputs();
  model.tiles_resolved = int'(vector_messages[0]);
endtask

// START
initial begin
  wait (run_started);
  if (test_name == "workload") begin
    test_workload();
    run_finished = 1'b1;
  end
end

initial begin
  wait (run_started);
  if (test_name == "hazard") begin
    test_hazard();
    run_finished = 1'b1;
  end
end

initial begin
  wait (run_started);
  if (test_name == "markers") begin
    test_markers();
    run_finished = 1'b1;
  end
end

initial begin
  wait (run_started);
  if (test_name == "core_reset") begin
    test_core_reset();
    run_finished = 1'b1;
  end
end

initial begin
  wait (run_started);
  if (test_name == "fabric_reset") begin
    test_fabric_reset();
    run_finished = 1'b1;
  end
end

initial begin
  wait (run_started);
  if (test_name == "clear") begin
    test_clear();
    run_finished = 1'b1;
  end
end

initial begin
  wait (run_started);
  if (test_name == "rast_backpressure") begin
    test_rast_backpressure();
    run_finished = 1'b1;
  end
end

initial begin
  wait (run_started);
  if (test_name == "axi_backpressure") begin
    test_axi_backpressure();
    run_finished = 1'b1;
  end
end

initial begin
  wait (run_started);
  if (test_name == "registers") begin
    test_registers();
    run_finished = 1'b1;
  end
end

initial begin
  wait (run_started);
  if (test_name == "random") begin
    test_random();
    run_finished = 1'b1;
  end
end

initial begin
  wait (run_started);
  if (test_name == "vectors") begin
    test_vectors();
    run_finished = 1'b1;
  end
end
