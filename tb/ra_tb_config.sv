// Ruteng-RA bench configuration driver

module ra_tb_config
  import ra_tb_pkg::*;
(
  input  logic        clk_cfg,
  input  logic        cfg_sample,
  input  logic        rst_cfg_n,

  output logic        cfg_req,
  output logic        cfg_we,
  output logic [9:0]  cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_ack,
  input  logic [31:0] cfg_rdata
);

  localparam int READ_ANY = 0;
  localparam int READ_EQUAL = 1;
  localparam int READ_AT_MOST = 2;
  localparam int READ_AT_LEAST = 3;
  localparam int ACCESS_TIMEOUT = 100;

  cfg_command_t access;
  bit busy;
  bit done;
  int waited;
  bit ack_before;

  function automatic void check_read(cfg_command_t command, logic [31:0] value);
    bit ok;
    case (command.mode)
      READ_EQUAL: ok = (value & command.mask) == (command.value & command.mask);
      READ_AT_MOST: ok = value <= command.value;
      READ_AT_LEAST: ok = value >= command.value;
      default: ok = 1;
    endcase
    if (!ok)
      fail($sformatf("register 0x%03h reads 0x%08h, expected %s 0x%08h (mask 0x%08h)", command.address, value,
                     command.mode == READ_AT_MOST ? "at most" : command.mode == READ_AT_LEAST ? "at least" : "",
                     command.value, command.mask));
  endfunction

  initial begin
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    busy = 0;
    done = 0;
    ack_before = 0;
  end

  // Drop the access in flight when the port is reset
  always @(negedge rst_cfg_n) begin
    busy = 0;
    done = 0;
    cfg_req = 1'b0;
  end

  initial begin
    forever begin
      @(posedge cfg_sample);
      if (rst_cfg_n) begin
        if (cfg_ack && !cfg_req)
          fail("cfg_ack without an access");
        if (cfg_ack && ack_before)
          fail("cfg_ack high for two cycles");
        if (busy && cfg_req && cfg_ack) begin
          if (!access.write)
            check_read(access, cfg_rdata);
          busy = 0;
          done = 1;
        end else if (busy) begin
          waited++;
          if (waited > ACCESS_TIMEOUT) begin
            fail($sformatf("no cfg_ack for register 0x%03h within %0d cycles", access.address, ACCESS_TIMEOUT));
            busy = 0;
            done = 1;
          end
        end
      end
      ack_before = cfg_ack;

      @(negedge clk_cfg);
      if (!rst_cfg_n) begin
        cfg_req = 1'b0;
        cfg_idle = cfg_commands.size() == 0;
        continue;
      end
      if (done) begin
        cfg_req = 1'b0;
        done = 0;
      end else if (!busy && cfg_commands.size() > 0) begin
        access = cfg_commands.pop_front();
        cfg_req = 1'b1;
        cfg_we = access.write;
        cfg_addr = access.address;
        cfg_wdata = access.value;
        busy = 1;
        waited = 0;
      end
      cfg_idle = !busy && !done && cfg_commands.size() == 0;
    end
  end

endmodule
