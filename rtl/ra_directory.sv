// Ruteng-RA directory

module ra_directory
  import ra_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        parity_enable,

  // reset sweep
  output logic        sweep_done,

  // snoop lookup, presented from the receive register
  input  logic        snoop_valid,
  input  logic [37:0] snoop_address,

  // model lookup
  input  logic        model_request,
  input  logic [37:0] model_address,
  output logic        model_grant,

  // state update from the snoop or the model port at E3
  input  logic        update_valid,
  input  logic [7:0]  update_set,
  input  logic [29:0] update_tag,
  input  logic [2:0]  update_state,
  input  logic [3:0]  update_ways,
  input  logic [3:0]  update_invalidate,

  // fill install
  input  logic        install_valid,
  input  logic [7:0]  install_set,
  input  logic [29:0] install_tag,
  input  logic [2:0]  install_state,
  input  logic [1:0]  install_way,

  // write queue level for the receive ready
  output logic        queue_full_next,

  // victim pointer advance
  input  logic        victim_taken,

  // stage-1 register for the pending-table CAM
  output logic        stage1_valid,
  output logic        stage1_snoop,
  output logic [37:0] stage1_address,

  // lookup result registered at E2
  output logic        result_valid,
  output logic        result_snoop,
  output logic [37:0] result_address,
  output logic [3:0]  result_hit,
  output logic [2:0]  result_state,
  output logic [3:0]  result_parity,
  output logic        result_free_valid,
  output logic [1:0]  result_free_way,
  output logic        result_victim_valid,
  output logic [1:0]  result_victim_way,
  output logic [2:0]  result_victim_state,
  output logic [29:0] result_victim_tag,
  output logic        result_replay
);

  localparam int ENTRY_WIDTH = 49;

  // reset sweep over all sets
  logic [7:0] sweep_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_set <= 8'd0;
      sweep_done <= 1'b0;
    end else if (!sweep_done) begin
      sweep_set <= sweep_set + 8'd1;
      if (sweep_set == 8'd255) begin
        sweep_done <= 1'b1;
      end
    end
  end

  // write queue entries: {invalidate, ways, state, tag, set}
  logic [1:0]             queue_count;
  logic [ENTRY_WIDTH-1:0] queue_entry [2];

  logic [7:0]  head_set;
  logic [29:0] head_tag;
  logic [2:0]  head_state;
  logic [3:0]  head_ways;
  logic [3:0]  head_invalidate;

  assign head_set = queue_entry[0][7:0];
  assign head_tag = queue_entry[0][37:8];
  assign head_state = queue_entry[0][40:38];
  assign head_ways = queue_entry[0][44:41];
  assign head_invalidate = queue_entry[0][48:45];

  // slot arbitration: sweep, snoop, queued write, model
  logic drain;
  logic model_lookup;

  assign drain = sweep_done && !snoop_valid && (queue_count != 2'd0);
  assign model_grant = model_request && sweep_done && !snoop_valid && (queue_count == 2'd0);
  assign model_lookup = model_grant;

  // tag macro ports
  logic [3:0]                macro_ce;
  logic [3:0]                macro_we;
  logic [7:0]                macro_address;
  logic [TAG_WORD_WIDTH-1:0] macro_wdata [4];
  logic [TAG_WORD_WIDTH-1:0] macro_rdata [4];

  always_comb begin
    macro_ce = 4'b0000;
    macro_we = 4'b0000;
    macro_address = model_address[7:0];
    for (int w = 0; w < 4; w++) begin
      macro_wdata[w] = '0;
    end
    if (!sweep_done) begin
      macro_ce = 4'b1111;
      macro_we = 4'b1111;
      macro_address = sweep_set;
    end else if (snoop_valid) begin
      macro_ce = 4'b1111;
      macro_address = snoop_address[7:0];
    end else if (drain) begin
      macro_ce = head_ways | head_invalidate;
      macro_we = head_ways | head_invalidate;
      macro_address = head_set;
      for (int w = 0; w < 4; w++) begin
        if (head_ways[w]) begin
          macro_wdata[w] = tag_word(head_tag, head_state);
        end
      end
    end else if (model_lookup) begin
      macro_ce = 4'b1111;
    end
  end

  for (genvar w = 0; w < 4; w++) begin : way
    ra_sram_256x34 tags (
      .clk          (clk),
      .enable       (macro_ce[w]),
      .write_enable (macro_we[w]),
      .address      (macro_address),
      .write_data   (macro_wdata[w]),
      .read_data    (macro_rdata[w])
    );
  end

  // write queue update: drain the head, then append the update and the install
  logic [ENTRY_WIDTH-1:0] update_entry;
  logic [ENTRY_WIDTH-1:0] install_entry;
  logic [ENTRY_WIDTH-1:0] first_new;
  logic [1:0]             kept_count;
  logic [1:0]             count_next;
  logic [3:0]             install_ways;

  assign install_ways = 4'b0001 << install_way;
  assign update_entry = {update_invalidate, update_ways, update_state, update_tag, update_set};
  assign install_entry = {4'b0000, install_ways, install_state, install_tag, install_set};
  assign first_new = update_valid ? update_entry : install_entry;
  assign kept_count = queue_count - {1'b0, drain};
  assign count_next = kept_count + {1'b0, update_valid} + {1'b0, install_valid};
  assign queue_full_next = (count_next >= 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= count_next;
    end
  end

  logic [ENTRY_WIDTH-1:0] queue_next [2];

  always_comb begin
    queue_next[0] = queue_entry[0];
    queue_next[1] = queue_entry[1];
    if (kept_count == 2'd0) begin
      queue_next[0] = first_new;
      queue_next[1] = install_entry;
    end else if (kept_count == 2'd1) begin
      if (drain) begin
        queue_next[0] = queue_entry[1];
      end
      queue_next[1] = first_new;
    end
  end

  always_ff @(posedge clk) begin
    queue_entry[0] <= queue_next[0];
    queue_entry[1] <= queue_next[1];
  end

  // stage-1 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_snoop <= 1'b0;
    end else begin
      stage1_valid <= sweep_done && (snoop_valid || model_lookup);
      stage1_snoop <= sweep_done && snoop_valid;
    end
  end

  logic [37:0] stage1_next;

  always_comb begin
    stage1_next = stage1_address;
    if (snoop_valid) begin
      stage1_next = snoop_address;
    end else if (model_lookup) begin
      stage1_next = model_address;
    end
  end

  always_ff @(posedge clk) begin
    stage1_address <= stage1_next;
  end

  // Compare the queued writes with the stage-1 address one cycle early, from
  // the values both registers take at the next edge, so that only the macro
  // tag compare and the final select remain after the read.
  logic older_match;
  logic newer_match;
  logic older_tag_match;
  logic newer_tag_match;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older_match <= 1'b0;
      newer_match <= 1'b0;
    end else begin
      older_match <= (count_next != 2'd0) && (queue_next[0][7:0] == stage1_next[7:0]);
      newer_match <= (count_next == 2'd2) && (queue_next[1][7:0] == stage1_next[7:0]);
    end
  end

  always_ff @(posedge clk) begin
    older_tag_match <= (queue_next[0][37:8] == stage1_next[37:8]);
    newer_tag_match <= (queue_next[1][37:8] == stage1_next[37:8]);
  end

  // bypass from the queued writes, newest first
  logic [29:0] lookup_tag;

  assign lookup_tag = stage1_address[37:8];

  logic [2:0]  way_state [4];
  logic [3:0]  way_error;
  logic [3:0]  way_valid;
  logic [3:0]  way_free;
  logic [3:0]  way_hit;
  logic [3:0]  tag_match;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      logic newer_hit;
      logic older_hit;
      newer_hit = newer_match && (queue_entry[1][41+w] || queue_entry[1][45+w]);
      older_hit = older_match && (queue_entry[0][41+w] || queue_entry[0][45+w]);
      if (newer_hit) begin
        way_state[w] = queue_entry[1][41+w] ? queue_entry[1][40:38] : STATE_I;
        tag_match[w] = newer_tag_match;
        way_error[w] = 1'b0;
      end else if (older_hit) begin
        way_state[w] = queue_entry[0][41+w] ? queue_entry[0][40:38] : STATE_I;
        tag_match[w] = older_tag_match;
        way_error[w] = 1'b0;
      end else begin
        way_state[w] = macro_rdata[w][32:30];
        tag_match[w] = (macro_rdata[w][29:0] == lookup_tag);
        way_error[w] = parity_enable && ((^macro_rdata[w]) || (macro_rdata[w][32:31] == 2'b11));
      end
      way_valid[w] = !way_error[w] && (way_state[w] >= STATE_UC) && (way_state[w] <= STATE_SD);
      way_free[w] = way_error[w] || (way_state[w] == STATE_I) || (way_state[w] > STATE_RESERVED);
      way_hit[w] = way_valid[w] && tag_match[w];
    end
  end

  // hit state
  logic [2:0] hit_state;

  always_comb begin
    hit_state = STATE_I;
    for (int w = 0; w < 4; w++) begin
      if (way_hit[w]) begin
        hit_state = way_state[w];
      end
    end
  end

  // first free way
  logic       free_valid;
  logic [1:0] free_way;

  always_comb begin
    free_valid = 1'b0;
    free_way = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (way_free[w]) begin
        free_valid = 1'b1;
        free_way = 2'(w);
      end
    end
  end

  // round-robin victim among valid ways
  //
  // Choose the victim from the macro words alone. A lookup that takes the
  // queue bypass is replayed and one with a parity error is repaired first,
  // so neither can evict, and the choice stays clear of both.
  logic [1:0] victim_pointer;
  logic       victim_valid;
  logic [1:0] victim_way;
  logic [3:0] stored_valid;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      stored_valid[w] = (macro_rdata[w][32:30] >= STATE_UC) && (macro_rdata[w][32:30] <= STATE_SD);
    end
  end

  always_comb begin
    victim_valid = 1'b0;
    victim_way = 2'd0;
    for (int step = 3; step >= 0; step--) begin
      logic [1:0] candidate;
      candidate = victim_pointer + 2'(step);
      if (stored_valid[candidate]) begin
        victim_valid = 1'b1;
        victim_way = candidate;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_pointer <= 2'd0;
    end else if (victim_taken) begin
      victim_pointer <= result_victim_way + 2'd1;
    end
  end

  // E2 result register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_snoop <= 1'b0;
    end else begin
      result_valid <= stage1_valid;
      result_snoop <= stage1_snoop;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      result_address <= stage1_address;
      result_hit <= way_hit;
      result_state <= hit_state;
      result_parity <= way_error;
      result_free_valid <= free_valid;
      result_free_way <= free_way;
      result_victim_valid <= victim_valid;
      result_victim_way <= victim_way;
      result_victim_state <= macro_rdata[victim_way][32:30];
      result_victim_tag <= macro_rdata[victim_way][29:0];
      result_replay <= older_match || newer_match;
    end
  end

endmodule
