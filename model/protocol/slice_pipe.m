-- SIZES AND LATENCIES
const
  ROWS: 2;                   -- 256 in the design
  BANKS: 2;                  -- pixels, four in the design
  FIFO_DEPTH: 2;             -- four in the design
  TRACKER: 8;
  TRACK_LIFE: 7;             -- an entry blocks reads up to edge R+7
  DEPTH_WRITE: 3;
  COLOR_WRITE: 7;
  BLEND_CYCLES: 4;
  QUAD_LIMIT: 4;
  PASS_READS: ROWS * 2;      -- one bank pair per cycle
  MAX_VERSION: QUAD_LIMIT + 1;

type
  row_t: 0..ROWS-1;
  bank_t: 0..BANKS-1;
  half_t: 0..1;
  kind_t: enum { COLOR, DEPTH };
  mask_t: array [bank_t] of boolean;
  version_t: 0..MAX_VERSION;
  blend_mode_t: enum { BLEND_2, BLEND_4 };
  pass_t: enum { NO_PASS, RESOLVE_PASS, CLEAR_PASS };

  work_t: record
    row: row_t;
    mask: mask_t;
    blend: boolean;
  end;

  -- One bank read, kept from its read edge until its color write.
  slot_t: record
    valid: boolean;
    row: row_t;
    mask: mask_t;
    blend: boolean;          -- holds the blend array
  end;

  track_t: record
    valid: boolean;
    row: row_t;
    mask: mask_t;
  end;

var
  blend_samples: blend_mode_t;
  phase: 0..1;               -- 0 when the next edge is a read edge

  -- INPUT FIFO AND CREDITS
  fifo: array [0..FIFO_DEPTH-1] of work_t;
  fifo_count: 0..FIFO_DEPTH;
  head_half: half_t;
  credits: 0..FIFO_DEPTH;
  credit_pulse: boolean;

  -- PIPELINE AND TRACKER, INDEXED BY EDGES SINCE THE READ
  pipe: array [0..COLOR_WRITE-1] of slot_t;
  tracker: array [0..TRACKER-1] of track_t;
  idle_q: boolean;

  -- BANK PASS
  pass: pass_t;
  pass_cycle: 0..PASS_READS;
  passes_left: 0..1;

  -- BANK CONTENTS AS VERSIONS
  version: array [row_t] of array [bank_t] of array [kind_t] of version_t;
  ordered: array [row_t] of array [bank_t] of version_t;   -- writes issued so far
  quads_left: 0..QUAD_LIMIT;

-- HELPERS
function in_half(b: bank_t; h: half_t): boolean;
begin
  return (b * 2) / BANKS = h;
end;

function any_bank(m: mask_t): boolean;
begin
  return exists b: bank_t do m[b] endexists;
end;

function head_has(b: bank_t): boolean;
begin
  if blend_samples = BLEND_2 & fifo[0].blend then
    return fifo[0].mask[b] & in_half(b, head_half);
  endif;
  return fifo[0].mask[b];
end;

function head_any(): boolean;
begin
  return exists b: bank_t do head_has(b) endexists;
end;

function hazard_at(a: 0..TRACKER-1): boolean;
begin
  return tracker[a].valid & tracker[a].row = fifo[0].row
    & exists b: bank_t do head_has(b) & tracker[a].mask[b] endexists;
end;

function head_hazard(): boolean;
begin
  return exists a: 0..TRACKER-1 do a < TRACK_LIFE & hazard_at(a) endexists;
end;

-- A blend-using read two edges back still holds the array for the next read edge.
function blend_busy(): boolean;
begin
  return pipe[1].valid & pipe[1].blend;
end;

function head_blocked(): boolean;
begin
  return head_hazard() | (fifo[0].blend & head_any() & blend_busy());
end;

function pipe_empty(): boolean;
begin
  return forall a: 0..COLOR_WRITE-1 do !pipe[a].valid endforall;
end;

function tracker_entries(): 0..TRACKER;
var n: 0..TRACKER;
begin
  n := 0;
  for a: 0..TRACKER-1 do
    if tracker[a].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- CLOCK EDGE
procedure clock_edge(push: boolean; push_work: work_t; start: pass_t);
var
  access: array [bank_t] of array [kind_t] of 0..4;
  new_slot: slot_t;
  m: mask_t;
  r: row_t;
  h: half_t;
  popped: boolean;
  was_idle: boolean;
begin
  was_idle := fifo_count = 0 & pipe_empty();
  for b: bank_t do
    for k: kind_t do
      access[b][k] := 0;
    endfor;
  endfor;
  new_slot.valid := false;
  popped := false;

  -- WRITE-BACK OF QUADS IN FLIGHT
  if pipe[DEPTH_WRITE-1].valid then
    for b: bank_t do
      if pipe[DEPTH_WRITE-1].mask[b] then
        version[pipe[DEPTH_WRITE-1].row][b][DEPTH] := version[pipe[DEPTH_WRITE-1].row][b][DEPTH] + 1;
        access[b][DEPTH] := access[b][DEPTH] + 1;
      endif;
    endfor;
  endif;
  if pipe[COLOR_WRITE-1].valid then
    for b: bank_t do
      if pipe[COLOR_WRITE-1].mask[b] then
        version[pipe[COLOR_WRITE-1].row][b][COLOR] := version[pipe[COLOR_WRITE-1].row][b][COLOR] + 1;
        access[b][COLOR] := access[b][COLOR] + 1;
      endif;
    endfor;
  endif;

  -- READ OF THE FIFO HEAD
  if phase = 0 & fifo_count > 0 & !head_blocked() then
    if pass != NO_PASS then
      error "quad read during a bank pass";
    endif;
    for b: bank_t do
      m[b] := head_has(b);
    endfor;
    r := fifo[0].row;
    for b: bank_t do
      if m[b] then
        for k: kind_t do
          if version[r][b][k] != ordered[r][b] then
            error "quad read a bank row before an earlier quad wrote it";
          endif;
          access[b][k] := access[b][k] + 1;
        endfor;
        ordered[r][b] := ordered[r][b] + 1;
      endif;
    endfor;
    new_slot.valid := true;
    new_slot.row := r;
    new_slot.mask := m;
    new_slot.blend := fifo[0].blend & any_bank(m);

    if blend_samples = BLEND_2 & fifo[0].blend & head_half = 0 then
      head_half := 1;
    else
      head_half := 0;
      for i: 0..FIFO_DEPTH-1 do
        if i + 1 < fifo_count then
          fifo[i] := fifo[i+1];
        else
          undefine fifo[i];
        endif;
      endfor;
      fifo_count := fifo_count - 1;
      popped := true;
    endif;
  endif;

  -- RESOLVE READ AND CLEAR, OR CLEAR ONLY
  if pass = RESOLVE_PASS then
    if pass_cycle < PASS_READS then
      r := pass_cycle / 2;
      h := pass_cycle % 2;
      for b: bank_t do
        if in_half(b, h) then
          for k: kind_t do
            if version[r][b][k] != ordered[r][b] then
              error "resolve read a bank row before a quad wrote it";
            endif;
            access[b][k] := access[b][k] + 1;
          endfor;
        endif;
      endfor;
    endif;
    if pass_cycle > 0 then
      r := (pass_cycle - 1) / 2;
      h := (pass_cycle - 1) % 2;
      for b: bank_t do
        if in_half(b, h) then
          for k: kind_t do
            version[r][b][k] := version[r][b][k] + 1;
            access[b][k] := access[b][k] + 1;
          endfor;
          ordered[r][b] := ordered[r][b] + 1;
        endif;
      endfor;
    endif;
    if pass_cycle = PASS_READS then
      pass := NO_PASS;
      pass_cycle := 0;
    else
      pass_cycle := pass_cycle + 1;
    endif;
  elsif pass = CLEAR_PASS then
    for b: bank_t do
      for k: kind_t do
        version[pass_cycle][b][k] := version[pass_cycle][b][k] + 1;
        access[b][k] := access[b][k] + 1;
      endfor;
      ordered[pass_cycle][b] := ordered[pass_cycle][b] + 1;
    endfor;
    if pass_cycle = ROWS - 1 then
      pass := NO_PASS;
      pass_cycle := 0;
    else
      pass_cycle := pass_cycle + 1;
    endif;
  endif;

  -- SINGLE-PORT BANKS
  for b: bank_t do
    for k: kind_t do
      if access[b][k] > 1 then
        error "two accesses to one bank at one edge";
      endif;
    endfor;
  endfor;

  -- ADVANCE PIPELINE AND TRACKER
  for a: 1..COLOR_WRITE-1 do
    pipe[COLOR_WRITE-a] := pipe[COLOR_WRITE-a-1];
  endfor;
  if new_slot.valid then
    pipe[0] := new_slot;
  else
    undefine pipe[0];
    pipe[0].valid := false;
  endif;

  for a: 1..TRACKER-1 do
    tracker[TRACKER-a] := tracker[TRACKER-a-1];
  endfor;
  if new_slot.valid then
    tracker[0].valid := true;
    tracker[0].row := new_slot.row;
    tracker[0].mask := new_slot.mask;
  else
    undefine tracker[0];
    tracker[0].valid := false;
  endif;

  -- BLEND ARRAY
  if (exists a: 1..BLEND_CYCLES do
        exists c: 1..BLEND_CYCLES do
          a < c & pipe[a].valid & pipe[a].blend & pipe[c].valid & pipe[c].blend
        endexists
      endexists) then
    error "two quads in the blend array in one cycle";
  endif;

  -- CREDITS AND PUSH
  if credit_pulse then
    credits := credits + 1;
  endif;
  credit_pulse := popped;
  if push then
    fifo[fifo_count] := push_work;
    fifo_count := fifo_count + 1;
    credits := credits - 1;
    quads_left := quads_left - 1;
  endif;

  -- PASS START
  if start != NO_PASS then
    pass := start;
    pass_cycle := 0;
    passes_left := 0;
  endif;

  idle_q := was_idle;
  phase := 1 - phase;
end;

-- START
ruleset mode: blend_mode_t do
  startstate "idle slice"
  begin
    blend_samples := mode;
    phase := 0;
    undefine fifo;
    fifo_count := 0;
    head_half := 0;
    credits := FIFO_DEPTH;
    credit_pulse := false;
    for a: 0..COLOR_WRITE-1 do
      undefine pipe[a];
      pipe[a].valid := false;
    endfor;
    for a: 0..TRACKER-1 do
      undefine tracker[a];
      tracker[a].valid := false;
    endfor;
    idle_q := true;
    pass := NO_PASS;
    pass_cycle := 0;
    passes_left := 1;
    for r: row_t do
      for b: bank_t do
        for k: kind_t do
          version[r][b][k] := 0;
        endfor;
        ordered[r][b] := 0;
      endfor;
    endfor;
    quads_left := QUAD_LIMIT;
  end;
endruleset;

-- EDGES
-- The pushed quad's coverage comes as two bits, one per pixel.
ruleset r: row_t; bits: 0..3; blend: boolean do
  rule "edge with a quad pushed"
    quads_left > 0 & credits > 0 & pass = NO_PASS
  ==>
  var work: work_t;
  begin
    work.row := r;
    for b: bank_t do
      work.mask[b] := (bits / (b + 1)) % 2 = 1;
    endfor;
    work.blend := blend;
    clock_edge(true, work, NO_PASS);
  end;
endruleset;

rule "edge"
  true
==>
var work: work_t;
begin
  undefine work;
  clock_edge(false, work, NO_PASS);
end;

ruleset kind: pass_t do
  rule "edge with a pass started"
    kind != NO_PASS & passes_left > 0 & pass = NO_PASS & idle_q
    & credits = FIFO_DEPTH & !credit_pulse
  ==>
  var work: work_t;
  begin
    undefine work;
    clock_edge(false, work, kind);
  end;
endruleset;

-- PROPERTIES
invariant "read edges are even"
  pipe[0].valid -> phase = 1;

invariant "at most four tracker entries valid"
  tracker_entries() <= 4;

liveness "every quad written back"
  quads_left = 0 & fifo_count = 0 & pipe_empty() & pass = NO_PASS;

-- COVERAGE
cover "head stalled by the tracker"
  phase = 0 & fifo_count > 0 & head_hazard();

cover "head stalled by the blend array"
  phase = 0 & fifo_count > 0 & fifo[0].blend & head_any() & blend_busy();

cover "head reads a bank row eight edges after the last read of it"
  phase = 0 & fifo_count > 0 & !head_blocked()
  & hazard_at(TRACKER-1);

cover "second half of a split blended quad"
  head_half = 1;

cover "FIFO full"
  fifo_count = FIFO_DEPTH;

cover "resolve pass after quad traffic"
  pass = RESOLVE_PASS & exists r: row_t do exists b: bank_t do ordered[r][b] > 1 endexists endexists;

cover "quad traffic after a pass"
  passes_left = 0 & pass = NO_PASS & !pipe_empty();
