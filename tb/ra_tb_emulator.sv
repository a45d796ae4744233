// Ruteng-RA bench accelerator model

module ra_tb_emulator
  import ra_tb_pkg::*;
  import ra_tb_scoreboard::*;
(
  input  logic         clk_emu,
  input  logic         emu_sample,
  input  logic         rst_emu_n,
  input  logic         rst_core_n,

  output logic         emu_in_valid,
  input  logic         emu_in_ready,
  output logic [127:0] emu_in_data,
  output logic         emu_in_last,

  input  logic         emu_out_valid,
  output logic         emu_out_ready,
  input  logic [127:0] emu_out_data,
  input  logic         emu_out_last,

  input  logic         stop_req,
  output logic         stop_ack
);

  // Request being sent
  model_command_t request;
  bit sending;
  int word;
  int words;
  int gap_left;
  bit gap_started;

  // Requests the model waits on, by tag, with the emulator cycle of each request's last word
  bit          tag_busy [256];
  logic [3:0]  tag_opcode [256];
  logic [37:0] tag_line [256];
  longint      tag_sent [256];

  // Message being received
  int received;
  logic [127:0] message_header;
  logic [511:0] message_data;
  bit message_cut;
  bit reset_all_due;

  // Output stability
  bit out_pending;
  logic [127:0] out_pending_data;
  logic out_pending_last;

  // Stop handshake and the current stop phase
  bit stop_req_before;
  bit stop_ack_before;
  int stop_wait;
  bit ack_falling;
  int fall_wait;
  longint ack_fall_cycle;
  bit phase_notices;
  bit phase_closed;
  bit phase_reset;
  longint core_reset_cycle = -100;

  function automatic void restart();
    sending = 0;
    word = 0;
    gap_started = 0;
    received = 0;
    out_pending = 0;
    stop_wait = 0;
    ack_falling = 0;
    fall_wait = 0;
    ack_fall_cycle = -1;
    stop_req_before = 0;
    stop_ack_before = 0;
    phase_notices = 0;
    phase_closed = 0;
    phase_reset = 0;
    message_cut = 0;
    reset_all_due = 0;
    for (int tag = 0; tag < 256; tag++)
      tag_busy[tag] = 0;
  endfunction

  function automatic logic [127:0] request_word(model_command_t command, int index);
    logic [127:0] value;
    logic [511:0] line;
    value = '0;
    if (index == 0) begin
      value[3:0] = command.opcode;
      value[11:4] = command.tag;
      value[55:18] = command.line;
      return value;
    end

    // Data words that read as MRead headers for the line in the seed, with tag DECOY_TAG
    if ((command.flags & MODEL_DECOY_DATA) != 0) begin
      value[3:0] = M_READ;
      value[11:4] = DECOY_TAG;
      value[55:18] = {6'd0, command.seed};
      return value;
    end
    line = line_data(command.seed);
    return line[(index-1)*128 +: 128];
  endfunction

  // A complete message from the engine
  function automatic void message_done();
    logic [3:0] opcode;
    logic [7:0] tag;
    logic [2:0] state;
    logic [1:0] status;
    logic [37:0] line;
    bit found;
    opcode = message_header[3:0];
    tag = message_header[11:4];
    state = message_header[14:12];
    status = message_header[17:16];
    line = message_header[55:18];
    model_last_activity = core_cycle;

    // Requests and their answers
    if (opcode == E_DATA || opcode == E_ACK) begin
      if (!tag_busy[tag]) begin
        fail($sformatf("%s with tag 0x%0h, for which the model has no request outstanding",
                       opcode == E_DATA ? "MData" : "MAck", tag));
        return;
      end
      if (opcode == E_DATA && tag_opcode[tag] != M_READ && tag_opcode[tag] != M_READ_UNIQUE)
        fail($sformatf("MData answers tag 0x%0h, a request with opcode %0d", tag, tag_opcode[tag]));
      if (opcode == E_DATA && (state < STATE_UC || state > STATE_SD))
        fail($sformatf("MData with state %0d", state));
      if (opcode == E_DATA && tag_opcode[tag] == M_READ_UNIQUE && state != STATE_UC && state != STATE_UD)
        fail($sformatf("MData for MReadUnique tag 0x%0h grants %s", tag, state_name(state)));
      if (opcode == E_ACK && status > 1)
        fail($sformatf("MAck with status %0d", status));
      if (opcode == E_ACK && tag_opcode[tag] == M_READ)
        fail($sformatf("MAck answers tag 0x%0h, an MRead", tag));
      if (opcode == E_DATA && line != tag_line[tag])
        fail($sformatf("MData for tag 0x%0h carries line 0x%0h, its MRead named line 0x%0h", tag, line,
                       tag_line[tag]));
      line = tag_line[tag];
      tag_busy[tag] = 0;
    end
    if (opcode == E_NOTICE && state != STATE_I && state != STATE_SC && state != STATE_SD)
      fail($sformatf("MNotice for line 0x%0h with state %s", line, state_name(state)));
    // Drop every request whose last word went out before this edge
    if (opcode == E_RESET_ALL) begin
      reset_alls_taken++;
      reset_all_due = 0;
      for (int index = 0; index < 256; index++)
        if (tag_busy[index] && tag_sent[index] < emu_cycle)
          tag_busy[index] = 0;
    end
    if (opcode < E_DATA || opcode > E_PARITY) begin
      fail($sformatf("emulator message with opcode %0d", opcode));
      return;
    end

    found = match_emulator(opcode, tag, state, status, line, message_data);
    if (!found && loose && opcode == E_DATA && !message_cut && message_data != memory_read(line))
      fail($sformatf("MData for tag 0x%0h (line 0x%0h) differs from memory", tag, line));
    if (!found && loose && opcode == E_PARITY)
      fail("MParity without a parity error");
  endfunction

  // Observe one rising edge of clk_emu
  task automatic observe();
    // Request words
    if (sending && emu_in_valid && emu_in_ready) begin
      model_last_activity = core_cycle;
      if (trace)
        $display("trace %0d emu_in %h last %0d", core_cycle, emu_in_data, emu_in_last);
      emu_in_words++;
      if (word == 0) begin
        tag_busy[request.tag] = request.opcode != 0;
        tag_opcode[request.tag] = request.opcode;
        tag_line[request.tag] = request.line;
        if ((request.flags & MODEL_RACE) != 0) begin
          race_event_cycle = core_cycle;
          race_header_cycle = core_cycle;
        end
        if ((request.flags & MODEL_TIMED) != 0) begin
          timed_request_cycle = core_cycle;
          timed_request_sent = -1;
          timed_request_line = request.line;
        end
      end
      if (word == words - 1) begin
        tag_sent[request.tag] = emu_cycle;
        sending = 0;
        gap_started = 0;
      end else begin
        word++;
      end
    end

    // Output stability
    if (out_pending) begin
      if (!emu_out_valid)
        fail("emu_out_valid fell before its word was taken");
      else if (emu_out_data != out_pending_data || emu_out_last != out_pending_last)
        fail("emu_out word changed before it was taken");
    end
    out_pending = emu_out_valid && !emu_out_ready;
    out_pending_data = emu_out_data;
    out_pending_last = emu_out_last;

    // Response and notice words
    if (trace && emu_out_valid && emu_out_ready)
      $display("trace %0d emu_out %h last %0d stop_req %0d stop_ack %0d", core_cycle, emu_out_data, emu_out_last,
               stop_req, stop_ack);
    if (trace && (stop_req != stop_req_before || stop_ack != stop_ack_before))
      $display("trace %0d stop_req %0d stop_ack %0d", core_cycle, stop_req, stop_ack);
    // Frame by word count and last alone, as a model that never sees rst_core_n must
    if (emu_out_valid && emu_out_ready) begin
      model_last_activity = core_cycle;
      if (received == 0) begin
        message_header = emu_out_data;
        message_data = '0;
        message_cut = 0;
        if (emu_out_data[127:56] != '0)
          fail($sformatf("emu_out header reserved bits 0x%0h", emu_out_data[127:56]));
        if (emu_out_data[3:0] >= E_NOTICE && emu_out_data[3:0] <= E_PARITY) begin
          if (!stop_ack)
            fail($sformatf("notice opcode %0d (line 0x%0h) sent while stop_ack is low (stop_req %0d)",
                           emu_out_data[3:0], emu_out_data[55:18], stop_req));
          else if (!stop_req)
            fail($sformatf("notice opcode %0d (line 0x%0h) taken after stop_req fell", emu_out_data[3:0],
                           emu_out_data[55:18]));
          if (phase_closed)
            fail($sformatf("notice opcode %0d (line 0x%0h) sent after its stop phase closed on a non-notice message",
                           emu_out_data[3:0], emu_out_data[55:18]));
          phase_notices = 1;
        end else if (stop_req && phase_notices) begin
          phase_closed = 1;
        end
        if (emu_out_data[3:0] == E_DATA) begin
          if (emu_out_last)
            fail("MData header marked last");
          emu_out_data_words++;
          received = 1;
        end else begin
          if (!emu_out_last)
            fail($sformatf("one-word message opcode %0d not marked last", emu_out_data[3:0]));
          message_done();
        end
      end else begin
        message_data[(received-1)*128 +: 128] = emu_out_data;
        emu_out_data_words++;
        if (emu_out_last != (received == 4))
          fail($sformatf("MData word %0d has last %0d (word 0x%032h): the message is not whole", received,
                         emu_out_last, emu_out_data));
        if (received == 4) begin
          received = 0;
          message_done();
        end else begin
          received++;
        end
      end
    end

    // Stop handshake rules
    if (stop_req && !stop_req_before && stop_ack_before)
      fail("stop_req rose again before stop_ack fell");
    if (!rst_core_n)
      phase_reset = 1;
    if (!stop_req && stop_req_before) begin
      if (reset_all_due && !phase_reset)
        fail($sformatf("the stop phase after a core reset closed without an MResetAll message (%s)",
                       message_cut ? "its header was framed as a word of a message cut by the reset"
                                   : "no MResetAll header was framed"));
      else if (!phase_notices && !phase_reset)
        fail("stop_req fell after a stop phase that sent no notice");
      phase_notices = 0;
      phase_closed = 0;
      phase_reset = 0;
    end
    // Count a phase that opens up to four clk_emu cycles after a core reset as ended by it
    if (stop_req && !stop_req_before)
      phase_reset = !rst_core_n || emu_cycle - core_reset_cycle <= 4;
    if (stop_req && !stop_req_before && !stop_ack_before && model_stop_fall_delay > 0 && ack_fall_cycle >= 0)
      $display("bench: %0d: stop_req rose %0d clk_emu cycles after stop_ack fell", core_cycle,
               emu_cycle - ack_fall_cycle);
    stop_req_before = stop_req;
    stop_ack_before = stop_ack;
  endtask

  initial begin
    emu_in_valid = 1'b0;
    emu_in_data = '0;
    emu_in_last = 1'b0;
    emu_out_ready = 1'b1;
    stop_ack = 1'b0;
    words = 1;
    restart();
  end

  // The model restarts with its side of the bridge
  always @(negedge rst_emu_n) begin
    restart();
    model_commands.delete();
    emu_in_valid = 1'b0;
    emu_in_last = 1'b0;
    stop_ack = 1'b0;
  end

  // Mark the stop phase ended by a core reset, however short
  //
  // A reset shorter than one clk_emu cycle can fall between two samples.
  always @(negedge rst_core_n) begin
    core_reset_cycle = emu_cycle;
    phase_reset = 1;
  end

  // The rest of a message cut by a core reset may carry any data
  always @(negedge rst_core_n) begin
    reset_all_due = 1;
    if (received > 0)
      message_cut = 1;
  end

  initial begin
    forever begin
      @(posedge emu_sample);
      if (rst_emu_n)
        observe();

      @(negedge clk_emu);
      if (!rst_emu_n) begin
        emu_in_valid = 1'b0;
        emu_in_last = 1'b0;
        stop_ack = 1'b0;
        model_idle = model_commands.size() == 0;
        continue;
      end

      // Stop acknowledge
      if (stop_req && !stop_ack && !model_stop_withhold) begin
        if (stop_wait >= model_stop_delay)
          stop_ack = 1'b1;
        else
          stop_wait++;
      end

      // Lower stop_ack a set time after stop_req falls, even if stop_req has risen again by then
      if (!stop_req && stop_ack)
        ack_falling = 1;
      if (ack_falling) begin
        if (fall_wait >= model_stop_fall_delay) begin
          stop_ack = 1'b0;
          stop_wait = 0;
          ack_falling = 0;
          fall_wait = 0;
          ack_fall_cycle = emu_cycle;
        end else begin
          fall_wait++;
        end
      end

      // Output ready
      emu_out_ready = emu_cycle + 1 >= model_out_ready_low_until;

      // Next request
      if (!sending && model_commands.size() > 0) begin
        if (!gap_started) begin
          gap_left = model_commands[0].gap;
          gap_started = 1;
        end
        if (gap_left > 0) begin
          gap_left--;
        end else begin
          request = model_commands.pop_front();
          sending = 1;
          word = 0;
          words = request.opcode == M_WRITE ? 5 : 1;
        end
      end
      if (sending) begin
        emu_in_valid = 1'b1;
        emu_in_data = request_word(request, word);
        emu_in_last = word == words - 1;
      end else begin
        emu_in_valid = 1'b0;
        emu_in_data = '0;
        emu_in_last = 1'b0;
      end
      // A message cut by a core reset goes on only after the release
      model_idle = !sending && model_commands.size() == 0 && (received == 0 || !rst_core_n) && !stop_req && !stop_ack;
    end
  end

endmodule
