// Ruteng-RA link receive

module ra_link_rx
  import ra_pkg::*;
#(
  parameter int PENDING_ENTRIES = 32,
  parameter int ENTRY_BITS = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // link receive port
  input  logic                  lnk_rx_valid,
  output logic                  lnk_rx_ready,
  input  logic [1:0]            lnk_rx_class,
  input  logic [63:0]           lnk_rx_hdr,
  input  logic [255:0]          lnk_rx_data,
  input  logic                  lnk_rx_last,
  output logic [2:0]            lnk_rx_credit,

  // ready conditions
  input  logic                  sweep_done,
  input  logic                  queue_full_next,
  input  logic                  model_claim,
  input  logic                  request_claim,

  // entry lookup by the arriving identifier
  output logic [PENDING_ENTRIES-1:0] lookup_select,
  input  logic [2:0]            lookup_state,
  input  logic [3:0]            lookup_opcode,
  input  logic [1:0]            lookup_way,
  input  logic [7:0]            lookup_set,

  // snoop at E0
  output logic                  snoop_valid,
  output logic [3:0]            snoop_opcode,
  output logic [5:0]            snoop_txn,
  output logic [37:0]           snoop_address,

  // fill beat
  output logic                  fill_valid,
  output logic                  fill_last,
  output logic [2:0]            fill_state,
  output logic [1:0]            fill_way,
  output logic [7:0]            fill_set,
  output logic [255:0]          fill_data,

  // completions
  output logic                  comp_valid,
  output logic                  retry_valid,
  output logic                  grant_valid,
  output logic [ENTRY_BITS-1:0] completion_entry,

  // snoop credit return
  input  logic                  response_left,
  output logic                  credit_reserve_request,
  input  logic                  credit_reserve_grant,

  // counter events
  output logic                  protocol_error
);

  localparam logic [3:0] SNOOP_CREDITS = 4'd6;
  localparam logic [3:0] RESPONSE_CREDITS = 4'd8;

  // receive register at the west edge
  logic         ready_q;
  logic         take;
  logic         rx_valid;
  logic [1:0]   rx_class;
  logic [50:0]  rx_hdr;
  logic [255:0] rx_data;
  logic         rx_last;

  assign take = lnk_rx_valid && ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_valid <= 1'b0;
    end else begin
      rx_valid <= take;
    end
  end

  // Decode the identifier at the pins into one select bit per entry, so that
  // the entry lookup after the register is a plain AND-OR.
  logic [PENDING_ENTRIES-1:0] txn_select;

  always_comb begin
    for (int e = 0; e < PENDING_ENTRIES; e++) begin
      txn_select[e] = (lnk_rx_hdr[HDR_TXN_LSB +: 6] == 6'(e));
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      lookup_select <= txn_select;
      rx_class <= lnk_rx_class;
      rx_hdr <= lnk_rx_hdr[50:0];
      rx_data <= lnk_rx_data;
      rx_last <= lnk_rx_last;
    end
  end

  // Look the entry up from the registered select, so that no table mux sits
  // between the link pins and the receive register. The fields are read in
  // the cycle after the take and reach the data macros at the next edge.
  logic [2:0] rx_entry_state;
  logic [3:0] rx_entry_opcode;
  logic [1:0] rx_entry_way;
  logic [7:0] rx_entry_set;

  assign rx_entry_state = lookup_state;
  assign rx_entry_opcode = lookup_opcode;
  assign rx_entry_way = lookup_way;
  assign rx_entry_set = lookup_set;

  // ready: low after a snoop, while the write queue is full, during the sweep, model and request claims
  logic ready_next;

  assign ready_next = sweep_done && !(take && (lnk_rx_class == CLASS_SNP)) && !queue_full_next && !model_claim
                      && !request_claim;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  assign lnk_rx_ready = ready_q && rst_n;

  // decode
  logic [3:0] opcode;
  logic       is_snoop_class;
  logic       is_response_class;
  logic       entry_read;
  logic [5:0] fill_txn;
  logic       data_ok;
  logic       comp_ok;
  logic       retry_ok;
  logic       snoop_ok;
  logic       grant_ok;

  assign opcode = rx_hdr[HDR_OPCODE_LSB +: 4];
  assign is_snoop_class = rx_valid && (rx_class == CLASS_SNP);
  assign is_response_class = rx_valid && (rx_class == CLASS_RSP);
  assign entry_read = (rx_entry_opcode == OP_READ_SHARED) || (rx_entry_opcode == OP_READ_UNIQUE);

  assign snoop_ok = is_snoop_class && ((opcode == OP_SNP_SHARED) || (opcode == OP_SNP_UNIQUE));

  // The last beat must name the entry of the first beat, because the install
  // takes the line address that the table registered at the first beat.
  assign data_ok = is_response_class && (opcode == OP_COMP_DATA) && entry_read
                   && ((rx_hdr[HDR_STATE_LSB +: 3] == STATE_UC) || (rx_hdr[HDR_STATE_LSB +: 3] == STATE_SC))
                   && (rx_last ? ((rx_entry_state == ENTRY_FILLING) && (fill_txn == rx_hdr[HDR_TXN_LSB +: 6]))
                               : (rx_entry_state == ENTRY_SENT));
  assign comp_ok = is_response_class && (opcode == OP_COMP) && (rx_entry_state == ENTRY_SENT)
                   && ((rx_entry_opcode == OP_COPY_BACK) || (rx_entry_opcode == OP_EVICT));
  assign retry_ok = is_response_class && (opcode == OP_RETRY) && (rx_entry_state == ENTRY_SENT);
  assign grant_ok = is_response_class && (opcode == OP_CREDIT_GRANT);

  // identifier of the fill in progress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_txn <= 6'd0;
    end else if (data_ok && !rx_last) begin
      fill_txn <= rx_hdr[HDR_TXN_LSB +: 6];
    end
  end

  // a message counts as an error on its last beat
  assign protocol_error = rx_valid && rx_last && !(snoop_ok || data_ok || comp_ok || retry_ok || grant_ok);

  // outputs
  assign snoop_valid = snoop_ok;
  assign snoop_opcode = opcode;
  assign snoop_txn = rx_hdr[HDR_TXN_LSB +: 6];
  assign snoop_address = rx_hdr[HDR_ADDRESS_LSB +: 38];

  assign fill_valid = data_ok;
  assign fill_last = rx_last;
  assign fill_state = rx_hdr[HDR_STATE_LSB +: 3];
  assign fill_way = rx_entry_way;
  assign fill_set = rx_entry_set;
  assign fill_data = rx_data;

  assign comp_valid = comp_ok;
  assign retry_valid = retry_ok;
  assign grant_valid = grant_ok;
  assign completion_entry = ENTRY_BITS'(rx_hdr[HDR_TXN_LSB +: 6]);

  // receive credits owed to the controller; a dropped snoop's credit keeps its queue item
  logic [3:0] snoop_owed;
  logic [3:0] snoop_spare;
  logic [3:0] response_owed;
  logic [2:0] credit_q;
  logic       snoop_credit;
  logic       spare_credit;
  logic       reserved_credit;
  logic       response_credit;
  logic       snoop_dropped;
  logic       response_returned;

  assign snoop_dropped = is_snoop_class && !snoop_ok && rx_last;
  assign response_returned = is_response_class && rx_last;
  assign spare_credit = sweep_done && (snoop_spare != 4'd0);
  assign credit_reserve_request = sweep_done && (snoop_owed != 4'd0) && !spare_credit;
  assign reserved_credit = credit_reserve_request && credit_reserve_grant;
  assign snoop_credit = spare_credit || reserved_credit;
  assign response_credit = sweep_done && (response_owed != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snoop_owed <= SNOOP_CREDITS;
      snoop_spare <= 4'd0;
      response_owed <= RESPONSE_CREDITS;
      credit_q <= 3'b000;
    end else begin
      snoop_owed <= snoop_owed + {3'd0, response_left} - {3'd0, reserved_credit};
      snoop_spare <= snoop_spare + {3'd0, snoop_dropped} - {3'd0, spare_credit};
      response_owed <= response_owed + {3'd0, response_returned} - {3'd0, response_credit};
      credit_q <= {response_credit, snoop_credit, 1'b0};
    end
  end

  assign lnk_rx_credit = credit_q & {3{rst_n}};

endmodule
