// Ruteng-RA link transmit

module ra_link_tx
  import ra_pkg::*;
#(
  parameter int ENTRY_BITS = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // link transmit port
  output logic                  lnk_tx_valid,
  input  logic                  lnk_tx_ready,
  output logic [1:0]            lnk_tx_class,
  output logic [63:0]           lnk_tx_hdr,
  output logic [255:0]          lnk_tx_data,
  output logic                  lnk_tx_last,
  input  logic [2:0]            lnk_tx_credit,

  // snoop taken at E0, for the reservation, and the receive hold for a waiting request
  input  logic                  snoop_taken,
  output logic                  request_claim,

  // snoop response at E3 and its beats in the read-bus station
  input  logic                  response_valid,
  input  logic [63:0]           response_header,
  input  logic                  response_data,
  input  logic [255:0]          station_data,
  output logic                  response_left,

  // send queue head
  input  logic                  send_valid,
  input  logic [ENTRY_BITS-1:0] send_entry,
  input  logic [3:0]            send_opcode,
  input  logic [37:0]           send_address,
  input  logic [2:0]            send_state,
  output logic                  send_pop,

  // request taken into the output register, and snoop conversion of an unsent CopyBack
  output logic                  sent_valid,
  output logic [ENTRY_BITS-1:0] sent_entry,
  input  logic                  convert_valid,
  input  logic [ENTRY_BITS-1:0] convert_entry,

  // CopyBack beats from the line buffer
  output logic [1:0]            buffer_read_request,
  output logic [ENTRY_BITS-1:0] buffer_read_row,
  input  logic                  buffer_read_grant,
  input  logic [1:0]            buffer_read_valid,
  input  logic [255:0]          buffer_data_0,
  input  logic [255:0]          buffer_data_1
);

  localparam int SLOTS = 6;
  localparam int HEADER_BITS = 52;
  localparam int PATIENCE = 16;

  // transmit credits
  logic [7:0] request_credits;
  logic [7:0] response_credits;
  logic       request_spend;
  logic       response_spend;

  // Form both counts ahead, so that a spend selects the result last
  logic [7:0] request_credits_kept;
  logic [7:0] response_credits_kept;

  assign request_credits_kept = request_credits + {7'd0, lnk_tx_credit[CLASS_REQ]};
  assign response_credits_kept = response_credits + {7'd0, lnk_tx_credit[CLASS_RSP]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_credits <= 8'd0;
      response_credits <= 8'd0;
    end else begin
      request_credits <= request_spend ? request_credits_kept - 8'd1 : request_credits_kept;
      response_credits <= response_spend ? response_credits_kept - 8'd1 : response_credits_kept;
    end
  end

  // snoops taken one to four edges ago own the next two load edges
  logic [4:1] snoop_age;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snoop_age <= '0;
    end else begin
      snoop_age <= {snoop_age[3:1], snoop_taken};
    end
  end

  // output register
  logic         out_valid;
  logic         out_free;
  logic         out_response;
  logic         load;
  logic [1:0]   load_class;
  logic [63:0]  load_header;
  logic [255:0] load_data;
  logic         load_last;
  logic         load_response;

  assign out_free = !out_valid || lnk_tx_ready;

  // response buffer, one line slot per snoop credit
  logic [2:0]             slot_head;
  logic [2:0]             slot_tail;
  logic [2:0]             slot_count;
  logic [SLOTS-1:0]       slot_data;
  logic [SLOTS-1:0]       slot_beat0;
  logic [SLOTS-1:0]       slot_beat1;
  logic [HEADER_BITS-1:0] slot_header [SLOTS];
  logic [255:0]           slot_line0 [SLOTS];
  logic [255:0]           slot_line1 [SLOTS];

  // station beats in flight: beat 0 one cycle after E3, beat 1 two cycles after
  logic       beat0_pending;
  logic [2:0] beat0_slot;
  logic       beat1_pending;
  logic [2:0] beat1_slot;

  function automatic logic [2:0] next_slot(input logic [2:0] slot);
    next_slot = (slot == 3'(SLOTS - 1)) ? 3'd0 : slot + 3'd1;
  endfunction

  // clock-gated slot storage
  for (genvar s = 0; s < SLOTS; s++) begin : slot
    logic header_clk;
    logic line0_clk;
    logic line1_clk;

    ra_clock_gate header_gate (
      .clk         (clk),
      .enable      (response_valid && (slot_tail == 3'(s))),
      .test_enable (scan_en),
      .gated_clk   (header_clk)
    );

    ra_clock_gate line0_gate (
      .clk         (clk),
      .enable      (beat0_pending && (beat0_slot == 3'(s))),
      .test_enable (scan_en),
      .gated_clk   (line0_clk)
    );

    ra_clock_gate line1_gate (
      .clk         (clk),
      .enable      (beat1_pending && (beat1_slot == 3'(s))),
      .test_enable (scan_en),
      .gated_clk   (line1_clk)
    );

    logic [HEADER_BITS-1:0] header_q;
    logic [255:0]           line0_q;
    logic [255:0]           line1_q;

    always_ff @(posedge header_clk) begin
      header_q <= response_header[HEADER_BITS-1:0];
    end

    always_ff @(posedge line0_clk) begin
      line0_q <= station_data;
    end

    always_ff @(posedge line1_clk) begin
      line1_q <= station_data;
    end

    assign slot_header[s] = header_q;
    assign slot_line0[s] = line0_q;
    assign slot_line1[s] = line1_q;
  end

  // head availability
  logic        head_valid;
  logic        head_data;
  logic        head_beat0;
  logic        head_beat1;
  logic        response_middle;

  assign head_valid = (slot_count != 3'd0);
  assign head_data = slot_data[slot_head];
  assign head_beat0 = slot_beat0[slot_head] || (beat0_pending && (beat0_slot == slot_head));
  assign head_beat1 = slot_beat1[slot_head] || (beat1_pending && (beat1_slot == slot_head));

  // staged request
  logic                  request_valid;
  logic [ENTRY_BITS-1:0] request_entry;
  logic [3:0]            request_opcode;
  logic [37:0]           request_address;
  logic [2:0]            request_state;
  logic                  request_second;
  logic                  request_armed;
  logic                  request_two_beats;
  logic                  request_beat1_ready;
  logic [255:0]          request_beat1;
  logic                  request_beat1_clk;
  logic                  window_clear;
  logic                  arm_try;
  logic                  arm;
  logic load_request_second;
  logic load_response_second;
  logic load_request_first;
  logic load_response_first;
  logic request_second_due;
  logic response_second_due;
  logic request_first_due;
  logic response_first_due;
  logic load_due;
  logic bypass;

  assign send_pop = send_valid && !request_valid;
  assign request_two_beats = (request_opcode == OP_COPY_BACK);
  assign window_clear = (snoop_age == 4'd0) && !head_valid && !response_valid;
  assign arm_try = request_valid && !request_second && !request_armed && window_clear && (request_credits != 8'd0)
                   && (!request_two_beats || request_beat1_ready);
  assign arm = arm_try && (!request_two_beats || buffer_read_grant);

  // A snoop every two cycles never leaves the window clear, so once a request
  // has waited PATIENCE cycles with its credit, hold lnk_rx_ready low until it
  // arms. Release the hold while the response head waits for an RSP credit or
  // the output register waits on lnk_tx_ready, because stopping the receive
  // side then only delays the fills, and a controller whose lnk_tx_ready
  // waits on a receive transfer would never move again.
  logic                  request_waiting;
  logic                  response_stalled;
  logic                  output_stalled;
  logic [3:0]            request_wait;

  assign request_waiting = request_valid && !request_second && !request_armed && (request_credits != 8'd0);
  assign response_stalled = head_valid && (response_credits == 8'd0);
  assign output_stalled = out_valid && !lnk_tx_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_wait <= 4'd0;
      request_claim <= 1'b0;
    end else begin
      if (!request_waiting) begin
        request_wait <= 4'd0;
      end else if (request_wait != 4'(PATIENCE - 1)) begin
        request_wait <= request_wait + 4'd1;
      end
      request_claim <= request_waiting && (request_wait == 4'(PATIENCE - 1)) && !response_stalled && !output_stalled;
    end
  end

  // Read beat 1 into its holding register before bank 0 is read for the load,
  // so that a stall between the beats never needs bank 1 again.
  assign buffer_read_request[0] = arm_try && request_two_beats;
  assign buffer_read_request[1] = request_valid && request_two_beats && !request_second && !request_beat1_ready
                                  && !buffer_read_valid[1];
  assign buffer_read_row = request_entry;

  ra_clock_gate beat1_gate (
    .clk         (clk),
    .enable      (buffer_read_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (request_beat1_clk)
  );

  always_ff @(posedge request_beat1_clk) begin
    request_beat1 <= buffer_data_1;
  end

  // load choice: second beats first, then the armed request, then responses
  //
  // Choose the next beat without lnk_tx_ready, which only enables the load at
  // the end, because the ready input arrives late in the cycle.
  assign request_second_due = request_second;
  assign response_second_due = response_middle && head_beat1;
  assign request_first_due = request_armed && (!request_two_beats || buffer_read_valid[0])
                             && !response_middle && !request_second;
  assign bypass = !head_valid && response_valid && !response_data;
  assign response_first_due = !response_middle && !request_second && !request_first_due
                              && (response_credits != 8'd0)
                              && ((head_valid && (!head_data || head_beat0)) || bypass);
  assign load_due = request_second_due || response_second_due || request_first_due || response_first_due;

  assign load_request_second = request_second_due && out_free;
  assign load_response_second = response_second_due && out_free;
  assign load_request_first = request_first_due && out_free;
  assign load_response_first = response_first_due && out_free;
  assign load = load_due && out_free;
  assign request_spend = load_request_first;
  assign response_spend = load_response_first;

  always_comb begin
    load_class = CLASS_RSP;
    load_header = {12'd0, slot_header[slot_head]};
    load_data = slot_beat0[slot_head] ? slot_line0[slot_head] : station_data;
    load_last = !head_data;
    load_response = 1'b1;
    if (request_second_due) begin
      load_class = CLASS_REQ;
      load_header = lnk_tx_hdr;
      load_data = request_beat1;
      load_last = 1'b1;
      load_response = 1'b0;
    end else if (response_second_due) begin
      load_header = lnk_tx_hdr;
      load_data = slot_beat1[slot_head] ? slot_line1[slot_head] : station_data;
      load_last = 1'b1;
    end else if (request_first_due) begin
      load_class = CLASS_REQ;
      load_header = {13'd0, request_two_beats ? request_state : STATE_I, request_address, 6'(request_entry), request_opcode};
      load_data = buffer_data_0;
      load_last = !request_two_beats;
      load_response = 1'b0;
    end else if (bypass) begin
      load_header = response_header;
      load_last = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_response <= 1'b0;
      lnk_tx_class <= 2'd0;
      lnk_tx_hdr <= 64'd0;
      lnk_tx_last <= 1'b0;
    end else if (load) begin
      out_valid <= 1'b1;
      out_response <= load_response;
      lnk_tx_class <= load_class;
      lnk_tx_hdr <= load_header;
      lnk_tx_last <= load_last;
    end else if (lnk_tx_ready) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      lnk_tx_data <= load_data;
    end
  end

  assign lnk_tx_valid = out_valid && rst_n;
  assign response_left = lnk_tx_valid && lnk_tx_ready && lnk_tx_last && out_response;

  // response buffer bookkeeping
  logic allocate;
  logic release_head;

  assign allocate = response_valid && !(bypass && load_response_first);
  assign release_head = (load_response_first && !bypass && !head_data) || load_response_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_head <= 3'd0;
      slot_tail <= 3'd0;
      slot_count <= 3'd0;
      slot_data <= '0;
      slot_beat0 <= '0;
      slot_beat1 <= '0;
      beat0_pending <= 1'b0;
      beat1_pending <= 1'b0;
      response_middle <= 1'b0;
    end else begin
      if (allocate) begin
        slot_tail <= next_slot(slot_tail);
        slot_data[slot_tail] <= response_data;
        slot_beat0[slot_tail] <= 1'b0;
        slot_beat1[slot_tail] <= 1'b0;
      end
      if (beat0_pending) begin
        slot_beat0[beat0_slot] <= 1'b1;
      end
      if (beat1_pending) begin
        slot_beat1[beat1_slot] <= 1'b1;
      end
      if (release_head) begin
        slot_head <= next_slot(slot_head);
      end
      slot_count <= slot_count + {2'd0, allocate} - {2'd0, release_head};
      beat0_pending <= allocate && response_data;
      beat1_pending <= beat0_pending;
      if (load_response_first && !bypass && head_data) begin
        response_middle <= 1'b1;
      end else if (load_response_second) begin
        response_middle <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    beat0_slot <= slot_tail;
    beat1_slot <= beat0_slot;
  end

  // request staging
  assign sent_valid = load_request_first;
  assign sent_entry = request_entry;

  // A staged request is not sent until its first beat loads, so a snoop may still turn it into an Evict
  logic convert_staged;
  logic convert_popped;

  assign convert_staged = convert_valid && (convert_entry == request_entry) && request_valid && !request_second
                          && !load_request_first;
  assign convert_popped = convert_valid && (convert_entry == send_entry);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_second <= 1'b0;
      request_armed <= 1'b0;
      request_beat1_ready <= 1'b0;
    end else begin
      if (send_pop) begin
        request_valid <= 1'b1;
      end else if ((load_request_first && !request_two_beats) || load_request_second) begin
        request_valid <= 1'b0;
      end
      if (send_pop || load_request_second) begin
        request_beat1_ready <= 1'b0;
      end else if (buffer_read_valid[1]) begin
        request_beat1_ready <= 1'b1;
      end
      request_armed <= arm;
      if (load_request_first && request_two_beats) begin
        request_second <= 1'b1;
      end else if (load_request_second) begin
        request_second <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send_pop) begin
      request_entry <= send_entry;
      request_opcode <= (convert_popped && (send_opcode == OP_COPY_BACK)) ? OP_EVICT : send_opcode;
      request_address <= send_address;
      request_state <= send_state;
    end else if (convert_staged && (request_opcode == OP_COPY_BACK)) begin
      request_opcode <= OP_EVICT;
    end
  end

endmodule
