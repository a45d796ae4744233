// Ruteng-RA bench host link model

module ra_tb_host
  import ra_tb_pkg::*;
  import ra_tb_scoreboard::*;
(
  input  logic         clk_core,
  input  logic         core_sample,
  input  logic         rst_core_n,

  output logic         lnk_rx_valid,
  input  logic         lnk_rx_ready,
  output logic [1:0]   lnk_rx_class,
  output logic [63:0]  lnk_rx_hdr,
  output logic [255:0] lnk_rx_data,
  output logic         lnk_rx_last,
  input  logic [2:0]   lnk_rx_credit,

  input  logic         lnk_tx_valid,
  output logic         lnk_tx_ready,
  input  logic [1:0]   lnk_tx_class,
  input  logic [63:0]  lnk_tx_hdr,
  input  logic [255:0] lnk_tx_data,
  input  logic         lnk_tx_last,
  output logic [2:0]   lnk_tx_credit
);

  typedef enum int {ITEM_COMP_DATA, ITEM_COMP, ITEM_RETRY, ITEM_GRANT, ITEM_BAD, ITEM_SNOOP} item_kind_t;

  // One message for lnk_rx
  typedef struct {
    item_kind_t   kind;
    logic [1:0]   class_id;
    logic [63:0]  header;
    logic [511:0] data;
    int           beats;
    longint       ready_at;
    bit           held;
    bit           burst;
    logic [37:0]  line;
    int           snoop_index;
    int           snoop_flags;
    int           snoop_delta;
    logic [3:0]   snoop_opcode;
    longint       take_at;
    longint       offered_at;
    bit           waited_for_fill;
  } item_t;

  // A snoop taken and not yet answered
  typedef struct {
    logic [5:0]  txn;
    int          index;
    logic [3:0]  opcode;
    logic [37:0] line;
    longint      taken;
    bit          counted;
    bit          exact;
    bit          burst;
    int          burst_number;
  } outstanding_t;

  typedef enum int {TXN_FREE, TXN_WAITING, TXN_REFUSED, TXN_GRANTED} txn_status_t;

  // Engine request table, by txn
  txn_status_t  txn_status [64];
  logic [3:0]   txn_opcode [64];
  logic [37:0]  txn_line [64];
  logic [511:0] txn_data [64];
  bit           txn_stale [64];
  int refused_queue[$];
  int granted_queue[$];
  int grant_bank;

  item_t responses[$];
  item_t after_fill[$];
  item_t urgent[$];
  item_t timed[$];
  timed_fill_t armed[$];
  snoop_command_t snoops_queued[$];
  outstanding_t outstanding[$];

  // Receive port state
  item_t current;
  bit sending;
  int beat;
  bit credit_prespent;
  int snp_credits;
  int rsp_credits;
  bit first_credit_seen;
  longint release_cycle;
  bit [5:0] next_snoop_txn;

  // Transmit port state
  int owed_pulses [3];
  bit tx_in_message;
  logic [1:0] tx_message_class;
  logic [63:0] tx_message_header;
  logic [255:0] tx_first_beat;
  bit tx_pending;
  logic [1:0] tx_pending_class;
  logic [63:0] tx_pending_header;
  logic [255:0] tx_pending_data;
  logic tx_pending_last;

  // Measurement state
  longint burst_fill_cycles[$];
  int burst_fills_left;
  longint tx_burst_cycles[$];
  int tx_burst_answered;
  longint tx_first_cycle;

  // Timed fills and the single low lnk_tx_ready edge of a grant trial
  longint timed_base;
  longint tx_low_edge;
  longint grant_edge;
  bit head_blocked_by_fill;

  // Model-write claim trial: lnk_rx per edge from the start of the trial
  bit claim_watch;
  longint claim_edge[$];
  bit claim_ready[$];
  bit claim_fill[$];
  bit claim_snoop[$];
  longint race_offer_edge;
  longint race_take_edge;
  int claim_trials;
  bit claim_snoop_cover [int];
  bit claim_fill_cover [int];

  function automatic void reset_state();
    // A CopyBack that the home took from a holder keeps its data when the controller restarts
    for (int index = 0; index < 64; index++)
      if (txn_status[index] == TXN_WAITING && txn_opcode[index] == OP_COPY_BACK && !txn_stale[index])
        memory_write(txn_line[index], txn_data[index]);
    for (int index = 0; index < 64; index++) begin
      txn_status[index] = TXN_FREE;
      txn_stale[index] = 0;
    end
    refused_queue.delete();
    granted_queue.delete();
    grant_bank = 0;
    responses.delete();
    after_fill.delete();
    urgent.delete();
    timed.delete();
    armed.delete();
    snoops_queued.delete();
    outstanding.delete();
    sending = 0;
    beat = 0;
    credit_prespent = 0;
    snp_credits = 0;
    rsp_credits = 0;
    first_credit_seen = 0;
    for (int index = 0; index < 3; index++) begin
      owed_pulses[index] = 0;
      engine_tx_credits[index] = 0;
    end
    tx_in_message = 0;
    tx_pending = 0;
    burst_fills_left = 0;
    burst_fill_cycles.delete();
    host_fill_burst = 0;
    host_release_fills = 0;
    host_refuse_next = 0;
    host_held_count = 0;
    host_engine_ready = 0;
    tx_burst_cycles.delete();
    tx_burst_answered = 0;
    tx_burst_size = 0;
    tx_low_edge = -1;
    head_blocked_by_fill = 0;
  endfunction

  function automatic logic [63:0] header(logic [3:0] opcode, logic [5:0] txn, logic [37:0] line, logic [2:0] state);
    logic [63:0] value;
    value = '0;
    value[3:0] = opcode;
    value[9:4] = txn;
    value[47:10] = line;
    value[50:48] = state;
    return value;
  endfunction

  function automatic item_t response(item_kind_t kind, logic [3:0] opcode, logic [5:0] txn, logic [37:0] line,
                                     logic [2:0] state, logic [511:0] data, int beats, longint ready_at);
    item_t item;
    item.kind = kind;
    item.class_id = CLASS_RSP;
    item.header = header(opcode, txn, line, state);
    item.data = data;
    item.beats = beats;
    item.ready_at = ready_at;
    item.held = 0;
    item.burst = 0;
    item.line = line;
    item.snoop_index = 0;
    item.snoop_flags = 0;
    item.snoop_delta = 0;
    item.snoop_opcode = 0;
    item.take_at = 0;
    item.offered_at = 0;
    item.waited_for_fill = 0;
    return item;
  endfunction

  // Answer one engine request as the home agent
  function automatic void serve_request(logic [3:0] opcode, logic [5:0] txn, logic [37:0] line, logic [511:0] data);
    item_t item;
    host_requests_seen++;
    if (host_refuse_next > 0) begin
      host_refuse_next--;
      responses.push_back(response(ITEM_RETRY, OP_RETRY, txn, line, STATE_I, '0, 1, core_cycle + host_latency / 2));
      return;
    end
    case (opcode)
      OP_READ_SHARED, OP_READ_UNIQUE: begin
        logic [2:0] granted;
        granted = (opcode == OP_READ_UNIQUE || line[8] == 1'b0) ? STATE_UC : STATE_SC;
        item = response(ITEM_COMP_DATA, OP_COMP_DATA, txn, line, granted, memory_read(line), 2,
                        core_cycle + host_latency);
        item.held = host_hold || host_hold_next > 0;
        if (host_hold_next > 0)
          host_hold_next--;
        responses.push_back(item);
      end
      OP_COPY_BACK: begin
        txn_stale[txn] = 0;
        item = response(ITEM_COMP, OP_COMP, txn, line, STATE_I, '0, 1, core_cycle + host_latency);
        item.held = host_hold_comp;
        responses.push_back(item);
      end
      default: begin
        item = response(ITEM_COMP, OP_COMP, txn, line, STATE_I, '0, 1, core_cycle + host_latency);
        item.held = host_hold_comp;
        responses.push_back(item);
      end
    endcase
  endfunction

  // A complete request from the engine
  function automatic void take_request(logic [63:0] hdr, logic [511:0] data);
    logic [3:0] opcode;
    logic [5:0] txn;
    logic [37:0] line;
    logic [2:0] state;
    opcode = hdr[3:0];
    txn = hdr[9:4];
    line = hdr[47:10];
    state = hdr[50:48];
    if (opcode < OP_READ_SHARED || opcode > OP_EVICT) begin
      fail($sformatf("REQ message with opcode %0d", opcode));
      return;
    end
    if (hdr[51])
      fail($sformatf("request for line 0x%0h has the error bit set", line));
    if (forbidden_lines.exists(line))
      fail($sformatf("request opcode %0d for line 0x%0h, which only the data words of an MWrite cut by a core reset name",
                     opcode, line));
    if (timed_request_cycle >= 0 && line == timed_request_line && timed_request_sent < 0)
      timed_request_sent = core_cycle;

    // Check a replay against its refusal
    if (txn_status[txn] == TXN_GRANTED) begin
      if (granted_queue.size() == 0 || granted_queue[0] != int'(txn))
        fail($sformatf("refused request txn %0d sent again out of the order of refusal (next due: txn %0d)",
                       txn, granted_queue.size() ? granted_queue[0] : -1));
      foreach (granted_queue[index])
        if (granted_queue[index] == int'(txn)) begin
          granted_queue.delete(index);
          break;
        end
      if (txn_line[txn] != line)
        fail($sformatf("replay of txn %0d names line 0x%0h, refused for line 0x%0h", txn, line, txn_line[txn]));
      if (txn_opcode[txn] != opcode && !(txn_opcode[txn] == OP_COPY_BACK && opcode == OP_EVICT))
        fail($sformatf("replay of txn %0d has opcode %0d, refused with opcode %0d", txn, opcode, txn_opcode[txn]));
      if (opcode == OP_COPY_BACK && data != txn_data[txn])
        fail($sformatf("replayed CopyBack of line 0x%0h carries other data than the refused one", line));
    end else if (txn_status[txn] == TXN_REFUSED) begin
      if (granted_queue.size() > 0)
        fail($sformatf("refused request txn %0d (line 0x%0h) sent again out of the order of refusal (next due: txn %0d)",
                       txn, line, granted_queue[0]));
      else
        fail($sformatf("refused request txn %0d (line 0x%0h) sent again before a CreditGrant was given to it",
                       txn, line));
    end else if (txn_status[txn] != TXN_FREE) begin
      fail($sformatf("request txn %0d (line 0x%0h) reuses an outstanding transaction", txn, line));
    end else begin
      for (int other = 0; other < 64; other++)
        if (txn_status[other] != TXN_FREE && txn_line[other] == line)
          fail($sformatf("second outstanding request for line 0x%0h (txn %0d and %0d)", line, other, txn));
    end
    txn_status[txn] = TXN_WAITING;
    txn_opcode[txn] = opcode;
    txn_line[txn] = line;
    txn_data[txn] = data;

    if (!match_request(opcode, line, state, data) && loose) begin
      if (opcode == OP_COPY_BACK && data != memory_read(line))
        fail($sformatf("CopyBack of clean line 0x%0h differs from memory", line));
    end
    serve_request(opcode, txn, line, data);
  endfunction

  // A complete snoop response from the engine
  function automatic void take_snoop_response(logic [63:0] hdr, logic [511:0] data, longint first_beat);
    outstanding_t snoop;
    int latency;
    if (outstanding.size() == 0) begin
      fail($sformatf("snoop response txn %0d with no snoop outstanding", hdr[9:4]));
      return;
    end
    snoop = outstanding.pop_front();
    if (hdr[9:4] != snoop.txn) begin
      fail($sformatf("snoop response txn %0d out of order: the oldest snoop is txn %0d (line 0x%0h)",
                     hdr[9:4], snoop.txn, snoop.line));
      return;
    end
    check_snoop(snoop.index, snoop.opcode, snoop.line, hdr[3:0], hdr[50:48], hdr[51], data);
    if (hdr[3:0] == OP_SNP_RESP_DATA && hdr[50:48] == STATE_I)
      memory_write(snoop.line, data);

    // The home no longer records the engine as a holder, so a CopyBack still waiting is stale
    if (hdr[50:48] == STATE_I)
      for (int txn = 0; txn < 64; txn++)
        if (txn_status[txn] == TXN_WAITING && txn_opcode[txn] == OP_COPY_BACK && txn_line[txn] == snoop.line)
          txn_stale[txn] = 1;
    snoops_answered++;

    latency = int'(first_beat - snoop.taken);
    if (snoop.exact && !snoop.counted)
      fail($sformatf("timed snoop to line 0x%0h lost its latency measurement (transmit ready or credit missing)",
                     snoop.line));
    if (snoop.counted) begin
      if (hdr[3:0] == OP_SNP_RESP_DATA) begin
        counted_data++;
        if (latency > worst_data)
          worst_data = latency;
        if (latency > DATA_BOUND)
          fail($sformatf("snoop with data (line 0x%0h) answered after %0d cycles, bound %0d",
                         snoop.line, latency, DATA_BOUND));
      end else begin
        counted_dataless++;
        if (latency > worst_dataless)
          worst_dataless = latency;
        if (latency > DATALESS_BOUND)
          fail($sformatf("dataless snoop (line 0x%0h) answered after %0d cycles, bound %0d",
                         snoop.line, latency, DATALESS_BOUND));
      end
    end

    if (snoop.burst) begin
      tx_burst_cycles.push_back(first_beat);
      tx_burst_answered++;
      if (tx_burst_answered == tx_burst_size)
        report_tx_burst();
    end
  endfunction

  function automatic void report_tx_burst();
    int first;
    int last;
    real rate;
    first = tx_burst_skip;
    last = tx_burst_size - 1 - tx_burst_tail;
    if (last <= first) begin
      fail("snoop-data burst too short to measure");
      return;
    end
    rate = real'(tx_burst_cycles[last] - tx_burst_cycles[first]) / real'(last - first);
    $display("bench: snoop-data burst of %0d lines, steady part lines %0d to %0d", tx_burst_size, first, last);
    $display("FIGURE tx_cycles_per_line %0.2f", rate);
    if (rate > LINE_RATE_BOUND)
      fail($sformatf("transmit line rate %0.2f cycles per line, bound %0.1f", rate, LINE_RATE_BOUND));
  endfunction

  function automatic void report_fill_burst();
    int first;
    int last;
    real rate;
    first = host_burst_skip;
    last = burst_fill_cycles.size() - 1 - host_burst_tail;
    if (last <= first) begin
      fail("fill burst too short to measure");
      return;
    end
    rate = real'(burst_fill_cycles[last] - burst_fill_cycles[first]) / real'(last - first);
    $display("bench: fill burst of %0d lines, steady part lines %0d to %0d", burst_fill_cycles.size(), first, last);
    $display("FIGURE rx_cycles_per_line %0.2f", rate);
    if (rate > LINE_RATE_BOUND)
      fail($sformatf("receive line rate %0.2f cycles per line, bound %0.1f", rate, LINE_RATE_BOUND));
  endfunction

  // A message fully taken at lnk_rx
  function automatic void rx_message_done(item_t item);
    case (item.kind)
      ITEM_SNOOP: begin
        outstanding_t snoop;
        snoop.txn = item.header[9:4];
        snoop.index = item.snoop_index;
        snoop.opcode = item.snoop_opcode;
        snoop.line = item.line;
        snoop.taken = core_cycle;
        snoop.counted = lnk_tx_ready && engine_tx_credits[CLASS_RSP] > 0;
        foreach (outstanding[index])
          if (!outstanding[index].counted)
            snoop.counted = 0;
        snoop.burst = (item.snoop_flags & SNOOP_BURST) != 0;
        snoop.exact = (item.snoop_flags & SNOOP_EXACT) != 0;
        snoop.burst_number = 0;
        if (snoop.exact) begin
          longint planned_take;
          planned_take = host_last_snoop_take + (item.snoop_delta > 2 ? item.snoop_delta : 2);
          if (item.offered_at != host_last_snoop_take + item.snoop_delta)
            fail($sformatf("snoop to line 0x%0h first offered %0d cycles after the previous snoop, planned %0d",
                           item.line, item.offered_at - host_last_snoop_take, item.snoop_delta));
          else if (core_cycle != planned_take)
            fail($sformatf("snoop to line 0x%0h offered %0d and taken %0d cycles after the previous snoop, expected %0d",
                           item.line, item.snoop_delta, core_cycle - host_last_snoop_take,
                           planned_take - host_last_snoop_take));
          else
            $display("bench: %0d: snoop to line 0x%0h offered at +%0d and taken at +%0d after the previous snoop",
                     core_cycle, item.line, item.snoop_delta, core_cycle - host_last_snoop_take);
        end
        if ((item.snoop_flags & SNOOP_BEHIND_FILL) != 0) begin
          if (!item.waited_for_fill)
            fail($sformatf("snoop to line 0x%0h was never due while its CompData waited, so the case did not happen",
                           item.line));
          else
            $display("bench: %0d: snoop to line 0x%0h taken after the CompData sent before it", core_cycle, item.line);
        end
        if ((item.snoop_flags & SNOOP_RACE) != 0)
          race_take_edge = core_cycle;
        outstanding.push_back(snoop);
        host_snoops_taken++;
        host_last_snoop_take = core_cycle;
        if ((item.snoop_flags & SNOOP_FILL_AFTER) != 0)
          release_armed();
      end
      ITEM_COMP_DATA: begin
        host_fills_taken++;
        txn_status[item.header[9:4]] = TXN_FREE;
        foreach (after_fill[index])
          if (after_fill[index].line == item.line) begin
            urgent.push_back(after_fill[index]);
            after_fill.delete(index);
            break;
          end
      end
      ITEM_COMP: begin
        logic [5:0] txn;
        txn = item.header[9:4];
        if (txn_status[txn] == TXN_WAITING && txn_opcode[txn] == OP_COPY_BACK) begin
          if (txn_stale[txn])
            $display("bench: %0d: CopyBack of line 0x%0h completed after a snoop left the engine no holder, data discarded",
                     core_cycle, txn_line[txn]);
          else
            memory_write(txn_line[txn], txn_data[txn]);
        end
        txn_status[txn] = TXN_FREE;
        txn_stale[txn] = 0;
      end
      ITEM_RETRY: begin
        logic [5:0] txn;
        txn = item.header[9:4];
        host_retries_sent++;
        if (grant_bank > 0) begin
          grant_bank--;
          txn_status[txn] = TXN_GRANTED;
          granted_queue.push_back(int'(txn));
        end else begin
          txn_status[txn] = TXN_REFUSED;
          refused_queue.push_back(int'(txn));
        end
      end
      ITEM_GRANT: begin
        if (grant_fill_armed)
          time_fill_after_grant();
        if (refused_queue.size() > 0) begin
          int txn;
          txn = refused_queue.pop_front();
          txn_status[txn] = TXN_GRANTED;
          granted_queue.push_back(txn);
        end else begin
          grant_bank++;
        end
      end
      default: ;
    endcase
  endfunction

  // Time the armed fills from the snoop just taken, so their beats meet its data-array reads
  function automatic void release_armed();
    timed_base = core_cycle;
    if (armed.size() == 0)
      fail("snoop flagged to release a fill, but no fill is armed");
    foreach (armed[number]) begin
      bit found;
      found = 0;
      foreach (responses[index])
        if (!found && responses[index].held && responses[index].kind == ITEM_COMP_DATA
            && responses[index].line == armed[number].line) begin
          item_t item;
          item = responses[index];
          responses.delete(index);
          item.held = 0;
          item.take_at = core_cycle + armed[number].offset;
          item.ready_at = item.take_at - 1;
          timed.push_back(item);
          found = 1;
        end
      if (!found)
        fail($sformatf("no fill for line 0x%0h is held when its snoop is taken", armed[number].line));
    end
    armed.delete();
  endfunction

  function automatic item_t snoop_item(snoop_command_t command);
    item_t item;
    logic [5:0] txn;
    bit busy;
    do begin
      txn = next_snoop_txn;
      next_snoop_txn++;
      busy = 0;
      foreach (outstanding[index])
        if (outstanding[index].txn == txn)
          busy = 1;
    end while (busy);
    item.kind = ITEM_SNOOP;
    item.class_id = CLASS_SNP;
    item.header = header(command.opcode, txn, command.line, STATE_I);
    item.data = '0;
    item.beats = 1;
    item.ready_at = 0;
    item.held = 0;
    item.burst = 0;
    item.line = command.line;
    item.snoop_index = command.index;
    item.snoop_flags = command.flags;
    item.snoop_delta = command.delta;
    item.snoop_opcode = command.opcode;
    item.take_at = 0;
    item.offered_at = core_cycle + 1;
    item.waited_for_fill = 0;
    return item;
  endfunction

  function automatic item_t bad_item(int kind);
    item_t item;
    case (kind)
      0: item = response(ITEM_BAD, 4'd5, 6'd0, 38'h0, STATE_I, '0, 1, 0);
      1: item = response(ITEM_BAD, OP_COMP, 6'd63, 38'h1234, STATE_I, '0, 1, 0);
      2: item = response(ITEM_BAD, OP_COMP_DATA, 6'd62, 38'h2345, STATE_UC, line_data(32'hBAD0), 2, 0);
      3: item = response(ITEM_BAD, OP_COMP_DATA, 6'd61, 38'h3456, STATE_UD, line_data(32'hBAD1), 2, 0);

      // Two-beat messages of class 3, REQ CopyBack, SNP opcode 5 and RSP opcode 5
      5, 6, 7, 8: begin
        logic [1:0] classes [4];
        logic [3:0] opcodes [4];
        classes = '{2'd3, CLASS_REQ, CLASS_SNP, CLASS_RSP};
        opcodes = '{4'd1, OP_COPY_BACK, 4'd5, 4'd5};
        item = response(ITEM_BAD, opcodes[kind-5], 6'd0, 38'h4567 + kind, STATE_I, line_data(32'hBAD0 + kind), 2, 0);
        item.class_id = classes[kind-5];
      end
      default: begin
        // Unlisted opcode with two beats and a fill's fields, named at a read whose fill is held
        bit found;
        found = 0;
        item = response(ITEM_BAD, 4'd5, 6'd0, 38'h0, STATE_UC, line_data(32'hBAD2), 2, 0);
        foreach (responses[index])
          if (!found && responses[index].held && responses[index].kind == ITEM_COMP_DATA) begin
            item = response(ITEM_BAD, 4'd5, responses[index].header[9:4], responses[index].line, STATE_UC,
                            line_data(32'hBAD2), 2, 0);
            found = 1;
          end
        if (!found)
          fail("no held fill to aim the two-beat malformed message at");
      end
    endcase
    return item;
  endfunction

  // Time the held fill from the grant just taken, and drop lnk_tx_ready for one edge
  function automatic void time_fill_after_grant();
    bit found;
    found = 0;
    grant_fill_armed = 0;
    timed_base = core_cycle;
    grant_edge = core_cycle;
    tx_low_edge = core_cycle + grant_ready_low;
    foreach (responses[index])
      if (!found && responses[index].held && responses[index].kind == ITEM_COMP_DATA) begin
        item_t item;
        item = responses[index];
        responses.delete(index);
        item.held = 0;
        item.take_at = core_cycle + grant_fill_delay;
        item.ready_at = item.take_at - 1;
        timed.push_back(item);
        found = 1;
        $display("bench: %0d: CreditGrant taken, fill of line 0x%0h due at +%0d, lnk_tx_ready low at +%0d",
                 core_cycle, item.line, grant_fill_delay, grant_ready_low);
      end
    if (!found)
      fail("CreditGrant flagged to release a fill, but no fill is held");
  endfunction

  // A CompData that the home has sent for the line and the engine has not yet taken
  function automatic bit fill_ahead(logic [37:0] line);
    foreach (responses[index])
      if (!responses[index].held && responses[index].kind == ITEM_COMP_DATA && responses[index].line == line)
        return 1;
    foreach (timed[index])
      if (timed[index].kind == ITEM_COMP_DATA && timed[index].line == line)
        return 1;
    return 0;
  endfunction

  // Start and end a model-write claim trial
  function automatic void claim_trial_start();
    claim_watch = 1;
    claim_edge.delete();
    claim_ready.delete();
    claim_fill.delete();
    claim_snoop.delete();
    race_offer_edge = -1;
    race_take_edge = -1;
  endfunction

  function automatic void claim_trial_end();
    longint claim;
    int first;
    int offset;
    string fills;
    claim_watch = 0;
    claim_trials++;
    claim = -1;
    first = 0;
    fills = "";

    // The claim is the first run of at least three low-ready edges after the header. It may start early,
    // while the operation waits to issue, but it ends at L+2, so L is taken from its last edge.
    for (int index = 0; index + 2 < claim_ready.size(); index++) begin
      if (claim_edge[index] <= race_header_cycle)
        continue;
      if (!claim_ready[index] && !claim_ready[index + 1] && !claim_ready[index + 2]) begin
        first = index + 2;
        while (first + 1 < claim_ready.size() && !claim_ready[first + 1])
          first++;
        first -= 2;
        claim = claim_edge[first];
        break;
      end
    end
    if (claim < 0) begin
      fail("MWrite hit without three edges of lnk_rx_ready low");
      return;
    end
    for (int step = -2; step <= -1; step++)
      if (first + step >= 0 && claim_snoop[first + step])
        fail($sformatf("snoop taken at L%0d of the MWrite issued at L (edge %0d)", step, claim));
    for (int step = -2; step <= 3; step++)
      if (first + step >= 0 && first + step < claim_fill.size() && claim_fill[first + step]) begin
        claim_fill_cover[step] = 1;
        fills = {fills, $sformatf(" %0d", step)};
      end
    offset = int'(race_offer_edge - claim);
    claim_snoop_cover[offset] = 1;
    $display("bench: %0d: claim ends at L+2, L = header + %0d, snoop offered at L%s%0d and taken at L%s%0d, fill beats at L +%s",
             core_cycle, claim - race_header_cycle, offset < 0 ? "" : "+", offset,
             race_take_edge < claim ? "" : "+", race_take_edge - claim, fills);
  endfunction

  // The snoop must have been offered at L-3, at L to L+4 and once at L-5 or earlier, and a fill beat at every
  // edge from L-2 to L+3. A snoop taken at L-2 or L-1 moves the issue, and one taken at L-4 queues its tag
  // write at L-1, which takes slot L ahead of the model operation, so those offsets cannot occur.
  function automatic void claim_summary();
    string missing_snoop;
    string missing_fill;
    bit early;
    missing_snoop = "";
    missing_fill = "";
    early = 0;
    foreach (claim_snoop_cover[step])
      if (step <= -5)
        early = 1;
    if (!early)
      missing_snoop = " -5 or earlier";
    for (int step = -3; step <= 4; step++)
      if (step != -2 && step != -1 && !claim_snoop_cover.exists(step))
        missing_snoop = {missing_snoop, $sformatf(" %0d", step)};
    for (int step = -2; step <= 3; step++)
      if (!claim_fill_cover.exists(step))
        missing_fill = {missing_fill, $sformatf(" %0d", step)};
    $display("bench: %0d model-write claim trials", claim_trials);
    if (missing_snoop != "")
      fail($sformatf("no claim trial offered the snoop at L +%s", missing_snoop));
    if (missing_fill != "")
      fail($sformatf("no claim trial offered a fill beat at L +%s", missing_fill));
  endfunction

  // Pick the next message for lnk_rx
  function automatic bit choose_next(output item_t item);
    // Fill timed against a snoop, with the port idle until it is due
    if (timed.size() > 0) begin
      if (timed[0].ready_at > core_cycle)
        return 0;
      if (rsp_credits == 0) begin
        fail($sformatf("no RSP receive credit for the fill of line 0x%0h timed against a snoop", timed[0].line));
        return 0;
      end
      item = timed.pop_front();
      rsp_credits--;
      return 1;
    end

    // Snoop due right after its fill
    if (urgent.size() > 0 && snp_credits > 0) begin
      item = urgent.pop_front();
      snp_credits--;
      return 1;
    end

    // Fill burst
    if (host_fill_burst && burst_fills_left > 0 && rsp_credits > 0) begin
      foreach (responses[index])
        if (responses[index].burst) begin
          item = responses[index];
          responses.delete(index);
          rsp_credits--;
          return 1;
        end
    end

    // Snoops in their order
    if (snoops_queued.size() > 0 && !(host_fill_burst && burst_fills_left > 0)) begin
      snoop_command_t command;
      bit due;
      command = snoops_queued[0];
      if ((command.flags & SNOOP_RACE) != 0)
        due = race_event_cycle >= 0 && core_cycle + 1 >= race_event_cycle + command.delta;
      else
        due = core_cycle + 1 >= host_last_snoop_take + command.delta || host_snoops_taken == 0;
      // Hold a snoop behind a CompData for its line that the home sent before it
      if (due && fill_ahead(command.line)) begin
        due = 0;
        head_blocked_by_fill = 1;
      end
      if (due && (snp_credits > 0 || ((command.flags & SNOOP_EARLY) != 0 && !first_credit_seen))) begin
        void'(snoops_queued.pop_front());
        item = snoop_item(command);
        item.waited_for_fill = head_blocked_by_fill;
        head_blocked_by_fill = 0;
        if ((command.flags & SNOOP_RACE) != 0)
          race_offer_edge = core_cycle + 1;
        if (snp_credits > 0)
          snp_credits--;
        else
          credit_prespent = 1;
        if ((command.flags & SNOOP_RACE) != 0)
          race_event_cycle = -1;
        return 1;
      end
    end

    // Responses in their order, held ones aside
    if (rsp_credits > 0 && !(host_fill_burst && burst_fills_left > 0)) begin
      foreach (responses[index])
        if (!responses[index].held && responses[index].ready_at <= core_cycle) begin
          item = responses[index];
          responses.delete(index);
          rsp_credits--;
          return 1;
        end
    end

    // Protocol-error messages, each spending a credit of its class where the class has credits
    if (bad_messages.size() > 0) begin
      bit spend_rsp;
      bit spend_snp;
      spend_rsp = bad_messages[0] <= 4 || bad_messages[0] == 8;
      spend_snp = bad_messages[0] == 7;
      if ((!spend_rsp || rsp_credits > 0) && (!spend_snp || snp_credits > 0)) begin
        item = bad_item(bad_messages.pop_front());
        if (spend_rsp)
          rsp_credits--;
        if (spend_snp)
          snp_credits--;
        return 1;
      end
    end
    return 0;
  endfunction

  // Drive a changing pattern where the data bus is don't-care, so that no dataless message is read as data
  function automatic logic [255:0] filler();
    logic [511:0] pattern;
    pattern = line_data(32'(core_cycle) ^ 32'hD1CE0000);
    return pattern[255:0];
  endfunction

  function automatic void drive_beat();
    lnk_rx_valid = 1'b1;
    lnk_rx_class = current.class_id;
    lnk_rx_hdr = current.header;
    if (current.kind == ITEM_COMP_DATA || (current.kind == ITEM_BAD && current.beats == 2))
      lnk_rx_data = beat == 0 ? current.data[255:0] : current.data[511:256];
    else
      lnk_rx_data = filler();
    lnk_rx_last = beat == current.beats - 1;
  endfunction

  function automatic void drive_idle();
    lnk_rx_valid = 1'b0;
    lnk_rx_class = 2'd0;
    lnk_rx_hdr = '0;
    lnk_rx_data = filler();
    lnk_rx_last = 1'b0;
  endfunction

  // Observe one rising edge of clk_core
  task automatic observe();
    logic [3:0] opcode;

    // Receive credits and ready
    if (rst_core_n) begin
      if (lnk_rx_credit != 3'b000) begin
        if (!first_credit_seen) begin
          if (core_cycle - release_cycle < SWEEP_CYCLES)
            fail($sformatf("receive credit returned %0d cycles after core reset, before the %0d-set sweep could end",
                           core_cycle - release_cycle, SWEEP_CYCLES));
          first_credit_seen = 1;
          host_engine_ready = 1;
          owed_pulses[CLASS_REQ] += REQ_POOL;
          owed_pulses[CLASS_RSP] += RSP_POOL;
          $display("bench: engine returned its first receive credit %0d cycles after core reset",
                   core_cycle - release_cycle);
        end
        if (lnk_rx_credit[CLASS_REQ])
          fail("engine returned a REQ receive credit, of which it has none");
        if (lnk_rx_credit[CLASS_SNP]) begin
          if (credit_prespent)
            credit_prespent = 0;
          else
            snp_credits++;
        end
        if (lnk_rx_credit[CLASS_RSP])
          rsp_credits++;
      end
      if (lnk_rx_ready && !first_credit_seen)
        fail("lnk_rx_ready high before the engine returned its receive credits");
      if (lnk_rx_ready && host_snoops_taken > 0 && core_cycle == host_last_snoop_take + 1)
        fail("lnk_rx_ready high in the cycle after a snoop was taken");
      if (snp_credits + outstanding.size() > SNP_CREDITS)
        fail($sformatf("controller holds %0d SNP credits with %0d snoops unanswered: a credit came back before its response left",
                       snp_credits, outstanding.size()));
      if (rsp_credits > RSP_CREDITS)
        fail($sformatf("controller holds %0d RSP credits, more than %0d", rsp_credits, RSP_CREDITS));
    end

    // Record lnk_rx for a claim trial
    if (claim_watch) begin
      claim_edge.push_back(core_cycle);
      claim_ready.push_back(lnk_rx_ready);
      claim_fill.push_back(lnk_rx_valid && lnk_rx_class == CLASS_RSP && lnk_rx_hdr[3:0] == OP_COMP_DATA);
      claim_snoop.push_back(lnk_rx_valid && lnk_rx_ready && lnk_rx_class == CLASS_SNP);
    end

    // Receive transfer
    if (sending && lnk_rx_valid && lnk_rx_ready) begin
      host_last_activity = core_cycle;
      if (trace)
        $display("trace %0d lnk_rx class %0d hdr %h last %0d", core_cycle, lnk_rx_class, lnk_rx_hdr, lnk_rx_last);
      if (current.kind == ITEM_COMP_DATA && current.burst && beat == 0)
        burst_fill_cycles.push_back(core_cycle);
      if (current.take_at != 0 && beat == 0) begin
        if (core_cycle != current.take_at)
          fail($sformatf("fill of line 0x%0h: beat 0 taken at +%0d, planned +%0d, so it missed its planned meeting",
                         current.line, core_cycle - timed_base, current.take_at - timed_base));
        else
          $display("bench: %0d: fill of line 0x%0h beat 0 taken at +%0d", core_cycle, current.line,
                   core_cycle - timed_base);
      end
      if (beat == current.beats - 1) begin
        sending = 0;
        if (current.kind == ITEM_COMP_DATA && current.burst) begin
          burst_fills_left--;
          if (burst_fills_left == 0) begin
            host_fill_burst = 0;
            report_fill_burst();
          end
        end
        rx_message_done(current);
      end else begin
        beat++;
      end
    end

    // Snoops lose their place in the measurement when ready or credits are missing
    foreach (outstanding[index])
      if (!lnk_tx_ready || engine_tx_credits[CLASS_RSP] == 0)
        outstanding[index].counted = 0;

    // Transmit stability
    if (tx_pending) begin
      if (!lnk_tx_valid)
        fail("lnk_tx_valid fell before its beat was taken");
      else if (lnk_tx_class != tx_pending_class || lnk_tx_hdr != tx_pending_header
               || lnk_tx_data != tx_pending_data || lnk_tx_last != tx_pending_last)
        fail("lnk_tx beat changed before it was taken");
    end
    tx_pending = lnk_tx_valid && !lnk_tx_ready;
    tx_pending_class = lnk_tx_class;
    tx_pending_header = lnk_tx_hdr;
    tx_pending_data = lnk_tx_data;
    tx_pending_last = lnk_tx_last;

    // Transmit transfer
    if (lnk_tx_valid && lnk_tx_ready) begin
      host_last_activity = core_cycle;
      if (trace)
        $display("trace %0d lnk_tx class %0d hdr %h last %0d credits %0d %0d", core_cycle, lnk_tx_class, lnk_tx_hdr, lnk_tx_last,
                 engine_tx_credits[CLASS_REQ], engine_tx_credits[CLASS_RSP]);
      opcode = lnk_tx_hdr[3:0];
      if (lnk_tx_hdr[63:52] != '0)
        fail($sformatf("lnk_tx header reserved bits 0x%0h", lnk_tx_hdr[63:52]));
      if (!tx_in_message) begin
        int beats;
        tx_message_class = lnk_tx_class;
        tx_message_header = lnk_tx_hdr;
        tx_first_beat = lnk_tx_data;
        beats = 0;
        if (lnk_tx_class == CLASS_REQ && opcode >= OP_READ_SHARED && opcode <= OP_EVICT)
          beats = opcode == OP_COPY_BACK ? 2 : 1;
        else if (lnk_tx_class == CLASS_RSP && (opcode == OP_SNP_RESP || opcode == OP_SNP_RESP_DATA))
          beats = opcode == OP_SNP_RESP_DATA ? 2 : 1;
        if (beats == 0)
          fail($sformatf("engine sent class %0d opcode %0d", lnk_tx_class, opcode));
        if (lnk_tx_class <= CLASS_RSP) begin
          if (engine_tx_credits[lnk_tx_class] <= 0)
            fail($sformatf("engine sent class %0d opcode %0d without a transmit credit", lnk_tx_class, opcode));
          engine_tx_credits[lnk_tx_class]--;
        end
        if (beats == 2) begin
          if (lnk_tx_last)
            fail($sformatf("two-beat message opcode %0d marked last on its first beat", opcode));
          tx_in_message = 1;
          tx_first_cycle = core_cycle;
        end else begin
          if (!lnk_tx_last)
            fail($sformatf("one-beat message opcode %0d not marked last", opcode));
          tx_message_done(lnk_tx_class, lnk_tx_hdr, '0, core_cycle);
        end
      end else begin
        if (lnk_tx_hdr != tx_message_header || lnk_tx_class != tx_message_class)
          fail("second beat header differs from the first");
        if (!lnk_tx_last)
          fail("second beat of a two-beat message not marked last");
        tx_in_message = 0;
        if (tx_low_edge >= 0 && tx_message_class == CLASS_REQ && core_cycle - grant_edge < 64)
          $display("bench: %0d: CopyBack of line 0x%0h beats taken at +%0d and +%0d after the CreditGrant",
                   core_cycle, tx_message_header[47:10], tx_first_cycle - grant_edge, core_cycle - grant_edge);
        tx_message_done(tx_message_class, tx_message_header, {lnk_tx_data, tx_first_beat}, tx_first_cycle);
      end
    end
  endtask

  function automatic void tx_message_done(logic [1:0] class_id, logic [63:0] hdr, logic [511:0] data,
                                          longint first_beat);
    if (host_tx_auto[class_id])
      owed_pulses[class_id]++;
    if (class_id == CLASS_REQ)
      take_request(hdr, data);
    else if (class_id == CLASS_RSP)
      take_snoop_response(hdr, data, first_beat);
  endfunction

  // Act on the sequencer's requests
  function automatic void take_settings();
    while (fill_commands.size() > 0)
      armed.push_back(fill_commands.pop_front());
    while (snoop_commands.size() > 0) begin
      snoop_command_t command;
      command = snoop_commands.pop_front();
      if ((command.flags & SNOOP_AFTER_FILL) != 0)
        after_fill.push_back(snoop_item(command));
      else
        snoops_queued.push_back(command);
    end
    for (int class_id = 0; class_id < 3; class_id++) begin
      owed_pulses[class_id] += host_tx_credit_wanted[class_id];
      host_tx_credit_wanted[class_id] = 0;
    end
    while (host_grants_wanted > 0) begin
      responses.push_back(response(ITEM_GRANT, OP_CREDIT_GRANT, 6'd0, 38'h0, STATE_I, '0, 1, core_cycle));
      host_grants_wanted--;
    end
    if (host_release_fills) begin
      foreach (responses[index])
        if (responses[index].held && responses[index].kind == ITEM_COMP_DATA) begin
          responses[index].held = 0;
          responses[index].ready_at = core_cycle;
          if (host_fill_burst) begin
            responses[index].burst = 1;
            burst_fills_left++;
          end
        end
      host_release_fills = 0;
    end
    if (!host_hold_comp) begin
      foreach (responses[index])
        if (responses[index].held && responses[index].kind != ITEM_COMP_DATA) begin
          responses[index].held = 0;
          responses[index].ready_at = core_cycle;
        end
    end
    if (host_fill_burst && burst_fills_left == 0)
      host_fill_burst = 0;

    // Release the held fills at a set offset from the racing MWrite's header
    if (race_fill_delay >= 0 && race_header_cycle >= 0 && core_cycle + 1 >= race_header_cycle + race_fill_delay) begin
      foreach (responses[index])
        if (responses[index].held && responses[index].kind == ITEM_COMP_DATA) begin
          responses[index].held = 0;
          responses[index].ready_at = core_cycle;
        end
      race_fill_delay = -1;
    end
  endfunction

  function automatic void publish_status();
    int held;
    bit active;
    held = 0;
    active = sending || tx_in_message || outstanding.size() > 0 || snoops_queued.size() > 0
             || urgent.size() > 0 || after_fill.size() > 0 || timed.size() > 0 || armed.size() > 0 || bad_messages.size() > 0 || snoop_commands.size() > 0;
    foreach (responses[index]) begin
      if (responses[index].held)
        held++;
      else
        active = 1;
    end
    host_held_count = held;
    host_idle = !active;
    host_snoops_waiting = snoops_queued.size() + snoop_commands.size();
  endfunction

  initial begin
    lnk_tx_ready = 1'b1;
    lnk_tx_credit = 3'b000;
    next_snoop_txn = 6'd0;
    release_cycle = 0;
    claim_watch = 0;
    claim_trials = 0;
    timed_base = 0;
    grant_edge = 0;
    drive_idle();
    reset_state();
  end

  // Controller port reset with the core
  always @(negedge rst_core_n) begin
    reset_state();
  end

  always @(posedge rst_core_n) begin
    release_cycle = core_cycle;
  end

  initial begin
    forever begin
      @(posedge core_sample);
      if (rst_core_n)
        observe();
      take_settings();

      @(negedge clk_core);
      if (!rst_core_n) begin
        drive_idle();
        lnk_tx_credit = 3'b000;
        publish_status();
        continue;
      end

      // Transmit ready and credit pulses
      lnk_tx_ready = core_cycle + 1 >= host_tx_ready_low_until && core_cycle + 1 != tx_low_edge;
      for (int class_id = 0; class_id < 3; class_id++) begin
        lnk_tx_credit[class_id] = owed_pulses[class_id] > 0;
        if (owed_pulses[class_id] > 0) begin
          owed_pulses[class_id]--;
          engine_tx_credits[class_id]++;
        end
      end

      // Next receive beat
      if (!sending) begin
        item_t item;
        if (choose_next(item)) begin
          current = item;
          sending = 1;
          beat = 0;
        end
      end
      if (sending)
        drive_beat();
      else
        drive_idle();
      publish_status();
    end
  end

endmodule
