-- Ruteng-RA message protocol

const
  LINE_COUNT : 2;
  WAY_COUNT : 1;
  ENTRY_COUNT : 2;
  SNP_CREDITS : 1;
  MODEL_DEPTH : 1;
  EMU_RESETS : 1;
  SNOOPED_LINES : 1;
  QUEUE_SIZE : SNP_CREDITS + ENTRY_COUNT + 1;
  RSP_SLOTS : 2 * ENTRY_COUNT;

  -- Rule switches: 1 is the rule the model checks, 0 reproduces a counterexample
  SNOOP_BEHIND_FILL : 1;
  SNOOP_CREDIT_RESERVES : 1;
  READ_WAITS_FOR_WAY_COPYBACK : 1;
  HOME_DROPS_STALE_COPYBACK : 1;
  ORPHAN_DELIVERING_FREES : 1;

type
  Line : 0..LINE_COUNT-1;
  Way : 0..WAY_COUNT-1;
  Entry : 0..ENTRY_COUNT-1;
  ModelTag : 0..MODEL_DEPTH-1;
  SnoopedLine : 0..SNOOPED_LINES-1;

  State : enum { I, UC, UD, SC, SD, RES };
  EntryState : enum { E_FREE, E_HELD, E_BUFFERING, E_READY, E_SENT, E_REFUSED, E_DELIVERING };
  EntryKind : enum { K_READSHARED, K_READUNIQUE, K_COPYBACK, K_EVICT };
  Opcode : enum { READSHARED, READUNIQUE, COPYBACK, EVICT,
                  SNPSHARED, SNPUNIQUE, COMPDATA, COMP, RETRY, CREDITGRANT,
                  SNPRESP, SNPRESPDATA };
  ModelOp : enum { MREAD, MREADUNIQUE, MWRITE, MEVICT };
  ItemKind : enum { MDATA, MACK, MNOTICE };
  HomeView : enum { H_I, H_S, H_U };
  OtherState : enum { O_I, O_S, O_U };
  OtherWant : enum { W_NONE, W_READ, W_WRITE };

  Data : record
    line : Line;
    fresh : boolean;
  end;

  Message : record
    op : Opcode;
    line : Line;
    txn : Entry;
    state : State;
    data : Data;
  end;

  WayEntry : record
    tag : Line;
    state : State;
    data : Data;
  end;

  PendingEntry : record
    state : EntryState;
    kind : EntryKind;
    line : Line;
    way : Way;
    buffer : Data;
    tag : ModelTag;
    epoch : boolean;
    orphaned : boolean;
    with_victim : boolean;
  end;

  Item : record
    kind : ItemKind;
    line : Line;
    state : State;
    data : Data;
    tag : ModelTag;
    epoch : boolean;
    refused : boolean;
    entry : Entry;
  end;

  Request : record
    op : ModelOp;
    line : Line;
    tag : ModelTag;
    epoch : boolean;
  end;

  Outstanding : record
    busy : boolean;
    op : ModelOp;
    line : Line;
  end;

var
  -- link channels, in order within a class
  req : array [0..ENTRY_COUNT-1] of Message;
  req_count : 0..ENTRY_COUNT;
  rsp_in : array [0..RSP_SLOTS-1] of Message;
  rsp_in_count : 0..RSP_SLOTS;
  snp : array [0..SNP_CREDITS-1] of Message;
  snp_count : 0..SNP_CREDITS;
  rsp_out : array [0..SNP_CREDITS-1] of Message;
  rsp_out_count : 0..SNP_CREDITS;

  -- engine
  ways : array [Way] of WayEntry;
  victim_next : Way;
  entries : array [Entry] of PendingEntry;
  send_queue : array [0..ENTRY_COUNT-1] of Entry;
  send_count : 0..ENTRY_COUNT;
  refusal_queue : array [0..ENTRY_COUNT-1] of Entry;
  refusal_count : 0..ENTRY_COUNT;
  grant_counter : 0..ENTRY_COUNT;
  snp_credits_owed : 0..SNP_CREDITS;

  model_queue : array [0..QUEUE_SIZE-1] of Item;
  queue_count : 0..QUEUE_SIZE;
  queue_reserved : 0..QUEUE_SIZE;

  port_busy : boolean;
  port_request : Request;
  emu_in : array [0..MODEL_DEPTH-1] of Request;
  emu_in_count : 0..MODEL_DEPTH;
  stop_req : boolean;

  -- model
  stop_ack : boolean;
  model_state : array [Line] of State;
  model_data : array [Line] of Data;
  outstanding : array [ModelTag] of Outstanding;
  epoch : boolean;
  emu_resets_left : 0..EMU_RESETS;

  -- home agent, the other agents folded into it
  home_view : array [Line] of HomeView;
  home_busy : array [Line] of boolean;
  home_want : array [Line] of OtherWant;
  home_memory : array [Line] of boolean;
  home_snp_credits : 0..SNP_CREDITS;
  other_state : array [Line] of OtherState;
  other_fresh : array [Line] of boolean;

  -- refusal order, for the replay check
  refusal_order : array [0..ENTRY_COUNT-1] of Entry;
  refusal_order_count : 0..ENTRY_COUNT;

-- Helpers

function has_line(var d : Data; x : Line) : boolean;
begin
  if isundefined(d.line) then return false; end;
  return d.line = x;
end;

function is_latest(var d : Data; x : Line) : boolean;
begin
  if !has_line(d, x) then return false; end;
  return d.fresh;
end;

function is_valid(s : State) : boolean;
begin
  return s = UC | s = UD | s = SC | s = SD;
end;

function is_unique(s : State) : boolean;
begin
  return s = UC | s = UD;
end;

function is_dirty(s : State) : boolean;
begin
  return s = UD | s = SD;
end;

function rank(s : State) : 0..2;
begin
  if is_unique(s) then return 2; end;
  if s = SC | s = SD then return 1; end;
  return 0;
end;

function is_read(k : EntryKind) : boolean;
begin
  return k = K_READSHARED | k = K_READUNIQUE;
end;

function hit_way(x : Line) : 0..WAY_COUNT;
begin
  for w : Way do
    if ways[w].state != I & ways[w].state != RES & ways[w].tag = x then return w; end;
  end;
  return WAY_COUNT;
end;

function entry_for(x : Line) : 0..ENTRY_COUNT;
begin
  for e : Entry do
    if entries[e].state != E_FREE & entries[e].line = x then return e; end;
  end;
  return ENTRY_COUNT;
end;

function free_entries() : 0..ENTRY_COUNT;
var n : 0..ENTRY_COUNT;
begin
  n := 0;
  for e : Entry do
    if entries[e].state = E_FREE then n := n + 1; end;
  end;
  return n;
end;

function first_free_entry() : Entry;
begin
  for e : Entry do
    if entries[e].state = E_FREE then return e; end;
  end;
  error "no free entry";
  return 0;
end;

function fill_in_flight(x : Line) : boolean;
begin
  for i : 0..RSP_SLOTS-1 do
    if i < rsp_in_count then
      if rsp_in[i].op = COMPDATA & rsp_in[i].line = x then return true; end;
    end;
  end;
  return false;
end;

function notice_queued(x : Line; limit : 0..2) : boolean;
begin
  for i : 0..QUEUE_SIZE-1 do
    if i < queue_count then
      if model_queue[i].kind = MNOTICE & model_queue[i].line = x &
         rank(model_queue[i].state) <= limit then return true; end;
    end;
  end;
  return false;
end;

function rank_of_line(x : Line) : 0..2;
var w : 0..WAY_COUNT;
begin
  w := hit_way(x);
  if w < WAY_COUNT then return rank(ways[w].state); end;
  return 0;
end;

function latest_exists(x : Line) : boolean;
begin
  if home_memory[x] then return true; end;
  if other_state[x] = O_U & other_fresh[x] then return true; end;
  for w : Way do
    if is_latest(ways[w].data, x) then return true; end;
  end;
  for e : Entry do
    if entries[e].state != E_FREE then
      if is_latest(entries[e].buffer, x) then return true; end;
    end;
  end;
  for i : 0..ENTRY_COUNT-1 do
    if i < req_count then
      if is_latest(req[i].data, x) then return true; end;
    end;
  end;
  for i : 0..RSP_SLOTS-1 do
    if i < rsp_in_count then
      if is_latest(rsp_in[i].data, x) then return true; end;
    end;
  end;
  for i : 0..SNP_CREDITS-1 do
    if i < rsp_out_count then
      if is_latest(rsp_out[i].data, x) then return true; end;
    end;
  end;
  return false;
end;

function evict_outstanding(x : Line) : boolean;
begin
  for t : ModelTag do
    if outstanding[t].busy then
      if outstanding[t].op = MEVICT & outstanding[t].line = x then return true; end;
    end;
  end;
  return false;
end;

function quiet() : boolean;
begin
  return req_count = 0 & rsp_in_count = 0 & snp_count = 0 & rsp_out_count = 0 &
         queue_count = 0 & !port_busy & emu_in_count = 0 & grant_counter = 0 &
         snp_credits_owed = 0 & !stop_req & !stop_ack &
         (forall e : Entry do entries[e].state = E_FREE end) &
         (forall x : Line do !home_busy[x] end);
end;

function copyback_buffering(w : Way) : boolean;
begin
  for e : Entry do
    if entries[e].state = E_BUFFERING & entries[e].way = w then return true; end;
  end;
  return false;
end;

-- Queue and channel steps

procedure reserve_item();
begin
  assert queue_count + queue_reserved < QUEUE_SIZE "model queue reservation overflow";
  queue_reserved := queue_reserved + 1;
end;

procedure release_item();
begin
  assert queue_reserved > 0 "model queue item released twice";
  queue_reserved := queue_reserved - 1;
end;

procedure push_item(item : Item; reserved : boolean);
begin
  if reserved then release_item(); end;
  assert queue_count < QUEUE_SIZE "model queue overflow";
  assert queue_count + queue_reserved < QUEUE_SIZE "model queue item without a reservation";
  model_queue[queue_count] := item;
  queue_count := queue_count + 1;
end;

procedure pop_item();
begin
  for i : 0..QUEUE_SIZE-1 do
    if i + 1 < queue_count then model_queue[i] := model_queue[i + 1]; end;
  end;
  queue_count := queue_count - 1;
  undefine model_queue[queue_count];
end;

procedure push_notice(x : Line; s : State; reserved : boolean);
var item : Item;
begin
  undefine item;
  item.kind := MNOTICE;
  item.line := x;
  item.state := s;
  push_item(item, reserved);
end;

procedure release_snoop_item();
begin
  if SNOOP_CREDIT_RESERVES = 1 then release_item(); end;
end;

procedure push_ack(r : Request; refused : boolean);
var item : Item;
begin
  undefine item;
  item.kind := MACK;
  item.line := r.line;
  item.tag := r.tag;
  item.epoch := r.epoch;
  item.refused := refused;
  push_item(item, true);
end;

procedure send_req(m : Message);
begin
  assert req_count < ENTRY_COUNT "request channel overflow";
  req[req_count] := m;
  req_count := req_count + 1;
end;

procedure send_rsp_in(m : Message);
begin
  assert rsp_in_count < RSP_SLOTS "response channel overflow";
  rsp_in[rsp_in_count] := m;
  rsp_in_count := rsp_in_count + 1;
end;

procedure send_snoop(m : Message);
begin
  assert home_snp_credits > 0 "snoop sent without an SNP credit";
  home_snp_credits := home_snp_credits - 1;
  snp[snp_count] := m;
  snp_count := snp_count + 1;
end;

procedure send_rsp_out(m : Message);
begin
  assert rsp_out_count < SNP_CREDITS "snoop response channel overflow";
  rsp_out[rsp_out_count] := m;
  rsp_out_count := rsp_out_count + 1;
end;

procedure drop_req(i : 0..ENTRY_COUNT-1);
begin
  for j : 0..ENTRY_COUNT-1 do
    if j >= i & j + 1 < req_count then req[j] := req[j + 1]; end;
  end;
  req_count := req_count - 1;
  undefine req[req_count];
end;

procedure drop_rsp_in(i : 0..RSP_SLOTS-1);
begin
  for j : 0..RSP_SLOTS-1 do
    if j >= i & j + 1 < rsp_in_count then rsp_in[j] := rsp_in[j + 1]; end;
  end;
  rsp_in_count := rsp_in_count - 1;
  undefine rsp_in[rsp_in_count];
end;

procedure drop_snp(i : 0..SNP_CREDITS-1);
begin
  if i + 1 < snp_count then
    snp[i] := snp[snp_count - 1];
  end;
  snp_count := snp_count - 1;
  undefine snp[snp_count];
end;

procedure drop_rsp_out(i : 0..SNP_CREDITS-1);
begin
  if i + 1 < rsp_out_count then
    rsp_out[i] := rsp_out[rsp_out_count - 1];
  end;
  rsp_out_count := rsp_out_count - 1;
  undefine rsp_out[rsp_out_count];
end;

-- Every other copy of a line goes stale when one agent writes it. Items already
-- queued for the model stay current on the model's own write, because the model
-- issued their requests before the write.
procedure make_stale(x : Line; own_write : boolean);
begin
  home_memory[x] := false;
  other_fresh[x] := false;
  for w : Way do
    if has_line(ways[w].data, x) then ways[w].data.fresh := false; end;
  end;
  for e : Entry do
    if entries[e].state != E_FREE & has_line(entries[e].buffer, x) then
      entries[e].buffer.fresh := false;
    end;
  end;
  for i : 0..ENTRY_COUNT-1 do
    if i < req_count then
      if has_line(req[i].data, x) then req[i].data.fresh := false; end;
    end;
  end;
  for i : 0..RSP_SLOTS-1 do
    if i < rsp_in_count then
      if has_line(rsp_in[i].data, x) then rsp_in[i].data.fresh := false; end;
    end;
  end;
  for i : 0..SNP_CREDITS-1 do
    if i < rsp_out_count then
      if has_line(rsp_out[i].data, x) then rsp_out[i].data.fresh := false; end;
    end;
  end;
  for i : 0..QUEUE_SIZE-1 do
    if i < queue_count & !own_write then
      if has_line(model_queue[i].data, x) then model_queue[i].data.fresh := false; end;
    end;
  end;
  if has_line(model_data[x], x) then model_data[x].fresh := false; end;
end;

-- Engine pending table

procedure enqueue_send(e : Entry);
begin
  entries[e].state := E_READY;
  send_queue[send_count] := e;
  send_count := send_count + 1;
end;

procedure remove_from_queues(e : Entry);
var k : 0..ENTRY_COUNT;
begin
  k := 0;
  for i : 0..ENTRY_COUNT-1 do
    if i < send_count then
      if send_queue[i] != e then send_queue[k] := send_queue[i]; k := k + 1; end;
    end;
  end;
  for i : 0..ENTRY_COUNT-1 do
    if i >= k then undefine send_queue[i]; end;
  end;
  send_count := k;
end;

procedure free_entry(e : Entry);
begin
  remove_from_queues(e);
  undefine entries[e];
  entries[e].state := E_FREE;
end;

-- A held read goes to the send queue once no copyback of its way is still being read
procedure release_held_reads();
begin
  for e : Entry do
    if entries[e].state = E_HELD then
      if !copyback_buffering(entries[e].way) |
         (READ_WAITS_FOR_WAY_COPYBACK = 0 & !entries[e].with_victim) then
        enqueue_send(e);
      end;
    end;
  end;
end;

procedure allocate_read(e : Entry; r : Request; w : Way; with_victim : boolean);
begin
  undefine entries[e];
  if r.op = MREADUNIQUE then entries[e].kind := K_READUNIQUE; else entries[e].kind := K_READSHARED; end;
  entries[e].line := r.line;
  entries[e].way := w;
  entries[e].tag := r.tag;
  entries[e].epoch := r.epoch;
  entries[e].orphaned := false;
  entries[e].with_victim := with_victim;
  entries[e].state := E_HELD;
  ways[w].tag := r.line;
  ways[w].state := RES;
  reserve_item();
end;

-- Victim data leaves the way once it is buffered or no longer needed
procedure clear_victim_data(w : Way);
begin
  if (ways[w].state = I | ways[w].state = RES) & !copyback_buffering(w) then
    undefine ways[w].data;
  end;
end;

-- The victim's data stays in the way until the buffering step copies it
procedure evict_way(e : Entry; w : Way);
begin
  undefine entries[e];
  entries[e].line := ways[w].tag;
  entries[e].way := w;
  entries[e].orphaned := false;
  if is_dirty(ways[w].state) then
    entries[e].kind := K_COPYBACK;
    entries[e].state := E_BUFFERING;
  else
    entries[e].kind := K_EVICT;
    enqueue_send(e);
    undefine ways[w].data;
  end;
end;

-- Model port

procedure finish_request();
begin
  port_busy := false;
  undefine port_request;
end;

procedure do_model_operation();
var r : Request;
    w : 0..WAY_COUNT;
    item : Item;
    victim : Way;
    e : Entry;
begin
  r := port_request;
  w := hit_way(r.line);
  switch r.op
  case MREAD, MREADUNIQUE:
    if w < WAY_COUNT then
      if r.op = MREADUNIQUE & !is_unique(ways[w].state) then
        push_ack(r, true);
      else
        undefine item;
        item.kind := MDATA;
        item.line := r.line;
        item.state := ways[w].state;
        item.data := ways[w].data;
        item.tag := r.tag;
        item.epoch := r.epoch;
        push_item(item, true);
      end;
      finish_request();
    else
      -- Free way first, then a round-robin victim without a fill pending
      w := WAY_COUNT;
      for v : Way do
        if w = WAY_COUNT & ways[v].state = I then w := v; end;
      end;
      if w < WAY_COUNT then
        if free_entries() >= 1 then
          release_item();
          allocate_read(first_free_entry(), r, w, false);
          release_held_reads();
          finish_request();
        end;
      else
        victim := victim_next;
        for v : Way do
          if ways[victim].state = RES then
            if victim = WAY_COUNT - 1 then victim := 0; else victim := victim + 1; end;
          end;
        end;
        if ways[victim].state != RES & free_entries() >= 2 &
           queue_count + queue_reserved < QUEUE_SIZE then
          push_notice(ways[victim].tag, I, true);
          evict_way(first_free_entry(), victim);
          allocate_read(first_free_entry(), r, victim, true);
          release_held_reads();
          if victim = WAY_COUNT - 1 then victim_next := 0; else victim_next := victim + 1; end;
          finish_request();
        end;
      end;
    end;
  case MWRITE:
    if w < WAY_COUNT & is_unique(ways[w].state) then
      make_stale(r.line, true);
      ways[w].state := UD;
      ways[w].data.line := r.line;
      ways[w].data.fresh := true;
      if model_state[r.line] != I & r.epoch = epoch then
        model_data[r.line].line := r.line;
        model_data[r.line].fresh := true;
      end;
      push_ack(r, false);
    else
      push_ack(r, true);
    end;
    finish_request();
  case MEVICT:
    if w < WAY_COUNT then
      if free_entries() >= 1 then
        evict_way(first_free_entry(), w);
        ways[w].state := I;
        undefine ways[w].tag;
        push_ack(r, false);
        finish_request();
      end;
    else
      push_ack(r, false);
      finish_request();
    end;
  end;
end;

-- Snoop responder

procedure answer_snoop(m : Message);
var rsp : Message;
    e : 0..ENTRY_COUNT;
    w : 0..WAY_COUNT;
    old : State;
    next : State;
begin
  undefine rsp;
  rsp.line := m.line;
  rsp.op := SNPRESP;
  rsp.state := I;
  e := entry_for(m.line);
  w := hit_way(m.line);

  if e < ENTRY_COUNT & !(is_read(entries[e].kind) & entries[e].state = E_DELIVERING) then
    assert w = WAY_COUNT "snooped line both pending and held";
    if entries[e].kind = K_COPYBACK then
      rsp.op := SNPRESPDATA;
      if entries[e].state = E_BUFFERING then
        rsp.data := ways[entries[e].way].data;
      else
        rsp.data := entries[e].buffer;
      end;
      if entries[e].state = E_BUFFERING | entries[e].state = E_READY | entries[e].state = E_REFUSED then
        entries[e].kind := K_EVICT;
        if entries[e].state = E_BUFFERING then
          enqueue_send(e);
          clear_victim_data(entries[e].way);
          release_held_reads();
        end;
      end;
    end;
    release_snoop_item();
  elsif w < WAY_COUNT then
    old := ways[w].state;
    if m.op = SNPSHARED then
      switch old
      case UC: next := SC;
      case UD: next := SD;
      else next := old;
      end;
    else
      next := I;
    end;
    rsp.state := next;
    if is_dirty(old) then
      rsp.op := SNPRESPDATA;
      rsp.data := ways[w].data;
    end;
    if next != old then
      ways[w].state := next;
      if next = I then
        undefine ways[w].tag;
        undefine ways[w].data;
      end;
      push_notice(m.line, next, SNOOP_CREDIT_RESERVES = 1);
    else
      release_snoop_item();
    end;
  else
    release_snoop_item();
  end;
  send_rsp_out(rsp);
  snp_credits_owed := snp_credits_owed + 1;
end;

-- Home agent

procedure home_finish_want(x : Line);
begin
  if home_want[x] = W_READ then
    other_state[x] := O_S;
    other_fresh[x] := home_memory[x];
  elsif home_want[x] = W_WRITE then
    assert home_memory[x] "other agent granted stale memory";
    make_stale(x, false);
    other_state[x] := O_U;
    other_fresh[x] := true;
  end;
  home_want[x] := W_NONE;
end;

procedure home_recall(x : Line; keep_shared : boolean);
begin
  if other_state[x] = O_U then
    home_memory[x] := other_fresh[x];
  end;
  if keep_shared & other_state[x] != O_I then
    other_state[x] := O_S;
    other_fresh[x] := home_memory[x];
  else
    other_state[x] := O_I;
    other_fresh[x] := false;
  end;
end;

startstate
begin
  undefine req; req_count := 0;
  undefine rsp_in; rsp_in_count := 0;
  undefine snp; snp_count := 0;
  undefine rsp_out; rsp_out_count := 0;
  for w : Way do
    undefine ways[w];
    ways[w].state := I;
  end;
  victim_next := 0;
  for e : Entry do
    undefine entries[e];
    entries[e].state := E_FREE;
  end;
  undefine send_queue; send_count := 0;
  undefine refusal_queue; refusal_count := 0;
  grant_counter := 0;
  snp_credits_owed := 0;
  undefine model_queue; queue_count := 0;

  -- Reset returns every SNP credit, each with its queue item
  queue_reserved := SNP_CREDITS;
  home_snp_credits := SNP_CREDITS;

  port_busy := false;
  undefine port_request;
  undefine emu_in; emu_in_count := 0;
  stop_req := false;
  stop_ack := false;
  for x : Line do
    model_state[x] := I;
    undefine model_data[x];
    home_view[x] := H_I;
    home_busy[x] := false;
    home_want[x] := W_NONE;
    home_memory[x] := true;
    other_state[x] := O_I;
    other_fresh[x] := false;
  end;
  for t : ModelTag do
    undefine outstanding[t];
    outstanding[t].busy := false;
  end;
  epoch := false;
  emu_resets_left := EMU_RESETS;
  undefine refusal_order; refusal_order_count := 0;
end;

-- Model issues a request

ruleset t : ModelTag; op : ModelOp; x : Line do
  rule "model request"
    !stop_ack & !outstanding[t].busy & emu_in_count < MODEL_DEPTH & !evict_outstanding(x) &
    ((op = MREAD | op = MREADUNIQUE) -> model_state[x] = I) &
    (op = MWRITE -> is_unique(model_state[x])) &
    (op = MEVICT -> model_state[x] != I)
  ==>
  var r : Request;
  begin
    r.op := op;
    r.line := x;
    r.tag := t;
    r.epoch := epoch;
    emu_in[emu_in_count] := r;
    emu_in_count := emu_in_count + 1;
    outstanding[t].busy := true;
    outstanding[t].op := op;
    outstanding[t].line := x;
    if op = MEVICT then
      model_state[x] := I;
      undefine model_data[x];
    end;
  end;
end;

-- Model port takes the next request with its queue item

rule "port take"
  !port_busy & emu_in_count > 0 & queue_count + queue_reserved < QUEUE_SIZE
==>
begin
  port_request := emu_in[0];
  for i : 0..MODEL_DEPTH-1 do
    if i + 1 < emu_in_count then emu_in[i] := emu_in[i + 1]; end;
  end;
  emu_in_count := emu_in_count - 1;
  undefine emu_in[emu_in_count];
  port_busy := true;
  reserve_item();
end;

rule "port operate"
  port_busy & entry_for(port_request.line) = ENTRY_COUNT
==>
begin
  do_model_operation();
end;

-- Victim beats reach the line buffer

ruleset e : Entry do
  rule "copyback buffered"
    entries[e].state = E_BUFFERING
  ==>
  begin
    entries[e].buffer := ways[entries[e].way].data;
    enqueue_send(e);
    clear_victim_data(entries[e].way);
    release_held_reads();
  end;
end;

-- Send queue head goes out on a REQ credit

rule "send request"
  send_count > 0
==>
var e : Entry;
    m : Message;
begin
  e := send_queue[0];
  undefine m;
  switch entries[e].kind
  case K_READSHARED: m.op := READSHARED;
  case K_READUNIQUE: m.op := READUNIQUE;
  case K_COPYBACK: m.op := COPYBACK; m.data := entries[e].buffer;
  case K_EVICT: m.op := EVICT;
  end;
  m.line := entries[e].line;
  m.txn := e;

  -- Check replay in refusal order
  for i : 0..ENTRY_COUNT-1 do
    if i < refusal_order_count & refusal_order[i] = e then
      assert i = 0 "refused requests replayed out of refusal order";
    end;
  end;
  if refusal_order_count > 0 & refusal_order[0] = e then
    for i : 0..ENTRY_COUNT-1 do
      if i + 1 < refusal_order_count then refusal_order[i] := refusal_order[i + 1]; end;
    end;
    refusal_order_count := refusal_order_count - 1;
    undefine refusal_order[refusal_order_count];
  end;

  remove_from_queues(e);
  entries[e].state := E_SENT;
  send_req(m);
end;

-- Engine takes a response from the home

ruleset i : 0..0 do
  rule "engine response"
    i < rsp_in_count
  ==>
  var m : Message;
      e : Entry;
      item : Item;
  begin
    m := rsp_in[i];
    drop_rsp_in(i);
    switch m.op
    case COMPDATA:
      e := m.txn;
      assert entries[e].state = E_SENT & is_read(entries[e].kind) "CompData for no waiting read";
      assert ways[entries[e].way].state = RES & ways[entries[e].way].tag = m.line "fill without its reserved way";
      ways[entries[e].way].state := m.state;
      ways[entries[e].way].data := m.data;
      if entries[e].orphaned then
        free_entry(e);
      else
        entries[e].buffer := m.data;
        entries[e].state := E_DELIVERING;
        undefine item;
        item.kind := MDATA;
        item.line := m.line;
        item.state := m.state;
        item.data := m.data;
        item.tag := entries[e].tag;
        item.epoch := entries[e].epoch;
        item.entry := e;
        push_item(item, true);
      end;
    case COMP:
      e := m.txn;
      assert entries[e].state = E_SENT & !is_read(entries[e].kind) "Comp for no waiting copyback or evict";
      free_entry(e);
    case RETRY:
      e := m.txn;
      assert entries[e].state = E_SENT "Retry for no sent request";
      refusal_order[refusal_order_count] := e;
      refusal_order_count := refusal_order_count + 1;
      if grant_counter > 0 then
        grant_counter := grant_counter - 1;
        enqueue_send(e);
      else
        entries[e].state := E_REFUSED;
        refusal_queue[refusal_count] := e;
        refusal_count := refusal_count + 1;
      end;
    case CREDITGRANT:
      if refusal_count > 0 then
        e := refusal_queue[0];
        for j : 0..ENTRY_COUNT-1 do
          if j + 1 < refusal_count then refusal_queue[j] := refusal_queue[j + 1]; end;
        end;
        refusal_count := refusal_count - 1;
        undefine refusal_queue[refusal_count];
        enqueue_send(e);
      else
        grant_counter := grant_counter + 1;
      end;
    else
      error "unexpected response at the engine";
    end;
  end;
end;

-- Engine takes a snoop

ruleset i : 0..SNP_CREDITS-1 do
  rule "engine snoop"
    i < snp_count & rsp_out_count < SNP_CREDITS
  ==>
  var m : Message;
  begin
    m := snp[i];
    drop_snp(i);
    assert m.op = SNPSHARED | m.op = SNPUNIQUE "unexpected snoop opcode";
    answer_snoop(m);
  end;
end;

-- SNP credit returns after its response, with a fresh queue item

rule "return snoop credit"
  snp_credits_owed > 0 &
  (SNOOP_CREDIT_RESERVES = 0 | queue_count + queue_reserved < QUEUE_SIZE)
==>
begin
  snp_credits_owed := snp_credits_owed - 1;
  home_snp_credits := home_snp_credits + 1;
  if SNOOP_CREDIT_RESERVES = 1 then reserve_item(); end;
end;

-- Stop handshake

rule "stop request rises"
  !stop_req & !stop_ack & queue_count > 0 & model_queue[0].kind = MNOTICE
==>
begin
  stop_req := true;
end;

rule "stop request falls"
  stop_req & stop_ack & (queue_count = 0 | model_queue[0].kind != MNOTICE)
==>
begin
  stop_req := false;
end;

rule "model stops"
  stop_req & !stop_ack
==>
begin
  stop_ack := true;
end;

rule "model resumes"
  !stop_req & stop_ack
==>
begin
  stop_ack := false;
end;

-- Model takes the head of the model queue

rule "model takes item"
  queue_count > 0 & (model_queue[0].kind != MNOTICE | (stop_req & stop_ack))
==>
var item : Item;
begin
  item := model_queue[0];
  pop_item();
  switch item.kind
  case MDATA:
    assert item.epoch = epoch "MData for a request of a reset model";
    assert outstanding[item.tag].busy & outstanding[item.tag].line = item.line &
           (outstanding[item.tag].op = MREAD | outstanding[item.tag].op = MREADUNIQUE)
           "MData the model does not expect";
    assert has_line(item.data, item.line) "MData carries another line";
    assert item.data.fresh | notice_queued(item.line, 0) | evict_outstanding(item.line)
           "model reads stale data";
    assert outstanding[item.tag].op = MREAD | is_unique(item.state) "MReadUnique answered shared";
    -- A line with its own MEvict outstanding is not held by the model
    if !evict_outstanding(item.line) then
      model_state[item.line] := item.state;
      model_data[item.line] := item.data;
    end;
    outstanding[item.tag].busy := false;
    undefine outstanding[item.tag].op;
    undefine outstanding[item.tag].line;
    if !isundefined(item.entry) then
      assert entries[item.entry].state = E_DELIVERING "delivery for no delivering entry";
      free_entry(item.entry);
    end;
  case MACK:
    assert item.epoch = epoch "MAck for a request of a reset model";
    assert outstanding[item.tag].busy & outstanding[item.tag].line = item.line "MAck the model does not expect";
    if outstanding[item.tag].op = MWRITE & !item.refused & model_state[item.line] = UC then
      model_state[item.line] := UD;
    end;
    outstanding[item.tag].busy := false;
    undefine outstanding[item.tag].op;
    undefine outstanding[item.tag].line;
  case MNOTICE:
    assert stop_ack "notice sent to a running model";
    if rank(item.state) < rank(model_state[item.line]) then
      model_state[item.line] := item.state;
      if item.state = I then undefine model_data[item.line]; end;
    end;
  end;
end;

-- Emulator reset alone

rule "emulator reset"
  emu_resets_left > 0
==>
begin
  emu_resets_left := emu_resets_left - 1;
  epoch := !epoch;
  for x : Line do
    model_state[x] := I;
    undefine model_data[x];
  end;
  for t : ModelTag do
    undefine outstanding[t];
    outstanding[t].busy := false;
  end;
  undefine emu_in; emu_in_count := 0;
  stop_ack := false;
  stop_req := false;

  -- Drop queued items and the request in the port
  for i : 0..QUEUE_SIZE-1 do
    if i < queue_count & model_queue[i].kind = MDATA & !isundefined(model_queue[i].entry) then
      if ORPHAN_DELIVERING_FREES = 1 then free_entry(model_queue[i].entry); end;
    end;
  end;
  undefine model_queue; queue_count := 0;
  if port_busy then
    release_item();
    finish_request();
  end;

  -- Orphan reads still owed to the model and give back their items
  for e : Entry do
    if entries[e].state != E_FREE & entries[e].state != E_DELIVERING & is_read(entries[e].kind) & !entries[e].orphaned then
      entries[e].orphaned := true;
      release_item();
    end;
  end;
end;

-- Home takes a request

ruleset i : 0..0; refuse : 0..2 do
  rule "home request"
    i < req_count & rsp_in_count + 2 <= RSP_SLOTS &
    (req[i].op = COPYBACK | req[i].op = EVICT | !home_busy[req[i].line])
  ==>
  var m : Message;
      rsp : Message;
      x : Line;
  begin
    m := req[i];
    x := m.line;
    drop_req(i);
    undefine rsp;
    rsp.txn := m.txn;
    rsp.line := x;
    -- Refuse with the grant after or before its Retry
    if refuse = 1 then
      rsp.op := RETRY;
      send_rsp_in(rsp);
      undefine rsp;
      rsp.op := CREDITGRANT;
      send_rsp_in(rsp);
    elsif refuse = 2 then
      undefine rsp;
      rsp.op := CREDITGRANT;
      send_rsp_in(rsp);
      rsp.op := RETRY;
      rsp.txn := m.txn;
      rsp.line := x;
      send_rsp_in(rsp);
    else
      switch m.op
      case READSHARED, READUNIQUE:
        assert home_view[x] = H_I "read from an engine that holds the line";
        home_recall(x, m.op = READSHARED);
        rsp.op := COMPDATA;
        if m.op = READUNIQUE | other_state[x] = O_I then
          rsp.state := UC;
          home_view[x] := H_U;
        else
          rsp.state := SC;
          home_view[x] := H_S;
        end;
        rsp.data.line := x;
        rsp.data.fresh := home_memory[x];
        send_rsp_in(rsp);
      case COPYBACK:
        assert has_line(m.data, x) "copyback carries another line";
        if home_view[x] != H_I | HOME_DROPS_STALE_COPYBACK = 0 then
          home_memory[x] := m.data.fresh;
        end;
        home_view[x] := H_I;
        rsp.op := COMP;
        send_rsp_in(rsp);
      case EVICT:
        home_view[x] := H_I;
        rsp.op := COMP;
        send_rsp_in(rsp);
      else
        error "unexpected request at the home";
      end;
    end;
  end;
end;

-- Another agent wants a line

ruleset x : SnoopedLine; write : boolean do
  rule "other agent wants line"
    !home_busy[x] & home_want[x] = W_NONE & other_state[x] != O_U &
    !(write = false & other_state[x] = O_S) &
    (SNOOP_BEHIND_FILL = 0 | !fill_in_flight(x)) &
    (home_view[x] = H_I | (!write & home_view[x] = H_S) | home_snp_credits > 0)
  ==>
  var m : Message;
  begin
    if write then home_want[x] := W_WRITE; else home_want[x] := W_READ; end;
    if home_view[x] = H_U | (write & home_view[x] = H_S) then
      undefine m;
      m.line := x;
      if write then m.op := SNPUNIQUE; else m.op := SNPSHARED; end;
      send_snoop(m);
      home_busy[x] := true;
    else
      home_finish_want(x);
    end;
  end;
end;

ruleset x : SnoopedLine do
  rule "other agent writes back"
    other_state[x] = O_U
  ==>
  begin
    home_memory[x] := other_fresh[x];
    other_state[x] := O_I;
    other_fresh[x] := false;
  end;

  rule "other agent drops shared"
    other_state[x] = O_S
  ==>
  begin
    other_state[x] := O_I;
    other_fresh[x] := false;
  end;
end;

-- Home takes a snoop response

ruleset i : 0..SNP_CREDITS-1 do
  rule "home snoop response"
    i < rsp_out_count
  ==>
  var m : Message;
      x : Line;
  begin
    m := rsp_out[i];
    x := m.line;
    drop_rsp_out(i);
    assert home_busy[x] "snoop response the home does not expect";
    assert m.op = SNPRESP | m.op = SNPRESPDATA "unexpected snoop response opcode";
    assert home_want[x] = W_READ | m.state = I "SnpUnique answered with a kept copy";
    if m.op = SNPRESPDATA then
      assert has_line(m.data, x) "snoop data for another line";
      home_memory[x] := m.data.fresh;
    end;
    if m.state = I then
      if home_view[x] != H_I then home_view[x] := H_I; end;
    elsif home_view[x] = H_U then
      home_view[x] := H_S;
    end;
    home_busy[x] := false;
    home_finish_want(x);
  end;
end;

-- Ownership

invariant "engine unique only when the home granted it"
  forall w : Way do
    is_unique(ways[w].state) -> (home_view[ways[w].tag] = H_U & other_state[ways[w].tag] = O_I)
  end;

invariant "engine shared only when the home knows"
  forall w : Way do
    is_valid(ways[w].state) -> (home_view[ways[w].tag] != H_I & other_state[ways[w].tag] != O_U)
  end;

invariant "other agent unique only alone"
  forall x : Line do
    other_state[x] = O_U -> (home_view[x] = H_I & hit_way(x) = WAY_COUNT & !fill_in_flight(x))
  end;

invariant "model permission never ahead of the engine without a notice"
  forall x : Line do
    rank(model_state[x]) > rank_of_line(x) -> notice_queued(x, rank_of_line(x))
  end;

-- Data

invariant "engine copy is current"
  forall w : Way do
    is_valid(ways[w].state) -> is_latest(ways[w].data, ways[w].tag)
  end;

invariant "model copy stale only with a notice queued"
  forall x : Line do
    (model_state[x] != I & !is_latest(model_data[x], x)) -> notice_queued(x, 0)
  end;

invariant "home memory current when nobody owns the line"
  forall x : Line do
    (home_view[x] = H_I & other_state[x] != O_U & !home_busy[x]) -> home_memory[x]
  end;

invariant "dirty line never lost"
  forall x : Line do
    latest_exists(x)
  end;

-- Deadlock freedom

invariant "queue within its size"
  queue_count + queue_reserved <= QUEUE_SIZE;

liveness "everything drains"
  quiet();
