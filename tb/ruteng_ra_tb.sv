// Ruteng-RA top-level testbench

module ruteng_ra_tb;
  import ra_tb_pkg::*;
  import ra_tb_scoreboard::*;

  localparam real EMU_PERIOD_NS = 4.0;
  localparam real CFG_PERIOD_NS = 10.0;
  localparam real SAMPLE_LEAD_NS = 0.05;
  localparam int STIMULUS_WORDS = 8192;

  // Clocks, sample strobes and resets
  logic clk_core = 1'b0;
  logic clk_emu = 1'b0;
  logic clk_cfg = 1'b0;
  logic core_sample = 1'b0;
  logic emu_sample = 1'b0;
  logic cfg_sample = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_emu_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  real core_period_ns = 1.111;

  // Ports
  logic         lnk_rx_valid;
  logic         lnk_rx_ready;
  logic [1:0]   lnk_rx_class;
  logic [63:0]  lnk_rx_hdr;
  logic [255:0] lnk_rx_data;
  logic         lnk_rx_last;
  logic [2:0]   lnk_rx_credit;
  logic         lnk_tx_valid;
  logic         lnk_tx_ready;
  logic [1:0]   lnk_tx_class;
  logic [63:0]  lnk_tx_hdr;
  logic [255:0] lnk_tx_data;
  logic         lnk_tx_last;
  logic [2:0]   lnk_tx_credit;
  logic         emu_in_valid;
  logic         emu_in_ready;
  logic [127:0] emu_in_data;
  logic         emu_in_last;
  logic         emu_out_valid;
  logic         emu_out_ready;
  logic [127:0] emu_out_data;
  logic         emu_out_last;
  logic         stop_req;
  logic         stop_ack;
  logic         cfg_req;
  logic         cfg_we;
  logic [9:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic [7:0]   scan_out;

  // Design
  ruteng_ra dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_emu       (clk_emu),
    .rst_emu_n     (rst_emu_n),
    .clk_cfg       (clk_cfg),
    .rst_cfg_n     (rst_cfg_n),
    .lnk_rx_valid  (lnk_rx_valid),
    .lnk_rx_ready  (lnk_rx_ready),
    .lnk_rx_class  (lnk_rx_class),
    .lnk_rx_hdr    (lnk_rx_hdr),
    .lnk_rx_data   (lnk_rx_data),
    .lnk_rx_last   (lnk_rx_last),
    .lnk_rx_credit (lnk_rx_credit),
    .lnk_tx_valid  (lnk_tx_valid),
    .lnk_tx_ready  (lnk_tx_ready),
    .lnk_tx_class  (lnk_tx_class),
    .lnk_tx_hdr    (lnk_tx_hdr),
    .lnk_tx_data   (lnk_tx_data),
    .lnk_tx_last   (lnk_tx_last),
    .lnk_tx_credit (lnk_tx_credit),
    .emu_in_valid  (emu_in_valid),
    .emu_in_ready  (emu_in_ready),
    .emu_in_data   (emu_in_data),
    .emu_in_last   (emu_in_last),
    .emu_out_valid (emu_out_valid),
    .emu_out_ready (emu_out_ready),
    .emu_out_data  (emu_out_data),
    .emu_out_last  (emu_out_last),
    .stop_req      (stop_req),
    .stop_ack      (stop_ack),
    .cfg_req       (cfg_req),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // Agents
  ra_tb_host host (
    .clk_core      (clk_core),
    .core_sample   (core_sample),
    .rst_core_n    (rst_core_n),
    .lnk_rx_valid  (lnk_rx_valid),
    .lnk_rx_ready  (lnk_rx_ready),
    .lnk_rx_class  (lnk_rx_class),
    .lnk_rx_hdr    (lnk_rx_hdr),
    .lnk_rx_data   (lnk_rx_data),
    .lnk_rx_last   (lnk_rx_last),
    .lnk_rx_credit (lnk_rx_credit),
    .lnk_tx_valid  (lnk_tx_valid),
    .lnk_tx_ready  (lnk_tx_ready),
    .lnk_tx_class  (lnk_tx_class),
    .lnk_tx_hdr    (lnk_tx_hdr),
    .lnk_tx_data   (lnk_tx_data),
    .lnk_tx_last   (lnk_tx_last),
    .lnk_tx_credit (lnk_tx_credit)
  );

  ra_tb_emulator emulator (
    .clk_emu       (clk_emu),
    .emu_sample    (emu_sample),
    .rst_emu_n     (rst_emu_n),
    .rst_core_n    (rst_core_n),
    .emu_in_valid  (emu_in_valid),
    .emu_in_ready  (emu_in_ready),
    .emu_in_data   (emu_in_data),
    .emu_in_last   (emu_in_last),
    .emu_out_valid (emu_out_valid),
    .emu_out_ready (emu_out_ready),
    .emu_out_data  (emu_out_data),
    .emu_out_last  (emu_out_last),
    .stop_req      (stop_req),
    .stop_ack      (stop_ack)
  );

  ra_tb_config configuration (
    .clk_cfg    (clk_cfg),
    .cfg_sample (cfg_sample),
    .rst_cfg_n  (rst_cfg_n),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata)
  );

  // Generate each clock with a sample strobe just before its rising edge
  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      core_period_ns = period;
    forever begin
      #(core_period_ns / 2.0 - SAMPLE_LEAD_NS);
      core_cycle++;
      core_sample = 1'b1;
      #(SAMPLE_LEAD_NS);
      clk_core = 1'b1;
      core_sample = 1'b0;
      #(core_period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  initial begin
    #0.37;
    forever begin
      #(EMU_PERIOD_NS / 2.0 - SAMPLE_LEAD_NS);
      emu_cycle++;
      emu_sample = 1'b1;
      #(SAMPLE_LEAD_NS);
      clk_emu = 1'b1;
      emu_sample = 1'b0;
      #(EMU_PERIOD_NS / 2.0);
      clk_emu = 1'b0;
    end
  end

  initial begin
    #1.71;
    forever begin
      #(CFG_PERIOD_NS / 2.0 - SAMPLE_LEAD_NS);
      cfg_cycle++;
      cfg_sample = 1'b1;
      #(SAMPLE_LEAD_NS);
      clk_cfg = 1'b1;
      cfg_sample = 1'b0;
      #(CFG_PERIOD_NS / 2.0);
      clk_cfg = 1'b0;
    end
  end

  // Reset rules at every port: no transfer while the logic behind it is in reset
  int core_since_release = 0;
  int emu_since_release = 0;
  int cfg_since_release = 0;
  int emu_samples_in_core_reset = 0;
  bit out_message_open = 0;
  bit out_rest_allowed = 0;

  always @(posedge core_sample) begin
    if (!rst_core_n || core_since_release < 2) begin
      if (lnk_rx_ready)
        fail("lnk_rx_ready high while the core is in reset");
      if (lnk_rx_credit != 3'b000)
        fail("lnk_rx_credit pulse while the core is in reset");
      if (lnk_tx_valid)
        fail("lnk_tx_valid high while the core is in reset");
    end
    core_since_release = rst_core_n ? core_since_release + 1 : 0;
  end

  always @(posedge emu_sample) begin
    if (!rst_emu_n || emu_since_release < 2) begin
      if (emu_in_ready)
        fail("emu_in_ready high while the emulator side is in reset");
      if (emu_out_valid)
        fail("emu_out_valid high while the emulator side is in reset");
      if (stop_req)
        fail("stop_req high while the emulator side is in reset");
    end
    emu_samples_in_core_reset = rst_core_n ? 0 : emu_samples_in_core_reset + 1;
    if (emu_samples_in_core_reset > 3 && emu_in_ready && emu_in_valid)
      fail("emu_in word taken while the core side of the bridge is in reset");

    // Allow only the rest of the engine message begun before the reset
    //
    // The reset reaches the emulator side through one clk_core edge and a two-flop
    // synchronizer, so a message may still begin at the third clk_emu edge after the
    // assertion, which shows its first word at the fourth sample.
    if (emu_samples_in_core_reset == 4)
      out_rest_allowed = out_message_open || emu_out_valid;
    if (emu_samples_in_core_reset > 4 && emu_out_valid && !out_rest_allowed)
      fail($sformatf("emu_out offers word 0x%032h while the core side of the bridge is in reset, outside the message begun before it",
                     emu_out_data));
    if (emu_out_valid)
      out_message_open = !(emu_out_ready && emu_out_last);
    if (emu_out_valid && emu_out_ready && emu_out_last)
      out_rest_allowed = 0;
    if (!rst_emu_n || emu_samples_in_core_reset == 0) begin
      out_rest_allowed = 0;
      if (!rst_emu_n)
        out_message_open = 0;
    end
    emu_since_release = rst_emu_n ? emu_since_release + 1 : 0;
  end

  always @(posedge cfg_sample) begin
    if (!rst_cfg_n || cfg_since_release < 2) begin
      if (cfg_ack)
        fail("cfg_ack high while the configuration port is in reset");
    end
    cfg_since_release = rst_cfg_n ? cfg_since_release + 1 : 0;
  end

  // Stimulus
  logic [143:0] stimulus [0:STIMULUS_WORDS-1];
  string test_name;
  longint watchdog_cycles = 100000;
  int tx_burst_left = 0;
  int snoop_mark = 0;
  longint request_path_cycles = 0;
  bit finished = 0;

  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    if (snoops_sent_any) begin
      if (counted_dataless == 0 || counted_data == 0)
        fail($sformatf("run sent snoops but measured %0d dataless and %0d data snoops with credits and ready",
                       counted_dataless, counted_data));
      $display("bench: %0d snoops answered, %0d dataless and %0d with data measured", snoops_answered,
               counted_dataless, counted_data);
      $display("FIGURE snoop_dataless_cycles %0d", worst_dataless < 0 ? 0 : worst_dataless);
      $display("FIGURE snoop_data_cycles %0d", worst_data < 0 ? 0 : worst_data);
    end
    $display("FIGURE cycles %0d", core_cycle);
    if (errors == 0) begin
      $display("bench: test=%s finished after %0d core cycles", test_name, core_cycle);
      $display("BENCH PASS");
    end else begin
      $display("bench: test=%s finished with %0d errors", test_name, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Watchdog and error limit
  always @(posedge core_sample) begin
    if (core_cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run exceeded %0d core cycles", watchdog_cycles));
      finish_run();
    end
    if (errors >= error_limit) begin
      $display("bench: stopping after %0d errors", errors);
      finish_run();
    end
  end

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_sample);
  endtask

  // Wait at a rising edge of the domain's clock, then a fraction of its period
  task automatic domain_edge(int domain, int offset_ps);
    real limit;
    case (domain)
      0: begin @(posedge clk_core); limit = core_period_ns / 2.0 - 0.1; end
      1: begin @(posedge clk_emu); limit = EMU_PERIOD_NS / 2.0 - 0.1; end
      default: begin @(posedge clk_cfg); limit = CFG_PERIOD_NS / 2.0 - 0.1; end
    endcase
    if (offset_ps / 1000.0 < limit)
      #(offset_ps / 1000.0);
    else
      #(limit);
  endtask

  task automatic set_reset(int domain, logic value);
    case (domain)
      0: rst_core_n = value;
      1: rst_emu_n = value;
      default: rst_cfg_n = value;
    endcase
  endtask

  function automatic string domain_name(int domain);
    return domain == 0 ? "rst_core_n" : domain == 1 ? "rst_emu_n" : "rst_cfg_n";
  endfunction

  function automatic string offer_name(int domain);
    return domain == 0 ? "lnk_tx_valid" : domain == 1 ? "emu_out_valid" : "cfg_ack";
  endfunction

  function automatic logic offer(int domain);
    return domain == 0 ? lnk_tx_valid : domain == 1 ? emu_out_valid : cfg_ack;
  endfunction

  // Wait for the domain's transfer signal to rise or to be high at a sample, at most limit samples
  task automatic wait_offer(int domain, int limit, output bit seen);
    int samples;
    samples = 0;
    seen = 0;
    while (!seen && samples <= limit) begin
      case (domain)
        0: @(posedge lnk_tx_valid or posedge core_sample);
        1: @(posedge emu_out_valid or posedge emu_sample);
        default: @(posedge cfg_ack or posedge cfg_sample);
      endcase
      seen = offer(domain);
      if (domain == 0 ? core_sample : domain == 1 ? emu_sample : cfg_sample)
        samples++;
    end
  endtask

  task automatic execute(logic [143:0] word, output bit stop);
    logic [7:0] code;
    int a;
    int b;
    int c;
    int d;
    logic [39:0] line;
    logic [31:0] seed;
    int waited;
    code = word[143:136];
    a = int'(word[135:120]);
    b = int'(word[119:104]);
    c = int'(word[103:88]);
    d = int'(word[87:72]);
    line = word[71:32];
    seed = word[31:0];
    stop = 0;
    waited = 0;

    case (code)
      CMD_HEADER: begin
        watchdog_cycles = longint'(a) * 1000;
      end
      CMD_END: begin
        stop = 1;
      end
      CMD_WAIT: begin
        core_cycles(a);
      end
      CMD_LABEL: begin
        logic [135:0] text;
        text = word[135:0];
        $display("bench: %0d: %s", core_cycle, string'(text));
      end
      CMD_PHASE_END, CMD_WAIT_QUIET: begin
        longint last;
        forever begin
          @(posedge core_sample);
          waited++;
          last = host_last_activity > model_last_activity ? host_last_activity : model_last_activity;
          if ((code == CMD_WAIT_QUIET || phase_complete()) && host_idle && model_idle && cfg_idle
              && core_cycle - last >= b)
            break;
          if (waited > a) begin
            fail($sformatf("phase %0d did not complete within %0d cycles (host idle %0d, model idle %0d, configuration idle %0d)",
                           phase, a, host_idle, model_idle, cfg_idle));
            report_missing();
            finish_run();
          end
        end
        if (code == CMD_PHASE_END) begin
          $display("bench: %0d: phase %0d complete", core_cycle, phase);
          set_phase(phase + 1);
        end
      end
      CMD_SNOOP: begin
        snoop_command_t command;
        command.opcode = a[3:0];
        command.delta = b;
        command.flags = c;
        command.index = d;
        command.line = line[37:0];
        if (tx_burst_left > 0) begin
          command.flags |= SNOOP_BURST;
          tx_burst_left--;
        end
        snoop_commands.push_back(command);
        snoops_sent_any = 1;
      end
      CMD_WAIT_SNOOPS: begin
        // Let the host take up the commands just queued before looking at its status
        core_cycles(2);
        while (snoop_commands.size() > 0 || host_snoops_waiting > 0 || !host_idle) begin
          @(posedge core_sample);
          waited++;
          if (waited > 20000) begin
            fail("snoops not answered within 20000 cycles");
            finish_run();
          end
        end
      end
      CMD_MODEL: begin
        model_command_t command;
        command.opcode = a[3:0];
        command.tag = b[7:0];
        command.gap = c;
        command.flags = d;
        command.line = line[37:0];
        command.seed = seed;
        model_commands.push_back(command);
      end
      CMD_WAIT_MODEL: begin
        core_cycles(2);
        while (model_commands.size() > 0 || !model_idle) begin
          @(posedge core_sample);
          waited++;
          if (waited > 20000) begin
            fail("model requests not taken within 20000 cycles");
            finish_run();
          end
        end
      end
      CMD_HOST_HOLD: begin
        host_hold = a != 0 && b == 0;
        host_hold_next = a != 0 ? b : 0;
        if (a == 0)
          host_release_fills = 1;
      end
      CMD_HOST_HOLD_COMP: begin
        host_hold_comp = a != 0;
      end
      CMD_HOST_LATENCY: begin
        host_latency = a;
        $display("bench: home agent answers requests after %0d cycles", a);
      end
      CMD_HOST_REFUSE: begin
        host_refuse_next += a;
      end
      CMD_HOST_GRANT: begin
        host_grants_wanted += a;
      end
      CMD_HOST_TX_CREDIT: begin
        host_tx_credit_wanted[a] += b;
      end
      CMD_HOST_TX_AUTO: begin
        host_tx_auto[a] = b != 0;
      end
      CMD_HOST_TX_READY: begin
        host_tx_ready_low_until = core_cycle + b;
      end
      CMD_HOST_BAD: begin
        bad_messages.push_back(a);
      end
      CMD_WAIT_HELD: begin
        while (host_held_count < a) begin
          @(posedge core_sample);
          waited++;
          if (waited > 20000) begin
            fail($sformatf("home agent holds %0d fills, expected %0d", host_held_count, a));
            finish_run();
          end
        end
      end
      CMD_FILL_BURST: begin
        host_burst_skip = a;
        host_burst_tail = b;
        host_fill_burst = 1;
        host_hold = 0;
        host_release_fills = 1;
      end
      CMD_TX_BURST: begin
        tx_burst_left = a;
        tx_burst_size = a;
        tx_burst_skip = b;
        tx_burst_tail = c;
      end
      CMD_WAIT_REFUSED: begin
        while (host_retries_sent < a) begin
          @(posedge core_sample);
          waited++;
          if (waited > 20000) begin
            fail($sformatf("%0d refusals sent, expected %0d", host_retries_sent, a));
            finish_run();
          end
        end
      end
      CMD_WAIT_REQUESTS: begin
        while (host_requests_seen < a) begin
          @(posedge core_sample);
          waited++;
          if (waited > 20000) begin
            fail($sformatf("%0d requests seen, expected %0d", host_requests_seen, a));
            finish_run();
          end
        end
      end
      CMD_WAIT_TX_CREDIT: begin
        while (engine_tx_credits[a] != b) begin
          @(posedge core_sample);
          waited++;
          if (waited > 20000) begin
            fail($sformatf("engine holds %0d credits of class %0d, expected %0d", engine_tx_credits[a], a, b));
            finish_run();
          end
        end
      end
      CMD_CHECK_CREDITS: begin
        if (engine_tx_credits[CLASS_REQ] != REQ_POOL || engine_tx_credits[CLASS_RSP] != RSP_POOL)
          fail($sformatf("engine holds %0d REQ and %0d RSP transmit credits when quiet, expected %0d and %0d",
                         engine_tx_credits[CLASS_REQ], engine_tx_credits[CLASS_RSP], REQ_POOL, RSP_POOL));
        if (host.snp_credits != SNP_CREDITS || host.rsp_credits != RSP_CREDITS)
          fail($sformatf("controller holds %0d SNP and %0d RSP receive credits when quiet, expected %0d and %0d",
                         host.snp_credits, host.rsp_credits, SNP_CREDITS, RSP_CREDITS));
      end
      CMD_SNOOP_STALL_CHECK: begin
        int taken_before;
        taken_before = host_snoops_taken;
        forever begin
          @(posedge core_sample);
          waited++;
          if (host_snoops_waiting > 0 && core_cycle - host_last_snoop_take >= b
              && host_snoops_taken > taken_before)
            break;
          if (waited > 20000) begin
            fail("snoop flow never stalled");
            finish_run();
          end
        end
        $display("bench: %0d: snoop flow stalled after %0d snoops, %0d still waiting", core_cycle,
                 host_snoops_taken - taken_before, host_snoops_waiting);
        if (host_snoops_taken - taken_before > a)
          fail($sformatf("%0d snoops taken while stalled, at most %0d allowed", host_snoops_taken - taken_before, a));
      end
      CMD_EMU_STOP: begin
        model_stop_delay = a;
        model_stop_withhold = b != 0;
        model_stop_fall_delay = c;
      end
      CMD_EMU_OUT_READY: begin
        model_out_ready_low_until = emu_cycle + b;
      end
      CMD_CFG_WRITE, CMD_CFG_READ: begin
        cfg_command_t command;
        command.write = code == CMD_CFG_WRITE;
        command.address = a[9:0];
        command.mode = b;
        command.mask = line[31:0];
        command.value = seed;
        cfg_commands.push_back(command);
      end
      CMD_CFG_WAIT: begin
        while (!cfg_idle || cfg_commands.size() > 0) begin
          @(posedge core_sample);
          waited++;
          if (waited > 40000) begin
            fail("configuration accesses not done within 40000 cycles");
            finish_run();
          end
        end
      end
      CMD_RESET_ASSERT: begin
        // Assert in a cycle that offers a transfer, so a gate on the clock would leave it taken
        if (d[0]) begin
          bit offered;
          int limit;
          limit = c > 0 ? c : 2000;
          wait_offer(a, limit, offered);
          if (!offered) begin
            fail($sformatf("%s not asserted: %s was not high within %0d cycles of its clock", domain_name(a),
                           offer_name(a), limit));
            finish_run();
          end
        end else begin
          @(posedge core_sample);
        end
        #(b / 1000.0);
        set_reset(a, 1'b0);
        $display("bench: %0d: %s asserted", core_cycle, domain_name(a));
      end
      CMD_RESET_AFTER_WORDS: begin
        longint target;
        target = (b == 0 ? emu_out_data_words : emu_in_words) + c;
        while ((b == 0 ? emu_out_data_words : emu_in_words) < target) begin
          @(posedge emu_sample);
          #0.01;
          waited++;
          if (waited > 5000) begin
            fail($sformatf("%s not asserted: %0d %s words not taken within 5000 clk_emu cycles", domain_name(a), c,
                           b == 0 ? "MData" : "emu_in"));
            finish_run();
          end
        end

        // Hold emu_out_ready low from the next edge, so the words left of the message wait
        if (d > 0)
          model_out_ready_low_until = emu_cycle + d;
        @(posedge clk_emu);
        #(line / 1000.0);
        set_reset(a, 1'b0);
        $display("bench: %0d: %s asserted %0d ps after %s word %0d", core_cycle, domain_name(a), line,
                 b == 0 ? "MData" : "emu_in", c);
        if (seed != 0) begin
          #(seed / 1000.0);
          set_reset(a, 1'b1);
          $display("bench: %0d: %s released after %0d ps", core_cycle, domain_name(a), seed);
        end
      end
      CMD_SNOOP_MARK: begin
        snoop_mark = host_snoops_taken;
      end
      CMD_SNOOP_COUNT: begin
        core_cycles(b);
        $display("bench: %0d: %0d snoops taken since the mark, %0d still waiting", core_cycle,
                 host_snoops_taken - snoop_mark, host_snoops_waiting);
        if (host_snoops_taken - snoop_mark > a)
          fail($sformatf("%0d snoops taken with the model queue full, at most %0d have an item",
                         host_snoops_taken - snoop_mark, a));
      end
      CMD_FORBID_LINE: begin
        forbidden_lines[line[37:0]] = 1;
      end
      CMD_REQUEST_WAIT: begin
        longint limit;
        longint wait_cycles;
        while (timed_request_cycle < 0) begin
          @(posedge core_sample);
          waited++;
          if (waited > 20000) begin
            fail("timed model request not taken within 20000 cycles");
            finish_run();
          end
        end

        // Count from the MRead word, less the same miss's path with no snoop in the way
        limit = c != 0 ? 20000 : a + request_path_cycles;
        while (timed_request_sent < 0 && core_cycle - timed_request_cycle <= limit + b)
          @(posedge core_sample);
        wait_cycles = timed_request_sent < 0 ? core_cycle - timed_request_cycle : timed_request_sent - timed_request_cycle;
        timed_request_cycle = -1;
        if (c != 0) begin
          request_path_cycles = wait_cycles;
          $display("bench: %0d: request for line 0x%0h sent %0d cycles after its MRead was taken, with no snoop in the way",
                   core_cycle, timed_request_line, wait_cycles);
        end else if (timed_request_sent < 0 || wait_cycles > limit) begin
          fail($sformatf("request for line 0x%0h %s %0d cycles after its MRead was taken, bound %0d (%0d plus the %0d-cycle path with no snoop)",
                         timed_request_line, timed_request_sent < 0 ? "not sent" : "sent", wait_cycles, limit, a,
                         request_path_cycles));
        end else begin
          $display("bench: %0d: request for line 0x%0h sent %0d cycles after its MRead was taken, among %0d snoops",
                   core_cycle, timed_request_line, wait_cycles, host_snoops_taken);
          $display("FIGURE request_wait_cycles %0d", wait_cycles - request_path_cycles);
        end
      end
      CMD_TX_STALL: begin
        longint start;
        longint rise;
        longint first_low;
        longint wait_cycles;
        int low_edges;
        int covered_edges;
        int fills_before;
        int fills_released;
        bit waiting [2];

        // Wait for the timed MRead word, then for the request to reach the transmitter
        while (timed_request_cycle < 0) begin
          @(posedge core_sample);
          waited++;
          if (waited > 20000) begin
            fail("timed model request not taken within 20000 cycles");
            finish_run();
          end
        end
        while (core_cycle < timed_request_cycle + a)
          @(posedge core_sample);
        if (timed_request_sent >= 0)
          fail($sformatf("request for line 0x%0h left before the transmit stall, so its claim was never tested",
                         timed_request_line));

        // Stall the transmitter, and release the held fills partway through
        start = core_cycle;
        rise = core_cycle + b;
        host_tx_ready_low_until = rise;
        $display("bench: %0d: lnk_tx_ready low for %0d cycles from %0d cycles after the MRead of line 0x%0h, %0d fills held",
                 core_cycle, b, a, timed_request_line, host_held_count);
        fills_before = host_fills_taken;
        fills_released = 0;
        first_low = -1;
        low_edges = 0;
        covered_edges = 0;
        waiting = '{0, 0};
        while (core_cycle < rise) begin
          @(posedge core_sample);
          if (core_cycle == start + c) begin
            fills_released = host_held_count;
            fills_before = host_fills_taken;
            host_release_fills = 1;
          end

          // Expect lnk_rx_ready high from the second edge after a beat waits, except after a snoop
          if (waiting[0]) begin
            covered_edges++;
            if (!lnk_rx_ready && core_cycle != host_last_snoop_take + 1) begin
              low_edges++;
              if (first_low < 0)
                first_low = core_cycle - start;
            end
          end
          waiting[0] = waiting[1];
          waiting[1] = lnk_tx_valid && !lnk_tx_ready;
        end
        $display("bench: %0d: stall over, %0d of %0d fills taken in it, lnk_rx_ready low at %0d of %0d edges behind a waiting beat",
                 core_cycle, host_fills_taken - fills_before, fills_released, low_edges, covered_edges);
        if (covered_edges == 0)
          fail("no beat waited at lnk_tx during the transmit stall");
        if (fills_released == 0)
          fail("no fill was held for release during the transmit stall");
        if (low_edges > 0)
          fail($sformatf("lnk_rx_ready low at %0d edges of the transmit stall while a beat waited on lnk_tx_ready, with no snoop taken in the cycle before (first at +%0d)",
                         low_edges, first_low));
        if (host_fills_taken - fills_before < fills_released)
          fail($sformatf("%0d of the %0d fills released during the transmit stall were taken before it ended",
                         host_fills_taken - fills_before, fills_released));

        // Count the request's bound again from the rise of lnk_tx_ready
        while (timed_request_sent < 0 && core_cycle - rise <= REQUEST_BOUND + d)
          @(posedge core_sample);
        wait_cycles = timed_request_sent < 0 ? core_cycle - rise : timed_request_sent - rise;
        timed_request_cycle = -1;
        if (timed_request_sent < 0 || wait_cycles > REQUEST_BOUND)
          fail($sformatf("request for line 0x%0h %s %0d cycles after lnk_tx_ready rose, bound %0d", timed_request_line,
                         timed_request_sent < 0 ? "not sent" : "sent", wait_cycles, REQUEST_BOUND));
        else
          $display("bench: %0d: request for line 0x%0h sent %0d cycles after lnk_tx_ready rose, among %0d snoops",
                   core_cycle, timed_request_line, wait_cycles, host_snoops_taken);
      end
      CMD_RESET_RELEASE: begin
        domain_edge(a, b);
        set_reset(a, 1'b1);
        $display("bench: %0d: %s released", core_cycle, domain_name(a));
      end
      CMD_LOOSE: begin
        loose = a != 0;
      end
      CMD_RACE_SUMMARY: begin
        race_summary(a, b);
      end
      CMD_HOST_WRITE: begin
        memory_write(line[37:0], line_data(seed));
        $display("bench: %0d: another agent writes line 0x%0h", core_cycle, line[37:0]);
      end
      CMD_GRANT_WITH_FILL: begin
        grant_fill_delay = a;
        grant_ready_low = b;
        grant_fill_armed = 1;
        host_grants_wanted += 1;
      end
      CMD_CLAIM_TRIAL: begin
        if (a != 0) begin
          race_header_cycle = -1;
          race_fill_delay = b;
          host.claim_trial_start();
        end else begin
          host.claim_trial_end();
        end
      end
      CMD_CLAIM_SUMMARY: begin
        host.claim_summary();
      end
      CMD_FILL_AFTER_SNOOP: begin
        timed_fill_t command;
        command.line = line[37:0];
        command.offset = a;
        fill_commands.push_back(command);
      end
      default: begin
        fail($sformatf("unknown command 0x%02h", code));
        stop = 1;
      end
    endcase
  endtask

  initial begin
    string stimulus_path;
    string expect_path;
    int records;
    bit stop;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    trace = $test$plusargs("trace");
    void'($value$plusargs("error_limit=%d", error_limit));
    stimulus_path = {"tests/cases/", test_name, ".stim.hex"};
    expect_path = {"tests/cases/", test_name, ".expect.hex"};
    for (int index = 0; index < STIMULUS_WORDS; index++)
      stimulus[index] = {8'h01, 136'd0};
    $readmemh(stimulus_path, stimulus);
    records = load(expect_path);
    $display("bench: test=%s, clk_core %0.3f ns, clk_emu %0.1f ns, clk_cfg %0.1f ns, %0d records to match",
             test_name, core_period_ns, EMU_PERIOD_NS, CFG_PERIOD_NS, records);

    // Reset every domain, then wait for the engine's receive credits
    domain_edge(2, 3000);
    domain_edge(2, 2000);
    set_reset(2, 1'b1);
    domain_edge(1, 1300);
    set_reset(1, 1'b1);
    domain_edge(0, 200);
    set_reset(0, 1'b1);
    while (!host_engine_ready) begin
      @(posedge core_sample);
      if (core_cycle > 4000) begin
        fail("engine never returned its receive credits after reset");
        finish_run();
      end
    end

    // The model starts once it has the power-on MResetAll, which drops whatever it had outstanding
    while (reset_alls_taken == 0) begin
      @(posedge core_sample);
      if (core_cycle > 6000) begin
        fail("no MResetAll reached the model after the power-on reset");
        finish_run();
      end
    end
    core_cycles(16);

    for (int pc = 0; pc < STIMULUS_WORDS; pc++) begin
      execute(stimulus[pc], stop);
      if (stop)
        break;
    end
    finish_run();
  end

endmodule
