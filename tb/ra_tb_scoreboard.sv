// Ruteng-RA bench scoreboard

package ra_tb_scoreboard;
  import ra_tb_pkg::*;

  localparam int KIND_SNOOP = 1;
  localparam int KIND_REQUEST = 2;
  localparam int KIND_EMULATOR = 3;
  localparam int FLAG_LOOSE = 1;
  localparam int FLAG_OPTIONAL = 2;
  localparam int FLAG_NO_DATA = 4;
  localparam int FLAG_ANY_STATE = 8;

  typedef struct {
    int          kind;
    int          phase;
    int          group;
    int          order;
    int          flags;
    logic [7:0]  opcode [2];
    logic [7:0]  state [2];
    logic [7:0]  status [2];
    logic [7:0]  tag [2];
    logic [31:0] seed [2];
    logic [39:0] line;
  } record_t;

  record_t snoop_records[$];
  record_t records[$];
  bit matched[$];
  int phase = 0;
  int phase_start = 0;
  int phase_stop = 0;
  int group_choice [int];

  function automatic record_t decode(logic [255:0] raw);
    record_t record;
    record.kind = int'(raw[255:248]);
    record.phase = int'(raw[247:232]);
    record.group = int'(raw[231:216]);
    record.order = int'(raw[215:200]);
    record.flags = int'(raw[199:192]);
    for (int option = 0; option < 2; option++) begin
      logic [63:0] part;
      part = option == 0 ? raw[191:128] : raw[127:64];
      record.opcode[option] = part[63:56];
      record.state[option] = part[55:48];
      record.status[option] = part[47:40];
      record.tag[option] = part[39:32];
      record.seed[option] = part[31:0];
    end
    record.line = raw[39:0];
    return record;
  endfunction

  function automatic int load(string path);
    logic [255:0] raw [0:16383];
    int count;
    for (int index = 0; index < 16384; index++)
      raw[index] = '0;
    $readmemh(path, raw);
    count = 0;
    for (int index = 0; index < 16384; index++) begin
      record_t record;
      if (raw[index][255:248] == 8'd0)
        break;
      record = decode(raw[index]);
      count++;
      if (record.kind == KIND_SNOOP) begin
        snoop_records.push_back(record);
      end else begin
        records.push_back(record);
        matched.push_back(1'b0);
      end
    end
    set_phase(0);
    return count;
  endfunction

  function automatic void set_phase(int number);
    phase = number;
    phase_start = 0;
    while (phase_start < records.size() && records[phase_start].phase < number)
      phase_start++;
    phase_stop = phase_start;
    while (phase_stop < records.size() && records[phase_stop].phase == number)
      phase_stop++;
  endfunction

  function automatic string describe(record_t record, int option);
    return $sformatf("opcode %0d state %0d status %0d tag 0x%0h seed 0x%08h line 0x%0h",
                     record.opcode[option], record.state[option], record.status[option],
                     record.tag[option], record.seed[option], record.line);
  endfunction

  // Decide a race group's order from one record, and hold the group to it
  function automatic void choose(int group, bit option_a, bit option_b, string what);
    int choice;
    if (group == 0 || (option_a && option_b))
      return;
    choice = option_a ? 1 : 2;
    if (group_choice.exists(group) && group_choice[group] != choice)
      fail($sformatf("race %0d: %s shows the other order than the rest of the race", group, what));
    else
      group_choice[group] = choice;
  endfunction

  function automatic bit order_clear(int index);
    if (records[index].order == 0)
      return 1;
    for (int earlier = phase_start; earlier < index; earlier++) begin
      if (!matched[earlier] && records[earlier].kind == records[index].kind
          && records[earlier].order == records[index].order
          && (records[earlier].flags & FLAG_OPTIONAL) == 0)
        return 0;
    end
    return 1;
  endfunction

  // Emulator-out messages, keyed by tag or by line
  function automatic bit match_emulator(logic [3:0] opcode, logic [7:0] tag, logic [2:0] state,
                                        logic [1:0] status, logic [37:0] line, logic [511:0] data);
    int found;
    bit ok [2];
    found = -1;
    for (int index = phase_start; index < phase_stop; index++) begin
      if (matched[index] || records[index].kind != KIND_EMULATOR)
        continue;
      if (records[index].opcode[0] != {4'd0, opcode})
        continue;
      if ((opcode == E_DATA || opcode == E_ACK) && records[index].tag[0] != tag)
        continue;
      if ((opcode == E_NOTICE || opcode == E_PARITY) && records[index].line[37:0] != line)
        continue;
      found = index;
      break;
    end
    if (found < 0) begin
      if (!loose)
        fail($sformatf("unexpected emulator message: opcode %0d tag 0x%0h state %s status %0d line 0x%0h in phase %0d",
                       opcode, tag, state_name(state), status, line, phase));
      return 0;
    end
    for (int option = 0; option < 2; option++) begin
      ok[option] = 1;
      if ((records[found].flags & FLAG_ANY_STATE) == 0 && records[found].state[option] != {5'd0, state})
        ok[option] = 0;
      if (opcode == E_ACK && records[found].status[option] != {6'd0, status})
        ok[option] = 0;
      if (opcode == E_DATA && (records[found].flags & FLAG_NO_DATA) == 0
          && data != line_data(records[found].seed[option]))
        ok[option] = 0;
    end
    matched[found] = 1;
    if (!ok[0] && !ok[1]) begin
      fail($sformatf("emulator message differs: got opcode %0d tag 0x%0h state %s status %0d line 0x%0h; expected %s",
                     opcode, tag, state_name(state), status, line, describe(records[found], 0)));
      if (records[found].group != 0)
        $display("  or, in the other order of its race, %s", describe(records[found], 1));
      if (opcode == E_DATA)
        $display("  data %h\n  expected %h", data, line_data(records[found].seed[0]));
      return 1;
    end
    if (!order_clear(found))
      fail($sformatf("emulator message opcode %0d for line 0x%0h overtook an earlier message of the same line",
                     opcode, line));
    choose(records[found].group, ok[0], ok[1], $sformatf("emulator message opcode %0d tag 0x%0h", opcode, tag));
    return 1;
  endfunction

  // Engine requests, keyed by opcode and line
  function automatic bit match_request(logic [3:0] opcode, logic [37:0] line, logic [2:0] state,
                                       logic [511:0] data);
    int found;
    found = -1;
    for (int index = phase_start; index < phase_stop; index++) begin
      if (matched[index] || records[index].kind != KIND_REQUEST)
        continue;
      if (records[index].opcode[0] != {4'd0, opcode} || records[index].line[37:0] != line)
        continue;
      found = index;
      break;
    end
    if (found < 0) begin
      if (!loose)
        fail($sformatf("unexpected request: opcode %0d line 0x%0h in phase %0d", opcode, line, phase));
      return 0;
    end
    matched[found] = 1;
    if ((records[found].flags & FLAG_ANY_STATE) == 0 && records[found].state[0] != {5'd0, state})
      fail($sformatf("request opcode %0d line 0x%0h carries state %s, expected %s", opcode, line,
                     state_name(state), state_name(records[found].state[0][2:0])));
    if ((records[found].flags & FLAG_NO_DATA) == 0 && data != line_data(records[found].seed[0])) begin
      fail($sformatf("CopyBack of line 0x%0h carries the wrong data", line));
      $display("  data %h\n  expected %h", data, line_data(records[found].seed[0]));
    end
    return 1;
  endfunction

  // Snoop responses, by the snoop's place in the stimulus
  function automatic void check_snoop(int index, logic [3:0] snoop_opcode, logic [37:0] line, logic [3:0] opcode,
                                      logic [2:0] state, logic error, logic [511:0] data);
    record_t record;
    bit ok [2];
    if (index == NO_RECORD) begin
      if (opcode != OP_SNP_RESP && opcode != OP_SNP_RESP_DATA)
        fail($sformatf("snoop to line 0x%0h answered with opcode %0d", line, opcode));
      if (snoop_opcode == OP_SNP_UNIQUE && state != STATE_I)
        fail($sformatf("SnpUnique to line 0x%0h leaves state %s", line, state_name(state)));
      if (snoop_opcode == OP_SNP_SHARED && state != STATE_I && state != STATE_SC && state != STATE_SD)
        fail($sformatf("SnpShared to line 0x%0h leaves state %s", line, state_name(state)));
      if (opcode == OP_SNP_RESP_DATA && data != memory_read(line))
        fail($sformatf("snoop to clean line 0x%0h returned data other than memory", line));
      if (error)
        fail($sformatf("snoop to line 0x%0h reports a parity error", line));
      return;
    end
    record = snoop_records[index];
    for (int option = 0; option < 2; option++) begin
      ok[option] = 1;
      if (record.opcode[option] != {4'd0, opcode} || record.state[option] != {5'd0, state}
          || record.status[option] != {7'd0, error})
        ok[option] = 0;
      if (opcode == OP_SNP_RESP_DATA && data != line_data(record.seed[option]))
        ok[option] = 0;
    end
    if (!ok[0] && !ok[1] && record.opcode[0] == {4'd0, opcode} && record.state[0] == {5'd0, state}
        && record.status[0] == {7'd0, error}) begin
      fail($sformatf("snoop %0d (opcode %0d, line 0x%0h): SnpRespData carries the wrong line data", index,
                     snoop_opcode, line));
      $display("  data %h\n  expected %h", data, line_data(record.seed[0]));
      return;
    end
    if (!ok[0] && !ok[1]) begin
      fail($sformatf("snoop %0d (opcode %0d, line 0x%0h): got %s state %s error %0d; expected %s state %s",
                     index, snoop_opcode, line, opcode == OP_SNP_RESP_DATA ? "SnpRespData" : "SnpResp",
                     state_name(state), error, record.opcode[0] == 9 ? "SnpRespData" : "SnpResp",
                     state_name(record.state[0][2:0])));
      if (record.group != 0)
        $display("  or, in the other order of its race, %s state %s", record.opcode[1] == 9 ? "SnpRespData" : "SnpResp",
                 state_name(record.state[1][2:0]));
      if (opcode == OP_SNP_RESP_DATA)
        $display("  data %h\n  expected %h", data, line_data(record.seed[0]));
      return;
    end
    choose(record.group, ok[0], ok[1], $sformatf("snoop %0d", index));
  endfunction

  function automatic bit phase_complete();
    for (int index = phase_start; index < phase_stop; index++)
      if (!matched[index] && (records[index].flags & FLAG_OPTIONAL) == 0)
        return 0;
    return 1;
  endfunction

  function automatic void report_missing();
    int shown;
    shown = 0;
    for (int index = phase_start; index < phase_stop; index++) begin
      if (!matched[index] && (records[index].flags & FLAG_OPTIONAL) == 0 && shown < 12) begin
        $display("  missing %s: %s", records[index].kind == KIND_REQUEST ? "request" : "emulator message",
                 describe(records[index], 0));
        shown++;
      end
    end
  endfunction

  function automatic void race_summary(int first, int last);
    int store_first;
    int snoop_first;
    store_first = 0;
    snoop_first = 0;
    for (int group = first; group <= last; group++) begin
      if (!group_choice.exists(group))
        fail($sformatf("race %0d was never decided", group));
      else if (group_choice[group] == 1)
        store_first++;
      else
        snoop_first++;
    end
    $display("bench: store and snoop races %0d to %0d: store first in %0d, snoop first in %0d",
             first, last, store_first, snoop_first);
    if (store_first == 0 || snoop_first == 0)
      fail("the offsets of the store and snoop races did not reach both orders");
  endfunction

endpackage
