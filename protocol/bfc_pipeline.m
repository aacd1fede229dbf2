-- Blueberry-FC pipeline model: one bank, the crossbar and the resolver, cycle by cycle
--
-- One rule is one clock edge. Registers x (crossbar), i (bank input),
-- s (SRAM clocked), r (read register), c (compare and forward), m (merge
-- and response) and q (response crossbar) hold one operation each, and
-- the resolver decides on q. Every flow hashes to the one bucket.

const
  FLOWS: 2;
  WAYS: 1;
  SLOTS: 1;
  LIMIT: 2;
  RECORDS: 4;
  EVICTS: 1;
  QUIET_BOUND: 30;
  -- 0 is the planned bank, 1 drops forwarding from the merge stage,
  -- 2 frees a drained slot at once
  FAULT: 0;

type
  flow_t: 0..FLOWS-1;
  way_t: 0..WAYS-1;
  slot_t: 0..SLOTS-1;
  count_t: 0..RECORDS;
  kind_t: enum {NOP, LOOKUP, INSERT, SWAP, EVICT};
  status_t: enum {MISS, HIT, UNMERGED, RESTART, NOGRANT,
                  INSERTED, FULL, BUSY, SWAPPED, EVICTED, EMPTY};
  slot_state_t: enum {FREE, DIRTY, RETIRING};

  entry_r: record
    flow: flow_t;
    count: count_t;
  end;

  op_r: record
    kind: kind_t;
    flow: flow_t;
    count: count_t;
    grant: boolean;
    busy: boolean;
    hit: boolean;
    way: way_t;
    base: entry_r;
    status: status_t;
    wrote: boolean;
    pflow: flow_t;
    pkts: count_t;
  end;

  buffer_r: record
    state: slot_state_t;
    way: way_t;
    data: entry_r;
  end;

  transit_r: record
    used: boolean;
    flow: flow_t;
    count: count_t;
    inflight: boolean;
    gone: boolean;
    tried: 0..1;
  end;

var
  x, i, s, r, c, m, q: op_r;
  snap: array [way_t] of entry_r;
  sram: array [way_t] of entry_r;
  valid: array [way_t] of boolean;
  buffer: array [slot_t] of buffer_r;
  queue: transit_r;
  sent_total: count_t;
  evicts: 0..EVICTS;
  sent: array [flow_t] of count_t;
  exported: array [flow_t] of count_t;
  last: array [flow_t] of count_t;
  quiet_steps: 0..QUIET_BOUND+1;

-- helpers

function reads(o: op_r): boolean;
begin
  return o.kind != NOP & !o.busy;
end;

function takes_slot(o: op_r): boolean;
begin
  return o.kind = LOOKUP | ((o.kind = INSERT | o.kind = SWAP) & !o.busy);
end;

function lookup_of(o: op_r; f: flow_t): boolean;
begin
  return o.kind = LOOKUP & o.flow = f;
end;

-- rule 2: the seven registers between the crossbar and the resolver's compare
function lookup_in_flight(f: flow_t): boolean;
begin
  return lookup_of(x, f) | lookup_of(i, f) | lookup_of(s, f) | lookup_of(r, f)
       | lookup_of(c, f) | lookup_of(m, f) | lookup_of(q, f);
end;

procedure nop(var o: op_r);
begin
  undefine o;
  o.kind := NOP;
  o.busy := false;
  o.wrote := false;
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

procedure export(f: flow_t; n: count_t);
begin
  exported[f] := exported[f] + n;
end;

-- resolver decision on the response crossbar register

procedure resolve(o: op_r);
begin
  switch o.kind
  case NOP:
  case LOOKUP:
    if o.status != MISS & queue.used & queue.flow = o.flow & !queue.gone then
      error "table answer for a flow that is in transit";
    endif;
    switch o.status
    case HIT:
      report(o.flow, o.count, false);
    case RESTART:
      export(o.flow, o.pkts);
      report(o.flow, 1, true);
    case UNMERGED, NOGRANT:
      export(o.flow, 1);
    case MISS:
      if queue.used & queue.flow = o.flow & !queue.gone then
        if queue.count < LIMIT then
          queue.count := queue.count + 1;
          report(o.flow, queue.count, false);
        elsif o.grant then
          export(o.flow, queue.count);
          queue.count := 1;
          report(o.flow, 1, true);
        else
          export(o.flow, 1);
        endif;
      elsif !queue.used then
        queue.used := true;
        queue.flow := o.flow;
        queue.count := 1;
        queue.inflight := false;
        queue.gone := false;
        queue.tried := 0;
        report(o.flow, 1, true);
      else
        export(o.flow, 1);
      endif;
    else
      error "lookup status the resolver does not expect";
    endswitch;
  case INSERT, SWAP:
    if !queue.used | !queue.inflight | queue.flow != o.flow then
      error "operation answer for a transit slot that does not hold its entry";
    endif;
    queue.inflight := false;
    switch o.status
    case INSERTED, SWAPPED:
      assert queue.gone "the entry left, but the bank holds no copy";
      if o.status = SWAPPED then
        export(o.pflow, o.pkts);
      endif;
      undefine queue;
      queue.used := false;
    case FULL:
      assert !queue.gone "full, but the entry left";
      queue.tried := 1;
    case BUSY:
      assert !queue.gone "busy, but the entry left";
    else
      error "operation status the resolver does not expect";
    endswitch;
  case EVICT:
    if o.status = EVICTED then
      export(o.pflow, o.pkts);
    elsif o.status != EMPTY then
      error "eviction status the resolver does not expect";
    endif;
  endswitch;
end;

-- one clock edge; input is a record's flow, FLOWS for none, FLOWS+1 for an eviction

ruleset input: 0..FLOWS+1 do
ruleset grant: boolean do
ruleset target: way_t do
  rule "clock"
    ((input < FLOWS & sent_total < RECORDS)
     | (input = FLOWS & !grant)
     | (input = FLOWS+1 & evicts < EVICTS & !grant))
    & (input = FLOWS+1 | target = 0)
  ==>
  var old_buffer: array [slot_t] of buffer_r;
  var old_sram: array [way_t] of entry_r;
  var old_valid: array [way_t] of boolean;
  var view: array [way_t] of entry_r;
  var seen: array [way_t] of boolean;
  var held: array [way_t] of boolean;
  var nc, nm: op_r;
  var free_slots: 0..SLOTS;
  var takers: 0..3;
  var found: boolean;
  var slot: slot_t;
  var base: entry_r;
  begin
    old_buffer := buffer;
    old_sram := sram;
    old_valid := valid;

    -- resolver and response crossbar
    resolve(q);
    q := m;

    -- a retiring slot was needed only by the compare that just finished
    for b: slot_t do
      if buffer[b].state = RETIRING then
        undefine buffer[b];
        buffer[b].state := FREE;
      endif;
    endfor;

    -- drain in a cycle without a read
    if !reads(i) then
      for b: slot_t do
        if old_buffer[b].state = DIRTY then
          sram[old_buffer[b].way] := old_buffer[b].data;
          if FAULT != 2 & reads(s) then
            buffer[b].state := RETIRING;
          else
            undefine buffer[b];
            buffer[b].state := FREE;
          endif;
        endif;
      endfor;
    endif;

    -- merge, with the single-cycle bypass from the response register
    nm := c;
    nm.wrote := false;
    if !c.busy & ((c.kind = LOOKUP & c.hit) | c.kind = INSERT | c.kind = SWAP) then
      base := c.base;
      if m.wrote & m.way = c.way then
        base.flow := m.flow;
        base.count := m.count;
      endif;
      found := false;
      for b: slot_t do
        if old_buffer[b].state != FREE & old_buffer[b].way = c.way then
          found := true;
          slot := b;
        endif;
      endfor;
      if !found then
        for b: slot_t do
          if !found & buffer[b].state = FREE then
            found := true;
            slot := b;
          endif;
        endfor;
      endif;
      switch c.kind
      case LOOKUP:
        assert base.flow = c.flow "hit on another flow's data";
        if base.count >= LIMIT & !c.grant then
          nm.status := NOGRANT;
        elsif !found then
          nm.status := UNMERGED;
        elsif base.count >= LIMIT then
          nm.status := RESTART;
          nm.pkts := base.count;
          nm.count := 1;
          nm.wrote := true;
        else
          nm.status := HIT;
          nm.pkts := 0;
          nm.count := base.count + 1;
          nm.wrote := true;
        endif;
      case INSERT, SWAP:
        if c.status = FULL then
          nm.status := FULL;
        else
          assert found "no slot for an operation that passed the busy check";
          if c.status = SWAPPED then
            nm.pflow := base.flow;
            nm.pkts := base.count;
          endif;
          nm.status := c.status;
          nm.wrote := true;
          queue.gone := true;
        endif;
      endswitch;
      if nm.wrote then
        buffer[slot].state := DIRTY;
        buffer[slot].way := c.way;
        buffer[slot].data.flow := c.flow;
        buffer[slot].data.count := nm.count;
        valid[c.way] := true;
      endif;
    elsif c.kind = EVICT then
      if c.hit then
        base := c.base;
        if m.wrote & m.way = c.way then
          base.flow := m.flow;
          base.count := m.count;
        endif;
        nm.status := EVICTED;
        nm.pflow := base.flow;
        nm.pkts := base.count;
        valid[c.way] := false;
        for b: slot_t do
          if old_buffer[b].state != FREE & old_buffer[b].way = c.way then
            undefine buffer[b];
            buffer[b].state := FREE;
          endif;
        endfor;
      else
        nm.status := EMPTY;
      endif;
    endif;
    undefine nm.base;
    undefine nm.hit;
    m := nm;

    -- compare: merge stage first, then write buffer, then the SRAM word
    nc := r;
    if r.kind != NOP & !r.busy then
      for w: way_t do
        seen[w] := old_valid[w];
        view[w] := snap[w];
        held[w] := false;
        for b: slot_t do
          if old_buffer[b].state != FREE & old_buffer[b].way = w then
            view[w] := old_buffer[b].data;
            held[w] := true;
          endif;
        endfor;
        if FAULT != 1 & c.kind != NOP & !c.busy then
          if c.kind = EVICT & c.status = EVICTED & c.way = w then
            seen[w] := false;
          elsif (c.status = INSERTED | c.status = SWAPPED) & c.way = w then
            seen[w] := true;
            view[w].flow := c.flow;
            view[w].count := c.count;
          endif;
        endif;
      endfor;
      nc.hit := false;
      switch r.kind
      case LOOKUP:
        for w: way_t do
          if seen[w] & view[w].flow = r.flow then
            nc.hit := true;
            nc.way := w;
          endif;
        endfor;
        if nc.hit then
          nc.status := HIT;
        else
          nc.status := MISS;
          undefine nc.way;
        endif;
      case INSERT, SWAP:
        nc.status := FULL;
        for w: way_t do
          if !seen[w] & nc.status = FULL then
            nc.status := INSERTED;
            nc.way := w;
          endif;
        endfor;
        if nc.status = FULL & r.kind = SWAP then
          nc.status := SWAPPED;
          nc.way := 0;
          found := false;
          for w: way_t do
            if !held[w] & !found then
              found := true;
              nc.way := w;
            endif;
          endfor;
        endif;
        if nc.status = FULL then
          undefine nc.way;
        endif;
      case EVICT:
        nc.hit := seen[r.way];
        if nc.hit then
          nc.status := EVICTED;
        else
          nc.status := EMPTY;
        endif;
      endswitch;
      if (r.kind = LOOKUP & nc.hit) | r.kind = EVICT | nc.status = SWAPPED then
        nc.base := view[nc.way];
      endif;
    endif;
    c := nc;

    -- read register takes the word read at the previous edge
    r := s;
    if reads(s) then
      snap := old_sram;
    else
      undefine snap;
    endif;
    s := i;

    -- bank input: busy when the slots that operations ahead may take leave none
    i := x;
    if x.kind = INSERT | x.kind = SWAP then
      free_slots := 0;
      for b: slot_t do
        if buffer[b].state = FREE then
          free_slots := free_slots + 1;
        endif;
      endfor;
      takers := 0;
      if takes_slot(s) then takers := takers + 1; endif;
      if takes_slot(r) then takers := takers + 1; endif;
      if takes_slot(c) then takers := takers + 1; endif;
      if free_slots <= takers then
        i.busy := true;
        i.status := BUSY;
      endif;
    endif;

    -- crossbar: the record's lookup, else one resolver operation
    nop(x);
    if input < FLOWS then
      x.kind := LOOKUP;
      x.flow := input;
      x.grant := grant;
      x.pflow := input;
      x.pkts := 1;
      sent[input] := sent[input] + 1;
      sent_total := sent_total + 1;
    elsif queue.used & !queue.inflight & !lookup_in_flight(queue.flow) then
      if queue.tried = 0 then
        x.kind := INSERT;
      else
        x.kind := SWAP;
      endif;
      x.flow := queue.flow;
      x.count := queue.count;
      queue.inflight := true;
    elsif input = FLOWS+1 then
      x.kind := EVICT;
      x.way := target;
      evicts := evicts + 1;
    endif;

    if sent_total = RECORDS & queue.used & quiet_steps <= QUIET_BOUND then
      quiet_steps := quiet_steps + 1;
    endif;
  end;
endruleset;
endruleset;
endruleset;

startstate
begin
  nop(x);
  nop(i);
  nop(s);
  nop(r);
  nop(c);
  nop(m);
  nop(q);
  undefine snap;
  -- the macros are not cleared at reset; any old word will do
  for w: way_t do
    sram[w].flow := 0;
    sram[w].count := 0;
    valid[w] := false;
  endfor;
  for b: slot_t do
    undefine buffer[b];
    buffer[b].state := FREE;
  endfor;
  undefine queue;
  queue.used := false;
  sent_total := 0;
  evicts := 0;
  for f: flow_t do
    sent[f] := 0;
    exported[f] := 0;
    last[f] := 0;
  endfor;
  quiet_steps := 0;
end;

-- properties

function stage_pkts(o: op_r; f: flow_t): count_t;
begin
  if o.kind = NOP | isundefined(o.pkts) | isundefined(o.pflow) then
    return 0;
  endif;
  if o.pflow = f then
    return o.pkts;
  endif;
  return 0;
end;

function bank_entry(w: way_t): entry_r;
var e: entry_r;
begin
  e := sram[w];
  for b: slot_t do
    if buffer[b].state != FREE & buffer[b].way = w then
      e := buffer[b].data;
    endif;
  endfor;
  return e;
end;

function held(f: flow_t): 0..4*RECORDS;
var n: 0..4*RECORDS;
var e: entry_r;
begin
  n := 0;
  for w: way_t do
    if valid[w] then
      e := bank_entry(w);
      if e.flow = f then
        n := n + e.count;
      endif;
    endif;
  endfor;
  if queue.used & queue.flow = f & !queue.gone then
    n := n + queue.count;
  endif;
  n := n + stage_pkts(x, f) + stage_pkts(i, f) + stage_pkts(s, f) + stage_pkts(r, f)
         + stage_pkts(c, f) + stage_pkts(m, f) + stage_pkts(q, f);
  return n;
end;

function live_copies(f: flow_t): 0..WAYS+1;
var n: 0..WAYS+1;
var e: entry_r;
begin
  n := 0;
  for w: way_t do
    if valid[w] then
      e := bank_entry(w);
      if e.flow = f then
        n := n + 1;
      endif;
    endif;
  endfor;
  if queue.used & queue.flow = f & !queue.gone then
    n := n + 1;
  endif;
  return n;
end;

invariant "ownership: one live copy of each flow"
  forall f: flow_t do live_copies(f) <= 1 end;

invariant "data: held and exported packets equal records sent"
  forall f: flow_t do held(f) = sent[f] - exported[f] end;

invariant "liveness: the insert queue drains once records stop"
  quiet_steps <= QUIET_BOUND;
