// Model queue reservation check

module ra_queue_space_check (
  input logic       clk,
  input logic       rst_n,
  input logic       emu_in_reset,
  input logic [6:0] queue_count,
  input logic [3:0] snoop_reserved,
  input logic       op_reserved,
  input logic       op_release_late,
  input logic [6:0] reads_outstanding,
  input logic       space_for_one,
  input logic       space_for_two,
  input logic       space_for_three,
  input logic [3:0] op_state,
  input logic       op_evict_ack,
  input logic       notice_valid,
  input logic       notice_release,
  input logic       delivery_valid,
  input logic       credit_reserve_request,
  input logic       credit_reserve_grant,
  input logic [6:0] written_count,
  input logic       staged_a_write,
  input logic       staged_c_write,
  input logic       head_loaded,
  input logic       model_reserve,
  input logic       port_a_parity,
  input logic       port_a_notice,
  input logic       port_a_write,
  input logic       port_c_write
);

  localparam logic [3:0] OP_CLAIM = 4'd4;
  localparam logic [3:0] OP_LOOKUP = 4'd5;
  localparam logic [3:0] OP_DECIDE = 4'd6;
  localparam logic [3:0] OP_WAIT_FREE = 4'd7;
  localparam logic [3:0] OP_BUFFER = 4'd9;
  localparam logic [3:0] OP_ACK = 4'd10;

  // items queued or reserved, one bit wider than the design's sum
  logic [8:0] held;

  assign held = 9'(written_count) + 9'(staged_a_write) + 9'(snoop_reserved) + 9'(op_reserved)
                + 9'(op_release_late) + 9'(reads_outstanding);

  // start in reset
  logic started;

  initial started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Count a pending read from the edge after its allocation until the edge
  // after the one that queues its delivery, as the pending table does.
  logic [6:0] reads_last;
  logic       late_last;
  logic       delivered_last;
  logic       delivered_before;

  always_ff @(posedge clk) begin
    reads_last <= reads_outstanding;
    late_last <= op_release_late;
    delivered_last <= delivery_valid && !emu_in_reset;
    delivered_before <= delivered_last;
  end

  always_comb begin
    assume (reads_outstanding <= 7'd40);
    assume (reads_outstanding >= 7'(delivery_valid) + 7'(staged_c_write));
    if (started && rst_n) begin
      assume (reads_outstanding + 7'(delivered_before) <= reads_last + 7'(late_last));
    end
    if (!rst_n) begin
      assume (reads_outstanding == 7'd0);
    end
  end

  // Ask for a credit only while one of the six SNP credits has no item, and let
  // each snoop use the item reserved with its credit.
  always_comb begin
    if (credit_reserve_request) begin
      assume (snoop_reserved <= 4'd5);
    end
    assume (!(notice_valid && notice_release));
    if (notice_valid || notice_release) begin
      assume (snoop_reserved != 4'd0);
    end
  end

  // every grant and push can meet in one cycle
  always_comb begin
    if (started && rst_n) begin
      cover (credit_reserve_request && credit_reserve_grant && model_reserve && port_a_parity);
      cover (port_a_write && port_a_notice && port_c_write && op_release_late);
    end
  end

  // reservation bounds
  always_comb begin
    if (started && rst_n) begin
      assert (held <= 9'd64);
      assert (queue_count <= 7'd64);
      if (space_for_one) begin
        assert (held <= 9'd63);
      end
      if (space_for_two) begin
        assert (held <= 9'd62);
      end
      if (space_for_three) begin
        assert (held <= 9'd61);
      end
      assert (credit_reserve_grant == space_for_one);
      assert (queue_count == written_count + 7'(staged_a_write) + 7'(staged_c_write));
      if (head_loaded) begin
        assert (written_count != 7'd0);
      end
      if ((op_state == OP_CLAIM) || (op_state == OP_LOOKUP) || (op_state == OP_DECIDE)
          || (op_state == OP_WAIT_FREE) || (op_state == OP_ACK)) begin
        assert (op_reserved);
      end
      if ((op_state == OP_BUFFER) && op_evict_ack) begin
        assert (op_reserved);
      end
    end
  end

endmodule

bind ra_model_port ra_queue_space_check queue_space_check (.*);
