-- Ruteng-RA directory pipeline

const
  SNOOP_BUDGET : 3;
  STALL_BUDGET : 1;
  QUEUE_DEPTH : 2;
  WRITE_VERSION : 1;
  FILL_VERSION : 1;

  -- Rule switches: 1 is the rule the model checks, 0 reproduces a counterexample
  BYPASS : 1;
  INTAKE_GAP : 1;
  MODEL_CLAIMS : 1;
  REQUEST_STAGED : 1;

type
  Line : enum { LX, LY, LW };
  State : enum { I, UC, UD, SC, SD, RES };
  Way : 0..1;
  Beat : 0..1;
  Version : 0..2;
  Age : 0..15;
  Slot : 0..SNOOP_BUDGET-1;
  RxChoice : enum { RX_NONE, RX_SNPSHARED_X, RX_SNPUNIQUE_X, RX_SNPSHARED_Y,
                    RX_SNPUNIQUE_Y, RX_SNPUNIQUE_W, RX_FILL };
  EntryState : enum { P_SENT, P_FILLING, P_INSTALLING, P_DONE };
  CopybackState : enum { C_READY, C_SENDING, C_SENT, C_EVICT };
  Source : enum { S_SNOOP, S_REQUEST };

  Snoop : record
    unique : boolean;
    line : Line;
    age : Age;
    read_state : State;
    seen : State;
    next : State;
    data : boolean;
    from_buffer : boolean;
    expected : Version;
    beat : array [Beat] of Version;
    loaded : 0..2;
    first_taken : Age;
    stalled : boolean;
  end;

  QueueEntry : record
    line : Line;
    state : State;
  end;

  Beatload : record
    source : Source;
    slot : Slot;
    beat : Beat;
  end;

var
  -- directory and data array
  tag : array [Way] of Line;
  state : array [Way] of State;
  data : array [Way] of array [Beat] of Version;
  write_queue : array [0..QUEUE_DEPTH-1] of QueueEntry;
  queue_count : 0..QUEUE_DEPTH;

  -- receive side
  ready : boolean;
  snoops : array [Slot] of Snoop;
  snoop_valid : array [Slot] of boolean;
  snoops_left : 0..SNOOP_BUDGET;
  snoop_age_last : Age;
  fill_beats : 0..2;
  fill_write : array [Beat] of boolean;
  fill_state : State;
  entry_y : EntryState;

  -- line buffer, bank b holds beat b of the buffered CopyBack to W
  held : array [Beat] of boolean;
  copyback : CopybackState;
  request_loaded : 0..2;
  staged : 0..2;

  -- model write to X
  write_phase : enum { M_IDLE, M_CLAIM, M_ISSUED, M_DONE };
  write_age : Age;
  write_read : State;
  write_ok : boolean;
  write_claim_edges : 0..3;

  -- transmit side
  out_valid : boolean;
  out_beat : Beatload;
  stalls_left : 0..STALL_BUDGET;

  -- directory order, for the checks
  order_state : array [Line] of State;
  order_version : array [Line] of Version;

-- Helpers

function is_dirty(s : State) : boolean;
begin
  return s = UD | s = SD;
end;

function is_unique(s : State) : boolean;
begin
  return s = UC | s = UD;
end;

function is_valid(s : State) : boolean;
begin
  return s = UC | s = UD | s = SC | s = SD;
end;

function way_of(x : Line) : Way;
begin
  if x = LX then return 0; end;
  return 1;
end;

function snoop_at(a : Age) : boolean;
begin
  return exists s : Slot do snoop_valid[s] & snoops[s].age = a end;
end;

-- Newest state of a line: older operations at E3, then the queue (newest last)
function forwarded(x : Line; macro : State) : State;
var result : State;
begin
  result := macro;
  for i : 0..QUEUE_DEPTH-1 do
    if i < queue_count then
      if write_queue[i].line = x then result := write_queue[i].state; end;
    end;
  end;
  for s : Slot do
    if snoop_valid[s] & snoops[s].age = 3 & snoops[s].line = x & snoops[s].next != snoops[s].seen then
      result := snoops[s].next;
    end;
  end;
  if write_phase = M_ISSUED & write_age = 3 & x = LX & write_ok then
    result := UD;
  end;
  return result;
end;

procedure enqueue_write(x : Line; s : State);
begin
  assert queue_count < QUEUE_DEPTH "tag write queue overflow";
  write_queue[queue_count].line := x;
  write_queue[queue_count].state := s;
  queue_count := queue_count + 1;
end;

procedure drain_write();
var w : Way;
begin
  w := way_of(write_queue[0].line);
  state[w] := write_queue[0].state;
  for i : 0..QUEUE_DEPTH-1 do
    if i + 1 < queue_count then write_queue[i] := write_queue[i + 1]; end;
  end;
  queue_count := queue_count - 1;
  undefine write_queue[queue_count];
end;

-- Oldest snoop whose response has not fully loaded
function oldest_unloaded() : 0..SNOOP_BUDGET;
var best : 0..SNOOP_BUDGET;
begin
  best := SNOOP_BUDGET;
  for s : Slot do
    if snoop_valid[s] then
      if (snoops[s].age < 3 | snoops[s].loaded < 1 | (snoops[s].data & snoops[s].loaded < 2)) then
        if best = SNOOP_BUDGET then
          best := s;
        elsif snoops[s].age > snoops[best].age then
          best := s;
        end;
      end;
    end;
  end;
  return best;
end;

ruleset initial : 0..2 do
startstate "X held"
begin
  undefine snoops;
  for s : Slot do snoop_valid[s] := false; end;
  tag[0] := LX;
  if initial = 0 then state[0] := UD; elsif initial = 1 then state[0] := UC; else state[0] := SC; end;
  tag[1] := LY;
  state[1] := RES;
  for w : Way do
    for b : Beat do data[w][b] := 0; end;
  end;
  undefine write_queue;
  queue_count := 0;
  ready := true;
  snoops_left := SNOOP_BUDGET;
  snoop_age_last := 15;
  fill_beats := 0;
  for b : Beat do fill_write[b] := false; held[b] := false; end;
  undefine fill_state;
  entry_y := P_SENT;
  copyback := C_READY;
  request_loaded := 0;
  staged := 0;
  write_phase := M_IDLE;
  undefine write_age;
  undefine write_read;
  undefine write_ok;
  write_claim_edges := 0;
  out_valid := false;
  undefine out_beat;
  stalls_left := STALL_BUDGET;
  order_state[LX] := state[0];
  order_state[LY] := I;
  order_state[LW] := I;
  order_version[LX] := 0;
  order_version[LY] := 0;
  order_version[LW] := 0;
end;
end;

ruleset rx : RxChoice; start_write : boolean; tx_ready : boolean; granted : State do
  rule "clock"
    (rx = RX_FILL -> (entry_y != P_INSTALLING & entry_y != P_DONE & fill_beats < 2)) &
    (fill_beats = 1 -> (rx = RX_FILL | rx = RX_NONE)) &
    (rx != RX_NONE & rx != RX_FILL -> snoops_left > 0) &
    (start_write -> write_phase = M_IDLE) &
    (!tx_ready -> stalls_left > 0) &
    ((rx = RX_FILL & fill_beats = 0) -> (granted = UC | granted = SC)) &
    (!(rx = RX_FILL & fill_beats = 0) -> granted = I)
  ==>
  var s : Slot;
      next_ready : boolean;
      lookup_slot : boolean;
      read_bus : 0..3;
      write_bus : 0..3;
      macro : array [Way] of array [Beat] of 0..3;
      bank_read : array [Beat] of boolean;
      bank_write : array [Beat] of 0..2;
      head : 0..SNOOP_BUDGET;
      loaded : boolean;
      w : Way;
      snoop_taken : boolean;
      bank_access : array [Beat] of 0..1;
      request_read : 0..2;
  begin
    read_bus := 0;
    write_bus := 0;
    for v : Way do for b : Beat do macro[v][b] := 0; end; end;
    for b : Beat do bank_read[b] := false; bank_write[b] := 0; end;
    if !tx_ready then stalls_left := stalls_left - 1; end;

    -- Take the beat in the output register
    if out_valid & tx_ready then
      if out_beat.source = S_SNOOP then
        s := out_beat.slot;
        if out_beat.beat = 0 then
          snoops[s].first_taken := snoops[s].age + 1;
          if !snoops[s].stalled then
            if snoops[s].data then
              assert snoops[s].age + 1 <= 7 "snoop data response later than 7 cycles";
            else
              assert snoops[s].age + 1 <= 6 "dataless snoop response later than 6 cycles";
            end;
          end;
        end;
        if out_beat.beat = 1 | !snoops[s].data then
          undefine snoops[s];
          snoop_valid[s] := false;
        end;
      end;
      out_valid := false;
      undefine out_beat;
    end;
    for t : Slot do
      if snoop_valid[t] & !tx_ready then snoops[t].stalled := true; end;
    end;

    -- Advance the pipeline
    for t : Slot do
      if snoop_valid[t] then snoops[t].age := snoops[t].age + 1; end;
    end;
    if write_phase = M_ISSUED then write_age := write_age + 1; end;
    if snoop_age_last < 15 then snoop_age_last := snoop_age_last + 1; end;

    -- E1: snoop lookup latches the tag macros
    for t : Slot do
      if snoop_valid[t] & snoops[t].age = 1 then
        snoops[t].read_state := I;
        if snoops[t].line != LW then
          if tag[way_of(snoops[t].line)] = snoops[t].line then
            snoops[t].read_state := state[way_of(snoops[t].line)];
          end;
        end;
      end;
    end;
    lookup_slot := snoop_at(1);

    -- E2: compare with bypass and CAM match, the directory order point
    for t : Slot do
      if snoop_valid[t] & snoops[t].age = 2 then
        alias sn : snoops[t] do
          if BYPASS = 1 then
            sn.seen := forwarded(sn.line, sn.read_state);
          else
            sn.seen := sn.read_state;
          end;
          if sn.seen = RES then sn.seen := I; end;
          sn.from_buffer := false;
          if sn.line = LY & (entry_y = P_SENT | entry_y = P_FILLING) then
            sn.seen := I;
            sn.next := I;
            sn.data := false;
          elsif sn.line = LW then
            assert sn.seen = I "buffered CopyBack line found in the directory";
            sn.next := I;
            if copyback = C_EVICT then
              sn.data := false;
            else
              sn.data := true;
              sn.from_buffer := true;
              if copyback = C_READY then copyback := C_EVICT; end;
            end;
          else
            assert sn.seen = order_state[sn.line] "snoop lookup missed a newer state";
            if sn.unique then
              sn.next := I;
            elsif sn.seen = UC then
              sn.next := SC;
            elsif sn.seen = UD then
              sn.next := SD;
            else
              sn.next := sn.seen;
            end;
            sn.data := is_dirty(sn.seen);
            order_state[sn.line] := sn.next;
          end;
          sn.expected := order_version[sn.line];
        end;
      end;
    end;
    -- A model lookup that meets a state change in flight starts again
    if write_phase = M_ISSUED & write_age = 2 then
      if BYPASS = 1 & forwarded(LX, write_read) != write_read then
        write_phase := M_CLAIM;
        undefine write_age;
        undefine write_read;
      else
        assert write_read = order_state[LX] "model write lookup missed a newer state";
        write_ok := is_unique(write_read);
        if write_ok then
          order_state[LX] := UD;
          order_version[LX] := WRITE_VERSION;
        end;
      end;
    end;

    -- E3: response and new state registered, beat 0 read latched
    for t : Slot do
      if snoop_valid[t] & snoops[t].age = 3 then
        alias sn : snoops[t] do
          if sn.next != sn.seen & sn.line != LW & !(sn.line = LY & entry_y != P_DONE & entry_y != P_INSTALLING) then
            enqueue_write(sn.line, sn.next);
          end;
          if sn.data then
            if sn.from_buffer then
              bank_read[0] := true;
              sn.beat[0] := order_version[LW];
            else
              w := way_of(sn.line);
              macro[w][0] := macro[w][0] + 1;
              sn.beat[0] := data[w][0];
            end;
          end;
        end;
      end;
      if snoop_valid[t] & snoops[t].age = 4 & snoops[t].data then
        alias sn : snoops[t] do
          read_bus := read_bus + 1;
          if sn.from_buffer then
            bank_read[1] := true;
            sn.beat[1] := order_version[LW];
          else
            w := way_of(sn.line);
            macro[w][1] := macro[w][1] + 1;
            sn.beat[1] := data[w][1];
          end;
          assert sn.beat[0] = sn.expected & sn.beat[1] = sn.expected "snoop data not the line's current data";
        end;
      end;
      if snoop_valid[t] & snoops[t].age = 5 & snoops[t].data then
        read_bus := read_bus + 1;
      end;
    end;

    -- Model write: tag write at E3, beat writes at L+2 and L+3
    if write_phase = M_ISSUED then
      if write_age = 2 & write_ok then
        write_bus := write_bus + 1;
        macro[0][0] := macro[0][0] + 1;
        data[0][0] := WRITE_VERSION;
      end;
      if write_age = 3 & write_ok then
        write_bus := write_bus + 1;
        macro[0][1] := macro[0][1] + 1;
        data[0][1] := WRITE_VERSION;
        enqueue_write(LX, UD);
      end;
      if write_age = 3 then
        write_phase := M_DONE;
        undefine write_age;
      end;
    end;

    -- Fill beats write the reserved way and the line buffer in passing
    for b : Beat do
      if fill_write[b] then
        write_bus := write_bus + 1;
        macro[1][b] := macro[1][b] + 1;
        data[1][b] := FILL_VERSION;
        bank_write[b] := bank_write[b] + 1;
        fill_write[b] := false;
        if b = 1 then
          enqueue_write(LY, fill_state);
          entry_y := P_INSTALLING;
          order_state[LY] := fill_state;
          order_version[LY] := FILL_VERSION;
        end;
      end;
    end;

    -- Drain the write queue in a cycle without a snoop lookup
    if !lookup_slot & queue_count > 0 then
      if write_queue[0].line = LY then entry_y := P_DONE; end;
      drain_write();
      lookup_slot := true;
    end;

    -- Issue the model write at E1 after its claim
    if write_phase = M_CLAIM & !lookup_slot & queue_count = 0 &
       (MODEL_CLAIMS = 0 | (!ready & !snoop_at(1) & !snoop_at(2))) then
      write_phase := M_ISSUED;
      write_age := 1;
      write_read := I;
      if tag[0] = LX then write_read := state[0]; end;
      lookup_slot := true;
    end;

    -- Line-buffer banks: snoop read first, then writes, held writes wait one cycle
    for b : Beat do
      bank_access[b] := 0;
      if bank_read[b] then bank_access[b] := 1; end;
      if held[b] & !bank_read[b] then
        held[b] := false;
        bank_access[b] := 1;
        if bank_write[b] > 0 then held[b] := true; end;
      elsif bank_write[b] > 0 then
        assert bank_write[b] = 1 "two writes to one line-buffer bank";
        if bank_read[b] | held[b] then
          assert !held[b] "line-buffer holding register overwritten";
          held[b] := true;
        else
          bank_access[b] := 1;
        end;
      end;
    end;

    -- Stage both beats of a buffered request in cycles the banks are free
    if REQUEST_STAGED = 1 & copyback = C_READY & staged < 2 then
      if bank_access[staged] = 0 then
        bank_access[staged] := 1;
        staged := staged + 1;
      end;
    end;

    -- Load the output register: snoop responses in order, then a request
    loaded := false;
    request_read := 2;
    if !out_valid & request_loaded = 1 then
      out_beat.source := S_REQUEST; out_beat.beat := 1;
      request_loaded := 2;
      if REQUEST_STAGED = 0 then request_read := 1; end;
      copyback := C_SENT;
      out_valid := true;
    elsif !out_valid then
      head := oldest_unloaded();
      if head < SNOOP_BUDGET then
        alias sn : snoops[head] do
          if sn.age >= 4 & !sn.data & sn.loaded = 0 then
            out_beat.source := S_SNOOP; out_beat.slot := head; out_beat.beat := 0;
            sn.loaded := 1; loaded := true;
          elsif sn.age >= 5 & sn.data & sn.loaded = 0 then
            out_beat.source := S_SNOOP; out_beat.slot := head; out_beat.beat := 0;
            sn.loaded := 1; loaded := true;
          elsif sn.age >= 6 & sn.data & sn.loaded = 1 then
            out_beat.source := S_SNOOP; out_beat.slot := head; out_beat.beat := 1;
            sn.loaded := 2; loaded := true;
          end;
        end;
      end;
      -- Start a request only on edges no accepted snoop can need
      if !loaded & copyback = C_READY & request_loaded = 0 &
         (forall t : Slot do snoop_valid[t] -> (snoops[t].age <= 2 | oldest_unloaded() != t) end) &
         (REQUEST_STAGED = 0 | staged = 2) then
        out_beat.source := S_REQUEST; out_beat.beat := 0;
        request_loaded := 1;
        if REQUEST_STAGED = 0 then request_read := 0; end;
        copyback := C_SENDING;
        loaded := true;
      end;
      if loaded then out_valid := true; end;
    end;

    -- Line-buffer banks carry one access per cycle, the request read included
    for b : Beat do
      if request_read = b then
        assert bank_access[b] = 0 "two accesses to one line-buffer bank";
      end;
    end;

    -- Shared buses and macros carry one thing per cycle
    assert read_bus <= 1 "two beats on the read bus";
    assert write_bus <= 1 "two beats on the write bus";
    for v : Way do
      for b : Beat do
        assert macro[v][b] <= 1 "two accesses to one data macro";
      end;
    end;

    -- Receive a snoop or a fill beat
    snoop_taken := false;
    if ready & rx != RX_NONE then
      if rx = RX_FILL then
        if fill_beats = 0 then
          fill_state := granted;
          entry_y := P_FILLING;
        end;
        fill_write[fill_beats] := true;
        fill_beats := fill_beats + 1;
      else
        for t : Slot do
          if !snoop_taken & !snoop_valid[t] then
            snoop_valid[t] := true;
            undefine snoops[t];
            snoops[t].unique := (rx = RX_SNPUNIQUE_X | rx = RX_SNPUNIQUE_Y | rx = RX_SNPUNIQUE_W);
            if rx = RX_SNPSHARED_X | rx = RX_SNPUNIQUE_X then
              snoops[t].line := LX;
            elsif rx = RX_SNPUNIQUE_W then
              snoops[t].line := LW;
            else
              snoops[t].line := LY;
            end;
            snoops[t].age := 0;
            snoops[t].loaded := 0;
            snoops[t].stalled := !tx_ready;
            snoop_taken := true;
          end;
        end;
        assert snoop_taken "more snoops in flight than the model holds";
        snoops_left := snoops_left - 1;
        snoop_age_last := 0;
      end;
    end;

    -- Model write claims ready low at L, L+1 and L+2
    if start_write then
      write_phase := M_CLAIM;
    end;

    -- Registered ready for the next edge
    next_ready := true;
    if INTAKE_GAP = 1 & snoop_taken then next_ready := false; end;
    if queue_count = QUEUE_DEPTH then next_ready := false; end;
    if MODEL_CLAIMS = 1 then
      if write_phase = M_CLAIM then next_ready := false; end;
      if write_phase = M_ISSUED & write_age <= 2 then next_ready := false; end;
    end;
    ready := next_ready;
  end;
end;

-- Ownership and data as far as the pipeline reaches

invariant "directory holds the ordered state once the queue drains"
  queue_count = 0 & !(exists s : Slot do snoop_valid[s] & snoops[s].age >= 2 & snoops[s].age <= 3 end) &
  !(write_phase = M_ISSUED)
  -> (state[0] = order_state[LX] | (state[0] = I & order_state[LX] = I));

invariant "line X data is the ordered data while held"
  is_valid(state[0]) & queue_count = 0 & write_phase != M_ISSUED
  -> (data[0][0] = order_version[LX] & data[0][1] = order_version[LX]);
