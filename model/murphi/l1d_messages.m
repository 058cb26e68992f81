-- CUT selects a rule to take out: 0 none, 1 store marks no open miss,
-- 2 epoch change marks no open miss, 3 a load joins a marked miss,
-- 4 release does not wait for stores, 5 requests do not wait for the tag write,
-- 6 no line in two valid ways at all (a tighter check, not a rule taken out)
const
  PORTS: 2;
  WAYS: 2;
  LINES: 2;
  VALUES: 2;
  MISS_ENTRIES: 2;
  STORE_QUEUE_DEPTH: 2;
  SLICE_IN_DEPTH: 2;
  LOAD_SLOTS: 2;
  EPOCHS: 4;
  HALF_SIZE: 2;
  ORDER_DEPTH: 4;
  STORE_VALUE: 1;
  LSU_BUDGET: 5;
  OTHER_BUDGET: 1;
  ACQUIRE_BUDGET: 4;
  CUT: 0;

type
  port_t: 0..PORTS-1;
  way_t: scalarset(WAYS);
  line_t: scalarset(LINES);
  value_t: 0..VALUES-1;
  entry_t: scalarset(MISS_ENTRIES);
  slot_t: scalarset(LOAD_SLOTS);
  epoch_t: 0..EPOCHS-1;
  half_t: 0..1;
  value_set: array [value_t] of boolean;
  in_count_t: 0..SLICE_IN_DEPTH;
  order_count_t: 0..ORDER_DEPTH;
  store_count_t: 0..SLICE_IN_DEPTH+STORE_QUEUE_DEPTH;

  tag_word: record
    valid: boolean;
    line: line_t;
    epoch: epoch_t;
  end;

  request_op: enum { op_load, op_store };
  request: record
    op: request_op;
    line: line_t;
    value: value_t;
    slot: slot_t;
    fenced: boolean;
  end;

  load_state: enum { load_free, load_queued, load_waiting };
  load_record: record
    state: load_state;
    line: line_t;
    entry: entry_t;
    allowed: value_set;
    ahead: store_count_t;
  end;

  entry_state: enum { entry_free, entry_open, entry_sent, entry_filling };
  miss_entry: record
    state: entry_state;
    line: line_t;
    has_way: boolean;
    way: way_t;
    no_install: boolean;
  end;

  order_kind: enum { send_store, send_read };
  order_item: record
    kind: order_kind;
    line: line_t;
    value: value_t;
    entry: entry_t;
    fenced: boolean;
  end;

  l2_read: record
    busy: boolean;
    data: value_t;
  end;

  fill_message: record
    valid: boolean;
    entry: entry_t;
    data: value_t;
  end;

var
  lsu_left: 0..LSU_BUDGET;
  other_left: 0..OTHER_BUDGET;
  acquire_left: 0..ACQUIRE_BUDGET;
  memory: array [line_t] of value_t;
  l2_reads: array [entry_t] of l2_read;
  fill_channel: fill_message;

  epoch: epoch_t;
  sweep_busy: boolean;
  release_wait: boolean;
  stores_outstanding: store_count_t;

  slice_in: array [0..SLICE_IN_DEPTH-1] of request;
  slice_in_count: in_count_t;
  tags: array [way_t] of tag_word;
  data: array [way_t] of value_t;
  epoch_current: epoch_t;
  entries: array [entry_t] of miss_entry;
  order_queue: array [0..ORDER_DEPTH-1] of order_item;
  order_count: order_count_t;
  store_count: 0..STORE_QUEUE_DEPTH;
  sweep_start: boolean;
  sweep_half: half_t;
  sweep_done: boolean;

  loads: array [slot_t] of load_record;
  view: array [line_t] of value_set;
  own_pending: array [line_t] of store_count_t;

function half_of(e: epoch_t): half_t;
begin
  return e / HALF_SIZE;
end;

function single(v: value_t): value_set;
var s: value_set;
begin
  for u: value_t do
    s[u] := (u = v);
  end;
  return s;
end;

function matches(w: way_t; l: line_t): boolean;
begin
  return tags[w].valid & tags[w].line = l & tags[w].epoch = epoch_current;
end;

function claimed(w: way_t): boolean;
begin
  return exists m: entry_t do
    entries[m].state != entry_free & entries[m].has_way & entries[m].way = w
  end;
end;

function stale(w: way_t): boolean;
begin
  return !tags[w].valid | tags[w].epoch != epoch_current;
end;

function good_victim(w: way_t): boolean;
begin
  if claimed(w) then
    return false;
  end;
  if exists u: way_t do !claimed(u) & stale(u) end then
    return stale(w);
  end;
  return true;
end;

function filling_line(l: line_t): boolean;
begin
  return exists m: entry_t do entries[m].state = entry_filling & entries[m].line = l end;
end;

procedure clear_entry(m: entry_t);
begin
  undefine entries[m];
  entries[m].state := entry_free;
end;

procedure clear_load(s: slot_t);
begin
  undefine loads[s];
  loads[s].state := load_free;
end;

procedure answer(s: slot_t; v: value_t);
begin
  assert loads[s].allowed[v] "data: load returned a value outside the order table";
  clear_load(s);
end;

procedure pop_slice_in();
var i: 0..SLICE_IN_DEPTH;
begin
  i := 1;
  while i < SLICE_IN_DEPTH do
    slice_in[i-1] := slice_in[i];
    i := i + 1;
  end;
  undefine slice_in[SLICE_IN_DEPTH-1];
  slice_in_count := slice_in_count - 1;
end;

procedure push_store(l: line_t; v: value_t; fenced: boolean);
begin
  undefine order_queue[order_count];
  order_queue[order_count].kind := send_store;
  order_queue[order_count].line := l;
  order_queue[order_count].value := v;
  order_queue[order_count].fenced := fenced;
  order_count := order_count + 1;
end;

procedure push_read(l: line_t; m: entry_t);
begin
  undefine order_queue[order_count];
  order_queue[order_count].kind := send_read;
  order_queue[order_count].line := l;
  order_queue[order_count].entry := m;
  order_queue[order_count].fenced := false;
  order_count := order_count + 1;
end;

procedure pop_order();
begin
  for i := 0 to ORDER_DEPTH-2 do
    order_queue[i] := order_queue[i+1];
  end;
  undefine order_queue[ORDER_DEPTH-1];
  order_count := order_count - 1;
end;

function fence_violated(): boolean;
begin
  return (exists i: 0..SLICE_IN_DEPTH-1 do
            i < slice_in_count & slice_in[i].op = op_store & slice_in[i].fenced end)
       | (exists i: 0..ORDER_DEPTH-1 do
            i < order_count & order_queue[i].kind = send_store & order_queue[i].fenced end);
end;

function grant_open(): boolean;
begin
  return !release_wait | stores_outstanding = 0 | CUT = 4;
end;

procedure check_grant_order();
begin
  assert !fence_violated() "order: request granted before a store ahead of a release was accepted";
end;

-- lsu requests

ruleset p: port_t; l: line_t; s: slot_t do
  rule "lsu load"
    lsu_left > 0 & grant_open() & slice_in_count < SLICE_IN_DEPTH
    & loads[s].state = load_free
  ==>
  begin
    check_grant_order();
    lsu_left := lsu_left - 1;
    loads[s].state := load_queued;
    loads[s].line := l;
    loads[s].allowed := view[l];
    loads[s].ahead := own_pending[l];
    undefine slice_in[slice_in_count];
    slice_in[slice_in_count].op := op_load;
    slice_in[slice_in_count].line := l;
    slice_in[slice_in_count].slot := s;
    slice_in_count := slice_in_count + 1;
  end;
end;

-- lsu stores write 1 and the other unit writes either value, to keep the state count down
ruleset p: port_t; l: line_t do
  rule "lsu store"
    lsu_left > 0 & grant_open() & slice_in_count < SLICE_IN_DEPTH
  ==>
  var v: value_t;
  begin
    check_grant_order();
    lsu_left := lsu_left - 1;
    v := STORE_VALUE;
    undefine slice_in[slice_in_count];
    slice_in[slice_in_count].op := op_store;
    slice_in[slice_in_count].line := l;
    slice_in[slice_in_count].value := v;
    slice_in[slice_in_count].fenced := false;
    slice_in_count := slice_in_count + 1;
    stores_outstanding := stores_outstanding + 1;
    own_pending[l] := own_pending[l] + 1;
    view[l] := single(v);
  end;
end;

-- the slice takes the new epoch in the grant cycle, ahead of every later request
ruleset p: port_t do
  rule "lsu acquire"
    acquire_left > 0 & grant_open()
    & !(half_of((epoch + 1) % EPOCHS) != half_of(epoch) & sweep_busy)
  ==>
  var next: epoch_t;
  begin
    check_grant_order();
    acquire_left := acquire_left - 1;
    next := (epoch + 1) % EPOCHS;
    if half_of(next) != half_of(epoch) then
      assert !sweep_start "sweep start sent while one is pending";
      sweep_busy := true;
      sweep_start := true;
      sweep_half := 1 - half_of(next);
    end;
    epoch := next;
    epoch_current := next;
    if CUT != 2 then
      for m: entry_t do
        if entries[m].state != entry_free then
          entries[m].no_install := true;
        end;
      end;
    end;
    for l: line_t do
      if own_pending[l] = 0 then
        view[l] := single(memory[l]);
      end;
    end;
  end;
end;

ruleset p: port_t do
  rule "lsu release"
    lsu_left > 0 & grant_open()
  ==>
  begin
    check_grant_order();
    lsu_left := lsu_left - 1;
    release_wait := stores_outstanding > 0;
    for i := 0 to SLICE_IN_DEPTH-1 do
      if i < slice_in_count & slice_in[i].op = op_store then
        slice_in[i].fenced := true;
      end;
    end;
    for i := 0 to ORDER_DEPTH-1 do
      if i < order_count & order_queue[i].kind = send_store then
        order_queue[i].fenced := true;
      end;
    end;
  end;
end;

-- another compute unit

ruleset l: line_t; v: value_t do
  rule "other unit writes l2"
    other_left > 0
  ==>
  begin
    other_left := other_left - 1;
    memory[l] := v;
    if own_pending[l] = 0 then
      view[l][v] := true;
    end;
    for s: slot_t do
      if loads[s].state != load_free & loads[s].line = l & loads[s].ahead = 0 then
        loads[s].allowed[v] := true;
      end;
    end;
  end;
end;

-- slice takes a load

function may_join(n: entry_t; l: line_t): boolean;
begin
  return (entries[n].state = entry_open | entries[n].state = entry_sent)
       & entries[n].line = l
       & (!entries[n].no_install | CUT = 3);
end;

function load_choice(w: way_t; l: line_t): boolean;
begin
  if (exists u: way_t do matches(u, l) end) | (exists n: entry_t do may_join(n, l) end) then
    return true;
  end;
  if exists u: way_t do good_victim(u) end then
    return good_victim(w);
  end;
  return true;
end;

ruleset w: way_t; m: entry_t do
  rule "slice load"
    slice_in_count > 0 & slice_in[0].op = op_load
    & entries[m].state = entry_free
    & (CUT = 5 | !filling_line(slice_in[0].line))
    & load_choice(w, slice_in[0].line)
  ==>
  var l: line_t;
      s: slot_t;
      hit: boolean;
      joined: boolean;
      victim: boolean;
  begin
    l := slice_in[0].line;
    s := slice_in[0].slot;
    if loads[s].state != load_queued then
      error "slice took a load for a slot that holds no queued load";
    end;
    hit := exists u: way_t do matches(u, l) end;
    joined := exists n: entry_t do may_join(n, l) end;

    pop_slice_in();
    if hit then
      for u: way_t do
        if matches(u, l) then
          answer(s, data[u]);
        end;
      end;
    elsif joined then
      for n: entry_t do
        if may_join(n, l) & loads[s].state = load_queued then
          loads[s].state := load_waiting;
          loads[s].entry := n;
        end;
      end;
    else
      victim := good_victim(w);
      entries[m].state := entry_open;
      entries[m].line := l;
      entries[m].no_install := false;
      if victim then
        entries[m].has_way := true;
        entries[m].way := w;
      else
        entries[m].has_way := false;
        entries[m].no_install := true;
      end;
      loads[s].state := load_waiting;
      loads[s].entry := m;
      push_read(l, m);
    end;
  end;
end;

-- slice takes a store

rule "slice store"
  slice_in_count > 0 & slice_in[0].op = op_store
  & store_count < STORE_QUEUE_DEPTH
  & (CUT = 5 | !filling_line(slice_in[0].line))
==>
var l: line_t;
    v: value_t;
    fenced: boolean;
begin
  l := slice_in[0].line;
  v := slice_in[0].value;
  fenced := slice_in[0].fenced;
  pop_slice_in();
  for u: way_t do
    if matches(u, l) then
      data[u] := v;
    end;
  end;
  if CUT != 1 then
    for m: entry_t do
      if entries[m].state != entry_free & entries[m].line = l then
        entries[m].no_install := true;
      end;
    end;
  end;
  push_store(l, v, fenced);
  store_count := store_count + 1;
end;

-- l2 accepts the head of the slice's order

rule "l2 accepts request"
  order_count > 0
==>
var item: order_item;
begin
  item := order_queue[0];
  pop_order();
  switch item.kind
  case send_store:
    memory[item.line] := item.value;
    store_count := store_count - 1;
    stores_outstanding := stores_outstanding - 1;
    own_pending[item.line] := own_pending[item.line] - 1;
    for s: slot_t do
      if loads[s].state != load_free & loads[s].line = item.line & loads[s].ahead > 0 then
        loads[s].ahead := loads[s].ahead - 1;
      end;
    end;
    if stores_outstanding = 0 then
      release_wait := false;
    end;
  case send_read:
    if l2_reads[item.entry].busy | entries[item.entry].state != entry_open then
      error "l2 took a line read for an entry that is not open";
    end;
    l2_reads[item.entry].busy := true;
    l2_reads[item.entry].data := memory[item.line];
    entries[item.entry].state := entry_sent;
  end;
end;

-- l2 returns a line, in any order over entries

ruleset m: entry_t do
  rule "l2 returns fill"
    l2_reads[m].busy & !fill_channel.valid
  ==>
  begin
    fill_channel.valid := true;
    fill_channel.entry := m;
    fill_channel.data := l2_reads[m].data;
    undefine l2_reads[m];
    l2_reads[m].busy := false;
  end;
end;

-- first beat invalidates, writes and answers

rule "slice takes fill"
  fill_channel.valid
  & !exists n: entry_t do entries[n].state = entry_filling end
==>
var m: entry_t;
    d: value_t;
begin
  m := fill_channel.entry;
  d := fill_channel.data;
  undefine fill_channel;
  fill_channel.valid := false;
  if entries[m].state != entry_sent then
    error "fill for an entry without an accepted line read";
  end;
  entries[m].state := entry_filling;
  if !entries[m].no_install then
    undefine tags[entries[m].way];
    tags[entries[m].way].valid := false;
    data[entries[m].way] := d;
  end;
  for s: slot_t do
    if loads[s].state = load_waiting & loads[s].entry = m then
      answer(s, d);
    end;
  end;
end;

-- tag write ends the fill

ruleset m: entry_t do
rule "slice writes fill tag"
  entries[m].state = entry_filling
==>
begin
  if !entries[m].no_install then
    assert !tags[entries[m].way].valid "ownership: fill tag write into a way it did not invalidate";
    assert !exists n: entry_t do
      n != m & entries[n].state != entry_free & entries[n].has_way & entries[n].way = entries[m].way
    end "ownership: fill installs into a way that another miss claims";
    tags[entries[m].way].valid := true;
    tags[entries[m].way].line := entries[m].line;
    tags[entries[m].way].epoch := epoch_current;
  end;
  for s: slot_t do
    if loads[s].state = load_waiting & loads[s].entry = m then
      error "load joined a miss after its fill began";
    end;
  end;
  clear_entry(m);
end;
end;

-- sweep

rule "slice takes sweep start"
  sweep_start
==>
begin
  sweep_start := false;
  for w: way_t do
    if tags[w].valid & half_of(tags[w].epoch) = sweep_half then
      undefine tags[w];
      undefine data[w];
      tags[w].valid := false;
    end;
  end;
  if sweep_done then
    error "sweep start while the last sweep is unreported";
  end;
  sweep_done := true;
  undefine sweep_half;
end;

rule "epoch manager takes sweep done"
  sweep_done
==>
begin
  if !sweep_busy then
    error "sweep done without a sweep";
  end;
  sweep_done := false;
  sweep_busy := false;
end;

startstate
begin
  lsu_left := LSU_BUDGET;
  other_left := OTHER_BUDGET;
  acquire_left := ACQUIRE_BUDGET;
  undefine memory;
  for l: line_t do
    memory[l] := 0;
    view[l] := single(0);
    own_pending[l] := 0;
  end;
  undefine l2_reads;
  for m: entry_t do
    l2_reads[m].busy := false;
    clear_entry(m);
  end;
  undefine fill_channel;
  fill_channel.valid := false;
  epoch := 0;
  epoch_current := 0;
  sweep_busy := false;
  release_wait := false;
  stores_outstanding := 0;
  undefine slice_in;
  slice_in_count := 0;
  undefine tags;
  for w: way_t do
    tags[w].valid := false;
  end;
  undefine data;
  undefine order_queue;
  order_count := 0;
  store_count := 0;
  sweep_start := false;
  undefine sweep_half;
  sweep_done := false;
  for s: slot_t do
    clear_load(s);
  end;
end;

invariant "ownership: one matching way a line"
  forall l: line_t do
    forall u: way_t do
      forall w: way_t do
        (u != w & tags[u].valid & tags[w].valid & tags[u].line = l & tags[w].line = l)
        -> (CUT != 6 & tags[u].epoch != tags[w].epoch)
      end
    end
  end;

invariant "ownership: no stale half survives its sweep"
  !sweep_busy -> forall w: way_t do
    tags[w].valid -> half_of(tags[w].epoch) = half_of(epoch_current)
  end;

-- every budget runs out, so a state with work left and no rule enabled is a deadlock
function quiet(): boolean;
begin
  return slice_in_count = 0 & order_count = 0 & !fill_channel.valid
       & !sweep_start & !sweep_done
       & (forall m: entry_t do entries[m].state = entry_free end)
       & (forall s: slot_t do loads[s].state = load_free end);
end;

rule "idle when drained"
  quiet()
==>
begin
end;
