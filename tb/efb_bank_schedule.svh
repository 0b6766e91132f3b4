// BANK SCHEDULE
// A bank may be enabled only for what the tile memory's schedule uses:
//  - a quad read at a read edge, both banks of each covered pixel at the quad's row;
//  - its write-back, depth/stencil three edges and color seven edges after the read;
//  - a resolve read, one pair at one row in all four slices;
//  - a clear, the pair of the last resolve read, or a whole row in a clear-only pass.
// The accesses come from the bank model's record and are judged at the falling edge after
// the edge that captured them.
localparam int SCHEDULE_SLOTS  = 8;
localparam int SCHEDULE_SETTLE = 4;
localparam int COLOR_BANK      = 0;
localparam int DEPTH_BANK      = 1;

int  bank_slice [32];
int  bank_kind  [32];
int  bank_pixel [32];
bit  banks_placed = 1'b0;
bit  banks_known = 1'b0;

// accesses of the last eight edges, by slot = cycle mod 8
bit       schedule_valid   [SCHEDULE_SLOTS];
bit       schedule_read    [SCHEDULE_SLOTS][4][2][4];
bit       schedule_write   [SCHEDULE_SLOTS][4][2][4];
bit [7:0] schedule_row     [SCHEDULE_SLOTS][4][2][4];
bit       schedule_resolve [SCHEDULE_SLOTS][4][4];

bit       resolve_open [4];   // a resolve read whose clear has not come yet
bit [7:0] resolve_row  [4];
bit       resolve_pair [4];
bit       read_phase_known;
bit       read_phase;
int       settled_edges = 0;
int       quad_reads_checked = 0;
int       write_backs_checked = 0;
int       resolve_reads_checked = 0;
int       clears_checked = 0;

function automatic string bank_name(int slice, int kind, int pixel);
  if (kind == COLOR_BANK) return $sformatf("slice %0d color bank %0d", slice, pixel);
  return $sformatf("slice %0d depth/stencil bank %0d", slice, pixel);
endfunction

function automatic int digit_after(string path, string key);
  for (int i = path.len() - key.len() - 1; i >= 0; i--) begin
    if (path.substr(i, i + key.len() - 1) == key) begin
      byte digit;
      digit = path[i + key.len()];
      return digit >= "0" && digit <= "9" ? int'(digit - "0") : -1;
    end
  end
  return -1;
endfunction

function automatic bit path_has(string path, string key);
  for (int i = 0; i + key.len() <= path.len(); i++) begin
    if (path.substr(i, i + key.len() - 1) == key) return 1'b1;
  end
  return 1'b0;
endfunction

// Instance paths are read from the RTL names, which synthesis and flattening keep inside
// the macro instance names.
function automatic void place_banks();
  bit taken [4][2][4];
  int count;
  banks_placed = 1'b1;
  count = fakeram_256x128_access::instance_path.size();
  if (count != 32) begin
    fail($sformatf("bank schedule: %0d bank macros found, 32 expected", count));
    return;
  end
  foreach (taken[s, k, p]) taken[s][k][p] = 1'b0;
  for (int i = 0; i < 32; i++) begin
    string path;
    int    kind;
    path = fakeram_256x128_access::instance_path[i];
    kind = path_has(path, "u_color_bank") ? COLOR_BANK : path_has(path, "u_depth_bank") ? DEPTH_BANK : -1;
    bank_slice[i] = digit_after(path, "u_slice");
    bank_pixel[i] = digit_after(path, "u_lane");
    bank_kind[i] = kind;
    if (kind < 0 || !(bank_slice[i] inside {[0:3]}) || !(bank_pixel[i] inside {[0:3]})
        || taken[bank_slice[i]][kind][bank_pixel[i]]) begin
      fail($sformatf("bank schedule: cannot place the bank macro %s", path));
      return;
    end
    taken[bank_slice[i]][kind][bank_pixel[i]] = 1'b1;
  end
  banks_known = 1'b1;
endfunction

// A quad read takes both banks of each covered pixel at the same row.
function automatic bit pixel_read(int slot, int slice, int pixel, bit [7:0] row);
  return schedule_read[slot][slice][COLOR_BANK][pixel] && schedule_read[slot][slice][DEPTH_BANK][pixel]
      && schedule_row[slot][slice][COLOR_BANK][pixel] == row && schedule_row[slot][slice][DEPTH_BANK][pixel] == row;
endfunction

function automatic bit bank_written(int slot, int slice, int kind, int pixel, bit [7:0] row);
  return schedule_write[slot][slice][kind][pixel] && schedule_row[slot][slice][kind][pixel] == row;
endfunction

// The same row of the given banks in all four slices, read or written.
function automatic bit all_slices(int slot, bit write, int first_pixel, int last_pixel, bit [7:0] row);
  for (int s = 0; s < 4; s++) begin
    for (int k = 0; k < 2; k++) begin
      for (int p = first_pixel; p <= last_pixel; p++) begin
        if (write && !bank_written(slot, s, k, p, row)) return 1'b0;
        if (!write && !(schedule_read[slot][s][k][p] && schedule_row[slot][s][k][p] == row)) return 1'b0;
      end
    end
  end
  return 1'b1;
endfunction

function automatic bit pair_read(int slot, int pair);
  for (int s = 0; s < 4; s++) begin
    for (int k = 0; k < 2; k++) begin
      if (schedule_read[slot][s][k][2*pair] || schedule_read[slot][s][k][2*pair + 1]) return 1'b1;
    end
  end
  return 1'b0;
endfunction

function automatic void check_schedule(int slot, longint at_cycle);
  bit       cleared [4][2][4];
  bit [7:0] row;
  int       back3;
  int       back4;
  int       back7;
  int       back1;
  back1 = (slot + SCHEDULE_SLOTS - 1) % SCHEDULE_SLOTS;
  back3 = (slot + SCHEDULE_SLOTS - 3) % SCHEDULE_SLOTS;
  back4 = (slot + SCHEDULE_SLOTS - 4) % SCHEDULE_SLOTS;
  back7 = (slot + SCHEDULE_SLOTS - 7) % SCHEDULE_SLOTS;
  foreach (cleared[s, k, p]) cleared[s][k][p] = 1'b0;

  // CLEARS
  // A clear-only pass writes one whole row of every slice, a resolve pass the pair that it
  // read last.
  row = schedule_row[slot][0][COLOR_BANK][0];
  if (schedule_write[slot][0][COLOR_BANK][0] && all_slices(slot, 1'b1, 0, 3, row)) begin
    foreach (cleared[s, k, p]) cleared[s][k][p] = 1'b1;
    clears_checked++;
  end else begin
    for (int h = 0; h < 2; h++) begin
      row = schedule_row[slot][0][COLOR_BANK][2*h];
      if (schedule_write[slot][0][COLOR_BANK][2*h] && all_slices(slot, 1'b1, 2*h, 2*h + 1, row)) begin
        clears_checked++;
        for (int s = 0; s < 4; s++) begin
          if (!resolve_open[s] || resolve_row[s] != row || resolve_pair[s] != h)
            fail($sformatf("bank schedule: slice %0d pair %0d cleared at row %0d at cycle %0d, but the resolve read it has not been made",
                           s, h, row, at_cycle));
          resolve_open[s] = 1'b0;
          for (int k = 0; k < 2; k++) begin
            cleared[s][k][2*h] = 1'b1;
            cleared[s][k][2*h + 1] = 1'b1;
          end
        end
      end
    end
  end

  // WRITE-BACKS
  // Depth/stencil three edges after the quad read, color seven.
  for (int s = 0; s < 4; s++) begin
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 2; k++) begin
        if (schedule_write[slot][s][k][p] && !cleared[s][k][p]) begin
          bit [7:0] written_row;
          bit       matched;
          written_row = schedule_row[slot][s][k][p];
          if (k == DEPTH_BANK)
            matched = !schedule_valid[back3] || pixel_read(back3, s, p, written_row);
          else
            matched = (!schedule_valid[back7] || pixel_read(back7, s, p, written_row))
                   && (!schedule_valid[back4] || bank_written(back4, s, DEPTH_BANK, p, written_row));
          if (!matched)
            fail($sformatf("bank schedule: %s enabled at cycle %0d outside its schedule, a write of row %0d that is neither a clear nor the write-back of a quad read %0d cycles before",
                           bank_name(s, k, p), at_cycle, written_row, k == DEPTH_BANK ? 3 : 7));
          else if (read_phase_known && at_cycle % 2 == read_phase)
            fail($sformatf("bank schedule: %s written back at cycle %0d, a read edge", bank_name(s, k, p), at_cycle));
          else write_backs_checked++;
        end
      end
    end
  end

  // READS
  // Both banks of a pixel always read together at one row.
  for (int s = 0; s < 4; s++) begin
    for (int p = 0; p < 4; p++) begin
      schedule_resolve[slot][s][p] = 1'b0;
      for (int k = 0; k < 2; k++) begin
        if (schedule_read[slot][s][k][p] && !pixel_read(slot, s, p, schedule_row[slot][s][k][p]))
          fail($sformatf("bank schedule: %s enabled at cycle %0d outside its schedule, a read of row %0d without the other bank of pixel %0d",
                         bank_name(s, k, p), at_cycle, schedule_row[slot][s][k][p], p));
      end
    end
  end

  // A resolve read takes one pair at one row in all four slices, and no bank of the other
  // pair. Four quads that read just that can pass for one, which then only misses the
  // checks of quad reads.
  for (int h = 0; h < 2; h++) begin
    row = schedule_row[slot][0][COLOR_BANK][2*h];
    if (schedule_read[slot][0][COLOR_BANK][2*h] && all_slices(slot, 1'b0, 2*h, 2*h + 1, row)
        && !pair_read(slot, 1 - h)) begin
      resolve_reads_checked++;
      for (int s = 0; s < 4; s++) begin
        resolve_open[s] = 1'b1;
        resolve_row[s] = row;
        resolve_pair[s] = 1'(h);
        schedule_resolve[slot][s][2*h] = 1'b1;
        schedule_resolve[slot][s][2*h + 1] = 1'b1;
      end
    end
  end

  // Quad reads fall on the edges of one phase.
  for (int s = 0; s < 4; s++) begin
    for (int p = 0; p < 4; p++) begin
      if (schedule_read[slot][s][COLOR_BANK][p] && !schedule_resolve[slot][s][p]) begin
        if (!read_phase_known) begin
          read_phase_known = 1'b1;
          read_phase = 1'(at_cycle % 2);
        end else if (at_cycle % 2 != read_phase)
          fail($sformatf("bank schedule: %s enabled at cycle %0d outside its schedule, a quad read on a write edge",
                         bank_name(s, COLOR_BANK, p), at_cycle));
      end
    end
  end

  // QUAD READS THREE EDGES BACK
  // A quad read is followed by its depth/stencil write-back, or, while the quad waits at
  // the head of the FIFO, by the same read at the next read edge.
  if (schedule_valid[back3]) begin
    for (int s = 0; s < 4; s++) begin
      for (int p = 0; p < 4; p++) begin
        bit [7:0] read_row;
        read_row = schedule_row[back3][s][COLOR_BANK][p];
        if (pixel_read(back3, s, p, read_row) && !schedule_resolve[back3][s][p]
            && !bank_written(slot, s, DEPTH_BANK, p, read_row) && !pixel_read(back1, s, p, read_row))
          fail($sformatf("bank schedule: %s enabled at cycle %0d outside its schedule, a read of row %0d that is neither written back at cycle %0d nor repeated at cycle %0d",
                         bank_name(s, COLOR_BANK, p), at_cycle - 3, read_row, at_cycle, at_cycle - 1));
        else if (pixel_read(back3, s, p, read_row) && !schedule_resolve[back3][s][p])
          quad_reads_checked++;
      end
    end
  end
endfunction

always @(negedge core_clk) begin
  int slot;
  if (!banks_placed) place_banks();
  slot = int'(cycle % SCHEDULE_SLOTS);
  for (int s = 0; s < 4; s++) begin
    for (int k = 0; k < 2; k++) begin
      for (int p = 0; p < 4; p++) begin
        schedule_read[slot][s][k][p] = 1'b0;
        schedule_write[slot][s][k][p] = 1'b0;
      end
    end
  end
  for (int i = 0; i < fakeram_256x128_access::enabled.size(); i++) begin
    if (fakeram_256x128_access::enabled[i] && banks_known) begin
      bit write;
      write = fakeram_256x128_access::written[i];
      schedule_read[slot][bank_slice[i]][bank_kind[i]][bank_pixel[i]] = !write;
      schedule_write[slot][bank_slice[i]][bank_kind[i]][bank_pixel[i]] = write;
      schedule_row[slot][bank_slice[i]][bank_kind[i]][bank_pixel[i]] = fakeram_256x128_access::address[i];
    end
    fakeram_256x128_access::enabled[i] = 1'b0;
  end

  // The slices enter and leave reset one edge after the top, and the top two edges after the
  // pin, so accesses prepared before a short reset can still come after its release. The
  // first edges after a release are therefore not judged.
  schedule_valid[slot] = 1'b0;
  if (!core_rst_n) begin
    settled_edges = 0;
    read_phase_known = 1'b0;
    foreach (resolve_open[s]) resolve_open[s] = 1'b0;
    foreach (schedule_valid[n]) schedule_valid[n] = 1'b0;
  end else if (settled_edges < SCHEDULE_SETTLE) begin
    settled_edges++;
  end else if (banks_known) begin
    schedule_valid[slot] = 1'b1;
    check_schedule(slot, cycle);
  end
end

// Every run starts with the automatic clear, so a run without a clear saw no bank record.
function automatic void report_schedule();
  $display("bank schedule: %0d pixel quad reads, %0d bank write-backs, %0d resolve reads and %0d clears checked",
           quad_reads_checked, write_backs_checked, resolve_reads_checked, clears_checked);
  if (clears_checked == 0) fail("bank schedule: no clear seen in the bank record");
endfunction
