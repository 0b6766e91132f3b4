-- SIZES
const
  PORTS: 2;
  SLICES: 2;                 -- four in the design
  ROWS: 2;                   -- bank rows per slice, one AXI4 burst each
  TILES: 3;
  QUAD_TILES: 2;             -- later tiles carry markers only
  QUADS: 1;                  -- quads per port in a tile
  CREDITS: 2;                -- four in the design
  SKID: 2;
  PIPE: 1;                   -- quads between FIFO pop and color write
  QUEUE: 2;                  -- tile-done queue entries
  STAGING: 2;                -- bursts held by the staging macros
  BURSTS: (QUEUE + 1) * ROWS;

type
  port_t: 0..PORTS-1;
  slice_t: scalarset(SLICES);
  row_t: 0..ROWS-1;
  tile_t: 0..TILES-1;
  tile_count_t: 0..TILES;
  quad_t: 0..QUAD_TILES*PORTS*QUADS-1;
  credit_t: 0..CREDITS;
  value_t: 0..1;             -- clear register contents, as a version
  bounds_t: 0..TILES;        -- tile whose depths were reduced, TILES for clear value only

  item_kind_t: enum { QUAD, MARKER };
  item_t: record
    kind: item_kind_t;
    quad: quad_t;
    port: port_t;            -- port of a marker token
  end;

  quad_state_t: enum { WAITING, ACCEPTED, WRITTEN, RESOLVED, ERASED };
  pass_t: enum { NO_PASS, RESOLVE_PASS, CLEAR_PASS };
  clear_command_t: enum { CLEAR_IDLE, CLEAR_HELD, CLEAR_CLOSED };
  entry_state_t: enum { RESERVED, QUEUED };

  entry_t: record
    state: entry_state_t;
    tile: tile_t;
    responses: 0..ROWS;
    bounds: bounds_t;
  end;

const
  NO_DEPTH: TILES;

var
  -- PORTS
  port_tile: array [port_t] of tile_count_t;
  port_next: array [port_t] of 0..QUADS;
  port_buffer: array [port_t] of array [0..SKID-1] of item_t;
  port_count: array [port_t] of 0..SKID;
  port_sent: array [port_t] of array [slice_t] of boolean;
  port_ready: array [port_t] of boolean;
  marker_pending: array [port_t] of boolean;
  marker_tile: array [port_t] of tile_t;

  -- DISPATCH
  credits: array [slice_t] of credit_t;
  last_grant: array [slice_t] of port_t;

  -- SLICES
  fifo: array [slice_t] of array [0..CREDITS-1] of item_t;   -- arrived entries, then the bus
  fifo_count: array [slice_t] of credit_t;
  fifo_arrived: array [slice_t] of credit_t;
  pipe: array [slice_t] of array [0..PIPE-1] of quad_t;
  pipe_count: array [slice_t] of 0..PIPE;
  token: array [slice_t] of array [port_t] of boolean;

  -- BANKS
  stale: array [slice_t] of array [row_t] of boolean;
  stamp: array [slice_t] of array [row_t] of value_t;

  -- TILE CONTROLLER
  core_ready: boolean;
  pass: pass_t;
  pass_step: 0..ROWS;
  pass_tile: tile_t;
  pass_value: value_t;
  pass_bounds: bounds_t;
  clear_command: clear_command_t;
  clear_value: value_t;

  -- TILE-DONE QUEUE
  entry: array [0..QUEUE] of entry_t;      -- one spare entry to show an overflow
  entry_count: 0..QUEUE+1;

  -- STAGING AND AXI4
  burst: array [0..BURSTS-1] of tile_t;    -- sent bursts first, then staged ones
  burst_count: 0..BURSTS;
  burst_sent: 0..BURSTS;

  -- ENVIRONMENT AND CHECKS
  rast_next: tile_count_t;
  background: value_t;
  quad_state: array [quad_t] of quad_state_t;
  quad_slice: array [quad_t] of slice_t;
  quad_row: array [quad_t] of row_t;
  quad_in_bank: array [quad_t] of boolean;
  resets_left: 0..1;
  clears_left: 0..1;
  value_writes_left: 0..1;

-- HELPERS
function quad_tile(q: quad_t): tile_t;
begin
  return q / (PORTS * QUADS);
end;

function port_open(p: port_t): boolean;
begin
  return core_ready & !marker_pending[p] & clear_command != CLEAR_CLOSED & pass != CLEAR_PASS;
end;

function wants(p: port_t; s: slice_t): boolean;
begin
  if port_count[p] = 0 then
    return false;
  endif;
  if port_buffer[p][0].kind = QUAD then
    return quad_slice[port_buffer[p][0].quad] = s;
  endif;
  return !port_sent[p][s];
end;

-- Round robin: the other port keeps the slice while it also asks and the last grant went here.
function granted(p: port_t; s: slice_t): boolean;
begin
  return !wants(1 - p, s) | last_grant[s] != p;
end;

function slice_idle(s: slice_t): boolean;
begin
  return fifo_arrived[s] = 0 & pipe_count[s] = 0;
end;

function drained(s: slice_t): boolean;
begin
  return token[s][0] & token[s][1] & slice_idle(s);
end;

function queued_count(): 0..QUEUE+1;
var n: 0..QUEUE+1;
begin
  n := 0;
  for i: 0..QUEUE do
    if i < entry_count then
      if entry[i].state = QUEUED then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function staged(): 0..BURSTS;
begin
  return burst_count - burst_sent;
end;

procedure pop_port(p: port_t);
begin
  for i: 0..SKID-1 do
    if i + 1 < port_count[p] then
      port_buffer[p][i] := port_buffer[p][i+1];
    else
      undefine port_buffer[p][i];
    endif;
  endfor;
  port_count[p] := port_count[p] - 1;
end;

procedure pop_fifo(s: slice_t);
begin
  for i: 0..CREDITS-1 do
    if i + 1 < fifo_count[s] then
      fifo[s][i] := fifo[s][i+1];
    else
      undefine fifo[s][i];
    endif;
  endfor;
  fifo_count[s] := fifo_count[s] - 1;
  fifo_arrived[s] := fifo_arrived[s] - 1;

  -- The credit pulse and the slice's idle and drained levels cross the boundary with one
  -- latency, so the model returns the credit at the pop and reads the levels directly.
  credits[s] := credits[s] + 1;
end;

procedure check_no_traffic();
begin
  for s: slice_t do
    if !slice_idle(s) then
      error "bank pass request while the slice holds quads";
    endif;
  endfor;
end;

-- READ AND CLEAR ONE ROW
procedure read_row(r: row_t);
begin
  for s: slice_t do
    if stale[s][r] then
      error "row read before the clear that follows reset";
    endif;
    if stamp[s][r] != background then
      error "row holds a different clear value from the rest of the tile";
    endif;
  endfor;

  for q: quad_t do
    if quad_in_bank[q] then
      if quad_row[q] = r then
        if quad_tile(q) != pass_tile then
          error "row holds a quad of another tile";
        endif;
        if quad_state[q] != WRITTEN then
          error "quad read twice";
        endif;
        quad_state[q] := RESOLVED;
        pass_bounds := pass_tile;
      endif;
    endif;
  endfor;
end;

procedure clear_row(r: row_t);
begin
  for q: quad_t do
    if quad_in_bank[q] then
      if quad_row[q] = r then
        if quad_state[q] = WRITTEN then
          error "quad cleared before its tile read the row";
        endif;
        quad_in_bank[q] := false;
        undefine quad_slice[q];
        undefine quad_row[q];
      endif;
    endif;
  endfor;

  for s: slice_t do
    stale[s][r] := false;
    stamp[s][r] := pass_value;
  endfor;
end;

-- RESET STATE
procedure core_reset();
begin
  for p: port_t do
    port_tile[p] := rast_next;
    port_next[p] := 0;
    undefine port_buffer[p];
    port_count[p] := 0;
    for s: slice_t do
      port_sent[p][s] := false;
    endfor;
    port_ready[p] := false;
    marker_pending[p] := false;
    undefine marker_tile[p];
  endfor;

  for s: slice_t do
    credits[s] := CREDITS;
    last_grant[s] := 1;
    undefine fifo[s];
    fifo_count[s] := 0;
    fifo_arrived[s] := 0;
    undefine pipe[s];
    pipe_count[s] := 0;
    for p: port_t do
      token[s][p] := false;
    endfor;
    for r: row_t do
      stale[s][r] := true;
      undefine stamp[s][r];
    endfor;
  endfor;

  -- The automatic clear runs with the reset value of the clear registers.
  core_ready := false;
  clear_command := CLEAR_IDLE;
  clear_value := 0;
  pass := CLEAR_PASS;
  pass_step := 0;
  undefine pass_tile;
  pass_value := 0;
  undefine pass_bounds;

  undefine entry;
  entry_count := 0;
  undefine burst;
  burst_count := 0;
  burst_sent := 0;

  -- Senders restart at the first tile the rasterizer has not taken.
  undefine background;
  for q: quad_t do
    if quad_tile(q) >= rast_next then
      quad_state[q] := WAITING;
    endif;
    quad_in_bank[q] := false;
    undefine quad_slice[q];
    undefine quad_row[q];
  endfor;
end;

startstate "core reset released"
begin
  rast_next := 0;
  for q: quad_t do
    quad_state[q] := WAITING;
  endfor;
  core_reset();
  resets_left := 1;
  clears_left := 1;
  value_writes_left := 1;
end;

-- QUAD PORTS
-- The sender picks the slice. Rows alternate with tile and port, so every tile has a
-- quad in the last row, the row that is read before the ports reopen.
ruleset p: port_t; s: slice_t do
  rule "port accepts a quad"
    port_ready[p] & port_count[p] < SKID & port_tile[p] < QUAD_TILES & port_next[p] < QUADS
  ==>
  var q: quad_t;
  begin
    q := (port_tile[p] * PORTS + p) * QUADS + port_next[p];
    if quad_state[q] != WAITING then
      error "quad accepted twice";
    endif;
    quad_state[q] := ACCEPTED;
    quad_slice[q] := s;
    quad_row[q] := (port_tile[p] + p + port_next[p]) % ROWS;
    port_buffer[p][port_count[p]].kind := QUAD;
    port_buffer[p][port_count[p]].quad := q;
    port_count[p] := port_count[p] + 1;
    port_next[p] := port_next[p] + 1;
    port_ready[p] := port_open(p);
  end;
endruleset;

ruleset p: port_t do
  rule "port accepts an end-of-tile marker"
    port_ready[p] & port_count[p] < SKID & port_tile[p] < TILES
    & (port_next[p] = QUADS | port_tile[p] >= QUAD_TILES)
  ==>
  begin
    port_buffer[p][port_count[p]].kind := MARKER;
    port_count[p] := port_count[p] + 1;
    marker_pending[p] := true;
    marker_tile[p] := port_tile[p];
    port_tile[p] := port_tile[p] + 1;
    port_next[p] := 0;
    port_ready[p] := false;
  end;

  -- One cycle without a transfer lets the registered ready follow the gate.
  rule "port ready follows its gate"
    port_ready[p] != port_open(p)
  ==>
  begin
    port_ready[p] := port_open(p);
  end;
endruleset;

-- DISPATCH
ruleset p: port_t; s: slice_t do
  rule "dispatch sends to a slice"
    wants(p, s) & credits[s] > 0 & granted(p, s)
  ==>
  var all_sent: boolean;
  begin
    credits[s] := credits[s] - 1;
    last_grant[s] := p;
    if port_buffer[p][0].kind = QUAD then
      fifo[s][fifo_count[s]] := port_buffer[p][0];
      fifo_count[s] := fifo_count[s] + 1;
      pop_port(p);
    else
      fifo[s][fifo_count[s]].kind := MARKER;
      fifo[s][fifo_count[s]].port := p;
      fifo_count[s] := fifo_count[s] + 1;
      port_sent[p][s] := true;
      all_sent := true;
      for t: slice_t do
        all_sent := all_sent & port_sent[p][t];
      endfor;
      if all_sent then
        for t: slice_t do
          port_sent[p][t] := false;
        endfor;
        pop_port(p);
      endif;
    endif;
  end;
endruleset;

-- SLICES
ruleset s: slice_t do
  rule "bus entry reaches the FIFO"
    fifo_arrived[s] < fifo_count[s]
  ==>
  begin
    fifo_arrived[s] := fifo_arrived[s] + 1;
  end;

  rule "FIFO head is a marker token"
    fifo_arrived[s] > 0 & fifo[s][0].kind = MARKER
  ==>
  begin
    if token[s][fifo[s][0].port] then
      error "second marker token from one port before the resolve start";
    endif;
    token[s][fifo[s][0].port] := true;
    pop_fifo(s);
  end;

  rule "FIFO head quad enters the pipeline"
    fifo_arrived[s] > 0 & fifo[s][0].kind = QUAD & pipe_count[s] < PIPE
  ==>
  begin
    if pass != NO_PASS then
      error "quad issued to the banks during a bank pass";
    endif;
    pipe[s][pipe_count[s]] := fifo[s][0].quad;
    pipe_count[s] := pipe_count[s] + 1;
    pop_fifo(s);
  end;

  rule "color write of the oldest quad"
    pipe_count[s] > 0
  ==>
  var q: quad_t;
  begin
    q := pipe[s][0];
    if quad_in_bank[q] then
      error "quad written twice";
    endif;
    if quad_state[q] != ACCEPTED then
      error "bank write of a quad that was not in flight";
    endif;
    quad_state[q] := WRITTEN;
    quad_in_bank[q] := true;
    for i: 0..PIPE-1 do
      if i + 1 < pipe_count[s] then
        pipe[s][i] := pipe[s][i+1];
      else
        undefine pipe[s][i];
      endif;
    endfor;
    pipe_count[s] := pipe_count[s] - 1;
  end;
endruleset;

-- RESOLVE START
rule "resolve starts"
  core_ready & pass = NO_PASS & clear_command != CLEAR_CLOSED
  & forall s: slice_t do drained(s) endforall
  & entry_count < QUEUE
==>
begin
  -- Port 1's marker carries the same index, and the controller keeps port 0's.
  if marker_tile[0] != marker_tile[1] then
    error "markers of one tile carry different indices";
  endif;

  for s: slice_t do
    for p: port_t do
      token[s][p] := false;
    endfor;
  endfor;

  entry[entry_count].state := RESERVED;
  entry[entry_count].tile := marker_tile[0];
  entry[entry_count].responses := 0;
  undefine entry[entry_count].bounds;
  entry_count := entry_count + 1;

  pass := RESOLVE_PASS;
  pass_step := 0;
  pass_tile := marker_tile[0];
  pass_value := clear_value;
  pass_bounds := NO_DEPTH;
end;

-- RESOLVE READ AND CLEAR PASS
rule "resolve pass step"
  pass = RESOLVE_PASS & (pass_step < ROWS -> staged() < STAGING)
==>
begin
  check_no_traffic();

  if pass_step < ROWS then
    read_row(pass_step);
    burst[burst_count] := pass_tile;
    burst_count := burst_count + 1;
  endif;

  if pass_step = ROWS - 1 then
    for q: quad_t do
      if quad_tile(q) = pass_tile & quad_state[q] != RESOLVED & quad_state[q] != ERASED then
        error "quad of the tile missing from its resolve";
      endif;
    endfor;
    if entry[entry_count-1].tile != pass_tile then
      error "depth bounds stored in another tile's entry";
    endif;
    entry[entry_count-1].bounds := pass_bounds;
  endif;

  if pass_step > 0 then
    clear_row(pass_step - 1);
  endif;

  if pass_step = ROWS then
    for p: port_t do
      marker_pending[p] := false;
      undefine marker_tile[p];
    endfor;
    background := pass_value;
    pass := NO_PASS;
    pass_step := 0;
    undefine pass_tile;
    undefine pass_value;
    undefine pass_bounds;
  else
    pass_step := pass_step + 1;
  endif;
end;

-- CLEAR COMMAND AND CLEAR-ONLY PASS
-- A write between passes is latched whole by the next pass, so only writes during a
-- pass are offered.
rule "clear register written"
  core_ready & value_writes_left > 0 & pass != NO_PASS
==>
begin
  clear_value := 1 - clear_value;
  value_writes_left := 0;
end;

rule "clear command written"
  core_ready & clear_command = CLEAR_IDLE & clears_left > 0
==>
begin
  clear_command := CLEAR_HELD;
  clears_left := 0;
end;

rule "clear command closes the ports at a tile boundary"
  clear_command = CLEAR_HELD & !marker_pending[0] & !marker_pending[1]
==>
begin
  clear_command := CLEAR_CLOSED;
end;

-- The registered ready lets one more transfer in after the gate closes, so the pass
-- waits for both readys to be low before it looks at the buffers.
rule "clear pass starts"
  clear_command = CLEAR_CLOSED & pass = NO_PASS
  & !port_ready[0] & !port_ready[1]
  & port_count[0] = 0 & port_count[1] = 0
  & forall s: slice_t do credits[s] = CREDITS & slice_idle(s) endforall
==>
begin
  -- Quads accepted before the ports closed are erased by this pass.
  for q: quad_t do
    if quad_state[q] = ACCEPTED then
      error "clear pass starts with a quad in flight";
    endif;
    if quad_state[q] = WRITTEN then
      quad_state[q] := ERASED;
    endif;
  endfor;
  clear_command := CLEAR_IDLE;
  pass := CLEAR_PASS;
  pass_step := 0;
  pass_value := clear_value;
end;

rule "clear pass step"
  pass = CLEAR_PASS
==>
begin
  check_no_traffic();
  if pass_step < ROWS then
    clear_row(pass_step);
    pass_step := pass_step + 1;
  else
    background := pass_value;
    core_ready := true;
    pass := NO_PASS;
    pass_step := 0;
    undefine pass_value;
  endif;
end;

-- AXI4 WRITE SIDE
rule "staged burst sent on AXI4"
  burst_sent < burst_count
==>
begin
  burst_sent := burst_sent + 1;
end;

rule "B response"
  burst_sent > 0
==>
var owner: tile_t;
var found: boolean;
begin
  owner := burst[0];
  for i: 0..BURSTS-1 do
    if i + 1 < burst_count then
      burst[i] := burst[i+1];
    else
      undefine burst[i];
    endif;
  endfor;
  burst_count := burst_count - 1;
  burst_sent := burst_sent - 1;

  found := false;
  for i: 0..QUEUE do
    if !found & i < entry_count then
      if entry[i].state = RESERVED then
        found := true;
        if entry[i].tile != owner then
          error "B response counted to another tile";
        endif;
        entry[i].responses := entry[i].responses + 1;
        if entry[i].responses = ROWS then
          if queued_count() = QUEUE then
            error "tile-done lost, queue full";
          endif;
          entry[i].state := QUEUED;
          undefine entry[i].responses;
        endif;
      endif;
    endif;
  endfor;
  if !found then
    error "B response with no tile outstanding";
  endif;
end;

-- RASTERIZER
rule "rasterizer takes a tile-done"
  entry_count > 0 & entry[0].state = QUEUED
==>
var expected: bounds_t;
begin
  if entry[0].tile != rast_next then
    error "tile-done out of tile order";
  endif;

  expected := NO_DEPTH;
  for q: quad_t do
    if quad_tile(q) = entry[0].tile & quad_state[q] = RESOLVED then
      expected := entry[0].tile;
    endif;
  endfor;
  if entry[0].bounds != expected then
    error "tile-done carries another tile's depth bounds";
  endif;

  rast_next := rast_next + 1;
  for i: 0..QUEUE do
    if i + 1 < entry_count then
      entry[i] := entry[i+1];
    else
      undefine entry[i];
    endif;
  endfor;
  entry_count := entry_count - 1;
end;

-- CORE RESET
rule "core reset"
  resets_left > 0
==>
begin
  core_reset();
  resets_left := 0;
end;

rule "every tile reported"
  rast_next = TILES
==>
begin
end;

-- PROPERTIES
invariant "credits conserved"
  forall s: slice_t do credits[s] + fifo_count[s] = CREDITS endforall;

invariant "port closed while its marker is pending"
  forall p: port_t do marker_pending[p] -> !port_open(p) endforall;

invariant "no quad lost when every tile is reported"
  rast_next = TILES -> forall q: quad_t do quad_state[q] = RESOLVED | quad_state[q] = ERASED endforall;

liveness "every tile can still be reported"
  rast_next = TILES;

-- COVERAGE
cover "both ports ask for one slice"
  exists s: slice_t do wants(0, s) & wants(1, s) & credits[s] > 0 endexists;

cover "a slice out of credits"
  exists s: slice_t do credits[s] = 0 endexists;

cover "tile-done queue full"
  queued_count() = QUEUE;

cover "drained tile held by the reservation rule"
  core_ready & pass = NO_PASS & clear_command != CLEAR_CLOSED & entry_count = QUEUE
  & forall s: slice_t do drained(s) endforall;

cover "bursts of two tiles outstanding"
  burst_count > 1 & burst[0] != burst[burst_count-1];

cover "clear value written during a resolve pass"
  pass = RESOLVE_PASS & clear_value != pass_value;

cover "marker pending through a commanded clear"
  clear_command = CLEAR_CLOSED & (marker_pending[0] | marker_pending[1]);

cover "commanded clear erases a written quad"
  pass = CLEAR_PASS & exists q: quad_t do quad_state[q] = ERASED & quad_in_bank[q] endexists;

cover "core reset after a tile was reported"
  resets_left = 0 & !core_ready & rast_next > 0;
