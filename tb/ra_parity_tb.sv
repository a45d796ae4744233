// Ruteng-RA tag parity bench

module ra_parity_tb;
  import ra_tb_pkg::*;

  localparam int MAX_CORRUPTIONS = 8;

  ruteng_ra_tb bench ();

  // Tag words in the macro models' storage
  function automatic logic [33:0] read_word(int way, logic [7:0] index);
    case (way)
      0: return bench.dut.directory.way[0].tags.macro.mem[index];
      1: return bench.dut.directory.way[1].tags.macro.mem[index];
      2: return bench.dut.directory.way[2].tags.macro.mem[index];
      default: return bench.dut.directory.way[3].tags.macro.mem[index];
    endcase
  endfunction

  task automatic write_word(int way, logic [7:0] index, logic [33:0] word);
    case (way)
      0: bench.dut.directory.way[0].tags.macro.mem[index] = word;
      1: bench.dut.directory.way[1].tags.macro.mem[index] = word;
      2: bench.dut.directory.way[2].tags.macro.mem[index] = word;
      default: bench.dut.directory.way[3].tags.macro.mem[index] = word;
    endcase
  endtask

  function automatic string word_text(logic [33:0] word);
    string parity;
    parity = ^word ? "odd" : "even";
    return $sformatf("0x%09h (tag 0x%08h, state %s, parity bit %0d, %s)", word, word[29:0],
                     state_name(word[32:30]), word[33], parity);
  endfunction

  task automatic wait_phase(int number);
    while (ra_tb_scoreboard::phase < number)
      @(posedge bench.core_sample);
  endtask

  // Corruptions from the case: phase, line, bit, and whether the way must be written invalid
  int          plan_phase [MAX_CORRUPTIONS];
  logic [37:0] plan_line [MAX_CORRUPTIONS];
  int          plan_bit [MAX_CORRUPTIONS];
  int          plan_repaired [MAX_CORRUPTIONS];
  int          plan_count = 0;
  bit          skip;

  initial begin
    string text;
    skip = $test$plusargs("parity_skip");
    for (int number = 0; number < MAX_CORRUPTIONS; number++) begin
      if (!$value$plusargs($sformatf("corrupt%0d=%%s", number), text))
        break;
      if ($sscanf(text, "%d,%h,%d,%d", plan_phase[number], plan_line[number], plan_bit[number],
                  plan_repaired[number]) != 4) begin
        fail($sformatf("parity: cannot read +corrupt%0d=%s", number, text));
        break;
      end
      plan_count++;
    end
    if (skip)
      $display("parity: %0d tag words planned, corruption skipped (+parity_skip)", plan_count);
    else
      $display("parity: %0d tag words to corrupt", plan_count);
    if (plan_count == 0)
      fail("parity: no +corruptN plusarg, so nothing is corrupted");

    for (int number = 0; number < plan_count; number++) begin
      logic [7:0]  index;
      logic [29:0] tag;
      logic [33:0] word;
      int          way;
      index = plan_line[number][7:0];
      tag = plan_line[number][37:8];

      // Find the way that holds the line when its phase starts
      wait_phase(plan_phase[number]);
      if (ra_tb_scoreboard::phase != plan_phase[number])
        fail($sformatf("parity: phase %0d passed before line 0x%0h was corrupted", plan_phase[number],
                       plan_line[number]));
      way = -1;
      for (int w = 0; w < 4; w++) begin
        logic [33:0] candidate;
        candidate = read_word(w, index);
        if (candidate[29:0] == tag && candidate[32:30] >= STATE_UC && candidate[32:30] <= STATE_SD)
          way = w;
      end
      if (way < 0) begin
        fail($sformatf("parity: line 0x%0h is held in no way of set 0x%02h", plan_line[number], index));
        continue;
      end
      word = read_word(way, index);
      $display("parity: %0d: phase %0d, line 0x%0h in set 0x%02h way %0d holds %s", core_cycle,
               plan_phase[number], plan_line[number], index, way, word_text(word));

      // Flip one bit in the storage array, between clock edges
      if (skip) begin
        $display("parity: %0d: bit %0d left as it is", core_cycle, plan_bit[number]);
      end else begin
        word[plan_bit[number]] = !word[plan_bit[number]];
        write_word(way, index, word);
        $display("parity: %0d: bit %0d flipped, word now %s", core_cycle, plan_bit[number],
                 word_text(read_word(way, index)));
      end

      // Check the repair when the next phase starts
      if (plan_repaired[number] != 0) begin
        wait_phase(plan_phase[number] + 1);
        word = read_word(way, index);
        if (word[32:30] == STATE_I && !(^word))
          $display("parity: %0d: set 0x%02h way %0d written invalid with even parity, %s", core_cycle, index,
                   way, word_text(word));
        else
          fail($sformatf("parity: set 0x%02h way %0d not written invalid with even parity: %s", index, way,
                         word_text(word)));
      end
    end
  end

  // Report snoop responses with their error bit and latency
  longint snoop_taken [64];
  logic [37:0] snoop_line [64];
  bit tx_first = 1;

  always @(posedge bench.core_sample) begin
    if (bench.lnk_rx_valid && bench.lnk_rx_ready && bench.lnk_rx_class == CLASS_SNP) begin
      snoop_taken[bench.lnk_rx_hdr[9:4]] = core_cycle;
      snoop_line[bench.lnk_rx_hdr[9:4]] = bench.lnk_rx_hdr[47:10];
    end
    if (bench.lnk_tx_valid && bench.lnk_tx_ready) begin
      if (tx_first && bench.lnk_tx_class == CLASS_RSP
          && (bench.lnk_tx_hdr[3:0] == OP_SNP_RESP || bench.lnk_tx_hdr[3:0] == OP_SNP_RESP_DATA)) begin
        string name;
        name = bench.lnk_tx_hdr[3:0] == OP_SNP_RESP ? "SnpResp" : "SnpRespData";
        $display("parity: %0d: %s to line 0x%0h, state %s, error bit %0d, %0d cycles after the snoop",
                 core_cycle, name, snoop_line[bench.lnk_tx_hdr[9:4]], state_name(bench.lnk_tx_hdr[50:48]),
                 bench.lnk_tx_hdr[51], core_cycle - snoop_taken[bench.lnk_tx_hdr[9:4]]);
      end
      tx_first = bench.lnk_tx_last;
    end
  end

  // Report MParity notices
  bit emu_header = 1;

  always @(posedge bench.emu_sample) begin
    if (bench.rst_emu_n && bench.emu_out_valid && bench.emu_out_ready) begin
      if (emu_header && bench.emu_out_data[3:0] == E_PARITY)
        $display("parity: %0d: MParity for set 0x%02h way %0d (address field 0x%0h)", core_cycle,
                 bench.emu_out_data[25:18], bench.emu_out_data[27:26], bench.emu_out_data[55:18]);
      emu_header = bench.emu_out_last;
    end
  end

  // Report the parity registers
  always @(posedge bench.cfg_sample) begin
    if (bench.rst_cfg_n && bench.cfg_req && bench.cfg_ack) begin
      string access;
      access = bench.cfg_we ? "written" : "reads";
      case (bench.cfg_addr)
        10'h001: $display("parity: %0d: CONTROL %s 0x%08h", core_cycle, access,
                          bench.cfg_we ? bench.cfg_wdata : bench.cfg_rdata);
        10'h003: $display("parity: %0d: PARITY_ERRORS %s 0x%08h", core_cycle, access,
                          bench.cfg_we ? bench.cfg_wdata : bench.cfg_rdata);
        10'h004: if (!bench.cfg_we)
          $display("parity: %0d: PARITY_SET reads 0x%08h (set 0x%02h, way %0d)", core_cycle, bench.cfg_rdata,
                   bench.cfg_rdata[7:0], bench.cfg_rdata[9:8]);
        default: ;
      endcase
    end
  end

endmodule
