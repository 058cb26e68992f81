-- CUT selects a rule to take out: 0 none, 1 miss lookup blind to entries being allocated ahead,
-- 2 no store-hit bubble, 3 no fill stop at the first beat, 4 miss lookup blind to marks from stores ahead,
-- 5 epoch reaches the slice two cycles later, 6 requests to the line being filled do not wait,
-- 7 epoch reaches the slice one cycle later (expected to pass)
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
  LSU_BUDGET: 3;
  ACQUIRE_BUDGET: 3;
  FIRST_EPOCH: 1;
  OTHER_BUDGET: 1;
  CUT: 0;

type
  port_t: 0..PORTS-1;
  way_t: scalarset(WAYS);
  line_t: scalarset(LINES);
  value_t: 0..VALUES-1;
  entry_t: 0..MISS_ENTRIES-1;
  slot_t: 0..LOAD_SLOTS-1;
  epoch_t: 0..EPOCHS-1;
  half_t: 0..1;
  value_set: array [value_t] of boolean;
  store_count_t: 0..ORDER_DEPTH+SLICE_IN_DEPTH+3;

  tag_word: record
    valid: boolean;
    line: line_t;
    epoch: epoch_t;
  end;

  lsu_op: enum { op_load, op_store, op_acquire, op_release };
  request: record
    op: lsu_op;
    line: line_t;
    slot: slot_t;
    fenced: boolean;
  end;

  slot_state: enum { slot_free, slot_busy, slot_waiting };
  load_record: record
    state: slot_state;
    line: line_t;
    entry: entry_t;
    allowed: value_set;
    ahead: store_count_t;
  end;

  entry_state: enum { entry_free, entry_open, entry_sent, entry_beat, entry_filling };
  miss_entry: record
    state: entry_state;
    line: line_t;
    has_way: boolean;
    way: way_t;
    no_install: boolean;
  end;

  tag_stage: record
    valid: boolean;
    req: request;
    snap: array [way_t] of tag_word;
  end;

  lookup: enum { look_hit, look_join, look_join_ahead, look_alloc, look_store };
  data_stage: record
    valid: boolean;
    req: request;
    result: lookup;
    way: way_t;
    word: value_t;
    entry: entry_t;
    has_way: boolean;
    no_install: boolean;
  end;

  order_kind: enum { send_store, send_read };
  order_item: record
    kind: order_kind;
    line: line_t;
    entry: entry_t;
    fenced: boolean;
  end;

  fill_phase_t: enum { fill_idle, fill_drain, fill_invalidate, fill_data, fill_tag };

var
  lsu_left: 0..LSU_BUDGET;
  acquire_left: 0..ACQUIRE_BUDGET;
  other_left: 0..OTHER_BUDGET;
  stalled: boolean;

  head: array [port_t] of request;
  head_valid: array [port_t] of boolean;
  bus: request;
  bus_valid: boolean;
  epoch: epoch_t;
  epoch_stage: epoch_t;
  epoch_late: epoch_t;
  epoch_later: epoch_t;
  sweep_busy: boolean;
  release_wait: boolean;
  stores_outstanding: store_count_t;

  slice_in: array [0..SLICE_IN_DEPTH-1] of request;
  slice_in_count: 0..SLICE_IN_DEPTH;
  tag_reg: tag_stage;
  data_reg: data_stage;
  tags: array [way_t] of tag_word;
  data: array [way_t] of value_t;
  epoch_current: epoch_t;
  entries: array [entry_t] of miss_entry;
  order_queue: array [0..ORDER_DEPTH-1] of order_item;
  order_count: 0..ORDER_DEPTH;
  store_count: 0..STORE_QUEUE_DEPTH;
  sweep_pending: boolean;
  sweep_half: half_t;
  fill_valid: boolean;
  fill_entry: entry_t;
  fill_word: value_t;
  fill_phase: fill_phase_t;
  fill_current: entry_t;

  memory: array [line_t] of value_t;
  l2_busy: array [entry_t] of boolean;
  l2_word: array [entry_t] of value_t;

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

function open_entry(m: entry_t): boolean;
begin
  return entries[m].state != entry_free;
end;

function joinable(m: entry_t; l: line_t): boolean;
begin
  return (entries[m].state = entry_open | entries[m].state = entry_sent | entries[m].state = entry_beat)
       & entries[m].line = l & !entries[m].no_install;
end;

-- the data stage holds a load that will open an entry at the next edge
function ahead_allocates(l: line_t): boolean;
begin
  return data_reg.valid & data_reg.result = look_alloc & data_reg.req.line = l & !data_reg.no_install;
end;

function ahead_marks(l: line_t): boolean;
begin
  return data_reg.valid & data_reg.req.op = op_store & data_reg.req.line = l;
end;

function claimed(w: way_t): boolean;
begin
  return (exists m: entry_t do open_entry(m) & entries[m].has_way & entries[m].way = w end)
       | (CUT != 1 & data_reg.valid & data_reg.result = look_alloc & data_reg.has_way & data_reg.way = w);
end;

function stale_in(snap: array [way_t] of tag_word; w: way_t): boolean;
begin
  return !snap[w].valid | snap[w].epoch != epoch_current;
end;

function good_victim(snap: array [way_t] of tag_word; w: way_t): boolean;
begin
  if claimed(w) then
    return false;
  end;
  if exists u: way_t do !claimed(u) & stale_in(snap, u) end then
    return stale_in(snap, w);
  end;
  return true;
end;

function hit_in(snap: array [way_t] of tag_word; l: line_t): boolean;
begin
  return exists u: way_t do snap[u].valid & snap[u].line = l & snap[u].epoch = epoch_current end;
end;

function join_found(l: line_t): boolean;
begin
  return (exists m: entry_t do joinable(m, l) end)
       | (CUT != 1 & ahead_allocates(l));
end;

function victim_choice(w: way_t): boolean;
begin
  if !tag_reg.valid | tag_reg.req.op != op_load then
    return true;
  end;
  if hit_in(tag_reg.snap, tag_reg.req.line) then
    return true;
  end;
  if join_found(tag_reg.req.line) & !(CUT != 4 & ahead_marks(tag_reg.req.line)) then
    return true;
  end;
  if exists u: way_t do good_victim(tag_reg.snap, u) end then
    return good_victim(tag_reg.snap, w);
  end;
  return true;
end;

function free_entries(): 0..MISS_ENTRIES;
var n: 0..MISS_ENTRIES;
begin
  n := 0;
  for m: entry_t do
    if !open_entry(m) then
      n := n + 1;
    end;
  end;
  return n;
end;

function wrap_wait(): boolean;
begin
  return half_of((epoch + 1) % EPOCHS) != half_of(epoch) & sweep_busy;
end;

function acquire_waits(): boolean;
begin
  return exists p: port_t do head_valid[p] & head[p].op = op_acquire end & wrap_wait();
end;

function fence_violated(): boolean;
begin
  return (bus_valid & bus.op = op_store & bus.fenced)
       | (exists i: 0..SLICE_IN_DEPTH-1 do i < slice_in_count & slice_in[i].op = op_store & slice_in[i].fenced end)
       | (tag_reg.valid & tag_reg.req.op = op_store & tag_reg.req.fenced)
       | (data_reg.valid & data_reg.req.op = op_store & data_reg.req.fenced)
       | (exists i: 0..ORDER_DEPTH-1 do i < order_count & order_queue[i].kind = send_store & order_queue[i].fenced end);
end;

procedure answer(s: slot_t; v: value_t);
begin
  assert loads[s].allowed[v] "data: load returned a value outside the order table";
  undefine loads[s];
  loads[s].state := slot_free;
end;

procedure free_entry(m: entry_t);
begin
  undefine entries[m];
  entries[m].state := entry_free;
end;

procedure mark_fenced();
begin
  if bus_valid & bus.op = op_store then
    bus.fenced := true;
  end;
  for i := 0 to SLICE_IN_DEPTH-1 do
    if i < slice_in_count & slice_in[i].op = op_store then
      slice_in[i].fenced := true;
    end;
  end;
  if tag_reg.valid & tag_reg.req.op = op_store then
    tag_reg.req.fenced := true;
  end;
  if data_reg.valid & data_reg.req.op = op_store then
    data_reg.req.fenced := true;
  end;
  for i := 0 to ORDER_DEPTH-1 do
    if i < order_count & order_queue[i].kind = send_store then
      order_queue[i].fenced := true;
    end;
  end;
end;

-- lsu presents a request at its port head

ruleset p: port_t; o: lsu_op; l: line_t do
  rule "lsu presents"
    !head_valid[p] & !acquire_waits()
    & (o = op_acquire -> acquire_left > 0)
    & (o != op_acquire -> lsu_left > 0)
  ==>
  begin
    if o = op_acquire then
      acquire_left := acquire_left - 1;
    else
      lsu_left := lsu_left - 1;
    end;
    undefine head[p];
    head[p].op := o;
    if o = op_load | o = op_store then
      head[p].line := l;
    end;
    head_valid[p] := true;
    stalled := false;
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
      if loads[s].state != slot_free & loads[s].line = l & loads[s].ahead = 0 then
        loads[s].allowed[v] := true;
      end;
    end;
    stalled := false;
  end;
end;

-- l2 takes the head of the slice's order

rule "l2 accepts request"
  order_count > 0
==>
var item: order_item;
begin
  item := order_queue[0];
  for i := 1 to ORDER_DEPTH-1 do
    order_queue[i-1] := order_queue[i];
  end;
  undefine order_queue[ORDER_DEPTH-1];
  order_count := order_count - 1;
  switch item.kind
  case send_store:
    memory[item.line] := STORE_VALUE;
    store_count := store_count - 1;
    stores_outstanding := stores_outstanding - 1;
    own_pending[item.line] := own_pending[item.line] - 1;
    for s: slot_t do
      if loads[s].state != slot_free & loads[s].line = item.line & loads[s].ahead > 0 then
        loads[s].ahead := loads[s].ahead - 1;
      end;
    end;
  case send_read:
    if l2_busy[item.entry] | entries[item.entry].state != entry_open then
      error "l2 took a line read for an entry that is not open";
    end;
    l2_busy[item.entry] := true;
    l2_word[item.entry] := memory[item.line];
    entries[item.entry].state := entry_sent;
  end;
  stalled := false;
end;

-- l2 returns a line into the fill buffer

ruleset m: entry_t do
  rule "l2 returns fill"
    l2_busy[m] & !fill_valid
  ==>
  begin
    fill_valid := true;
    fill_entry := m;
    fill_word := l2_word[m];
    l2_busy[m] := false;
    undefine l2_word[m];
    stalled := false;
  end;
end;

-- one clock edge of the slice and the top

ruleset w: way_t; g: port_t do
  rule "clock"
    !stalled
    & victim_choice(w)
    & (head_valid[g] & (head[g].op = op_load | head[g].op = op_store)
       | !exists p: port_t do head_valid[p] & (head[p].op = op_load | head[p].op = op_store) end & g = 0)
  ==>
  var moved: boolean;
      old_tags: array [way_t] of tag_word;
      old_data: array [way_t] of value_t;
      next_data: data_stage;
      stop: boolean;
      tag_busy: boolean;
      enter: boolean;
      bubble: boolean;
      l: line_t;
      s: slot_t;
      m: entry_t;
      found: boolean;
      granted: boolean;
      next_epoch: epoch_t;
  begin
    moved := false;
    old_tags := tags;
    old_data := data;

    -- compare and miss lookup
    undefine next_data;
    next_data.valid := false;
    bubble := false;
    if tag_reg.valid then
      moved := true;
      next_data.valid := true;
      next_data.req := tag_reg.req;
      l := tag_reg.req.line;
      if hit_in(tag_reg.snap, l) then
        for u: way_t do
          if tag_reg.snap[u].valid & tag_reg.snap[u].line = l & tag_reg.snap[u].epoch = epoch_current then
            next_data.way := u;
            if tag_reg.req.op = op_load then
              next_data.word := old_data[u];
            end;
          end;
        end;
        if tag_reg.req.op = op_load then
          next_data.result := look_hit;
        else
          next_data.result := look_store;
          next_data.has_way := true;
          bubble := CUT != 2;
        end;
      elsif tag_reg.req.op = op_store then
        next_data.result := look_store;
        next_data.has_way := false;
      elsif join_found(l) & !(CUT != 4 & ahead_marks(l)) then
        found := false;
        for n: entry_t do
          if !found & joinable(n, l) then
            found := true;
            next_data.result := look_join;
            next_data.entry := n;
          end;
        end;
        if !found then
          next_data.result := look_join_ahead;
        end;
      else
        next_data.result := look_alloc;
        if good_victim(tag_reg.snap, w) then
          next_data.has_way := true;
          next_data.way := w;
          next_data.no_install := false;
        else
          next_data.has_way := false;
          next_data.no_install := true;
        end;
      end;
    end;

    -- edge 5 writes from the data stage
    if data_reg.valid then
      moved := true;
      l := data_reg.req.line;
      switch data_reg.result
      case look_hit:
        answer(data_reg.req.slot, data_reg.word);
      case look_join:
        if !open_entry(data_reg.entry) then
          error "join to a free entry";
        end;
        loads[data_reg.req.slot].state := slot_waiting;
        loads[data_reg.req.slot].entry := data_reg.entry;
      case look_join_ahead:
        error "join to an entry allocated ahead without a matching allocation";
      case look_alloc:
        found := false;
        for n: entry_t do
          if !found & !open_entry(n) then
            found := true;
            m := n;
          end;
        end;
        if !found then
          error "miss with no free entry";
        end;
        entries[m].state := entry_open;
        entries[m].line := l;
        entries[m].has_way := data_reg.has_way;
        if data_reg.has_way then
          entries[m].way := data_reg.way;
        end;
        entries[m].no_install := data_reg.no_install;
        loads[data_reg.req.slot].state := slot_waiting;
        loads[data_reg.req.slot].entry := m;
        undefine order_queue[order_count];
        order_queue[order_count].kind := send_read;
        order_queue[order_count].line := l;
        order_queue[order_count].entry := m;
        order_queue[order_count].fenced := false;
        order_count := order_count + 1;
        -- loads behind that joined this allocation point at the new entry
        if next_data.valid & next_data.result = look_join_ahead & next_data.req.line = l then
          next_data.result := look_join;
          next_data.entry := m;
        end;
      case look_store:
        if data_reg.has_way then
          data[data_reg.way] := STORE_VALUE;
        end;
        for n: entry_t do
          if open_entry(n) & entries[n].line = l then
            entries[n].no_install := true;
          end;
        end;
        undefine order_queue[order_count];
        order_queue[order_count].kind := send_store;
        order_queue[order_count].line := l;
        order_queue[order_count].fenced := data_reg.req.fenced;
        order_count := order_count + 1;
        store_count := store_count + 1;
      end;
    end;
    if next_data.valid & next_data.result = look_join_ahead then
      error "join to an entry allocated ahead that did not open";
    end;

    -- fill control
    tag_busy := false;
    stop := false;
    switch fill_phase
    case fill_idle:
      if fill_valid then
        if entries[fill_entry].state != entry_sent then
          error "fill for an entry without an accepted line read";
        end;
        moved := true;
        fill_current := fill_entry;
        entries[fill_entry].state := entry_beat;
        fill_phase := fill_drain;
        stop := CUT != 3;
      end;
    case fill_drain:
      stop := true;
      if CUT = 3 | (!tag_reg.valid & !data_reg.valid) then
        moved := true;
        entries[fill_current].state := entry_filling;
        fill_phase := fill_invalidate;
      end;
    case fill_invalidate:
      moved := true;
      tag_busy := true;
      if !entries[fill_current].no_install then
        undefine tags[entries[fill_current].way];
        tags[entries[fill_current].way].valid := false;
      end;
      fill_phase := fill_data;
    case fill_data:
      moved := true;
      if entries[fill_current].has_way & !tags[entries[fill_current].way].valid then
        data[entries[fill_current].way] := fill_word;
      end;
      for n: slot_t do
        if loads[n].state = slot_waiting & loads[n].entry = fill_current then
          answer(n, fill_word);
        end;
      end;
      fill_phase := fill_tag;
    case fill_tag:
      moved := true;
      tag_busy := true;
      m := fill_current;
      if !entries[m].no_install then
        assert !tags[entries[m].way].valid "ownership: fill tag write into a way it did not invalidate";
        assert !exists n: entry_t do
          n != m & open_entry(n) & entries[n].has_way & entries[n].way = entries[m].way
        end "ownership: fill installs into a way that another miss claims";
        tags[entries[m].way].valid := true;
        tags[entries[m].way].line := entries[m].line;
        tags[entries[m].way].epoch := epoch_current;
      end;
      for n: slot_t do
        if loads[n].state = slot_waiting & loads[n].entry = m then
          error "load joined a miss after its fill began";
        end;
      end;
      if next_data.valid & next_data.result = look_join & next_data.entry = m then
        error "load joined a miss after its fill began";
      end;
      free_entry(m);
      fill_phase := fill_idle;
      undefine fill_current;
      undefine fill_word;
      fill_valid := false;
      undefine fill_entry;
    end;

    -- input buffer head into the tag stage
    tag_reg.valid := false;
    undefine tag_reg.req;
    undefine tag_reg.snap;
    enter := slice_in_count > 0 & !stop & !tag_busy & !bubble
           & !(sweep_pending & acquire_waits());
    if enter then
      l := slice_in[0].line;
      if slice_in[0].op = op_load then
        enter := free_entries() > (next_data.valid & next_data.result = look_alloc ? 1 : 0);
      else
        enter := STORE_QUEUE_DEPTH - store_count > (next_data.valid & next_data.req.op = op_store ? 1 : 0);
      end;
      if CUT != 6 & fill_phase != fill_idle & open_entry(fill_current) & entries[fill_current].line = l then
        enter := false;
      end;
    end;
    if enter then
      moved := true;
      tag_reg.valid := true;
      tag_reg.req := slice_in[0];
      tag_reg.snap := old_tags;
      for i := 1 to SLICE_IN_DEPTH do
        if i < SLICE_IN_DEPTH then
          slice_in[i-1] := slice_in[i];
        end;
      end;
      undefine slice_in[SLICE_IN_DEPTH-1];
      slice_in_count := slice_in_count - 1;
    elsif !tag_busy & sweep_pending then
      moved := true;
      for u: way_t do
        if tags[u].valid & half_of(tags[u].epoch) = sweep_half then
          undefine tags[u];
          undefine data[u];
          tags[u].valid := false;
        end;
      end;
      sweep_pending := false;
      undefine sweep_half;
      sweep_busy := false;
    end;
    data_reg := next_data;

    -- request bus into the input buffer
    if bus_valid & slice_in_count < SLICE_IN_DEPTH then
      moved := true;
      slice_in[slice_in_count] := bus;
      slice_in_count := slice_in_count + 1;
      bus_valid := false;
      undefine bus;
    end;

    -- slice epoch and sweep start
    if CUT = 5 then
      next_epoch := epoch_later;
    elsif CUT = 7 then
      next_epoch := epoch_late;
    else
      next_epoch := epoch_stage;
    end;
    if next_epoch != epoch_current then
      moved := true;
      for n: entry_t do
        if open_entry(n) then
          entries[n].no_install := true;
        end;
      end;
      if half_of(next_epoch) != half_of(epoch_current) then
        if sweep_pending then
          error "sweep start while a sweep is pending";
        end;
        sweep_pending := true;
        sweep_half := half_of(epoch_current);
      end;
    end;
    epoch_current := next_epoch;
    if epoch_later != epoch_late then
      moved := true;
    end;
    epoch_later := epoch_late;
    if epoch_late != epoch_stage then
      moved := true;
    end;
    epoch_late := epoch_stage;
    if epoch_stage != epoch then
      moved := true;
    end;
    epoch_stage := epoch;

    -- grant
    granted := false;
    if !release_wait | stores_outstanding = 0 then
      if release_wait then
        moved := true;
        release_wait := false;
      end;
      if head_valid[g] & (head[g].op = op_load | head[g].op = op_store) & !bus_valid then
        if head[g].op = op_load then
          found := false;
          for n: slot_t do
            if !found & loads[n].state = slot_free then
              found := true;
              s := n;
            end;
          end;
          if found then
            assert !fence_violated() "order: request granted before a store ahead of a release was accepted";
            granted := true;
            l := head[g].line;
            loads[s].state := slot_busy;
            loads[s].line := l;
            loads[s].allowed := view[l];
            loads[s].ahead := own_pending[l];
            bus := head[g];
            bus.slot := s;
          end;
        else
          assert !fence_violated() "order: request granted before a store ahead of a release was accepted";
          granted := true;
          l := head[g].line;
          bus := head[g];
          bus.fenced := false;
          stores_outstanding := stores_outstanding + 1;
          own_pending[l] := own_pending[l] + 1;
          view[l] := single(STORE_VALUE);
        end;
        if granted then
          moved := true;
          bus_valid := true;
          head_valid[g] := false;
          undefine head[g];
        end;
      end;
      found := false;
      for p: port_t do
        if !found & head_valid[p] & head[p].op = op_acquire & !wrap_wait() then
          found := true;
          assert !fence_violated() "order: request granted before a store ahead of a release was accepted";
          moved := true;
          next_epoch := (epoch + 1) % EPOCHS;
          if half_of(next_epoch) != half_of(epoch) then
            sweep_busy := true;
          end;
          epoch := next_epoch;
          for k: line_t do
            if own_pending[k] = 0 then
              view[k] := single(memory[k]);
            end;
          end;
          head_valid[p] := false;
          undefine head[p];
        end;
      end;
      for p: port_t do
        if head_valid[p] & head[p].op = op_release & !release_wait then
          assert !fence_violated() "order: request granted before a store ahead of a release was accepted";
          moved := true;
          release_wait := stores_outstanding > 0;
          mark_fenced();
          head_valid[p] := false;
          undefine head[p];
        end;
      end;
    end;

    -- an edge that moves nothing disables the clock until an input changes,
    -- so a slice that waits with no input left to come shows as a deadlock
    if !moved then
      stalled := true;
    end;
  end;
end;

startstate
begin
  lsu_left := LSU_BUDGET;
  acquire_left := ACQUIRE_BUDGET;
  other_left := OTHER_BUDGET;
  stalled := false;
  undefine head;
  for p: port_t do
    head_valid[p] := false;
  end;
  undefine bus;
  bus_valid := false;
  epoch := FIRST_EPOCH;
  epoch_stage := FIRST_EPOCH;
  epoch_late := FIRST_EPOCH;
  epoch_later := FIRST_EPOCH;
  epoch_current := FIRST_EPOCH;
  sweep_busy := false;
  release_wait := false;
  stores_outstanding := 0;
  undefine slice_in;
  slice_in_count := 0;
  undefine tag_reg;
  tag_reg.valid := false;
  undefine data_reg;
  data_reg.valid := false;
  undefine tags;
  for u: way_t do
    tags[u].valid := false;
  end;
  undefine data;
  for n: entry_t do
    free_entry(n);
    l2_busy[n] := false;
  end;
  undefine l2_word;
  undefine order_queue;
  order_count := 0;
  store_count := 0;
  sweep_pending := false;
  undefine sweep_half;
  fill_valid := false;
  undefine fill_entry;
  undefine fill_word;
  fill_phase := fill_idle;
  undefine fill_current;
  for k: line_t do
    memory[k] := 0;
    view[k] := single(0);
    own_pending[k] := 0;
  end;
  for s: slot_t do
    undefine loads[s];
    loads[s].state := slot_free;
  end;
end;

invariant "ownership: one matching way a line"
  forall u: way_t do
    forall v: way_t do
      (u != v & tags[u].valid & tags[v].valid & tags[u].line = tags[v].line)
      -> tags[u].epoch != tags[v].epoch
    end
  end;

invariant "ownership: no stale half survives its sweep"
  !sweep_busy -> forall u: way_t do
    tags[u].valid -> half_of(tags[u].epoch) = half_of(epoch_current)
  end;

-- every budget runs out, so a state with work left and no rule enabled is a deadlock
function quiet(): boolean;
begin
  return !bus_valid & slice_in_count = 0 & !tag_reg.valid & !data_reg.valid
       & order_count = 0 & !fill_valid & fill_phase = fill_idle
       & (forall p: port_t do !head_valid[p] end)
       & (forall n: entry_t do !open_entry(n) end)
       & (forall s: slot_t do loads[s].state = slot_free end);
end;

rule "idle when drained"
  quiet()
==>
begin
end;
