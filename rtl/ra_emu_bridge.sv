// Emulator bridge

module ra_emu_bridge
  import ra_pkg::*;
(
  // emulator side
  input  logic         clk_emu,
  input  logic         rst_emu_sync_n,
  input  logic         emu_in_valid,
  output logic         emu_in_ready,
  input  logic [127:0] emu_in_data,
  input  logic         emu_in_last,
  output logic         emu_out_valid,
  input  logic         emu_out_ready,
  output logic [127:0] emu_out_data,
  output logic         emu_out_last,
  output logic         stop_req,
  input  logic         stop_ack,

  // core side
  input  logic         clk_core,
  input  logic         rst_core_sync_n,
  output logic         model_in_valid,
  input  logic         model_in_ready,
  output logic [127:0] model_in_data,
  output logic         model_in_last,
  input  logic         model_out_valid,
  output logic         model_out_ready,
  input  logic [127:0] model_out_data,
  input  logic         model_out_last,
  input  logic         model_out_notice,
  output logic         notice_in_flight,
  input  logic         stop_request,
  output logic         stop_acknowledged,
  output logic         emu_in_reset,
  input  logic         reset_all_owed,
  output logic         requests_held
);

  // Reset of one side alone
  //
  // A reset of either side flushes both FIFOs. The side in reset keeps its
  // FIFO pointers frozen and clears them only once the other side reports
  // that it holds, because a Gray pointer that jumps to zero while the other
  // side still uses it shows a false word count. Both sides then stay halted
  // until each has seen the other's cleared pointers.
  //
  // The other side notices a reset two or three of its own cycles late, and
  // keeps transferring until then:
  //   rst_emu_n alone   the core may still read words written before the
  //                     reset; words it writes into emu_out are discarded
  //   rst_core_n alone  the emulator may still read words written before the
  //                     reset; words it writes into emu_in are discarded
  //
  // Message framing survives a core flush on both sides. The emulator side
  // finishes the engine message it has begun before it accepts the flush,
  // and discards the rest of a request message that the flush cut.

  logic       emu_reset;
  logic       emu_flush_request_q;
  logic       emu_flush_request_echo;
  logic       core_flush_request_seen;
  logic       core_flush_accept_q;
  logic       emu_flush;
  logic       emu_flush_q;
  logic       emu_halt;
  logic       emu_clear;

  logic       core_reset;
  logic       core_flush_request_q;
  logic       core_flush_request_echo;
  logic       emu_flush_request_seen;
  logic       core_flush;
  logic       core_flush_q;
  logic       core_halt;
  logic       core_clear;

  // Request a flush from the emulator side
  assign emu_reset = ~rst_emu_sync_n;

  always_ff @(posedge clk_emu) begin
    if (emu_reset) begin
      emu_flush_request_q <= 1'b1;
    end else if (emu_flush_request_echo) begin
      emu_flush_request_q <= 1'b0;
    end
  end

  ra_sync sync_emu_flush_request (
    .clk      (clk_core),
    .async_in (emu_flush_request_q),
    .sync_out (emu_flush_request_seen)
  );

  ra_sync sync_emu_flush_echo (
    .clk      (clk_emu),
    .async_in (emu_flush_request_seen),
    .sync_out (emu_flush_request_echo)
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
    .clk      (clk_emu),
    .async_in (core_flush_request_q),
    .sync_out (core_flush_request_seen)
  );

  ra_sync sync_core_flush_echo (
    .clk      (clk_core),
    .async_in (core_flush_accept_q),
    .sync_out (core_flush_request_echo)
  );

  // Halt the emulator side one cycle past the flush, so that the last pointer
  // change from the core has passed its synchronizer.
  assign emu_flush = emu_flush_request_q | emu_flush_request_echo | core_flush_request_seen;

  always_ff @(posedge clk_emu) begin
    if (emu_reset) begin
      emu_flush_q <= 1'b1;
    end else begin
      emu_flush_q <= emu_flush;
    end
  end

  assign emu_halt = emu_reset | emu_flush | emu_flush_q;
  assign emu_clear = emu_flush_request_echo | core_flush_accept_q;

  // Halt the core side in the same way
  assign core_flush = core_flush_request_q | core_flush_request_echo | emu_flush_request_seen;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      core_flush_q <= 1'b1;
    end else begin
      core_flush_q <= core_flush;
    end
  end

  assign core_halt = core_reset | core_flush | core_flush_q;
  assign core_clear = core_flush_request_echo | emu_flush_request_seen;

  assign emu_in_reset = emu_flush_request_seen;

  // Write emu_in from the emulator
  logic [128:0] in_word_q [0:7];
  logic [3:0]   in_write_pointer_q;
  logic [3:0]   in_write_gray_q;
  logic [3:0]   in_write_pointer_next;
  logic [3:0]   in_write_pointer_after;
  logic [3:0]   in_write_gray_after;
  logic [3:0]   in_read_gray_emu;
  logic [3:0]   in_read_gray_q;
  logic         in_full_after;
  logic         in_ready_q;
  logic         in_take;
  logic         in_write;
  logic         in_message_q;
  logic         in_cut_q;

  assign emu_in_ready = in_ready_q & rst_emu_sync_n;
  assign in_take = emu_in_valid & emu_in_ready;
  assign in_write = in_take & ~in_cut_q;
  assign in_write_pointer_next = in_write_pointer_q + 4'd1;

  // Track the request message in progress
  always_ff @(posedge clk_emu) begin
    if (emu_reset) begin
      in_message_q <= 1'b0;
    end else if (in_take) begin
      in_message_q <= ~emu_in_last;
    end
  end

  // Discard the rest of a request message cut by a core flush
  always_ff @(posedge clk_emu) begin
    if (emu_reset) begin
      in_cut_q <= 1'b0;
    end else if (in_take && emu_in_last) begin
      in_cut_q <= 1'b0;
    end else if (core_flush_request_seen && (in_message_q || in_take)) begin
      in_cut_q <= 1'b1;
    end
  end

  // Hold requests from a core reset until the model has taken MResetAll
  //
  // The model drops every request it sent before MResetAll, so no request word
  // is taken in between. The taken flag stops a stale owed level from holding
  // requests again once MResetAll has gone. A new core flush clears it, since
  // an older MResetAll can still be taken during that flush.
  logic reset_all_owed_emu;
  logic reset_all_taken;
  logic reset_all_taken_q;
  logic requests_held_q;
  logic requests_held_set;

  ra_sync sync_reset_all_owed (
    .clk      (clk_emu),
    .async_in (reset_all_owed),
    .sync_out (reset_all_owed_emu)
  );

  assign requests_held_set = reset_all_owed_emu & ~emu_halt & ~reset_all_taken_q;

  always_ff @(posedge clk_emu) begin
    if (emu_reset) begin
      requests_held_q <= 1'b0;
    end else if (reset_all_taken) begin
      requests_held_q <= 1'b0;
    end else if (requests_held_set) begin
      requests_held_q <= 1'b1;
    end
  end

  always_ff @(posedge clk_emu) begin
    if (emu_reset) begin
      reset_all_taken_q <= 1'b0;
    end else if (reset_all_taken) begin
      reset_all_taken_q <= 1'b1;
    end else if (core_flush_request_seen || !reset_all_owed_emu) begin
      reset_all_taken_q <= 1'b0;
    end
  end

  ra_sync sync_requests_held (
    .clk      (clk_core),
    .async_in (requests_held_q),
    .sync_out (requests_held)
  );

  always_ff @(posedge clk_emu) begin
    if (in_write) begin
      in_word_q[in_write_pointer_q[2:0]] <= {emu_in_last, emu_in_data};
    end
  end

  always_ff @(posedge clk_emu) begin
    if (emu_clear) begin
      in_write_pointer_q <= 4'd0;
      in_write_gray_q <= 4'd0;
    end else if (in_write) begin
      in_write_pointer_q <= in_write_pointer_next;
      in_write_gray_q <= in_write_pointer_next ^ (in_write_pointer_next >> 1);
    end
  end

  ra_sync #(
    .WIDTH (4)
  ) sync_in_read_gray (
    .clk      (clk_emu),
    .async_in (in_read_gray_q),
    .sync_out (in_read_gray_emu)
  );

  // Register ready from the pointer after this cycle's write
  assign in_write_pointer_after = in_write ? in_write_pointer_next : in_write_pointer_q;
  assign in_write_gray_after = in_write_pointer_after ^ (in_write_pointer_after >> 1);
  assign in_full_after = (in_write_gray_after == {~in_read_gray_emu[3:2], in_read_gray_emu[1:0]});

  always_ff @(posedge clk_emu) begin
    if (emu_halt || requests_held_q || requests_held_set) begin
      in_ready_q <= 1'b0;
    end else begin
      in_ready_q <= ~in_full_after;
    end
  end

  // Read emu_in into the model port
  logic [3:0]   in_read_pointer_q;
  logic [3:0]   in_read_pointer_next;
  logic [3:0]   in_write_gray_core;
  logic [128:0] in_head;
  logic         in_available;
  logic         in_read;

  ra_sync #(
    .WIDTH (4)
  ) sync_in_write_gray (
    .clk      (clk_core),
    .async_in (in_write_gray_q),
    .sync_out (in_write_gray_core)
  );

  assign in_available = (in_read_gray_q != in_write_gray_core);
  assign in_head = in_word_q[in_read_pointer_q[2:0]];
  assign model_in_valid = rst_core_sync_n & ~core_halt & in_available;
  assign model_in_data = in_head[127:0];
  assign model_in_last = in_head[128];
  assign in_read = model_in_valid & model_in_ready;
  assign in_read_pointer_next = in_read_pointer_q + 4'd1;

  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      in_read_pointer_q <= 4'd0;
      in_read_gray_q <= 4'd0;
    end else if (in_read) begin
      in_read_pointer_q <= in_read_pointer_next;
      in_read_gray_q <= in_read_pointer_next ^ (in_read_pointer_next >> 1);
    end
  end

  // Write emu_out from the model port
  logic [128:0] out_word_q [0:7];
  logic [3:0]   out_write_pointer_q;
  logic [3:0]   out_write_gray_q;
  logic [3:0]   out_write_pointer_next;
  logic [3:0]   out_read_gray_core;
  logic [3:0]   out_read_gray_q;
  logic         out_space;
  logic         out_write;

  ra_sync #(
    .WIDTH (4)
  ) sync_out_read_gray (
    .clk      (clk_core),
    .async_in (out_read_gray_q),
    .sync_out (out_read_gray_core)
  );

  assign out_space = (out_write_gray_q != {~out_read_gray_core[3:2], out_read_gray_core[1:0]});
  assign model_out_ready = rst_core_sync_n & ~core_halt & out_space;
  assign out_write = model_out_valid & model_out_ready;
  assign out_write_pointer_next = out_write_pointer_q + 4'd1;

  always_ff @(posedge clk_core) begin
    if (out_write) begin
      out_word_q[out_write_pointer_q[2:0]] <= {model_out_last, model_out_data};
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      out_write_pointer_q <= 4'd0;
      out_write_gray_q <= 4'd0;
    end else if (out_write) begin
      out_write_pointer_q <= out_write_pointer_next;
      out_write_gray_q <= out_write_pointer_next ^ (out_write_pointer_next >> 1);
    end
  end

  // Publish emu_out words to the emulator side only up to the end of a whole message
  //
  // The publish pointer steps once a cycle, so that it stays a Gray count. It
  // has no reset and keeps stepping while the core is in reset, so that the
  // emulator side always finds every word of a message it has begun.
  logic [3:0] out_boundary_q;
  logic [3:0] out_publish_pointer_q;
  logic [3:0] out_publish_gray_q;
  logic [3:0] out_publish_pointer_next;
  logic       out_publish;

  assign out_publish = (out_publish_pointer_q != out_boundary_q)
                       || (out_write && model_out_last && (out_publish_pointer_q == out_write_pointer_q));
  assign out_publish_pointer_next = out_publish_pointer_q + 4'd1;

  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      out_boundary_q <= 4'd0;
    end else if (out_write && model_out_last) begin
      out_boundary_q <= out_write_pointer_next;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      out_publish_pointer_q <= 4'd0;
      out_publish_gray_q <= 4'd0;
    end else if (out_publish) begin
      out_publish_pointer_q <= out_publish_pointer_next;
      out_publish_gray_q <= out_publish_pointer_next ^ (out_publish_pointer_next >> 1);
    end
  end

  // Read emu_out through the output register
  logic [3:0]   out_read_pointer_q;
  logic [3:0]   out_read_pointer_next;
  logic [3:0]   out_publish_gray_emu;
  logic [128:0] out_head;
  logic [127:0] out_data_q;
  logic         out_last_q;
  logic         out_valid_q;
  logic         out_message_q;
  logic         out_header_q;
  logic         out_notice_q;
  logic         out_head_notice;
  logic         stop_open;
  logic         out_available;
  logic         out_pop;
  logic         out_load;

  ra_sync #(
    .WIDTH (4)
  ) sync_out_publish_gray (
    .clk      (clk_emu),
    .async_in (out_publish_gray_q),
    .sync_out (out_publish_gray_emu)
  );

  // Keep loading through a flush until the message begun is whole
  assign out_head_notice = ~out_message_q
                           & ((out_head[3:0] == MODEL_NOTICE) | (out_head[3:0] == MODEL_RESET_ALL)
                              | (out_head[3:0] == MODEL_PARITY));
  assign out_available = (out_read_gray_q != out_publish_gray_emu);
  assign out_head = out_word_q[out_read_pointer_q[2:0]];
  assign emu_out_valid = out_valid_q & rst_emu_sync_n;
  assign emu_out_data = out_data_q;
  assign emu_out_last = out_last_q;
  assign out_pop = emu_out_valid & emu_out_ready;
  assign out_load = (~emu_halt | out_message_q) & out_available & (~out_valid_q | out_pop)
                    & (~out_head_notice | stop_open);
  assign out_read_pointer_next = out_read_pointer_q + 4'd1;

  // Hold the word until it is taken, through a core flush too
  always_ff @(posedge clk_emu) begin
    if (emu_reset) begin
      out_valid_q <= 1'b0;
    end else if (out_load) begin
      out_valid_q <= 1'b1;
    end else if (out_pop) begin
      out_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_emu) begin
    if (emu_reset) begin
      out_last_q <= 1'b0;
      out_message_q <= 1'b0;
      out_header_q <= 1'b0;
    end else if (out_load) begin
      out_last_q <= out_head[128];
      out_message_q <= ~out_head[128];
      out_header_q <= ~out_message_q;
    end
  end

  // Mark a notice word until it is taken, to hold stop_req
  always_ff @(posedge clk_emu) begin
    if (emu_reset) begin
      out_notice_q <= 1'b0;
    end else if (out_load) begin
      out_notice_q <= out_head_notice;
    end else if (out_pop) begin
      out_notice_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_emu) begin
    if (out_load) begin
      out_data_q <= out_head[127:0];
    end
  end

  always_ff @(posedge clk_emu) begin
    if (emu_clear) begin
      out_read_pointer_q <= 4'd0;
      out_read_gray_q <= 4'd0;
    end else if (out_load) begin
      out_read_pointer_q <= out_read_pointer_next;
      out_read_gray_q <= out_read_pointer_next ^ (out_read_pointer_next >> 1);
    end
  end

  assign reset_all_taken = out_pop & out_header_q & (out_data_q[3:0] == MODEL_RESET_ALL);

  // Accept a core flush once the last word begun has been taken
  always_ff @(posedge clk_emu) begin
    core_flush_accept_q <= core_flush_request_seen & ~out_message_q & ~out_valid_q;
  end

  // Count words taken at emu_out, for the notice drain on the core side
  logic [3:0] out_taken_pointer_q;
  logic [3:0] out_taken_gray_q;
  logic [3:0] out_taken_pointer_next;

  assign out_taken_pointer_next = out_taken_pointer_q + 4'd1;

  always_ff @(posedge clk_emu) begin
    if (emu_clear) begin
      out_taken_pointer_q <= 4'd0;
      out_taken_gray_q <= 4'd0;
    end else if (out_pop) begin
      out_taken_pointer_q <= out_taken_pointer_next;
      out_taken_gray_q <= out_taken_pointer_next ^ (out_taken_pointer_next >> 1);
    end
  end

  // Track the last notice word written until the emulator has taken it
  //
  // The mark is the write pointer just past that word. The taken pointer trails
  // the write pointer by at most eight words, so it first equals the mark when
  // the notice word itself is taken.
  logic [3:0] out_taken_gray_core;
  logic [3:0] notice_mark_q;
  logic       notice_pending_q;

  ra_sync #(
    .WIDTH (4)
  ) sync_out_taken_gray (
    .clk      (clk_core),
    .async_in (out_taken_gray_q),
    .sync_out (out_taken_gray_core)
  );

  always_ff @(posedge clk_core) begin
    if (core_halt) begin
      notice_pending_q <= 1'b0;
    end else if (out_write && model_out_notice) begin
      notice_pending_q <= 1'b1;
    end else if (out_taken_gray_core == notice_mark_q) begin
      notice_pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (out_write && model_out_notice) begin
      notice_mark_q <= out_write_pointer_next ^ (out_write_pointer_next >> 1);
    end
  end

  assign notice_in_flight = notice_pending_q;

  // Pass the stop request to the emulator
  logic stop_request_q;
  logic stop_request_emu;
  logic stop_req_q;
  logic stop_ack_q;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      stop_request_q <= 1'b0;
    end else begin
      stop_request_q <= stop_request;
    end
  end

  ra_sync sync_stop_request (
    .clk      (clk_emu),
    .async_in (stop_request_q),
    .sync_out (stop_request_emu)
  );

  // Keep stop_req up through a core flush while a notice word waits at
  // emu_out, because the model may resume as soon as it falls. Raise it again
  // only after stop_ack has fallen, so that a late stop_ack from the phase
  // before never lets a notice go.
  always_ff @(posedge clk_emu) begin
    if (emu_reset) begin
      stop_req_q <= 1'b0;
    end else if (out_notice_q) begin
      stop_req_q <= stop_req_q;
    end else if (emu_halt) begin
      stop_req_q <= 1'b0;
    end else begin
      stop_req_q <= stop_request_emu & (stop_req_q | ~stop_ack);
    end
  end

  // Load a notice word only inside an acknowledged stop phase
  assign stop_open = stop_ack_q & stop_req_q & stop_request_emu;

  assign stop_req = stop_req_q & rst_emu_sync_n;

  // Return the stop acknowledge to the core
  always_ff @(posedge clk_emu) begin
    if (emu_halt) begin
      stop_ack_q <= 1'b0;
    end else begin
      stop_ack_q <= stop_ack & stop_req_q;
    end
  end

  ra_sync sync_stop_ack (
    .clk      (clk_core),
    .async_in (stop_ack_q),
    .sync_out (stop_acknowledged)
  );

endmodule
