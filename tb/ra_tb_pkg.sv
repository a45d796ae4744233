// Ruteng-RA bench shared state

package ra_tb_pkg;

  // Commands of the stimulus file
  localparam logic [7:0] CMD_HEADER            = 8'h00;
  localparam logic [7:0] CMD_END               = 8'h01;
  localparam logic [7:0] CMD_WAIT              = 8'h02;
  localparam logic [7:0] CMD_PHASE_END         = 8'h03;
  localparam logic [7:0] CMD_WAIT_QUIET        = 8'h04;
  localparam logic [7:0] CMD_LABEL             = 8'h05;
  localparam logic [7:0] CMD_SNOOP             = 8'h10;
  localparam logic [7:0] CMD_WAIT_SNOOPS       = 8'h11;
  localparam logic [7:0] CMD_MODEL             = 8'h20;
  localparam logic [7:0] CMD_WAIT_MODEL        = 8'h21;
  localparam logic [7:0] CMD_HOST_HOLD         = 8'h30;
  localparam logic [7:0] CMD_HOST_LATENCY      = 8'h31;
  localparam logic [7:0] CMD_HOST_REFUSE       = 8'h32;
  localparam logic [7:0] CMD_HOST_GRANT        = 8'h33;
  localparam logic [7:0] CMD_HOST_TX_CREDIT    = 8'h34;
  localparam logic [7:0] CMD_HOST_TX_AUTO      = 8'h35;
  localparam logic [7:0] CMD_HOST_TX_READY     = 8'h36;
  localparam logic [7:0] CMD_HOST_BAD          = 8'h37;
  localparam logic [7:0] CMD_WAIT_HELD         = 8'h38;
  localparam logic [7:0] CMD_FILL_BURST        = 8'h39;
  localparam logic [7:0] CMD_TX_BURST          = 8'h3A;
  localparam logic [7:0] CMD_WAIT_REFUSED      = 8'h3B;
  localparam logic [7:0] CMD_HOST_HOLD_COMP    = 8'h3C;
  localparam logic [7:0] CMD_WAIT_REQUESTS     = 8'h3D;
  localparam logic [7:0] CMD_CHECK_CREDITS     = 8'h3E;
  localparam logic [7:0] CMD_WAIT_TX_CREDIT    = 8'h3F;
  localparam logic [7:0] CMD_EMU_STOP          = 8'h40;
  localparam logic [7:0] CMD_EMU_OUT_READY     = 8'h41;
  localparam logic [7:0] CMD_CFG_WRITE         = 8'h50;
  localparam logic [7:0] CMD_CFG_READ          = 8'h51;
  localparam logic [7:0] CMD_CFG_WAIT          = 8'h52;
  localparam logic [7:0] CMD_RESET_ASSERT      = 8'h60;
  localparam logic [7:0] CMD_RESET_RELEASE     = 8'h61;
  localparam logic [7:0] CMD_LOOSE             = 8'h70;
  localparam logic [7:0] CMD_RACE_SUMMARY      = 8'h71;
  localparam logic [7:0] CMD_SNOOP_STALL_CHECK = 8'h72;
  localparam logic [7:0] CMD_FILL_AFTER_SNOOP  = 8'h73;
  localparam logic [7:0] CMD_HOST_WRITE        = 8'h74;
  localparam logic [7:0] CMD_GRANT_WITH_FILL   = 8'h75;
  localparam logic [7:0] CMD_CLAIM_TRIAL       = 8'h76;
  localparam logic [7:0] CMD_CLAIM_SUMMARY     = 8'h77;
  localparam logic [7:0] CMD_RESET_AFTER_WORDS = 8'h62;
  localparam logic [7:0] CMD_SNOOP_MARK        = 8'h78;
  localparam logic [7:0] CMD_SNOOP_COUNT       = 8'h79;
  localparam logic [7:0] CMD_FORBID_LINE       = 8'h7A;
  localparam logic [7:0] CMD_REQUEST_WAIT      = 8'h7B;
  localparam logic [7:0] CMD_TX_STALL          = 8'h7C;

  // Snoop and model-request flags
  localparam int SNOOP_LOOSE      = 1;
  localparam int SNOOP_RACE       = 2;
  localparam int SNOOP_BURST      = 4;
  localparam int SNOOP_EARLY      = 8;
  localparam int SNOOP_AFTER_FILL = 16;
  localparam int SNOOP_FILL_AFTER = 32;
  localparam int SNOOP_EXACT      = 64;
  localparam int SNOOP_BEHIND_FILL = 128;
  localparam int MODEL_RACE       = 1;
  localparam int MODEL_DECOY_DATA = 2;
  localparam int MODEL_TIMED      = 4;
  localparam logic [7:0] DECOY_TAG = 8'h7E;
  localparam int NO_RECORD        = 16'hFFFF;

  // Link classes and opcodes
  localparam logic [1:0] CLASS_REQ = 2'd0;
  localparam logic [1:0] CLASS_SNP = 2'd1;
  localparam logic [1:0] CLASS_RSP = 2'd2;
  localparam logic [3:0] OP_READ_SHARED   = 4'd1;
  localparam logic [3:0] OP_READ_UNIQUE   = 4'd2;
  localparam logic [3:0] OP_COPY_BACK     = 4'd3;
  localparam logic [3:0] OP_EVICT         = 4'd4;
  localparam logic [3:0] OP_SNP_SHARED    = 4'd1;
  localparam logic [3:0] OP_SNP_UNIQUE    = 4'd2;
  localparam logic [3:0] OP_COMP_DATA     = 4'd1;
  localparam logic [3:0] OP_COMP          = 4'd2;
  localparam logic [3:0] OP_RETRY         = 4'd3;
  localparam logic [3:0] OP_CREDIT_GRANT  = 4'd4;
  localparam logic [3:0] OP_SNP_RESP      = 4'd8;
  localparam logic [3:0] OP_SNP_RESP_DATA = 4'd9;

  // Line states
  localparam logic [2:0] STATE_I  = 3'd0;
  localparam logic [2:0] STATE_UC = 3'd1;
  localparam logic [2:0] STATE_UD = 3'd2;
  localparam logic [2:0] STATE_SC = 3'd3;
  localparam logic [2:0] STATE_SD = 3'd4;

  // Model messages
  localparam logic [3:0] M_READ        = 4'd1;
  localparam logic [3:0] M_READ_UNIQUE = 4'd2;
  localparam logic [3:0] M_WRITE       = 4'd3;
  localparam logic [3:0] M_EVICT       = 4'd4;
  localparam logic [3:0] E_DATA        = 4'd1;
  localparam logic [3:0] E_ACK         = 4'd2;
  localparam logic [3:0] E_NOTICE      = 4'd3;
  localparam logic [3:0] E_RESET_ALL   = 4'd4;
  localparam logic [3:0] E_PARITY      = 4'd5;

  // Interface numbers
  localparam int SNP_CREDITS     = 6;
  localparam int RSP_CREDITS     = 8;
  localparam int REQ_POOL        = 8;
  localparam int RSP_POOL        = 8;
  localparam int SWEEP_CYCLES    = 256;
  localparam int DATALESS_BOUND  = 6;
  localparam int DATA_BOUND      = 7;
  localparam int REQUEST_BOUND   = 34;
  localparam real LINE_RATE_BOUND = 2.0;

  typedef struct {
    logic [3:0]  opcode;
    int          delta;
    int          flags;
    int          index;
    logic [37:0] line;
  } snoop_command_t;

  typedef struct {
    logic [3:0]  opcode;
    logic [7:0]  tag;
    int          gap;
    int          flags;
    logic [37:0] line;
    logic [31:0] seed;
  } model_command_t;

  // A held fill released by the next snoop that carries SNOOP_FILL_AFTER
  typedef struct {
    logic [37:0] line;
    int          offset;
  } timed_fill_t;

  typedef struct {
    logic        write;
    logic [9:0]  address;
    int          mode;
    logic [31:0] mask;
    logic [31:0] value;
  } cfg_command_t;

  // Time in cycles of each clock
  longint core_cycle = 0;
  longint emu_cycle = 0;
  longint cfg_cycle = 0;

  // Errors
  int errors = 0;
  int error_limit = 12;
  bit loose = 0;
  bit trace = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH ERROR at core cycle %0d (%0t): %s", core_cycle, $time, message);
  endfunction

  // Line data from a seed, word 0 holding bytes 0 to 3
  function automatic logic [511:0] line_data(logic [31:0] seed);
    logic [511:0] line;
    logic [31:0] value;
    for (int index = 0; index < 16; index++) begin
      value = seed * 32'h01000193 + index * 32'h9E3779B9 + 32'h7F4A7C15;
      value = value ^ (value >> 15);
      value = value * 32'h2C1B3C6D;
      value = value ^ (value >> 12);
      line[index*32 +: 32] = value;
    end
    return line;
  endfunction

  function automatic logic [31:0] initial_seed(logic [37:0] line);
    logic [31:0] low;
    low = line[31:0] * 32'h9E3779B1;
    return low ^ {26'd0, line[37:32]} ^ 32'h5A5A0000;
  endfunction

  // Host memory
  logic [511:0] memory [logic [37:0]];

  function automatic logic [511:0] memory_read(logic [37:0] line);
    if (memory.exists(line))
      return memory[line];
    return line_data(initial_seed(line));
  endfunction

  function automatic void memory_write(logic [37:0] line, logic [511:0] data);
    memory[line] = data;
  endfunction

  // Work handed from the sequencer to the agents
  snoop_command_t snoop_commands[$];
  model_command_t model_commands[$];
  cfg_command_t   cfg_commands[$];
  timed_fill_t    fill_commands[$];
  int bad_messages[$];

  // Host settings
  bit host_hold = 0;
  int host_hold_next = 0;
  bit host_hold_comp = 0;
  int host_latency = 16;
  int host_refuse_next = 0;
  int host_grants_wanted = 0;
  int host_tx_credit_wanted [3] = '{0, 0, 0};
  bit host_tx_auto [3] = '{1, 1, 1};
  longint host_tx_ready_low_until = 0;
  bit host_release_fills = 0;
  bit host_fill_burst = 0;
  int host_burst_skip = 4;
  int host_burst_tail = 2;
  int tx_burst_skip = 4;
  int tx_burst_tail = 2;
  int tx_burst_size = 0;
  int race_fill_delay = -1;
  int grant_fill_delay = 0;
  int grant_ready_low = 0;
  bit grant_fill_armed = 0;

  // Host status
  int host_retries_sent = 0;
  int host_requests_seen = 0;
  int host_held_count = 0;
  bit host_idle = 1;
  bit host_engine_ready = 0;
  longint host_last_activity = 0;
  int engine_tx_credits [3] = '{0, 0, 0};
  int host_snoops_taken = 0;
  longint host_last_snoop_take = 0;
  int host_snoops_waiting = 0;
  int host_fills_taken = 0;

  // Emulator and configuration status
  bit model_idle = 1;
  longint model_last_activity = 0;
  bit model_stop_withhold = 0;
  int model_stop_delay = 2;
  int model_stop_fall_delay = 0;
  longint model_out_ready_low_until = 0;
  longint race_event_cycle = -1;
  longint race_header_cycle = -1;
  longint emu_in_words = 0;
  longint emu_out_data_words = 0;
  int reset_alls_taken = 0;
  longint timed_request_cycle = -1;
  longint timed_request_sent = -1;
  logic [37:0] timed_request_line = '0;
  bit forbidden_lines [logic [37:0]];
  bit cfg_idle = 1;

  // Figures
  int worst_dataless = -1;
  int worst_data = -1;
  int counted_dataless = 0;
  int counted_data = 0;
  int snoops_answered = 0;
  bit snoops_sent_any = 0;

  function automatic string state_name(logic [2:0] state);
    case (state)
      STATE_I: return "I";
      STATE_UC: return "UC";
      STATE_UD: return "UD";
      STATE_SC: return "SC";
      STATE_SD: return "SD";
      default: return $sformatf("state%0d", state);
    endcase
  endfunction

endpackage
