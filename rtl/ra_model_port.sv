// Ruteng-RA model port

module ra_model_port
  import ra_pkg::*;
#(
  parameter int ENTRY_BITS = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // emulator bridge, core side
  input  logic                  model_in_valid,
  output logic                  model_in_ready,
  input  logic [127:0]          model_in_data,
  input  logic                  model_in_last,
  output logic                  model_out_valid,
  input  logic                  model_out_ready,
  output logic [127:0]          model_out_data,
  output logic                  model_out_last,
  output logic                  model_out_notice,
  input  logic                  notice_in_flight,
  output logic                  stop_request,
  input  logic                  stop_acknowledged,
  input  logic                  emu_in_reset,
  output logic                  reset_all_owed,
  input  logic                  requests_held,

  // directory slot and receive claim
  input  logic                  sweep_done,
  input  logic                  snoop_e0,
  input  logic                  snoop_e1,
  output logic                  model_claim,
  output logic                  model_request,
  output logic [37:0]           model_address,
  input  logic                  model_grant,

  // lookup result at E2
  input  logic                  result_valid,
  input  logic                  result_snoop,
  input  logic [3:0]            result_hit,
  input  logic [2:0]            result_state,
  input  logic [3:0]            result_parity,
  input  logic                  result_free_valid,
  input  logic [1:0]            result_free_way,
  input  logic                  result_victim_valid,
  input  logic [1:0]            result_victim_way,
  input  logic [2:0]            result_victim_state,
  input  logic [29:0]           result_victim_tag,
  input  logic                  result_replay,
  input  logic                  match_valid,

  // directory update at E3
  output logic                  update_valid,
  output logic [7:0]            update_set,
  output logic [29:0]           update_tag,
  output logic [2:0]            update_state,
  output logic [3:0]            update_ways,
  output logic [3:0]            update_invalidate,
  output logic                  victim_taken,

  // data array
  output logic                  array_read_valid,
  output logic [1:0]            array_read_way,
  output logic [7:0]            array_read_set,
  output logic                  array_write_valid,
  output logic [1:0]            array_write_way,
  output logic [7:0]            array_write_set,
  output logic [511:0]          line,
  input  logic [255:0]          station_data,

  // pending table
  output logic                  alloc_valid,
  output logic                  alloc_orphan,
  output logic [3:0]            alloc_opcode,
  output logic [37:0]           alloc_address,
  output logic [1:0]            alloc_way,
  output logic [2:0]            alloc_state,
  output logic [7:0]            alloc_tag,
  input  logic [ENTRY_BITS-1:0] alloc_entry,
  input  logic [ENTRY_BITS:0]   free_count,
  input  logic [ENTRY_BITS:0]   reads_outstanding,
  output logic                  buffered_valid,
  output logic [ENTRY_BITS-1:0] buffered_entry,
  input  logic                  delivery_valid,
  input  logic [ENTRY_BITS-1:0] delivery_entry,
  input  logic [37:0]           delivery_address,
  input  logic [2:0]            delivery_state,
  output logic                  deliver_select_valid,
  output logic [ENTRY_BITS-1:0] deliver_select,
  input  logic [7:0]            deliver_tag,
  output logic                  deliver_done,

  // line buffer
  output logic [1:0]            buffer_write_request,
  output logic [ENTRY_BITS-1:0] buffer_write_row,
  input  logic [1:0]            buffer_write_grant,
  output logic [1:0]            buffer_read_request,
  output logic [ENTRY_BITS-1:0] buffer_read_row,
  input  logic [1:0]            buffer_read_grant,
  input  logic [1:0]            buffer_read_valid,
  input  logic [255:0]          buffer_data_0,
  input  logic [255:0]          buffer_data_1,

  // snoop items registered at E3
  input  logic                  notice_valid,
  input  logic [37:0]           notice_address,
  input  logic [2:0]            notice_state,
  input  logic                  notice_release,
  input  logic                  snoop_parity_valid,
  input  logic [9:0]            snoop_parity_location,

  // snoop credit reservation
  input  logic                  credit_reserve_request,
  output logic                  credit_reserve_grant,

  // counter events
  output logic                  parity_event,
  output logic [9:0]            parity_location,
  output logic                  notice_dropped
);

  localparam int QUEUE_DEPTH = 64;

  localparam logic [3:0] OP_IDLE = 4'd0;
  localparam logic [3:0] OP_COLLECT = 4'd1;
  localparam logic [3:0] OP_DISCARD = 4'd2;
  localparam logic [3:0] OP_RESERVE = 4'd3;
  localparam logic [3:0] OP_CLAIM = 4'd4;
  localparam logic [3:0] OP_LOOKUP = 4'd5;
  localparam logic [3:0] OP_DECIDE = 4'd6;
  localparam logic [3:0] OP_WAIT_FREE = 4'd7;
  localparam logic [3:0] OP_WAIT_LINE = 4'd8;
  localparam logic [3:0] OP_BUFFER = 4'd9;
  localparam logic [3:0] OP_ACK = 4'd10;

  // model queue storage and counts
  logic [ITEM_WIDTH-1:0] queue_item [QUEUE_DEPTH];
  logic [5:0]            queue_head;
  logic [5:0]            queue_tail;
  logic [6:0]            queue_count;
  logic [3:0]            snoop_reserved;
  logic                  op_reserved;
  logic                  op_release_late;
  logic [7:0]            queue_held;
  logic                  space_for_one;
  logic                  space_for_two;
  logic                  space_for_three;

  // Count the items queued or reserved in eight bits, which hold the largest
  // value of every term. A lookup-side item counts from its push, which releases
  // its reservation. A delivery counts from the edge that writes its row, because
  // its read leaves reads_outstanding only at that edge.
  logic [6:0] written_count;
  logic       staged_a_write;
  logic       staged_c_write;

  assign queue_held = 8'(written_count) + 8'(staged_a_write) + 8'(snoop_reserved) + 8'(op_reserved)
                      + 8'(op_release_late) + 8'(reads_outstanding);

  // operation state
  logic [3:0]   op_state;
  logic [3:0]   op_opcode;
  logic [7:0]   op_tag;
  logic [37:0]  op_address;
  logic [1:0]   op_word;
  logic         op_claimed;
  logic [6:0]   free_snapshot;
  logic         op_evict_ack;
  logic [ENTRY_BITS-1:0] op_entry;
  logic [1:0]   op_buffered;
  logic         op_void;

  // request intake
  logic take_word;
  logic line_sent;

  assign model_in_ready = !emu_in_reset
                          && ((op_state == OP_IDLE) || (op_state == OP_COLLECT) || (op_state == OP_DISCARD));
  assign take_word = model_in_valid && model_in_ready;

  // line register, one clock gate per part
  logic [1:0] capture_stage;
  logic       line_ready;

  for (genvar p = 0; p < 4; p++) begin : part
    logic collect_here;
    logic capture_here;
    logic part_clk;

    assign collect_here = take_word && (op_state == OP_COLLECT) && (op_word == 2'(p));
    assign capture_here = capture_stage[p / 2];

    ra_clock_gate gate (
      .clk         (clk),
      .enable      (collect_here || capture_here),
      .test_enable (scan_en),
      .gated_clk   (part_clk)
    );

    logic [127:0] part_q;

    always_ff @(posedge part_clk) begin
      part_q <= capture_here ? station_data[128*(p%2) +: 128] : model_in_data;
    end

    assign line[128*p +: 128] = part_q;
  end

  // decision at E2
  logic       decide;
  logic       hit;
  logic [1:0] hit_way;
  logic       writable;
  logic       dirty_victim;
  logic       is_read;
  logic       is_unique;
  logic       is_write;
  logic       is_evict;

  assign decide = (op_state == OP_DECIDE) && result_valid && !result_snoop;
  assign hit = |result_hit;
  assign writable = (result_state == STATE_UC) || (result_state == STATE_UD);
  assign dirty_victim = (result_victim_state == STATE_UD) || (result_victim_state == STATE_SD);
  assign is_read = (op_opcode == MODEL_READ) || (op_opcode == MODEL_READ_UNIQUE);
  assign is_unique = (op_opcode == MODEL_READ_UNIQUE);
  assign is_write = (op_opcode == MODEL_WRITE);
  assign is_evict = (op_opcode == MODEL_EVICT);

  always_comb begin
    hit_way = 2'd0;
    for (int w = 0; w < 4; w++) begin
      if (result_hit[w]) begin
        hit_way = 2'(w);
      end
    end
  end

  // outcome of the lookup
  typedef enum logic [3:0] {
    ACT_REPLAY,
    ACT_PARITY,
    ACT_WAIT,
    ACT_READ_HIT,
    ACT_REFUSE,
    ACT_RESERVE_WAY,
    ACT_EVICT_VICTIM,
    ACT_WRITE_HIT,
    ACT_DROP,
    ACT_NOT_HELD
  } action_t;

  action_t action;

  always_comb begin
    action = ACT_NOT_HELD;
    if (result_replay) begin
      action = ACT_REPLAY;
    end else if (result_parity != 4'b0000) begin
      action = ACT_PARITY;
    end else if (match_valid) begin
      action = ACT_WAIT;
    end else if (is_read) begin
      if (hit && is_unique && !writable) begin
        action = ACT_REFUSE;
      end else if (hit) begin
        action = ACT_READ_HIT;
      end else if (free_count == '0) begin
        action = ACT_WAIT;
      end else if (result_free_valid) begin
        action = ACT_RESERVE_WAY;
      end else if (result_victim_valid && (free_count >= 2)) begin
        action = ACT_EVICT_VICTIM;
      end else begin
        action = ACT_WAIT;
      end
    end else if (is_write && hit && writable) begin
      action = ACT_WRITE_HIT;
    end else if (is_write) begin
      action = ACT_REFUSE;
    end else if (is_evict) begin
      if (!hit) begin
        action = ACT_NOT_HELD;
      end else if (free_count == '0) begin
        action = ACT_WAIT;
      end else begin
        action = ACT_DROP;
      end
    end
  end

  // Flat outcome terms, equal to the action above, for the paths that
  // leave the unit: each is one AND of registered conditions.
  logic clean;
  logic miss_read;
  logic go_read_hit;
  logic go_reserve;
  logic go_victim;
  logic go_write_hit;
  logic go_drop;
  logic go_parity;
  logic dirty_hit;

  assign clean = decide && !result_replay && (result_parity == 4'b0000) && !match_valid;
  assign miss_read = is_read && !hit;
  assign go_read_hit = clean && is_read && hit && !(is_unique && !writable);
  assign go_reserve = clean && miss_read && (free_count != '0) && result_free_valid;
  assign go_victim = clean && miss_read && !result_free_valid && result_victim_valid && (free_count >= 2);
  assign go_write_hit = clean && is_write && hit && writable;
  assign go_drop = clean && is_evict && hit && (free_count != '0);
  assign go_parity = decide && !result_replay && (result_parity != 4'b0000);
  assign dirty_hit = (result_state == STATE_UD) || (result_state == STATE_SD);

  logic act_evict;
  logic act_copy_back;

  assign act_evict = go_victim || go_drop;
  assign act_copy_back = (go_victim && dirty_victim) || (go_drop && dirty_hit);

  // directory update; a miss on a full set evicts the victim
  logic victim_miss;

  assign victim_miss = miss_read && !result_free_valid;
  assign update_set = op_address[7:0];
  assign update_invalidate = go_parity ? result_parity : 4'b0000;
  assign update_valid = go_parity || go_reserve || go_victim || go_drop || (go_write_hit && (result_state == STATE_UC));
  assign update_tag = victim_miss ? result_victim_tag : op_address[37:8];

  always_comb begin
    update_state = STATE_I;
    if (miss_read && result_free_valid) begin
      update_state = STATE_RESERVED;
    end else if (is_write) begin
      update_state = STATE_UD;
    end
  end

  always_comb begin
    update_ways = 4'b0000;
    if (go_reserve) begin
      update_ways = 4'b0001 << result_free_way;
    end else if (go_victim) begin
      update_ways = 4'b0001 << result_victim_way;
    end else if (go_drop || go_write_hit) begin
      update_ways = result_hit;
    end
  end

  assign victim_taken = go_victim;

  // data array access at E3
  assign array_read_valid = go_read_hit || act_copy_back;
  assign array_read_way = miss_read ? result_victim_way : hit_way;
  assign array_read_set = op_address[7:0];
  assign array_write_valid = go_write_hit;
  assign array_write_way = hit_way;
  assign array_write_set = op_address[7:0];

  // entry allocation at E3
  logic [37:0] victim_address;

  assign victim_address = {result_victim_tag, op_address[7:0]};
  assign alloc_valid = go_reserve || act_evict;
  assign alloc_address = victim_miss ? victim_address : op_address;
  assign alloc_tag = op_tag;
  assign alloc_orphan = op_void;

  always_comb begin
    alloc_opcode = is_unique ? OP_READ_UNIQUE : OP_READ_SHARED;
    alloc_way = result_free_way;
    alloc_state = STATE_I;
    if (!is_read) begin
      alloc_opcode = dirty_hit ? OP_COPY_BACK : OP_EVICT;
      alloc_way = hit_way;
      alloc_state = result_state;
    end else if (!result_free_valid) begin
      alloc_opcode = dirty_victim ? OP_COPY_BACK : OP_EVICT;
      alloc_way = result_victim_way;
      alloc_state = result_victim_state;
    end
  end

  // line capture from the read-bus station, two and three edges after the read
  logic read_issued;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      capture_stage <= 2'b00;
      line_ready <= 1'b0;
    end else begin
      read_issued <= array_read_valid;
      capture_stage <= {capture_stage[0], read_issued};
      if (array_read_valid) begin
        line_ready <= 1'b0;
      end else if (capture_stage[1]) begin
        line_ready <= 1'b1;
      end
    end
  end

  // victim beats into the CopyBack's line-buffer row
  assign buffer_write_request = ((op_state == OP_BUFFER) && line_ready) ? ~op_buffered : 2'b00;
  assign buffer_write_row = op_entry;
  assign buffered_valid = (op_state == OP_BUFFER) && ((op_buffered | buffer_write_grant) == 2'b11);
  assign buffered_entry = op_entry;

  // model item from the lookup
  logic                  model_item_valid;
  logic [ITEM_WIDTH-1:0] model_item;
  logic [2:0]            model_item_kind;
  logic [2:0]            model_item_state;
  logic [1:0]            model_item_status;
  logic [37:0]           model_item_address;

  always_comb begin
    model_item_valid = 1'b0;
    model_item_kind = ITEM_ACK;
    model_item_state = result_state;
    model_item_status = 2'd0;
    model_item_address = op_address;
    if (decide) begin
      case (action)
        ACT_READ_HIT: begin
          model_item_valid = 1'b1;
          model_item_kind = ITEM_DATA_LINE;
        end
        ACT_REFUSE: begin
          model_item_valid = 1'b1;
          model_item_status = 2'd1;
        end
        ACT_EVICT_VICTIM: begin
          model_item_valid = 1'b1;
          model_item_kind = ITEM_NOTICE;
          model_item_state = STATE_I;
          model_item_address = victim_address;
        end
        ACT_WRITE_HIT: begin
          model_item_valid = 1'b1;
        end
        ACT_DROP: begin
          model_item_valid = !act_copy_back;
        end
        ACT_NOT_HELD: begin
          model_item_valid = 1'b1;
        end
        default: begin
          model_item_valid = 1'b0;
        end
      endcase
    end
    if (op_state == OP_ACK) begin
      model_item_valid = !notice_valid;
    end
  end

  assign model_item = {model_item_kind, model_item_state, model_item_status, op_tag, model_item_address};

  // parity errors: one item held for the queue
  logic            parity_held;
  logic [9:0]      parity_held_location;
  logic            model_parity;

  assign model_parity = decide && (action == ACT_PARITY);
  assign parity_event = snoop_parity_valid || model_parity;

  always_comb begin
    parity_location = snoop_parity_location;
    if (model_parity) begin
      parity_location[7:0] = op_address[7:0];
      parity_location[9:8] = 2'd0;
      for (int w = 3; w >= 0; w--) begin
        if (result_parity[w]) begin
          parity_location[9:8] = 2'(w);
        end
      end
    end
  end

  // queue write ports: lookup side, then delivery
  logic                  reset_all_pending;
  logic                  port_a_valid;
  logic [ITEM_WIDTH-1:0] port_a_item;
  logic                  port_a_parity;
  logic                  port_a_reset_all;
  logic                  port_a_notice;
  logic                  port_a_void;
  logic                  port_a_write;
  logic                  port_c_write;
  logic [ITEM_WIDTH-1:0] port_c_item;

  always_comb begin
    port_a_valid = 1'b1;
    port_a_parity = 1'b0;
    port_a_reset_all = 1'b0;
    port_a_notice = 1'b0;
    port_a_void = 1'b0;
    port_a_item = model_item;
    if (notice_valid) begin
      port_a_item = {ITEM_NOTICE, notice_state, 2'd0, 8'd0, notice_address};
      port_a_notice = 1'b1;
    end else if (model_item_valid) begin
      port_a_notice = (model_item_kind == ITEM_NOTICE);
      port_a_void = op_void && !go_victim;
    end else if (parity_held && space_for_three) begin
      port_a_item = {ITEM_PARITY, 3'd0, 2'd0, 8'd0, 28'd0, parity_held_location};
      port_a_parity = 1'b1;
      port_a_notice = 1'b1;
    end else if (reset_all_pending && sweep_done && requests_held && space_for_three) begin
      port_a_item = {ITEM_RESET_ALL, 3'd0, 2'd0, 8'd0, 38'd0};
      port_a_reset_all = 1'b1;
      port_a_notice = 1'b1;
    end else begin
      port_a_valid = 1'b0;
    end
  end

  assign port_a_write = port_a_valid && !port_a_void && !emu_in_reset;
  assign reset_all_owed = reset_all_pending;
  assign port_c_write = delivery_valid && !emu_in_reset;
  assign port_c_item = {ITEM_DATA_ENTRY, delivery_state, 2'd0, 2'd0, 6'(delivery_entry), delivery_address};

  // parity holding register; a second error while one waits is dropped
  logic parity_dropped;

  assign parity_dropped = parity_event && parity_held && !port_a_parity;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_held <= 1'b0;
      reset_all_pending <= 1'b1;
    end else begin
      if (parity_event) begin
        parity_held <= 1'b1;
      end else if (port_a_parity) begin
        parity_held <= 1'b0;
      end
      if (port_a_reset_all) begin
        reset_all_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (parity_event && (!parity_held || port_a_parity)) begin
      parity_held_location <= parity_location;
    end
  end

  assign notice_dropped = (port_a_valid && port_a_notice && emu_in_reset) || parity_dropped;

  // Register both pushes one cycle before the row write, so that the item
  // logic and the row decode do not share a cycle.
  logic [5:0]            port_c_row;
  logic                  pop;
  logic [5:0]            staged_a_row;
  logic [5:0]            staged_c_row;
  logic [ITEM_WIDTH-1:0] staged_a_item;
  logic [ITEM_WIDTH-1:0] staged_c_item;

  // form the tail and count choices ahead of the late lookup-side push
  logic [5:0] tail_after_c;
  logic [5:0] tail_after_a;
  logic [6:0] count_after_c;

  assign count_after_c = queue_count + {6'd0, port_c_write} - {6'd0, pop};

  assign tail_after_c = queue_tail + {5'd0, port_c_write};
  assign tail_after_a = queue_tail + 6'd1 + {5'd0, port_c_write};
  assign port_c_row = port_a_write ? queue_tail + 6'd1 : queue_tail;

  always_ff @(posedge clk) begin
    if (!rst_n || emu_in_reset) begin
      staged_a_write <= 1'b0;
      staged_c_write <= 1'b0;
    end else begin
      staged_a_write <= port_a_write;
      staged_c_write <= port_c_write;
    end
  end

  always_ff @(posedge clk) begin
    staged_a_row <= queue_tail;
    staged_c_row <= port_c_row;
    staged_a_item <= port_a_item;
    staged_c_item <= port_c_item;
  end

  for (genvar r = 0; r < QUEUE_DEPTH; r++) begin : row
    logic row_clk;
    logic write_a;
    logic write_c;

    assign write_a = staged_a_write && (staged_a_row == 6'(r));
    assign write_c = staged_c_write && (staged_c_row == 6'(r));

    ra_clock_gate gate (
      .clk         (clk),
      .enable      (write_a || write_c),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    logic [ITEM_WIDTH-1:0] item_q;

    always_ff @(posedge row_clk) begin
      item_q <= write_a ? staged_a_item : staged_c_item;
    end

    assign queue_item[r] = item_q;
  end

  // reservations: snoop credits, the model operation, pending reads
  logic       model_reserve;
  logic       snoop_reserve_used;
  logic       spare_push;
  logic [1:0] granted_items;
  logic [6:1] free_at_least;

  assign credit_reserve_grant = space_for_one;
  assign model_reserve = (op_state == OP_RESERVE) && !op_reserved
                         && (credit_reserve_request ? space_for_two : space_for_one);
  assign snoop_reserve_used = notice_valid || notice_release;

  // Register the free space left after this cycle's grants, so that no grant or
  // push waits on the sum. The late grants only select among compares of the sum,
  // and a release is seen one edge later. MParity and MResetAll have no
  // reservation, so each waits for three free items.
  assign spare_push = (parity_held || (reset_all_pending && sweep_done)) && space_for_three;
  assign granted_items = 2'(credit_reserve_request && space_for_one) + 2'(model_reserve) + 2'(spare_push);

  always_comb begin
    for (int k = 1; k <= 6; k++) begin
      free_at_least[k] = (queue_held <= 8'(QUEUE_DEPTH - k));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      space_for_one <= 1'b0;
      space_for_two <= 1'b0;
      space_for_three <= 1'b0;
    end else begin
      space_for_one <= free_at_least[3'(granted_items) + 3'd1];
      space_for_two <= free_at_least[3'(granted_items) + 3'd2];
      space_for_three <= free_at_least[3'(granted_items) + 3'd3];
    end
  end

  // rows written and not yet taken, for the head register
  always_ff @(posedge clk) begin
    if (!rst_n || emu_in_reset) begin
      written_count <= 7'd0;
    end else begin
      written_count <= written_count + {6'd0, staged_a_write} + {6'd0, staged_c_write} - {6'd0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= 6'd0;
      queue_tail <= 6'd0;
      queue_count <= 7'd0;
      snoop_reserved <= 4'd0;
    end else begin
      if (emu_in_reset) begin
        queue_head <= 6'd0;
        queue_tail <= 6'd0;
        queue_count <= 7'd0;
      end else begin
        queue_tail <= port_a_write ? tail_after_a : tail_after_c;
        if (pop) begin
          queue_head <= queue_head + 6'd1;
        end
        queue_count <= port_a_write ? count_after_c + 7'd1 : count_after_c;
      end
      snoop_reserved <= snoop_reserved + {3'd0, credit_reserve_request && credit_reserve_grant}
                        - {3'd0, snoop_reserve_used};
    end
  end

  // operation sequence
  logic op_item_used;

  assign op_item_used = model_item_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_state <= OP_IDLE;
      op_word <= 2'd0;
      op_claimed <= 1'b0;
      op_reserved <= 1'b0;
      op_release_late <= 1'b0;
      op_buffered <= 2'b00;
    end else begin
      op_release_late <= 1'b0;
      case (op_state)
        OP_IDLE: begin
          op_word <= 2'd0;
          if (take_word) begin
            if (model_in_data[3:0] == MODEL_WRITE) begin
              op_state <= model_in_last ? OP_IDLE : OP_COLLECT;
            end else if ((model_in_data[3:0] >= MODEL_READ) && (model_in_data[3:0] <= MODEL_EVICT)) begin
              op_state <= model_in_last ? OP_RESERVE : OP_DISCARD;
            end else begin
              op_state <= model_in_last ? OP_IDLE : OP_DISCARD;
            end
          end
        end
        OP_COLLECT: begin
          if (emu_in_reset) begin
            op_state <= OP_IDLE;
          end else if (take_word) begin
            op_word <= op_word + 2'd1;
            if (model_in_last) begin
              op_state <= (op_word == 2'd3) ? OP_RESERVE : OP_IDLE;
            end else if (op_word == 2'd3) begin
              op_state <= OP_DISCARD;
            end
          end
        end
        OP_DISCARD: begin
          if (emu_in_reset || (take_word && model_in_last)) begin
            op_state <= OP_IDLE;
          end
        end
        OP_RESERVE: begin
          if (op_reserved || model_reserve) begin
            op_reserved <= 1'b1;
            op_state <= OP_CLAIM;
          end
        end
        OP_CLAIM: begin
          op_claimed <= 1'b1;
          if (model_grant) begin
            op_claimed <= 1'b0;
            op_state <= OP_LOOKUP;
          end
        end
        OP_LOOKUP: begin
          op_state <= OP_DECIDE;
        end
        OP_DECIDE: begin
          if (decide) begin
            if (op_item_used) begin
              op_reserved <= 1'b0;
            end
            case (action)
              ACT_REPLAY, ACT_PARITY: begin
                op_state <= OP_CLAIM;
              end
              ACT_WAIT: begin
                op_state <= OP_WAIT_FREE;
              end
              ACT_READ_HIT: begin
                op_state <= OP_WAIT_LINE;
              end
              ACT_RESERVE_WAY: begin
                op_reserved <= 1'b0;
                op_release_late <= 1'b1;
                op_state <= OP_IDLE;
              end
              ACT_EVICT_VICTIM, ACT_DROP: begin
                op_buffered <= 2'b00;
                if (act_copy_back) begin
                  op_state <= OP_BUFFER;
                end else begin
                  op_state <= is_evict ? OP_IDLE : OP_RESERVE;
                end
              end
              default: begin
                op_state <= OP_IDLE;
              end
            endcase
          end
        end
        OP_WAIT_FREE: begin
          if (7'(free_count) > free_snapshot) begin
            op_state <= OP_CLAIM;
          end
        end
        OP_WAIT_LINE: begin
          if (line_sent || emu_in_reset || (op_void && line_ready)) begin
            op_state <= OP_IDLE;
          end
        end
        OP_BUFFER: begin
          op_buffered <= op_buffered | buffer_write_grant;
          if (buffered_valid) begin
            op_state <= op_evict_ack ? OP_ACK : OP_RESERVE;
          end
        end
        OP_ACK: begin
          if (model_item_valid) begin
            op_reserved <= 1'b0;
            op_state <= OP_IDLE;
          end
        end
        default: begin
          op_state <= OP_IDLE;
        end
      endcase
    end
  end

  // Void the operation in flight at an emulator reset
  //
  // The operation still finishes, so that its directory and pending-table
  // effects stay consistent, but its MData or MAck is not queued and a read it
  // allocates is orphaned. The restarted model never asked for them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_void <= 1'b0;
    end else if (emu_in_reset) begin
      op_void <= 1'b1;
    end else if ((op_state == OP_IDLE) && take_word) begin
      op_void <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if ((op_state == OP_IDLE) && take_word) begin
      op_opcode <= model_in_data[3:0];
      op_tag <= model_in_data[EMU_TAG_LSB +: 8];
      op_address <= model_in_data[EMU_ADDRESS_LSB +: 38];
    end
    if (decide) begin
      free_snapshot <= 7'(free_count);
      op_evict_ack <= is_evict;
    end
    if (alloc_valid) begin
      op_entry <= alloc_entry;
    end
  end

  // claim the receive port and the directory slot
  //
  // Hold lnk_rx_ready low through the lookup for every operation, not just for
  // MWrite. A fill beat taken at L+1 or L+2 would write the same macros in the
  // edge a hit or victim read latches them, since each macro serves every set.
  assign model_claim = (op_state == OP_CLAIM) || (op_state == OP_LOOKUP);
  assign model_request = (op_state == OP_CLAIM) && op_claimed && !snoop_e0 && !snoop_e1;
  assign model_address = op_address;

  // engine messages from the queue head
  logic [ITEM_WIDTH-1:0] head_item;
  logic [2:0]            head_kind;
  logic                  head_present;
  logic                  head_notice;
  logic [2:0]            word_index;
  logic [2:0]            entry_phase;
  logic [7:0]            entry_tag;
  logic [255:0]          entry_beat;
  logic                  entry_beat_clk;
  logic                  word_valid;
  logic [127:0]          word_data;
  logic                  word_last;
  logic                  word_load;
  logic                  out_free;
  logic [1:0]            word_part;

  // Keep the head item in a register, so that its consumers start from
  // flip-flops. After each pop the next item is read one cycle later.
  logic head_loaded;
  logic head_waiting;

  always_ff @(posedge clk) begin
    if (!rst_n || emu_in_reset || pop) begin
      head_loaded <= 1'b0;
    end else if (written_count != 7'd0) begin
      head_loaded <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!head_loaded) begin
      head_item <= queue_item[queue_head];
    end
  end

  assign head_kind = head_item[ITEM_KIND_LSB +: 3];
  assign head_present = head_loaded && !emu_in_reset;
  assign head_waiting = !head_loaded && (queue_count != 7'd0);
  assign head_notice = head_present
                       && ((head_kind == ITEM_NOTICE) || (head_kind == ITEM_RESET_ALL) || (head_kind == ITEM_PARITY));
  assign out_free = !model_out_valid || model_out_ready;
  assign word_part = word_index[1:0] - 2'd1;

  // stop handshake
  //
  // Close the stop phase once the next message is no longer a notice, and keep
  // stop_request up until every notice word has been taken at emu_out, because
  // the model resumes as soon as it sees stop_req fall.
  logic notice_draining;
  logic stop_closing;
  logic notice_allowed;

  assign notice_draining = (model_out_valid && model_out_notice) || notice_in_flight;
  assign notice_allowed = stop_request && stop_acknowledged && !stop_closing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stop_request <= 1'b0;
      stop_closing <= 1'b0;
    end else if (stop_request && !head_waiting) begin
      if ((stop_closing || !head_notice) && !notice_draining) begin
        stop_request <= 1'b0;
        stop_closing <= 1'b0;
      end else if (!head_notice) begin
        stop_closing <= 1'b1;
      end
    end else if (head_notice && !stop_acknowledged) begin
      stop_request <= 1'b1;
    end
  end

  // delivery of a fill: payload read, then bank 0, then bank 1
  localparam logic [2:0] ENTRY_START = 3'd0;
  localparam logic [2:0] ENTRY_TAG = 3'd1;
  localparam logic [2:0] ENTRY_READ0 = 3'd2;
  localparam logic [2:0] ENTRY_WAIT0 = 3'd3;
  localparam logic [2:0] ENTRY_SEND0 = 3'd4;
  localparam logic [2:0] ENTRY_READ1 = 3'd5;
  localparam logic [2:0] ENTRY_WAIT1 = 3'd6;
  localparam logic [2:0] ENTRY_SEND1 = 3'd7;

  logic head_entry;

  assign head_entry = head_present && (head_kind == ITEM_DATA_ENTRY);
  assign deliver_select = ENTRY_BITS'(head_item[ITEM_TAG_LSB +: 6]);
  assign deliver_select_valid = head_entry && (entry_phase == ENTRY_START);
  assign buffer_read_row = deliver_select;
  assign buffer_read_request = {head_entry && (entry_phase == ENTRY_READ1),
                                head_entry && (entry_phase == ENTRY_READ0)};

  ra_clock_gate entry_gate (
    .clk         (clk),
    .enable      (|buffer_read_valid),
    .test_enable (scan_en),
    .gated_clk   (entry_beat_clk)
  );

  always_ff @(posedge entry_beat_clk) begin
    entry_beat <= buffer_read_valid[1] ? buffer_data_1 : buffer_data_0;
  end

  always_ff @(posedge clk) begin
    if (entry_phase == ENTRY_TAG) begin
      entry_tag <= deliver_tag;
    end
  end

  // message words
  always_comb begin
    word_valid = 1'b0;
    word_last = 1'b0;
    word_data = '0;
    word_data[3:0] = MODEL_ACK;
    word_data[EMU_TAG_LSB +: 8] = head_item[ITEM_TAG_LSB +: 8];
    word_data[EMU_STATE_LSB +: 3] = head_item[ITEM_STATE_LSB +: 3];
    word_data[EMU_STATUS_LSB +: 2] = head_item[ITEM_STATUS_LSB +: 2];
    word_data[EMU_ADDRESS_LSB +: 38] = head_item[ITEM_ADDRESS_LSB +: 38];
    if (head_present) begin
      case (head_kind)
        ITEM_DATA_LINE: begin
          word_valid = line_ready;
          word_last = (word_index == 3'd4);
          if (word_index == 3'd0) begin
            word_data[3:0] = MODEL_DATA;
          end else begin
            word_data = line[128*word_part +: 128];
          end
        end
        ITEM_DATA_ENTRY: begin
          word_valid = (entry_phase == ENTRY_SEND0) || (entry_phase == ENTRY_SEND1);
          word_last = (word_index == 3'd4);
          if (word_index == 3'd0) begin
            word_data[3:0] = MODEL_DATA;
            word_data[EMU_TAG_LSB +: 8] = entry_tag;
          end else begin
            word_data = word_index[0] ? entry_beat[127:0] : entry_beat[255:128];
          end
        end
        ITEM_ACK: begin
          word_valid = 1'b1;
          word_last = 1'b1;
        end
        ITEM_NOTICE: begin
          word_valid = notice_allowed;
          word_last = 1'b1;
          word_data[3:0] = MODEL_NOTICE;
          word_data[EMU_TAG_LSB +: 8] = 8'd0;
        end
        ITEM_RESET_ALL: begin
          word_valid = notice_allowed;
          word_last = 1'b1;
          word_data[3:0] = MODEL_RESET_ALL;
        end
        default: begin
          word_valid = notice_allowed;
          word_last = 1'b1;
          word_data[3:0] = MODEL_PARITY;
        end
      endcase
    end
  end

  assign word_load = word_valid && out_free;
  assign pop = word_load && word_last;
  assign line_sent = pop && (head_kind == ITEM_DATA_LINE);
  assign deliver_done = pop && (head_kind == ITEM_DATA_ENTRY);

  always_ff @(posedge clk) begin
    if (!rst_n || emu_in_reset) begin
      word_index <= 3'd0;
      entry_phase <= ENTRY_START;
    end else begin
      if (word_load) begin
        word_index <= word_last ? 3'd0 : word_index + 3'd1;
      end
      if (head_entry) begin
        case (entry_phase)
          ENTRY_START: entry_phase <= ENTRY_TAG;
          ENTRY_TAG: entry_phase <= ENTRY_READ0;
          ENTRY_READ0: entry_phase <= buffer_read_grant[0] ? ENTRY_WAIT0 : ENTRY_READ0;
          ENTRY_WAIT0: entry_phase <= ENTRY_SEND0;
          ENTRY_SEND0: entry_phase <= (word_load && (word_index == 3'd2)) ? ENTRY_READ1 : ENTRY_SEND0;
          ENTRY_READ1: entry_phase <= buffer_read_grant[1] ? ENTRY_WAIT1 : ENTRY_READ1;
          ENTRY_WAIT1: entry_phase <= ENTRY_SEND1;
          default: entry_phase <= pop ? ENTRY_START : ENTRY_SEND1;
        endcase
      end
    end
  end

  // output word register toward the emulator-out FIFO
  always_ff @(posedge clk) begin
    if (!rst_n || emu_in_reset) begin
      model_out_valid <= 1'b0;
      model_out_last <= 1'b0;
      model_out_notice <= 1'b0;
    end else if (word_load) begin
      model_out_valid <= 1'b1;
      model_out_last <= word_last;
      model_out_notice <= head_notice;
    end else if (model_out_ready) begin
      model_out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (word_load) begin
      model_out_data <= word_data;
    end
  end

endmodule
