const
  CREDITS: 2;
  TAGS: 3;

  -- 8 headers held and a limit of 7 in the front end, scaled so that the
  -- limit binds at two credits
  HEADER_WAIT: 1;
  HEADER_LIMIT: HEADER_WAIT - 1;
  LINK_DEPTH: 2;
  QUEUE_DEPTH: 2;
  WB_SLOTS: 1;
  RB_SLOTS: 1;
  EAST_DEPTH: 2;
  CQ_DEPTH: 4;

  -- memory that a reset may or may not have written
  UNKNOWN: 2;

  -- resets in a run, of either kind
  RESETS: 1;

  -- broken variants, 0 is the design
  -- 1 channel reset returns the credit words of its completion FIFO twice
  -- 2 channel reset drops the credit words of its completion FIFO
  -- 3 write-buffer slot taken when the line arrives, not at the FIFO write
  -- 4 link flush also frees read slots that wait for the controller
  -- 5 the scheduler lets a read pass an older write
  -- 6 the host ignores the header limit
  -- 7 the controller lets a read pass a write to its line
  -- 8 link flush keeps read slots whose data the link side has not sent
  -- 9 route takes any complete request, not only the oldest (HEADER_WAIT 2)
  -- 10 channel reset keeps the reads that the link side has not sent
  -- 11 the link repeats a write data slot
  -- 12 the completion FIFO repeats a write completion
  -- 13 the completion FIFO repeats a read-ready word
  -- 14 the completion FIFO repeats a credit release
  FAULT: 0;

type
  -- each channel serves one line, so lines collide inside a channel
  chan_t: scalarset(2);
  tag_t: scalarset(TAGS);
  value_t: 0..UNKNOWN;
  count_t: 0..2 * CREDITS;
  wb_t: 0..WB_SLOTS - 1;
  rb_t: 0..RB_SLOTS - 1;

  host_state_t: enum { IDLE, OWES_DATA, WAITING };

  -- at_channel and issued are kept for the checks only
  host_req_t: record
    state: host_state_t;
    write: boolean;
    line: chan_t;
    value: value_t;
    known: boolean;
    at_channel: boolean;
    issued: boolean;
  end;

  view_t: record
    known: boolean;
    value: value_t;
  end;

  link_kind_t: enum { HEADER, DATA };
  link_msg_t: record
    kind: link_kind_t;
    write: boolean;
    line: chan_t;
    tag: tag_t;
    value: value_t;
  end;
  link_q_t: record
    count: 0..LINK_DEPTH;
    msg: array [0..LINK_DEPTH - 1] of link_msg_t;
  end;

  rx_entry_t: record
    write: boolean;
    line: chan_t;
    tag: tag_t;
    complete: boolean;
    value: value_t;
    slot: wb_t;
  end;
  rx_q_t: record
    count: 0..HEADER_WAIT;
    entry: array [0..HEADER_WAIT - 1] of rx_entry_t;
  end;

  desc_t: record
    write: boolean;
    tag: tag_t;
    slot: wb_t;
  end;
  queue_t: record
    count: 0..QUEUE_DEPTH;
    entry: array [0..QUEUE_DEPTH - 1] of desc_t;
  end;

  burst_t: record
    tag: tag_t;
    slot: wb_t;
  end;
  burst_q_t: record
    count: 0..WB_SLOTS;
    entry: array [0..WB_SLOTS - 1] of burst_t;
  end;

  wb_line_t: record
    busy: boolean;
    value: value_t;
  end;

  rb_state_t: enum { RB_FREE, RB_WAIT, RB_FULL };
  rb_line_t: record
    state: rb_state_t;
    drop: boolean;
    tag: tag_t;
    value: value_t;
  end;

  east_t: record
    write: boolean;
    slot: rb_t;
    has_data: boolean;
    value: value_t;
  end;
  east_q_t: record
    count: 0..EAST_DEPTH;
    entry: array [0..EAST_DEPTH - 1] of east_t;
  end;

  cr_kind_t: enum { CR_CREDIT, CR_WDONE, CR_RREADY };
  cr_word_t: record
    kind: cr_kind_t;
    tag: tag_t;
    wslot: wb_t;
    rslot: rb_t;
  end;
  cr_q_t: record
    count: 0..CQ_DEPTH;
    entry: array [0..CQ_DEPTH - 1] of cr_word_t;
  end;

var
  -- host
  host_credits: count_t;
  host: array [tag_t] of host_req_t;
  older: array [tag_t] of array [tag_t] of boolean;
  view: array [chan_t] of view_t;

  -- link side of the front end
  link: link_q_t;
  rx: rx_q_t;
  wb: array [chan_t] of array [wb_t] of wb_line_t;
  outstanding: array [chan_t] of count_t;
  cq: array [chan_t] of cr_q_t;
  flush: array [chan_t] of boolean;

  -- channel side: descriptor FIFO and scheduler queue in arrival order
  queue: array [chan_t] of queue_t;
  burst: array [chan_t] of burst_q_t;
  rb: array [chan_t] of array [rb_t] of rb_line_t;

  -- controllers
  east: array [chan_t] of east_q_t;
  mem: array [chan_t] of value_t;

  resets: 0..RESETS;

-- host bookkeeping

procedure free_tag(t: tag_t);
begin
  host[t].state := IDLE;
  undefine host[t].write;
  undefine host[t].line;
  undefine host[t].value;
  undefine host[t].known;
  undefine host[t].at_channel;
  undefine host[t].issued;
  for u: tag_t do
    older[t][u] := false;
    older[u][t] := false;
  end;
end;

function live(t: tag_t): boolean;
begin
  return host[t].state != IDLE;
end;

function headers_after(w: tag_t): count_t;
var n: count_t;
begin
  n := 0;
  for u: tag_t do
    if older[w][u] then
      n := n + 1;
    endif;
  end;
  return n;
end;

function owed_first(t: tag_t): boolean;
begin
  return host[t].state = OWES_DATA
    & !exists u: tag_t do host[u].state = OWES_DATA & older[u][t] end;
end;

function header_allowed(): boolean;
begin
  if FAULT = 6 then
    return true;
  endif;
  return !exists w: tag_t do owed_first(w) & headers_after(w) >= HEADER_LIMIT end;
end;

procedure forget_line(c: chan_t);
begin
  view[c].known := false;
  undefine view[c].value;
  mem[c] := UNKNOWN;
  for t: tag_t do
    if live(t) then
      if host[t].line = c & !host[t].write then
        host[t].known := false;
        undefine host[t].value;
      endif;
    endif;
  end;
end;

function expects(t: tag_t; write: boolean): boolean;
begin
  return host[t].state = WAITING & host[t].write = write;
end;

procedure host_write_done(t: tag_t);
begin
  if !expects(t, true) then
    error "response matches no outstanding request";
  endif;
  free_tag(t);
end;

procedure host_read_data(t: tag_t; value: value_t);
begin
  if !expects(t, false) then
    error "response matches no outstanding request";
  endif;
  if host[t].known then
    assert value = host[t].value "read did not return the last older write";
  endif;
  free_tag(t);
end;

-- queues

procedure link_pop();
begin
  for i: 0..LINK_DEPTH - 1 do
    if i < LINK_DEPTH - 1 then
      link.msg[i] := link.msg[i + 1];
    endif;
  end;
  undefine link.msg[LINK_DEPTH - 1];
  link.count := link.count - 1;
end;

procedure rx_remove(k: 0..HEADER_WAIT - 1);
begin
  for i: 0..HEADER_WAIT - 1 do
    if i >= k & i < HEADER_WAIT - 1 then
      rx.entry[i] := rx.entry[i + 1];
    endif;
  end;
  undefine rx.entry[HEADER_WAIT - 1];
  rx.count := rx.count - 1;
end;

procedure queue_remove(c: chan_t; k: 0..QUEUE_DEPTH - 1);
begin
  for i: 0..QUEUE_DEPTH - 1 do
    if i >= k & i < QUEUE_DEPTH - 1 then
      queue[c].entry[i] := queue[c].entry[i + 1];
    endif;
  end;
  undefine queue[c].entry[QUEUE_DEPTH - 1];
  queue[c].count := queue[c].count - 1;
end;

procedure burst_pop(c: chan_t);
begin
  for i: 0..WB_SLOTS - 1 do
    if i < WB_SLOTS - 1 then
      burst[c].entry[i] := burst[c].entry[i + 1];
    endif;
  end;
  undefine burst[c].entry[WB_SLOTS - 1];
  burst[c].count := burst[c].count - 1;
end;

procedure east_remove(c: chan_t; k: 0..EAST_DEPTH - 1);
begin
  for i: 0..EAST_DEPTH - 1 do
    if i >= k & i < EAST_DEPTH - 1 then
      east[c].entry[i] := east[c].entry[i + 1];
    endif;
  end;
  undefine east[c].entry[EAST_DEPTH - 1];
  east[c].count := east[c].count - 1;
end;

procedure cq_push_credit(c: chan_t);
begin
  cq[c].entry[cq[c].count].kind := CR_CREDIT;
  cq[c].count := cq[c].count + 1;
end;

procedure cq_push_wdone(c: chan_t; t: tag_t; s: wb_t);
begin
  cq[c].entry[cq[c].count].kind := CR_WDONE;
  cq[c].entry[cq[c].count].tag := t;
  cq[c].entry[cq[c].count].wslot := s;
  cq[c].count := cq[c].count + 1;
end;

procedure cq_push_rready(c: chan_t; s: rb_t);
begin
  cq[c].entry[cq[c].count].kind := CR_RREADY;
  cq[c].entry[cq[c].count].rslot := s;
  cq[c].count := cq[c].count + 1;
end;

procedure cq_pop(c: chan_t);
begin
  for i: 0..CQ_DEPTH - 1 do
    if i < CQ_DEPTH - 1 then
      cq[c].entry[i] := cq[c].entry[i + 1];
    endif;
  end;
  undefine cq[c].entry[CQ_DEPTH - 1];
  cq[c].count := cq[c].count - 1;
end;

procedure cq_repeat_head(c: chan_t);
begin
  for i: 0..CQ_DEPTH - 1 do
    if CQ_DEPTH - 1 - i > 0 & CQ_DEPTH - 1 - i <= cq[c].count then
      cq[c].entry[CQ_DEPTH - 1 - i] := cq[c].entry[CQ_DEPTH - 2 - i];
    endif;
  end;
  cq[c].count := cq[c].count + 1;
end;

procedure clear_rb(c: chan_t; s: rb_t);
begin
  rb[c][s].state := RB_FREE;
  undefine rb[c][s].drop;
  undefine rb[c][s].tag;
  undefine rb[c][s].value;
end;

procedure clear_wb(c: chan_t; s: wb_t);
begin
  wb[c][s].busy := false;
  undefine wb[c][s].value;
end;

-- counts for the checks

function credit_words(c: chan_t): count_t;
var n: count_t;
begin
  n := 0;
  for i: 0..CQ_DEPTH - 1 do
    if i < cq[c].count then
      if cq[c].entry[i].kind = CR_CREDIT then
        n := n + 1;
      endif;
    endif;
  end;
  return n;
end;

function credits_in_flight(): 0..4 * CREDITS;
var n: 0..4 * CREDITS;
begin
  n := host_credits + rx.count;
  for i: 0..LINK_DEPTH - 1 do
    if i < link.count then
      if link.msg[i].kind = HEADER then
        n := n + 1;
      endif;
    endif;
  end;
  for c: chan_t do
    n := n + outstanding[c];
  end;
  return n;
end;

function wb_users(c: chan_t; s: wb_t): count_t;
var n: count_t;
begin
  n := 0;
  for i: 0..HEADER_WAIT - 1 do
    if i < rx.count then
      if rx.entry[i].write & rx.entry[i].line = c & !isundefined(rx.entry[i].slot) then
        if rx.entry[i].slot = s then
          n := n + 1;
        endif;
      endif;
    endif;
  end;
  for i: 0..QUEUE_DEPTH - 1 do
    if i < queue[c].count then
      if queue[c].entry[i].write & queue[c].entry[i].slot = s then
        n := n + 1;
      endif;
    endif;
  end;
  for i: 0..WB_SLOTS - 1 do
    if i < burst[c].count then
      if burst[c].entry[i].slot = s then
        n := n + 1;
      endif;
    endif;
  end;
  for i: 0..CQ_DEPTH - 1 do
    if i < cq[c].count then
      if cq[c].entry[i].kind = CR_WDONE & cq[c].entry[i].wslot = s then
        n := n + 1;
      endif;
    endif;
  end;
  return n;
end;

-- memory holds 0, and the host holds every credit

ruleset budget: 0..RESETS do
startstate "after reset"
  for t: tag_t do
    free_tag(t);
  end;
  for c: chan_t do
    view[c].known := true;
    view[c].value := 0;
    mem[c] := 0;
    outstanding[c] := 0;
    flush[c] := false;
    queue[c].count := 0;
    undefine queue[c].entry;
    burst[c].count := 0;
    undefine burst[c].entry;
    east[c].count := 0;
    undefine east[c].entry;
    cq[c].count := 0;
    undefine cq[c].entry;
    for s: wb_t do
      clear_wb(c, s);
    end;
    for s: rb_t do
      clear_rb(c, s);
    end;
  end;
  link.count := 0;
  undefine link.msg;
  rx.count := 0;
  undefine rx.entry;
  host_credits := CREDITS;
  resets := budget;
end;
end;

-- host

ruleset t: tag_t; c: chan_t do
  rule "host sends a read header"
    host[t].state = IDLE & host_credits > 0 & link.count < LINK_DEPTH & header_allowed()
  ==>
  begin
    host_credits := host_credits - 1;
    link.msg[link.count].kind := HEADER;
    link.msg[link.count].write := false;
    link.msg[link.count].line := c;
    link.msg[link.count].tag := t;
    link.count := link.count + 1;
    for u: tag_t do
      older[u][t] := live(u);
    end;
    host[t].state := WAITING;
    host[t].write := false;
    host[t].line := c;
    host[t].known := view[c].known;
    if view[c].known then
      host[t].value := view[c].value;
    endif;
    host[t].at_channel := false;
    host[t].issued := false;
  end;
end;

-- a write stores the complement of what the host expects, so that every
-- write changes its line
ruleset t: tag_t; c: chan_t do
  rule "host sends a write header"
    host[t].state = IDLE & host_credits > 0 & link.count < LINK_DEPTH & header_allowed()
  ==>
  begin
    host_credits := host_credits - 1;
    link.msg[link.count].kind := HEADER;
    link.msg[link.count].write := true;
    link.msg[link.count].line := c;
    link.msg[link.count].tag := t;
    link.count := link.count + 1;
    for u: tag_t do
      older[u][t] := live(u);
    end;
    host[t].state := OWES_DATA;
    host[t].write := true;
    host[t].line := c;
    if view[c].known then
      host[t].value := 1 - view[c].value;
    else
      host[t].value := 1;
    endif;
    host[t].known := true;
    host[t].at_channel := false;
    host[t].issued := false;
    view[c].known := true;
    view[c].value := host[t].value;
  end;
end;

ruleset t: tag_t do
  rule "host sends write data"
    owed_first(t) & link.count < LINK_DEPTH
  ==>
  begin
    link.msg[link.count].kind := DATA;
    link.msg[link.count].value := host[t].value;
    link.count := link.count + 1;
    host[t].state := WAITING;
  end;
end;

-- receive and route

rule "rx takes a header"
  link.count > 0 & rx.count < HEADER_WAIT & link.msg[0].kind = HEADER
==>
begin
  rx.entry[rx.count].write := link.msg[0].write;
  rx.entry[rx.count].line := link.msg[0].line;
  rx.entry[rx.count].tag := link.msg[0].tag;
  rx.entry[rx.count].complete := !link.msg[0].write;
  rx.count := rx.count + 1;
  link_pop();
end;

rule "rx takes write data"
  link.count > 0 & link.msg[0].kind = DATA
==>
var found: boolean;
var c: chan_t;
begin
  found := false;
  for i: 0..HEADER_WAIT - 1 do
    if !found & i < rx.count then
      if rx.entry[i].write & !rx.entry[i].complete then
        found := true;
        rx.entry[i].complete := true;
        rx.entry[i].value := link.msg[0].value;
        c := rx.entry[i].line;
        if FAULT = 3 then
          for s: wb_t do
            if isundefined(rx.entry[i].slot) & !wb[c][s].busy & !flush[c] then
              rx.entry[i].slot := s;
              wb[c][s].busy := true;
            endif;
          end;
        endif;
      endif;
    endif;
  end;
  if !found then
    error "write data with no write header waiting for it";
  endif;
  link_pop();
end;

function wb_free(c: chan_t): boolean;
begin
  return exists s: wb_t do !wb[c][s].busy end;
end;

function early_slot(k: 0..HEADER_WAIT - 1): boolean;
begin
  return FAULT = 3 & !isundefined(rx.entry[k].slot);
end;

ruleset c: chan_t; k: 0..HEADER_WAIT - 1 do
  rule "route writes the descriptor FIFO"
    k < rx.count & (k = 0 | FAULT = 9) & queue[c].count < QUEUE_DEPTH & !flush[c]
    & rx.entry[k].line = c & rx.entry[k].complete
    & (!rx.entry[k].write | wb_free(c) | early_slot(k))
  ==>
  var slot: wb_t;
  var t: tag_t;
  begin
    t := rx.entry[k].tag;
    for u: tag_t do
      if live(u) & u != t then
        if older[u][t] & host[u].line = c & !host[u].at_channel then
          error "request reached its channel FIFO ahead of an older header";
        endif;
      endif;
    end;
    queue[c].entry[queue[c].count].write := rx.entry[k].write;
    queue[c].entry[queue[c].count].tag := t;
    if rx.entry[k].write then
      if early_slot(k) then
        slot := rx.entry[k].slot;
      else
        for s: wb_t do
          if isundefined(slot) & !wb[c][s].busy then
            slot := s;
          endif;
        end;
      endif;
      wb[c][slot].busy := true;
      wb[c][slot].value := rx.entry[k].value;
      queue[c].entry[queue[c].count].slot := slot;
    endif;
    queue[c].count := queue[c].count + 1;
    outstanding[c] := outstanding[c] + 1;
    host[t].at_channel := true;
    rx_remove(k);
  end;
end;

-- partitions

function entry_ready(c: chan_t; k: 0..QUEUE_DEPTH - 1): boolean;
begin
  for j: 0..QUEUE_DEPTH - 1 do
    if j < k then
      if queue[c].entry[k].write then
        return false;
      endif;
      if queue[c].entry[j].write & FAULT != 5 then
        return false;
      endif;
    endif;
  end;
  return true;
end;

function rb_free(c: chan_t): boolean;
begin
  return exists s: rb_t do rb[c][s].state = RB_FREE end;
end;

ruleset c: chan_t; k: 0..QUEUE_DEPTH - 1 do
  rule "partition picks an entry"
    k < queue[c].count & !flush[c] & east[c].count < EAST_DEPTH & cq[c].count < CQ_DEPTH
    & entry_ready(c, k)
    & (queue[c].entry[k].write -> burst[c].count < WB_SLOTS)
    & (!queue[c].entry[k].write -> rb_free(c))
  ==>
  var slot: rb_t;
  var t: tag_t;
  begin
    t := queue[c].entry[k].tag;
    for u: tag_t do
      if live(u) & u != t then
        if older[u][t] & host[u].line = c & !host[u].issued & (host[u].write | host[t].write) then
          error "request passed an older request to its line";
        endif;
      endif;
    end;
    host[t].issued := true;
    east[c].entry[east[c].count].write := queue[c].entry[k].write;
    if queue[c].entry[k].write then
      east[c].entry[east[c].count].has_data := false;
      burst[c].entry[burst[c].count].tag := t;
      burst[c].entry[burst[c].count].slot := queue[c].entry[k].slot;
      burst[c].count := burst[c].count + 1;
    else
      for s: rb_t do
        if isundefined(slot) & rb[c][s].state = RB_FREE then
          slot := s;
        endif;
      end;
      rb[c][slot].state := RB_WAIT;
      rb[c][slot].drop := false;
      rb[c][slot].tag := t;
      east[c].entry[east[c].count].slot := slot;
    endif;
    east[c].count := east[c].count + 1;
    cq_push_credit(c);
    queue_remove(c, k);
  end;
end;

function first_write_without_data(c: chan_t): 0..EAST_DEPTH;
begin
  for i: 0..EAST_DEPTH - 1 do
    if i < east[c].count then
      if east[c].entry[i].write & !east[c].entry[i].has_data then
        return i;
      endif;
    endif;
  end;
  return EAST_DEPTH;
end;

ruleset c: chan_t do
  rule "partition streams write data"
    burst[c].count > 0 & (flush[c] | cq[c].count < CQ_DEPTH)
  ==>
  var i: 0..EAST_DEPTH;
  begin
    i := first_write_without_data(c);
    east[c].entry[i].has_data := true;
    east[c].entry[i].value := wb[c][burst[c].entry[0].slot].value;
    if flush[c] then
      undefine wb[c][burst[c].entry[0].slot].value;
    else
      cq_push_wdone(c, burst[c].entry[0].tag, burst[c].entry[0].slot);
    endif;
    burst_pop(c);
  end;

  rule "partition ends its flush"
    flush[c] & queue[c].count = 0 & burst[c].count = 0
  ==>
  begin
    flush[c] := false;
  end;
end;

-- controllers keep their order, and read data lands in the read buffer

ruleset c: chan_t do
  rule "controller executes a write"
    east[c].count > 0 & east[c].entry[0].write & east[c].entry[0].has_data
  ==>
  begin
    mem[c] := east[c].entry[0].value;
    east_remove(c, 0);
  end;
end;

ruleset c: chan_t; k: 0..EAST_DEPTH - 1 do
  rule "controller returns read data"
    k < east[c].count & !east[c].entry[k].write & cq[c].count < CQ_DEPTH
    & (k = 0 | (FAULT = 7 & east[c].entry[0].write))
  ==>
  var s: rb_t;
  begin
    s := east[c].entry[k].slot;
    if rb[c][s].state != RB_WAIT then
      error "read data for a read-buffer slot that is not waiting";
    endif;
    if rb[c][s].drop then
      clear_rb(c, s);
    else
      rb[c][s].state := RB_FULL;
      rb[c][s].value := mem[c];
      cq_push_rready(c, s);
    endif;
    east_remove(c, k);
  end;
end;

-- completions back to the host

ruleset c: chan_t do
  rule "link side takes a credit release"
    cq[c].count > 0 & cq[c].entry[0].kind = CR_CREDIT
  ==>
  begin
    if outstanding[c] = 0 then
      error "credit released with none outstanding";
    endif;
    outstanding[c] := outstanding[c] - 1;
    host_credits := host_credits + 1;
    cq_pop(c);
  end;

  rule "link side sends a write completion"
    cq[c].count > 0 & cq[c].entry[0].kind = CR_WDONE
  ==>
  var s: wb_t;
  begin
    s := cq[c].entry[0].wslot;
    clear_wb(c, s);
    host_write_done(cq[c].entry[0].tag);
    cq_pop(c);
  end;

  rule "link side sends read data"
    cq[c].count > 0 & cq[c].entry[0].kind = CR_RREADY
  ==>
  var s: rb_t;
  begin
    s := cq[c].entry[0].rslot;
    if rb[c][s].state != RB_FULL then
      error "read ready for a read-buffer slot without data";
    endif;
    host_read_data(rb[c][s].tag, rb[c][s].value);
    clear_rb(c, s);
    cq_pop(c);
  end;
end;

-- resets

rule "link reset"
  resets > 0
==>
begin
  resets := resets - 1;

  -- issued writes still reach memory, unissued ones are dropped
  for t: tag_t do
    if live(t) then
      if host[t].write & !host[t].issued then
        forget_line(host[t].line);
      endif;
    endif;
  end;
  for t: tag_t do
    free_tag(t);
  end;
  host_credits := CREDITS;
  link.count := 0;
  undefine link.msg;
  rx.count := 0;
  undefine rx.entry;

  for c: chan_t do
    cq[c].count := 0;
    undefine cq[c].entry;
    outstanding[c] := 0;
    flush[c] := true;

    -- flush: unissued entries go, bursts finish, issued reads are dropped
    queue[c].count := 0;
    undefine queue[c].entry;
    for s: wb_t do
      if wb_users(c, s) = 0 then
        clear_wb(c, s);
      else
        wb[c][s].busy := false;
      endif;
    end;
    for s: rb_t do
      if rb[c][s].state = RB_FULL & FAULT != 8 then
        clear_rb(c, s);
      endif;
      if rb[c][s].state = RB_WAIT then
        if FAULT = 4 then
          clear_rb(c, s);
        else
          rb[c][s].drop := true;
          undefine rb[c][s].tag;
        endif;
      endif;
    end;
  end;
end;

ruleset c: chan_t do
  rule "channel reset"
    resets > 0
  ==>
  var returned: count_t;
  var kept: 0..CQ_DEPTH;
  begin
    resets := resets - 1;
    for t: tag_t do
      if live(t) then
        if host[t].line = c & host[t].at_channel then
          free_tag(t);
        endif;
      endif;
    end;
    forget_line(c);

    returned := outstanding[c];
    if FAULT = 1 then
      returned := returned + credit_words(c);
    endif;
    if FAULT = 2 then
      returned := returned - credit_words(c);
    endif;
    host_credits := host_credits + returned;
    outstanding[c] := 0;

    queue[c].count := 0;
    undefine queue[c].entry;
    burst[c].count := 0;
    undefine burst[c].entry;
    east[c].count := 0;
    undefine east[c].entry;
    for s: wb_t do
      clear_wb(c, s);
    end;
    if FAULT = 10 then
      kept := 0;
      for i: 0..CQ_DEPTH - 1 do
        if i < cq[c].count then
          if cq[c].entry[i].kind = CR_RREADY then
            cq[c].entry[kept] := cq[c].entry[i];
            kept := kept + 1;
          endif;
        endif;
      end;
      for i: 0..CQ_DEPTH - 1 do
        if i >= kept then
          undefine cq[c].entry[i];
        endif;
      end;
      cq[c].count := kept;
      for s: rb_t do
        if rb[c][s].state != RB_FULL then
          clear_rb(c, s);
        endif;
      end;
    else
      cq[c].count := 0;
      undefine cq[c].entry;
      for s: rb_t do
        clear_rb(c, s);
      end;
    endif;
    flush[c] := false;
  end;
end;

-- transport faults of variants 11 to 14

procedure link_repeat_head();
begin
  for i: 0..LINK_DEPTH - 1 do
    if LINK_DEPTH - 1 - i > 0 & LINK_DEPTH - 1 - i <= link.count then
      link.msg[LINK_DEPTH - 1 - i] := link.msg[LINK_DEPTH - 2 - i];
    endif;
  end;
  link.count := link.count + 1;
end;

rule "the link repeats a data slot"
  FAULT = 11 & link.count > 0 & link.count < LINK_DEPTH & link.msg[0].kind = DATA
==>
begin
  link_repeat_head();
end;

ruleset c: chan_t do
  rule "the completion FIFO repeats a word"
    cq[c].count > 0 & cq[c].count < CQ_DEPTH
    & ((FAULT = 12 & cq[c].entry[0].kind = CR_WDONE)
       | (FAULT = 13 & cq[c].entry[0].kind = CR_RREADY)
       | (FAULT = 14 & cq[c].entry[0].kind = CR_CREDIT))
  ==>
  begin
    cq_repeat_head(c);
  end;
end;

-- checks

invariant "credits never above the limit"
  host_credits <= CREDITS;

invariant "credits never lost or made"
  credits_in_flight() = CREDITS;

function wb_owner_ok(c: chan_t; s: wb_t): boolean;
var n: count_t;
begin
  n := wb_users(c, s);
  return n = 0 | (n = 1 & (wb[c][s].busy | flush[c]));
end;

invariant "write-buffer slot has one owner"
  forall c: chan_t do
    forall s: wb_t do
      wb_owner_ok(c, s)
    end
  end;

liveness "every request answered and every credit home"
  host_credits = CREDITS & forall t: tag_t do host[t].state = IDLE end;

-- cases that the checks above must have seen

cover "header limit holds a header back"
  host_credits > 0 & exists t: tag_t do host[t].state = IDLE end
  & exists w: tag_t do owed_first(w) end;

cover "host out of credits with a tag free"
  host_credits = 0 & exists t: tag_t do host[t].state = IDLE end;

cover "write waits for a write-buffer slot"
  rx.count > 0 & exists c: chan_t do
    rx.entry[0].line = c & rx.entry[0].write & rx.entry[0].complete & !flush[c] & !wb_free(c)
  end;

cover "read waits behind a write to its line"
  exists c: chan_t do
    queue[c].count = 2 & queue[c].entry[0].write & !queue[c].entry[1].write
  end;

cover "read waits for a read slot"
  exists c: chan_t do
    queue[c].count > 0 & !queue[c].entry[0].write & !rb_free(c)
  end;

cover "read expects a written value"
  exists t: tag_t do
    host[t].state = WAITING & !host[t].write & host[t].known & host[t].value = 1
  end;

cover "reset finds credit releases in flight"
  resets > 0 & exists c: chan_t do credit_words(c) > 0 end;

cover "write burst finishes during a flush"
  exists c: chan_t do flush[c] & burst[c].count > 0 end;

cover "dropped read still at the controller after the flush"
  exists c: chan_t do
    !flush[c] & queue[c].count > 0 & exists s: rb_t do rb[c][s].state = RB_WAIT & rb[c][s].drop end
  end;
