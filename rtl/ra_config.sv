// Configuration unit

module ra_config #(
  parameter int          CONTROL_WIDTH = 2,
  parameter logic [31:0] CONTROL_RESET = 32'h0000_0001
) (
  // configuration port
  input  logic                     clk_cfg,
  input  logic                     rst_cfg_sync_n,
  input  logic                     cfg_req,
  input  logic                     cfg_we,
  input  logic [9:0]               cfg_addr,
  input  logic [31:0]              cfg_wdata,
  output logic                     cfg_ack,
  output logic [31:0]              cfg_rdata,

  // core side
  input  logic                     clk_core,
  input  logic                     rst_core_sync_n,
  output logic [CONTROL_WIDTH-1:0] control,
  input  logic                     sweep_done,
  input  logic [5:0]               pending_in_use,
  input  logic                     parity_error,
  input  logic [7:0]               parity_set,
  input  logic [1:0]               parity_way,
  input  logic                     snoop_event,
  input  logic                     refusal_event,
  input  logic                     notice_dropped_event,
  input  logic                     protocol_error_event,
  input  logic                     emu_in_reset
);

  localparam logic [31:0] IDENTITY = 32'h5241_0001;

  // Reset of one side alone
  //
  // A reset of either side clears the request and acknowledge toggles of
  // both sides, and each side clears its own toggle only once the other side
  // reports that it holds, so that the other side never sees a toggle that
  // the reset made. An access that has not been acknowledged when rst_core_n
  // asserts is performed again on the reset register file, because the cfg
  // side drops it and then accepts cfg_req anew. A write in flight when
  // rst_cfg_n asserts is never acknowledged, and takes effect only if it
  // reached the core first. The registers take both resets, rst_cfg_n
  // through its synchronizer.

  logic cfg_reset;
  logic cfg_flush_request_q;
  logic cfg_flush_request_echo;
  logic core_flush_request_seen;
  logic cfg_flush;
  logic cfg_flush_q;
  logic cfg_halt;
  logic cfg_clear;

  logic core_reset;
  logic core_flush_request_q;
  logic core_flush_request_echo;
  logic cfg_flush_request_seen;
  logic core_flush;
  logic core_flush_q;
  logic core_halt;
  logic core_clear;
  logic register_reset;

  // Request a flush from the cfg side
  assign cfg_reset = ~rst_cfg_sync_n;

  always_ff @(posedge clk_cfg) begin
    if (cfg_reset) begin
      cfg_flush_request_q <= 1'b1;
    end else if (cfg_flush_request_echo) begin
      cfg_flush_request_q <= 1'b0;
    end
  end

  ra_sync sync_cfg_flush_request (
    .clk      (clk_core),
    .async_in (cfg_flush_request_q),
    .sync_out (cfg_flush_request_seen)
  );

  ra_sync sync_cfg_flush_echo (
    .clk      (clk_cfg),
    .async_in (cfg_flush_request_seen),
    .sync_out (cfg_flush_request_echo)
  );

  // Request a flush from the core side
  assign core_reset = ~rst_core_sync_n;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      core_flush_request_q <= 1'b1;
    end else if (core_flush_request_echo) begin
      core_flush_request_q <= 1'b0;
    end
  end

  ra_sync sync_core_flush_request (
    .clk      (clk_cfg),
    .async_in (core_flush_request_q),
    .sync_out (core_flush_request_seen)
  );

  ra_sync sync_core_flush_echo (
    .clk      (clk_core),
    .async_in (core_flush_request_seen),
    .sync_out (core_flush_request_echo)
  );

  // Halt the cfg side one cycle past the flush, so that the last toggle change
  // from the core has passed its synchronizer.
  assign cfg_flush = cfg_flush_request_q | cfg_flush_request_echo | core_flush_request_seen;

  always_ff @(posedge clk_cfg) begin
    if (cfg_reset) begin
      cfg_flush_q <= 1'b1;
    end else begin
      cfg_flush_q <= cfg_flush;
    end
  end

  assign cfg_halt = cfg_reset | cfg_flush | cfg_flush_q;
  assign cfg_clear = cfg_flush_request_echo | core_flush_request_seen;

  // Halt the core side in the same way
  assign core_flush = core_flush_request_q | core_flush_request_echo | cfg_flush_request_seen;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      core_flush_q <= 1'b1;
    end else begin
      core_flush_q <= core_flush;
    end
  end

  assign core_halt = core_reset | core_flush | core_flush_q;
  assign core_clear = core_flush_request_echo | cfg_flush_request_seen;
  assign register_reset = core_reset | cfg_flush_request_seen;

  // Accept a request and hold it
  logic        request_we_q;
  logic [9:0]  request_address_q;
  logic [31:0] request_wdata_q;
  logic        request_toggle_q;
  logic        busy_q;
  logic        ack_q;
  logic [31:0] rdata_q;
  logic        accept;
  logic        acknowledge;
  logic        ack_toggle_cfg;
  logic        ack_seen_q;
  logic [31:0] read_hold_q;
  logic        ack_toggle_q;

  assign accept = cfg_req & ~busy_q & ~ack_q & ~cfg_halt;

  always_ff @(posedge clk_cfg) begin
    if (accept) begin
      request_we_q <= cfg_we;
      request_address_q <= cfg_addr;
      request_wdata_q <= cfg_wdata;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (cfg_clear) begin
      request_toggle_q <= 1'b0;
    end else if (accept) begin
      request_toggle_q <= ~request_toggle_q;
    end
  end

  // Acknowledge when the core toggles back
  ra_sync sync_ack_toggle (
    .clk      (clk_cfg),
    .async_in (ack_toggle_q),
    .sync_out (ack_toggle_cfg)
  );

  assign acknowledge = busy_q & ~cfg_halt & (ack_toggle_cfg != ack_seen_q);

  always_ff @(posedge clk_cfg) begin
    if (cfg_clear) begin
      ack_seen_q <= 1'b0;
    end else if (acknowledge) begin
      ack_seen_q <= ack_toggle_cfg;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (cfg_halt) begin
      busy_q <= 1'b0;
    end else if (accept) begin
      busy_q <= 1'b1;
    end else if (acknowledge) begin
      busy_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (cfg_halt) begin
      ack_q <= 1'b0;
      rdata_q <= 32'd0;
    end else begin
      ack_q <= acknowledge;
      rdata_q <= acknowledge ? read_hold_q : 32'd0;
    end
  end

  assign cfg_ack = ack_q & rst_cfg_sync_n;
  assign cfg_rdata = rdata_q;

  // Detect a new request in the core domain
  logic request_toggle_core;
  logic request_seen_q;
  logic perform;

  ra_sync sync_request_toggle (
    .clk      (clk_core),
    .async_in (request_toggle_q),
    .sync_out (request_toggle_core)
  );

  assign perform = ~core_halt & (request_toggle_core != request_seen_q);

  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      request_seen_q <= 1'b0;
      ack_toggle_q <= 1'b0;
    end else if (perform) begin
      request_seen_q <= request_toggle_core;
      ack_toggle_q <= ~ack_toggle_q;
    end
  end

  // Decode the register map
  logic [CONTROL_WIDTH-1:0] control_q;
  logic [31:0]              scratch_q;
  logic [31:0]              parity_errors_q;
  logic [9:0]               parity_location_q;
  logic [31:0]              snoops_q;
  logic [31:0]              refusals_q;
  logic [31:0]              notices_dropped_q;
  logic [31:0]              protocol_errors_q;
  logic [31:0]              read_value;
  logic                     write_control;
  logic                     write_scratch;
  logic                     clear_parity_errors;
  logic                     clear_snoops;
  logic                     clear_refusals;
  logic                     clear_notices_dropped;
  logic                     clear_protocol_errors;

  always_comb begin
    read_value = 32'd0;
    write_control = 1'b0;
    write_scratch = 1'b0;
    clear_parity_errors = 1'b0;
    clear_snoops = 1'b0;
    clear_refusals = 1'b0;
    clear_notices_dropped = 1'b0;
    clear_protocol_errors = 1'b0;
    case (request_address_q)
      10'h000: read_value = IDENTITY;
      10'h001: begin
        read_value[CONTROL_WIDTH-1:0] = control_q;
        write_control = request_we_q;
      end
      10'h002: begin
        read_value[0] = sweep_done;
        read_value[13:8] = pending_in_use;
        read_value[16] = emu_in_reset;
      end
      10'h003: begin
        read_value = parity_errors_q;
        clear_parity_errors = request_we_q;
      end
      10'h004: read_value[9:0] = parity_location_q;
      10'h005: begin
        read_value = snoops_q;
        clear_snoops = request_we_q;
      end
      10'h006: begin
        read_value = refusals_q;
        clear_refusals = request_we_q;
      end
      10'h007: begin
        read_value = notices_dropped_q;
        clear_notices_dropped = request_we_q;
      end
      10'h008: begin
        read_value = scratch_q;
        write_scratch = request_we_q;
      end
      10'h009: begin
        read_value = protocol_errors_q;
        clear_protocol_errors = request_we_q;
      end
      default: read_value = 32'd0;
    endcase
  end

  // Capture read data for the cfg side, and keep it through a core reset until
  // the cfg side holds, because an acknowledge already on its way still reads it.
  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      read_hold_q <= 32'd0;
    end else if (perform) begin
      read_hold_q <= request_we_q ? 32'd0 : read_value;
    end
  end

  // Write the RW registers
  always_ff @(posedge clk_core) begin
    if (register_reset) begin
      control_q <= CONTROL_RESET[CONTROL_WIDTH-1:0];
    end else if (perform && write_control) begin
      control_q <= request_wdata_q[CONTROL_WIDTH-1:0];
    end
  end

  always_ff @(posedge clk_core) begin
    if (register_reset) begin
      scratch_q <= 32'd0;
    end else if (perform && write_scratch) begin
      scratch_q <= request_wdata_q;
    end
  end

  assign control = control_q;

  // Register the event pulses, so that each counter starts from a flip-flop
  logic       parity_event_q;
  logic [9:0] parity_event_location_q;
  logic       snoop_event_q;
  logic       refusal_event_q;
  logic       notice_dropped_event_q;
  logic       protocol_error_event_q;

  always_ff @(posedge clk_core) begin
    if (!rst_core_sync_n) begin
      parity_event_q <= 1'b0;
      snoop_event_q <= 1'b0;
      refusal_event_q <= 1'b0;
      notice_dropped_event_q <= 1'b0;
      protocol_error_event_q <= 1'b0;
    end else begin
      parity_event_q <= parity_error;
      snoop_event_q <= snoop_event;
      refusal_event_q <= refusal_event;
      notice_dropped_event_q <= notice_dropped_event;
      protocol_error_event_q <= protocol_error_event;
    end
  end

  always_ff @(posedge clk_core) begin
    if (parity_error) begin
      parity_event_location_q <= {parity_way, parity_set};
    end
  end

  // Record the last parity error
  always_ff @(posedge clk_core) begin
    if (register_reset) begin
      parity_location_q <= 10'd0;
    end else if (parity_event_q) begin
      parity_location_q <= parity_event_location_q;
    end
  end

  // Count events, saturating, and restart a count from the event of the clearing cycle
  always_ff @(posedge clk_core) begin
    if (register_reset) begin
      parity_errors_q <= 32'd0;
    end else if (perform && clear_parity_errors) begin
      parity_errors_q <= {31'd0, parity_event_q};
    end else if (parity_event_q && !(&parity_errors_q)) begin
      parity_errors_q <= parity_errors_q + 32'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (register_reset) begin
      snoops_q <= 32'd0;
    end else if (perform && clear_snoops) begin
      snoops_q <= {31'd0, snoop_event_q};
    end else if (snoop_event_q && !(&snoops_q)) begin
      snoops_q <= snoops_q + 32'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (register_reset) begin
      refusals_q <= 32'd0;
    end else if (perform && clear_refusals) begin
      refusals_q <= {31'd0, refusal_event_q};
    end else if (refusal_event_q && !(&refusals_q)) begin
      refusals_q <= refusals_q + 32'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (register_reset) begin
      notices_dropped_q <= 32'd0;
    end else if (perform && clear_notices_dropped) begin
      notices_dropped_q <= {31'd0, notice_dropped_event_q};
    end else if (notice_dropped_event_q && !(&notices_dropped_q)) begin
      notices_dropped_q <= notices_dropped_q + 32'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (register_reset) begin
      protocol_errors_q <= 32'd0;
    end else if (perform && clear_protocol_errors) begin
      protocol_errors_q <= {31'd0, protocol_error_event_q};
    end else if (protocol_error_event_q && !(&protocol_errors_q)) begin
      protocol_errors_q <= protocol_errors_q + 32'd1;
    end
  end

endmodule
