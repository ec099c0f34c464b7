const
  ENTRIES: 3;

  -- SCHED_CTRL resets to 16
  STARVE_LIMIT: 2;

  -- broken variants, 0 is the design
  -- 1 the dependency search also sees the entry released in the same cycle
  -- 2 a new row-hit bit is taken from the registered open row
  -- 3 the row-hit path picks by slot index and without the ready mask
  -- 4 the pick takes row hits only
  -- 5 the starvation counter never forces a pick
  FAULT: 0;

type
  entry_t: scalarset(ENTRIES);
  line_t: scalarset(2);
  bank_t: scalarset(2);
  row_t: scalarset(2);

  entry_rec_t: record
    valid: boolean;
    write: boolean;
    line: line_t;
    bank: bank_t;
    row: row_t;
    wait: boolean;
    wait_on: entry_t;
    hit: boolean;
  end;

var
  entry: array [entry_t] of entry_rec_t;
  older: array [entry_t] of array [entry_t] of boolean;
  open_row: array [bank_t] of row_t;
  starve: 0..STARVE_LIMIT;

  -- output register and skid stage
  east_count: 0..2;

  -- picks of younger entries while the entry was ready, for the checks only
  passed: array [entry_t] of 0..ENTRIES * STARVE_LIMIT + 1;

  -- address map, fixed for the run
  line_bank: array [line_t] of bank_t;
  line_row: array [line_t] of row_t;

function ready(i: entry_t): boolean;
begin
  return entry[i].valid & !entry[i].wait;
end;

function candidate(i: entry_t; hits_only: boolean): boolean;
begin
  if !hits_only then
    return ready(i);
  endif;
  return ready(i) & entry[i].hit;
end;

function oldest_of(i: entry_t; hits_only: boolean): boolean;
begin
  return candidate(i, hits_only)
    & !exists j: entry_t do j != i & candidate(j, hits_only) & older[j][i] end;
end;

function conflicts(i: entry_t; write: boolean; line: line_t): boolean;
begin
  return entry[i].valid & entry[i].line = line & (entry[i].write | write);
end;

procedure clear_entry(i: entry_t);
begin
  entry[i].valid := false;
  undefine entry[i].write;
  undefine entry[i].line;
  undefine entry[i].bank;
  undefine entry[i].row;
  entry[i].wait := false;
  undefine entry[i].wait_on;
  entry[i].hit := false;
  passed[i] := 0;
  for j: entry_t do
    older[i][j] := false;
    older[j][i] := false;
  end;
end;

-- one clock: pick and release, then the insertion that the same edge writes

-- index_pick stands for the slot that an index-ordered encoder would take,
-- and is used by variant 3 only
procedure cycle(insert: boolean; var k: entry_t; write: boolean; var line: line_t;
                mc_req_ready: boolean; var index_pick: entry_t);
var picked: boolean;
var p: entry_t;
var oldest: entry_t;
var have_oldest: boolean;
var have_hit: boolean;
var found: boolean;
var youngest: entry_t;
var seen_row: row_t;
var seen_open: boolean;
var bank: bank_t;
var row: row_t;
begin
  -- pick
  picked := false;
  have_oldest := false;
  have_hit := false;
  if east_count < 2 then
    for i: entry_t do
      if oldest_of(i, false) then
        oldest := i;
        have_oldest := true;
      endif;
    end;
    for i: entry_t do
      if oldest_of(i, true) then
        p := i;
        have_hit := true;
      endif;
    end;
    if FAULT = 3 then
      have_hit := entry[index_pick].valid & entry[index_pick].hit;
      if have_hit then
        p := index_pick;
      endif;
    endif;
    if FAULT = 4 then
      have_oldest := false;
    endif;
    if have_oldest & ((starve = STARVE_LIMIT & FAULT != 5) | !have_hit) then
      p := oldest;
    endif;
    picked := have_hit | have_oldest;
  endif;

  if picked then
    for j: entry_t do
      if j != p & older[j][p] & conflicts(j, entry[p].write, entry[p].line) then
        error "a request passed an older request to its line";
      endif;
    end;
    if have_oldest & p = oldest then
      starve := 0;
    elsif starve < STARVE_LIMIT then
      starve := starve + 1;
    endif;
    for i: entry_t do
      if i != p & ready(i) & older[i][p] then
        passed[i] := passed[i] + 1;
      endif;
    end;
  endif;

  -- east port: output register and skid stage
  if east_count > 0 & mc_req_ready then
    east_count := east_count - 1;
  endif;
  if picked then
    east_count := east_count + 1;
  endif;

  -- new entry: dependency search and row hit, before the edge
  if insert then
    bank := line_bank[line];
    row := line_row[line];
    found := false;
    for j: entry_t do
      if conflicts(j, write, line) & (FAULT = 1 | !picked | j != p) then
        if !exists m: entry_t do
             m != j & conflicts(m, write, line) & (FAULT = 1 | !picked | m != p) & older[j][m]
           end then
          youngest := j;
          found := true;
        endif;
      endif;
    end;
    seen_open := !isundefined(open_row[bank]);
    if seen_open then
      seen_row := open_row[bank];
    endif;
    if FAULT != 2 & picked then
      if entry[p].bank = bank then
        seen_open := true;
        seen_row := entry[p].row;
      endif;
    endif;
  endif;

  -- edge: release strobe, bank table, row-hit update
  if picked then
    for i: entry_t do
      if entry[i].wait then
        if entry[i].wait_on = p then
          entry[i].wait := false;
          undefine entry[i].wait_on;
        endif;
      endif;
    end;
    open_row[entry[p].bank] := entry[p].row;
    for i: entry_t do
      if i != p & entry[i].valid then
        if entry[i].bank = entry[p].bank then
          entry[i].hit := entry[i].row = entry[p].row;
        endif;
      endif;
    end;
    clear_entry(p);
  endif;

  -- edge: write the new entry
  if insert then
    for j: entry_t do
      older[j][k] := entry[j].valid;
      older[k][j] := false;
    end;
    entry[k].valid := true;
    entry[k].write := write;
    entry[k].line := line;
    entry[k].bank := bank;
    entry[k].row := row;
    entry[k].wait := found;
    if found then
      entry[k].wait_on := youngest;
    endif;
    entry[k].hit := seen_open & seen_row = row;
  endif;
end;

-- reset: queue empty, every bank closed

ruleset l0: line_t; b0: bank_t; r0: row_t; b1: bank_t; r1: row_t do
startstate "after reset"
  for i: entry_t do
    clear_entry(i);
  end;
  undefine open_row;
  starve := 0;
  east_count := 0;
  for l: line_t do
    if l = l0 then
      line_bank[l] := b0;
      line_row[l] := r0;
    else
      line_bank[l] := b1;
      line_row[l] := r1;
    endif;
  end;
end;
end;

-- Each rule is one channel clock, with the new descriptor (if any), the free
-- entry that it is written to and mc_req_ready as its inputs. The pick sees
-- only registered state, so a stall reaches it through east_count.

ruleset mc_req_ready: boolean; h: entry_t do
  rule "cycle without a new descriptor"
    true
  ==>
  var k: entry_t;
  var l: line_t;
  var i: entry_t;
  begin
    i := h;
    cycle(false, k, false, l, mc_req_ready, i);
  end;
end;

ruleset mc_req_ready: boolean; k: entry_t; write: boolean; line: line_t; h: entry_t do
  rule "cycle with a new descriptor"
    !entry[k].valid & (FAULT = 3 | h = k)
  ==>
  var slot: entry_t;
  var l: line_t;
  var i: entry_t;
  begin
    slot := k;
    l := line;
    i := h;
    cycle(true, slot, write, l, mc_req_ready, i);
  end;
end;

-- checks

invariant "no lost wait"
  forall i: entry_t do
    entry[i].valid ->
      ((exists j: entry_t do j != i & older[j][i] & conflicts(j, entry[i].write, entry[i].line) end)
       -> entry[i].wait)
  end;

-- a ready entry outlives at most one starvation window per older entry
invariant "bypasses of a ready entry are bounded"
  forall i: entry_t do passed[i] <= ENTRIES * STARVE_LIMIT end;

liveness "every entry is released"
  forall i: entry_t do !entry[i].valid end;

-- cases that the checks above must have seen

cover "starvation limit reached"
  starve = STARVE_LIMIT;

cover "east port full with entries waiting"
  east_count = 2 & exists i: entry_t do entry[i].valid end;

cover "write waits on a read"
  exists i: entry_t do
    entry[i].valid & entry[i].write & entry[i].wait
    & entry[entry[i].wait_on].valid & !entry[entry[i].wait_on].write
  end;
