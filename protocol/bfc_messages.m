-- Blueberry-FC message model: the resolver's transit set and the banks
--
-- Every operation is one message that the banks execute atomically in
-- crossbar order and answer in the same order. Three flows share one
-- bucket of one way in each table, so they collide on every step of the
-- insert and the walk. Busy and a missing write buffer slot are free
-- choices of the bank while records still arrive.

const
  FLOWS: 3;
  QUEUE: 1;
  CARRIED: QUEUE;
  PIPE: 3;
  FIFO: 2;
  LIMIT: 2;
  KICKS: 2;
  RECORDS: 5;
  QUIET_BOUND: 24;
  BROKEN_RULE2: false;

type
  flow_t: 0..FLOWS-1;
  slot_t: 0..QUEUE;
  queue_t: 0..QUEUE-1;
  table_t: 0..1;
  count_t: 0..RECORDS;
  pipe_t: 0..PIPE-1;
  depth_t: 0..PIPE;
  fill_t: 0..FIFO;
  kick_t: 0..KICKS;
  op_t: enum {LOOKUP, INSERT, SWAP, EVICT};
  status_t: enum {MISS, HIT, UNMERGED, RESTART, NOGRANT,
                  INSERTED, FULL, BUSY, SWAPPED, EVICTED, EMPTY};
  phase_t: enum {IDLE, DRAIN, EVICTING, DONE};

  way_r: record
    valid: boolean;
    flow: flow_t;
    count: count_t;
  end;

  -- transit slot QUEUE is the walk's carried entry
  transit_r: record
    used: boolean;
    flow: flow_t;
    count: count_t;
    inflight: boolean;
    gone: boolean;
    tried: 0..2;
    kicks: kick_t;
    target: table_t;
    leaving: boolean;
  end;

  message_r: record
    op: op_t;
    done: boolean;
    flow: flow_t;
    slot: slot_t;
    table: table_t;
    grant: boolean;
    status: array [table_t] of status_t;
    count: count_t;
    pflow: flow_t;
    pkts: count_t;
  end;

var
  bank: array [table_t] of way_r;
  transit: array [slot_t] of transit_r;
  pipe: array [pipe_t] of message_r;
  depth: depth_t;
  executed: depth_t;
  fifo: fill_t;
  reserved: fill_t;
  phase: phase_t;
  flushed: boolean;
  evict_next: 0..2;
  sent_total: count_t;
  sent: array [flow_t] of count_t;
  exported: array [flow_t] of count_t;
  dropped: array [flow_t] of count_t;
  last: array [flow_t] of count_t;
  quiet_steps: 0..QUIET_BOUND+1;

-- helpers

function quiet(): boolean;
begin
  return sent_total = RECORDS;
end;

function flushing(): boolean;
begin
  return phase = DRAIN | phase = EVICTING;
end;

function transit_busy(): boolean;
begin
  return exists s: slot_t do transit[s].used end;
end;

function lookup_in_flight(f: flow_t): boolean;
begin
  if BROKEN_RULE2 then
    return false;
  endif;
  return exists p: pipe_t do
    p < depth & pipe[p].op = LOOKUP & pipe[p].flow = f
  end;
end;

function export_room(): boolean;
begin
  return fifo + reserved < FIFO;
end;

function free_queue_slot(): boolean;
begin
  return exists q: queue_t do !transit[q].used end;
end;

procedure step();
begin
  if quiet() & transit_busy() & quiet_steps <= QUIET_BOUND then
    quiet_steps := quiet_steps + 1;
  endif;
end;

procedure clear_slot(s: slot_t);
begin
  transit[s].used := false;
  undefine transit[s].flow;
  undefine transit[s].count;
  transit[s].inflight := false;
  transit[s].gone := false;
  transit[s].tried := 0;
  transit[s].kicks := 0;
  undefine transit[s].target;
  transit[s].leaving := false;
end;

procedure clear_way(t: table_t);
begin
  bank[t].valid := false;
  undefine bank[t].flow;
  undefine bank[t].count;
end;

procedure push(m: message_r);
begin
  pipe[depth] := m;
  depth := depth + 1;
end;

procedure pop();
begin
  for p: pipe_t do
    if p < PIPE-1 then
      pipe[p] := pipe[p+1];
    endif;
  endfor;
  undefine pipe[PIPE-1];
  depth := depth - 1;
  executed := executed - 1;
end;

procedure to_fifo(f: flow_t; n: count_t);
begin
  assert fifo < FIFO "export FIFO overflow";
  fifo := fifo + 1;
  exported[f] := exported[f] + n;
end;

-- an unmerged record is dropped when only reserved space is left
procedure export_record(f: flow_t);
begin
  if export_room() then
    to_fifo(f, 1);
  else
    dropped[f] := dropped[f] + 1;
  endif;
end;

procedure report(f: flow_t; n: count_t; fresh: boolean);
begin
  if fresh then
    assert n = 1 "a new life does not start at one packet";
  else
    assert n = last[f] + 1 "result count out of order";
  endif;
  last[f] := n;
end;

function find_transit(f: flow_t): depth_t;
begin
  for s: slot_t do
    if transit[s].used & transit[s].flow = f & !transit[s].gone then
      return s;
    endif;
  endfor;
  return PIPE;
end;

-- records

ruleset f: flow_t do
  rule "record"
    sent_total < RECORDS & depth < PIPE
  ==>
  var m: message_r;
  begin
    undefine m;
    m.op := LOOKUP;
    m.done := false;
    m.flow := f;
    m.grant := export_room();
    if m.grant then
      reserved := reserved + 1;
    endif;
    m.pflow := f;
    m.pkts := 1;
    push(m);
    sent[f] := sent[f] + 1;
    sent_total := sent_total + 1;
  end;
endruleset;

-- resolver operations

ruleset q: queue_t do
  rule "insert queue entry"
    transit[q].used & !transit[q].inflight & transit[q].tried < 2
    & !flushing() & depth < PIPE & !lookup_in_flight(transit[q].flow)
  ==>
  var m: message_r;
  begin
    undefine m;
    m.op := INSERT;
    m.done := false;
    m.flow := transit[q].flow;
    m.slot := q;
    m.table := transit[q].tried;
    m.count := transit[q].count;
    push(m);
    transit[q].inflight := true;
    step();
  end;

  rule "walk start"
    transit[q].used & !transit[q].inflight & transit[q].tried = 2
    & !transit[CARRIED].used & !flushing() & depth < PIPE
    & !lookup_in_flight(transit[q].flow)
  ==>
  var m: message_r;
  begin
    undefine m;
    m.op := SWAP;
    m.done := false;
    m.flow := transit[q].flow;
    m.slot := q;
    m.table := 0;
    m.count := transit[q].count;
    push(m);
    transit[q].inflight := true;
    step();
  end;
endruleset;

rule "walk kick"
  transit[CARRIED].used & !transit[CARRIED].inflight & !transit[CARRIED].leaving
  & !flushing() & depth < PIPE & !lookup_in_flight(transit[CARRIED].flow)
==>
var m: message_r;
begin
  undefine m;
  m.op := SWAP;
  m.done := false;
  m.flow := transit[CARRIED].flow;
  m.slot := CARRIED;
  m.table := transit[CARRIED].target;
  m.count := transit[CARRIED].count;
  push(m);
  transit[CARRIED].inflight := true;
  step();
end;

-- the 16-cycle hold of rule 4, as a free choice while rule 2 blocks the entry
rule "walk hold exit"
  transit[CARRIED].used & !transit[CARRIED].inflight & !transit[CARRIED].leaving
  & lookup_in_flight(transit[CARRIED].flow)
==>
begin
  if free_queue_slot() then
    for q: queue_t do
      if !transit[q].used & transit[CARRIED].used then
        transit[q] := transit[CARRIED];
        transit[q].tried := 0;
        transit[q].kicks := 0;
        undefine transit[q].target;
        clear_slot(CARRIED);
      endif;
    endfor;
  else
    transit[CARRIED].leaving := true;
  endif;
  step();
end;

rule "walk end export"
  transit[CARRIED].used & transit[CARRIED].leaving & !transit[CARRIED].inflight
  & export_room()
==>
begin
  to_fifo(transit[CARRIED].flow, transit[CARRIED].count);
  clear_slot(CARRIED);
  step();
end;

-- flush

rule "flush start"
  phase = IDLE & !flushed
==>
begin
  phase := DRAIN;
  flushed := true;
  step();
end;

ruleset s: slot_t do
  rule "flush transit export"
    flushing() & transit[s].used & !transit[s].inflight & export_room()
  ==>
  begin
    to_fifo(transit[s].flow, transit[s].count);
    clear_slot(s);
    step();
  end;
endruleset;

rule "flush evict phase"
  phase = DRAIN & !transit_busy()
  & !(exists p: pipe_t do p < depth & pipe[p].op != LOOKUP end)
==>
begin
  phase := EVICTING;
  step();
end;

rule "flush evict"
  phase = EVICTING & evict_next < 2 & depth < PIPE & export_room()
==>
var m: message_r;
begin
  undefine m;
  m.op := EVICT;
  m.done := false;
  m.table := evict_next;
  push(m);
  reserved := reserved + 1;
  evict_next := evict_next + 1;
  step();
end;

rule "flush end"
  phase = EVICTING & evict_next = 2
  & !(exists p: pipe_t do p < depth & pipe[p].op = EVICT end)
==>
begin
  assert !transit_busy() "transit set not empty after a flush";
  assert !bank[0].valid & !bank[1].valid "table not empty after a flush";
  phase := DONE;
  step();
end;

-- collector

rule "collector takes"
  fifo > 0
==>
begin
  fifo := fifo - 1;
  step();
end;

-- banks execute the oldest unexecuted message

ruleset busy_choice: boolean do
ruleset slot_choice: boolean do
  rule "bank executes"
    executed < depth
    & (!busy_choice | (!quiet() & (pipe[executed].op = INSERT | pipe[executed].op = SWAP)))
    & (!slot_choice | (!quiet() & pipe[executed].op = LOOKUP))
  ==>
  var hit: boolean;
  begin
    alias m: pipe[executed] do
    switch m.op
    case LOOKUP:
      hit := false;
      for t: table_t do
        if bank[t].valid & bank[t].flow = m.flow then
          assert !hit "a flow in both tables";
          hit := true;
          if slot_choice then
            m.status[t] := UNMERGED;
          elsif bank[t].count < LIMIT then
            bank[t].count := bank[t].count + 1;
            m.status[t] := HIT;
            m.count := bank[t].count;
            m.pkts := 0;
          elsif m.grant then
            m.status[t] := RESTART;
            m.pkts := bank[t].count;
            bank[t].count := 1;
          else
            m.status[t] := NOGRANT;
          endif;
        else
          m.status[t] := MISS;
        endif;
      endfor;
    case INSERT:
      if busy_choice then
        m.status[m.table] := BUSY;
      elsif bank[m.table].valid then
        m.status[m.table] := FULL;
      else
        bank[m.table].valid := true;
        bank[m.table].flow := m.flow;
        bank[m.table].count := m.count;
        transit[m.slot].gone := true;
        m.status[m.table] := INSERTED;
      endif;
    case SWAP:
      if busy_choice then
        m.status[m.table] := BUSY;
      elsif !bank[m.table].valid then
        bank[m.table].valid := true;
        bank[m.table].flow := m.flow;
        bank[m.table].count := m.count;
        transit[m.slot].gone := true;
        m.status[m.table] := INSERTED;
      else
        m.pflow := bank[m.table].flow;
        m.pkts := bank[m.table].count;
        bank[m.table].flow := m.flow;
        bank[m.table].count := m.count;
        transit[m.slot].gone := true;
        m.status[m.table] := SWAPPED;
      endif;
    case EVICT:
      if bank[m.table].valid then
        m.pflow := bank[m.table].flow;
        m.pkts := bank[m.table].count;
        clear_way(m.table);
        m.status[m.table] := EVICTED;
      else
        m.status[m.table] := EMPTY;
      endif;
    endswitch;
    m.done := true;
    endalias;
    executed := executed + 1;
    step();
  end;
endruleset;
endruleset;

-- resolver decision on the oldest response

rule "resolver decides"
  executed > 0
==>
var s: depth_t;
var t: table_t;
var f: flow_t;
var hits: 0..2;
begin
  alias m: pipe[0] do
  switch m.op
  case LOOKUP:
    f := m.flow;
    hits := 0;
    for x: table_t do
      if m.status[x] != MISS then
        hits := hits + 1;
        t := x;
      endif;
    endfor;
    s := find_transit(f);
    if hits > 0 then
      assert hits = 1 "lookup answered in both tables";
      if s != PIPE then
        error "table answer for a flow that is in transit";
      endif;
      switch m.status[t]
      case HIT:
        report(f, m.count, false);
      case RESTART:
        to_fifo(f, m.pkts);
        report(f, 1, true);
      case UNMERGED, NOGRANT:
        export_record(f);
      else
        error "lookup status the resolver does not expect";
      endswitch;
    elsif s != PIPE then
      if transit[s].count < LIMIT then
        transit[s].count := transit[s].count + 1;
        report(f, transit[s].count, false);
      elsif m.grant then
        to_fifo(f, transit[s].count);
        transit[s].count := 1;
        report(f, 1, true);
      else
        export_record(f);
      endif;
    elsif !flushing() & free_queue_slot() then
      for q: queue_t do
        if !transit[q].used & s = PIPE then
          transit[q].used := true;
          transit[q].flow := f;
          transit[q].count := 1;
          transit[q].tried := 0;
          s := q;
        endif;
      endfor;
      report(f, 1, true);
    else
      export_record(f);
    endif;
    if m.grant then
      reserved := reserved - 1;
    endif;
  case INSERT, SWAP:
    alias e: transit[m.slot] do
    if !e.used | !e.inflight | e.flow != m.flow then
      error "operation answer for a transit slot that does not hold its entry";
    endif;
    e.inflight := false;
    switch m.status[m.table]
    case INSERTED:
      assert e.gone "inserted, but the bank holds no copy";
      clear_slot(m.slot);
    case SWAPPED:
      assert e.gone "swapped, but the bank holds no copy";
      assert m.op = SWAP "swapped answer to an INSERT";
      if m.slot != CARRIED then
        assert !transit[CARRIED].used "a second walk started";
        clear_slot(m.slot);
        transit[CARRIED].kicks := 1;
      else
        transit[CARRIED].kicks := transit[CARRIED].kicks + 1;
      endif;
      transit[CARRIED].used := true;
      transit[CARRIED].flow := m.pflow;
      transit[CARRIED].count := m.pkts;
      transit[CARRIED].inflight := false;
      transit[CARRIED].gone := false;
      transit[CARRIED].tried := 0;
      transit[CARRIED].target := 1 - m.table;
      transit[CARRIED].leaving := transit[CARRIED].kicks = KICKS | flushing();
    case FULL:
      assert !e.gone "full, but the entry left";
      assert m.op = INSERT "full answer to a SWAP";
      e.tried := e.tried + 1;
    case BUSY:
      assert !e.gone "busy, but the entry left";
    else
      error "operation status the resolver does not expect";
    endswitch;
    endalias;
  case EVICT:
    assert phase = EVICTING "eviction outside a flush";
    reserved := reserved - 1;
    if m.status[m.table] = EVICTED then
      to_fifo(m.pflow, m.pkts);
    elsif m.status[m.table] != EMPTY then
      error "eviction status the resolver does not expect";
    endif;
  endswitch;
  endalias;
  pop();
  step();
end;

-- quiescence after the last record, so that rumur's stuck check sees only real deadlocks

rule "quiescent"
  quiet() & depth = 0 & !transit_busy() & fifo = 0 & !flushing()
==>
begin
end;

startstate
begin
  for t: table_t do
    clear_way(t);
  endfor;
  for s: slot_t do
    clear_slot(s);
  endfor;
  undefine pipe;
  depth := 0;
  executed := 0;
  fifo := 0;
  reserved := 0;
  phase := IDLE;
  flushed := false;
  evict_next := 0;
  sent_total := 0;
  for f: flow_t do
    sent[f] := 0;
    exported[f] := 0;
    dropped[f] := 0;
    last[f] := 0;
  endfor;
  quiet_steps := 0;
end;

-- properties

function held(f: flow_t): count_t;
var n: 0..4*RECORDS;
begin
  n := 0;
  for t: table_t do
    if bank[t].valid & bank[t].flow = f then
      n := n + bank[t].count;
    endif;
  endfor;
  for s: slot_t do
    if transit[s].used & transit[s].flow = f & !transit[s].gone then
      n := n + transit[s].count;
    endif;
  endfor;
  for p: pipe_t do
    if p < depth & !isundefined(pipe[p].pkts) & pipe[p].pflow = f then
      n := n + pipe[p].pkts;
    endif;
  endfor;
  return n;
end;

function live_copies(f: flow_t): 0..8;
var n: 0..8;
begin
  n := 0;
  for t: table_t do
    if bank[t].valid & bank[t].flow = f then
      n := n + 1;
    endif;
  endfor;
  for s: slot_t do
    if transit[s].used & transit[s].flow = f & !transit[s].gone then
      n := n + 1;
    endif;
  endfor;
  for p: pipe_t do
    if p < depth & pipe[p].op = SWAP & pipe[p].done
       & pipe[p].status[pipe[p].table] = SWAPPED & pipe[p].pflow = f then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

invariant "ownership: one live copy of each flow"
  forall f: flow_t do live_copies(f) <= 1 end;

invariant "data: held, exported and dropped packets equal records sent"
  forall f: flow_t do held(f) + exported[f] + dropped[f] = sent[f] end;

invariant "liveness: the transit set drains once records stop"
  quiet_steps <= QUIET_BOUND;

cover "walk exports after the last kick"
  transit[CARRIED].used & transit[CARRIED].leaving & transit[CARRIED].kicks = KICKS;

cover "carried entry held by a lookup of its flow"
  transit[CARRIED].used & !transit[CARRIED].inflight & exists p: pipe_t do
    p < depth & pipe[p].op = LOOKUP & pipe[p].flow = transit[CARRIED].flow end;

cover "restart in table"
  exists p: pipe_t do p < depth & pipe[p].done & pipe[p].op = LOOKUP
    & (pipe[p].status[0] = RESTART | pipe[p].status[1] = RESTART) end;

cover "busy answer"
  exists p: pipe_t do p < depth & pipe[p].done & pipe[p].op != LOOKUP
    & pipe[p].status[pipe[p].table] = BUSY end;

cover "swap victim exported during a flush"
  flushing() & transit[CARRIED].used & transit[CARRIED].leaving & transit[CARRIED].kicks < KICKS;

cover "flush ended with records still arriving"
  phase = DONE & sent_total < RECORDS;

cover "record dropped at a full export FIFO"
  exists f: flow_t do dropped[f] > 0 end;
