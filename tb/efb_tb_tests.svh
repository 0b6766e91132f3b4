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

  watchdog_cycles = 12000;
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

  $display("hazard: distinct rows %0.3f, same-row pairs %0.3f, disjoint same-row pairs %0.3f quads per cycle",
           distinct_rate, pair_rate, disjoint_rate);
  if (distinct_rate < 0.48) fail($sformatf("one slice took %0.3f quads per cycle on distinct rows, not 0.5", distinct_rate));
  if (pair_rate < 0.19) fail($sformatf("same-row pairs ran at %0.3f quads per cycle, not 0.2", pair_rate));
  if (disjoint_rate < 0.48) fail($sformatf("disjoint same-row pairs ran at %0.3f quads per cycle, not 0.5", disjoint_rate));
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
endtask

// CORE RESET
task automatic test_core_reset();
  bit [31:0] data;
  int        taken;
  bit        write_done;

  watchdog_cycles = 22000;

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
endtask

// CLEAR
task automatic test_clear();
  bit [31:0] status;
  int        taken;

  watchdog_cycles = 22000;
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
endtask

// RASTERIZER BACK-PRESSURE
task automatic test_rast_backpressure();
  int taken;

  watchdog_cycles = 16000;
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

  watchdog_cycles = 16000;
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
endtask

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
