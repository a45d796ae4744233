// Ruteng-RA snoop responder

module ra_snoop
  import ra_pkg::*;
#(
  parameter int ENTRY_BITS = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // snoop fields from the receive register at E0
  input  logic                  snoop_valid,
  input  logic [3:0]            snoop_opcode,
  input  logic [5:0]            snoop_txn,

  // directory result at E2
  input  logic                  result_valid,
  input  logic                  result_snoop,
  input  logic [37:0]           result_address,
  input  logic [3:0]            result_hit,
  input  logic [2:0]            result_state,
  input  logic [3:0]            result_parity,

  // pending-table match at E2
  input  logic                  match_valid,
  input  logic [ENTRY_BITS-1:0] match_entry,
  input  logic [3:0]            match_opcode,
  input  logic [2:0]            match_state,
  input  logic [1:0]            match_way,

  // directory update queued at E3
  output logic                  update_valid,
  output logic [7:0]            update_set,
  output logic [29:0]           update_tag,
  output logic [2:0]            update_state,
  output logic [3:0]            update_ways,
  output logic [3:0]            update_invalidate,

  // line read latched at E3
  output logic                  array_read_valid,
  output logic                  array_read_from_buffer,
  output logic [1:0]            array_read_way,
  output logic [7:0]            array_read_set,
  output logic                  buffer_read_valid,
  output logic [ENTRY_BITS-1:0] buffer_read_row,

  // unsent CopyBack turned into Evict at E3
  output logic                  convert_valid,
  output logic [ENTRY_BITS-1:0] convert_entry,

  // response registered at E3
  output logic                  response_valid,
  output logic [63:0]           response_header,
  output logic                  response_data,

  // model queue items registered at E3
  output logic                  notice_valid,
  output logic [37:0]           notice_address,
  output logic [2:0]            notice_state,
  output logic                  notice_release,
  output logic                  parity_valid,
  output logic [9:0]            parity_location
);

  // snoop fields to E2
  logic [3:0] opcode_e1;
  logic [5:0] txn_e1;
  logic [3:0] opcode_e2;
  logic [5:0] txn_e2;

  always_ff @(posedge clk) begin
    if (snoop_valid) begin
      opcode_e1 <= snoop_opcode;
      txn_e1 <= snoop_txn;
    end
    opcode_e2 <= opcode_e1;
    txn_e2 <= txn_e1;
  end

  // decision at E2
  logic       active;
  logic       hit;
  logic [1:0] hit_way;
  logic       copy_back;
  logic       invalidating;
  logic [2:0] old_state;
  logic [2:0] new_state;
  logic [2:0] answer_state;
  logic       with_data;
  logic       change;
  logic       parity_found;
  logic [1:0] parity_way;

  assign active = result_valid && result_snoop;
  assign hit = |result_hit;
  assign copy_back = match_valid && (match_opcode == OP_COPY_BACK);
  assign invalidating = (opcode_e2 == OP_SNP_UNIQUE);
  assign old_state = hit ? result_state : STATE_I;
  assign parity_found = |result_parity;

  always_comb begin
    hit_way = 2'd0;
    for (int w = 0; w < 4; w++) begin
      if (result_hit[w]) begin
        hit_way = 2'(w);
      end
    end
    parity_way = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (result_parity[w]) begin
        parity_way = 2'(w);
      end
    end
  end

  // next state and response by the outcome table
  always_comb begin
    new_state = old_state;
    with_data = 1'b0;
    case (old_state)
      STATE_UC: begin
        new_state = invalidating ? STATE_I : STATE_SC;
      end
      STATE_UD: begin
        new_state = invalidating ? STATE_I : STATE_SD;
        with_data = 1'b1;
      end
      STATE_SC: begin
        new_state = invalidating ? STATE_I : STATE_SC;
      end
      STATE_SD: begin
        new_state = invalidating ? STATE_I : STATE_SD;
        with_data = 1'b1;
      end
      default: begin
        new_state = STATE_I;
      end
    endcase
    answer_state = new_state;
    if (copy_back) begin
      with_data = 1'b1;
      answer_state = STATE_I;
    end
  end

  assign change = hit && !copy_back && (new_state != old_state);

  // directory update
  assign update_valid = active && (change || parity_found);
  assign update_set = result_address[7:0];
  assign update_tag = result_address[37:8];
  assign update_state = new_state;
  assign update_ways = change ? result_hit : 4'b0000;
  assign update_invalidate = result_parity;

  // line read from the hit way, or from the CopyBack's row
  assign array_read_valid = active && with_data;
  assign array_read_from_buffer = copy_back && (match_state != ENTRY_BUFFERING);
  assign array_read_way = copy_back ? match_way : hit_way;
  assign array_read_set = result_address[7:0];
  assign buffer_read_valid = active && copy_back && (match_state != ENTRY_BUFFERING);
  assign buffer_read_row = match_entry;

  // CopyBack not yet sent; the table and the transmitter check whether it has gone
  assign convert_valid = active && copy_back;
  assign convert_entry = match_entry;

  // E3 registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      notice_valid <= 1'b0;
      notice_release <= 1'b0;
      parity_valid <= 1'b0;
    end else begin
      response_valid <= active;
      notice_valid <= active && change;
      notice_release <= active && !change;
      parity_valid <= active && parity_found;
    end
  end

  always_ff @(posedge clk) begin
    if (active) begin
      response_header <= {12'd0, parity_found, answer_state, result_address, txn_e2,
                          with_data ? OP_SNP_RESP_DATA : OP_SNP_RESP};
      response_data <= with_data;
      notice_address <= result_address;
      notice_state <= new_state;
      parity_location <= {parity_way, result_address[7:0]};
    end
  end

endmodule
