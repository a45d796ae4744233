// Ruteng-RA pending-transaction table

module ra_pending_table
  import ra_pkg::*;
#(
  parameter int PENDING_ENTRIES = 32,
  parameter int ENTRY_BITS = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  emu_in_reset,

  // allocation by the model port
  input  logic                  alloc_valid,
  input  logic                  alloc_orphan,
  input  logic [3:0]            alloc_opcode,
  input  logic [37:0]           alloc_address,
  input  logic [1:0]            alloc_way,
  input  logic [2:0]            alloc_state,
  input  logic [7:0]            alloc_tag,
  output logic [ENTRY_BITS-1:0] alloc_entry,
  output logic [ENTRY_BITS:0]   free_count,
  output logic [ENTRY_BITS:0]   used_count,
  output logic [ENTRY_BITS:0]   reads_outstanding,

  // CAM lookup, registered at E2
  input  logic                  stage1_valid,
  input  logic [37:0]           stage1_address,
  output logic                  match_valid,
  output logic [ENTRY_BITS-1:0] match_entry,
  output logic [3:0]            match_opcode,
  output logic [2:0]            match_state,
  output logic [1:0]            match_way,

  // entry lookup for the receive register
  input  logic [PENDING_ENTRIES-1:0] lookup_select,
  output logic [2:0]            lookup_state,
  output logic [3:0]            lookup_opcode,
  output logic [1:0]            lookup_way,
  output logic [7:0]            lookup_set,

  // completions from the receive register
  input  logic                  fill_valid,
  input  logic                  fill_last,
  input  logic [2:0]            fill_state,
  input  logic                  comp_valid,
  input  logic                  retry_valid,
  input  logic [ENTRY_BITS-1:0] completion_entry,
  input  logic                  grant_valid,

  // fill install and delivery
  output logic                  install_valid,
  output logic [7:0]            install_set,
  output logic [29:0]           install_tag,
  output logic [2:0]            install_state,
  output logic [1:0]            install_way,
  output logic                  delivery_valid,
  output logic [ENTRY_BITS-1:0] delivery_entry,

  // snoop conversion of an unsent CopyBack
  input  logic                  convert_valid,
  input  logic [ENTRY_BITS-1:0] convert_entry,

  // CopyBack beats in the line buffer
  input  logic                  buffered_valid,
  input  logic [ENTRY_BITS-1:0] buffered_entry,

  // delivery to the model
  input  logic                  deliver_select_valid,
  input  logic [ENTRY_BITS-1:0] deliver_select,
  output logic [7:0]            deliver_tag,
  input  logic                  deliver_done,

  // send queue head for the transmitter
  output logic                  send_valid,
  output logic [ENTRY_BITS-1:0] send_entry,
  output logic [3:0]            send_opcode,
  output logic [37:0]           send_address,
  output logic [2:0]            send_state,
  input  logic                  send_pop,

  // first beat taken into the transmit output register
  input  logic                  sent_valid,
  input  logic [ENTRY_BITS-1:0] sent_entry
);

  // entry control state in flip-flops
  logic [2:0]  entry_state [PENDING_ENTRIES];
  logic [3:0]  entry_opcode [PENDING_ENTRIES];
  logic [37:0] entry_address [PENDING_ENTRIES];
  logic [1:0]  entry_way [PENDING_ENTRIES];
  logic [2:0]  entry_granted [PENDING_ENTRIES];
  logic        entry_orphan [PENDING_ENTRIES];

  // free entry choice
  logic [ENTRY_BITS-1:0] free_index;

  always_comb begin
    free_index = '0;
    for (int e = PENDING_ENTRIES - 1; e >= 0; e--) begin
      if (entry_state[e] == ENTRY_FREE) begin
        free_index = ENTRY_BITS'(e);
      end
    end
  end

  assign alloc_entry = free_index;

  // occupancy for the model port and the status register
  logic [ENTRY_BITS:0] used_next;
  logic [ENTRY_BITS:0] free_next;

  always_comb begin
    used_next = '0;
    free_next = '0;
    for (int e = 0; e < PENDING_ENTRIES; e++) begin
      used_next = used_next + {{ENTRY_BITS{1'b0}}, (entry_state[e] != ENTRY_FREE)};
      free_next = free_next + {{ENTRY_BITS{1'b0}}, (entry_state[e] == ENTRY_FREE)};
    end
  end

  // reads that will still need a model queue item; an orphaned read releases its item at once
  logic [ENTRY_BITS:0] reads_next;

  always_comb begin
    reads_next = '0;
    for (int e = 0; e < PENDING_ENTRIES; e++) begin
      reads_next = reads_next + {{ENTRY_BITS{1'b0}}, (entry_state[e] != ENTRY_FREE) && (entry_state[e] != ENTRY_DELIVERING)
                                 && !entry_orphan[e]
                                 && ((entry_opcode[e] == OP_READ_SHARED) || (entry_opcode[e] == OP_READ_UNIQUE))};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used_count <= '0;
      free_count <= '0;
      reads_outstanding <= '0;
    end else begin
      used_count <= used_next;
      free_count <= free_next;
      reads_outstanding <= reads_next;
    end
  end

  // CAM compare of every live entry
  logic [PENDING_ENTRIES-1:0] cam_hit;

  always_comb begin
    for (int e = 0; e < PENDING_ENTRIES; e++) begin
      cam_hit[e] = (entry_state[e] != ENTRY_FREE) && (entry_address[e] == stage1_address);
    end
  end

  logic                  cam_any;
  logic [ENTRY_BITS-1:0] cam_index;
  logic [3:0]            cam_opcode;
  logic [2:0]            cam_state;
  logic [1:0]            cam_way;

  always_comb begin
    cam_any = |cam_hit;
    cam_index = '0;
    cam_opcode = '0;
    cam_state = '0;
    cam_way = '0;
    for (int e = 0; e < PENDING_ENTRIES; e++) begin
      if (cam_hit[e]) begin
        cam_index = cam_index | ENTRY_BITS'(e);
        cam_opcode = cam_opcode | entry_opcode[e];
        cam_state = cam_state | entry_state[e];
        cam_way = cam_way | entry_way[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_valid <= 1'b0;
    end else begin
      match_valid <= stage1_valid && cam_any;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      match_entry <= cam_index;
      match_opcode <= cam_opcode;
      match_state <= cam_state;
      match_way <= cam_way;
    end
  end

  // receive lookup by transaction identifier
  always_comb begin
    lookup_state = ENTRY_FREE;
    lookup_opcode = '0;
    lookup_way = '0;
    lookup_set = '0;
    for (int e = 0; e < PENDING_ENTRIES; e++) begin
      lookup_state = lookup_state | (entry_state[e] & {3{lookup_select[e]}});
      lookup_opcode = lookup_opcode | (entry_opcode[e] & {4{lookup_select[e]}});
      lookup_way = lookup_way | (entry_way[e] & {2{lookup_select[e]}});
      lookup_set = lookup_set | (entry_address[e][7:0] & {8{lookup_select[e]}});
    end
  end

  // fill install from the last beat
  logic [37:0] completion_address;
  logic [1:0]  completion_way;
  logic        completion_orphan;

  always_comb begin
    completion_address = '0;
    completion_way = '0;
    completion_orphan = 1'b0;
    for (int e = 0; e < PENDING_ENTRIES; e++) begin
      completion_address = completion_address | (entry_address[e] & {38{lookup_select[e]}});
      completion_way = completion_way | (entry_way[e] & {2{lookup_select[e]}});
      completion_orphan = completion_orphan | (entry_orphan[e] && lookup_select[e]);
    end
  end

  // Register the line address at the first beat, so that the install enters
  // the tag write queue from flip-flops and not through the entry mux.
  logic [37:0] filling_address;
  logic [1:0]  filling_way;

  always_ff @(posedge clk) begin
    if (fill_valid && !fill_last) begin
      filling_address <= completion_address;
      filling_way <= completion_way;
    end
  end

  assign install_valid = fill_valid && fill_last;
  assign install_set = filling_address[7:0];
  assign install_tag = filling_address[37:8];
  assign install_state = fill_state;
  assign install_way = filling_way;
  assign delivery_valid = fill_valid && fill_last && !completion_orphan && !emu_in_reset;
  assign delivery_entry = completion_entry;

  // payload macro: model tag by entry
  logic [63:0] payload_wdata;
  logic [63:0] payload_rdata;

  assign payload_wdata = {56'd0, alloc_tag};
  assign deliver_tag = payload_rdata[7:0];

  ra_regfile_64x64 payload (
    .write_clk     (clk),
    .write_enable  (alloc_valid),
    .write_address (6'(alloc_entry)),
    .write_data    (payload_wdata),
    .write_mask    ({64{1'b1}}),
    .read_clk      (clk),
    .read_enable   (deliver_select_valid),
    .read_address  (6'(deliver_select)),
    .read_data     (payload_rdata)
  );

  // send queue in order of arrival in Ready
  localparam int QUEUE_BITS = ENTRY_BITS;

  logic [ENTRY_BITS-1:0] send_slot [PENDING_ENTRIES];
  logic [QUEUE_BITS-1:0] send_head;
  logic [QUEUE_BITS-1:0] send_tail;
  logic [QUEUE_BITS:0]   send_count;

  logic [ENTRY_BITS-1:0] refused_slot [PENDING_ENTRIES];
  logic [QUEUE_BITS-1:0] refused_head;
  logic [QUEUE_BITS-1:0] refused_tail;
  logic [QUEUE_BITS:0]   refused_count;
  logic [QUEUE_BITS:0]   grant_count;

  logic                  push_valid;
  logic [ENTRY_BITS-1:0] push_entry;
  logic                  replay;
  logic                  alloc_ready;

  assign alloc_ready = alloc_valid && (alloc_opcode != OP_COPY_BACK);
  assign replay = (refused_count != '0) && ((grant_count != '0) || grant_valid) && !alloc_ready && !buffered_valid;
  assign push_valid = alloc_ready || buffered_valid || replay;

  always_comb begin
    push_entry = refused_slot[refused_head];
    if (alloc_ready) begin
      push_entry = alloc_entry;
    end else if (buffered_valid) begin
      push_entry = buffered_entry;
    end
  end

  function automatic logic [QUEUE_BITS-1:0] advance(input logic [QUEUE_BITS-1:0] pointer);
    if (pointer == QUEUE_BITS'(PENDING_ENTRIES - 1)) begin
      advance = '0;
    end else begin
      advance = pointer + 1'b1;
    end
  endfunction

  // Register the push one cycle before the slot write, so that the model
  // port's decision ends at a flip-flop; entries join in the same order.
  logic                  staged_push;
  logic [ENTRY_BITS-1:0] staged_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_push <= 1'b0;
    end else begin
      staged_push <= push_valid;
    end
  end

  always_ff @(posedge clk) begin
    staged_entry <= push_entry;
  end

  logic [QUEUE_BITS-1:0] head_next;

  assign head_next = send_pop ? advance(send_head) : send_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_head <= '0;
      send_tail <= '0;
      send_count <= '0;
    end else begin
      if (staged_push) begin
        send_tail <= advance(send_tail);
      end
      send_head <= head_next;
      send_count <= send_count + {{QUEUE_BITS{1'b0}}, staged_push} - {{QUEUE_BITS{1'b0}}, send_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (staged_push) begin
      send_slot[send_tail] <= staged_entry;
    end
  end

  // keep the head entry in a register, with one select bit per entry for the field mux
  logic [ENTRY_BITS-1:0]      head_entry;
  logic [ENTRY_BITS-1:0]      head_entry_next;
  logic [PENDING_ENTRIES-1:0] head_select;

  assign head_entry_next = (staged_push && (send_tail == head_next)) ? staged_entry : send_slot[head_next];

  always_ff @(posedge clk) begin
    head_entry <= head_entry_next;
    for (int e = 0; e < PENDING_ENTRIES; e++) begin
      head_select[e] <= (head_entry_next == ENTRY_BITS'(e));
    end
  end

  assign send_valid = (send_count != '0);
  assign send_entry = head_entry;

  always_comb begin
    send_opcode = '0;
    send_address = '0;
    send_state = '0;
    for (int e = 0; e < PENDING_ENTRIES; e++) begin
      send_opcode = send_opcode | (entry_opcode[e] & {4{head_select[e]}});
      send_address = send_address | (entry_address[e] & {38{head_select[e]}});
      send_state = send_state | (entry_granted[e] & {3{head_select[e]}});
    end
  end

  // refusal queue and grant counter
  logic grant_keep;

  assign grant_keep = grant_valid && !replay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refused_head <= '0;
      refused_tail <= '0;
      refused_count <= '0;
      grant_count <= '0;
    end else begin
      if (retry_valid) begin
        refused_tail <= advance(refused_tail);
      end
      if (replay) begin
        refused_head <= advance(refused_head);
      end
      refused_count <= refused_count + {{QUEUE_BITS{1'b0}}, retry_valid} - {{QUEUE_BITS{1'b0}}, replay};
      if (grant_keep) begin
        grant_count <= grant_count + 1'b1;
      end else if (replay && !grant_valid) begin
        grant_count <= grant_count - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (retry_valid) begin
      refused_slot[refused_tail] <= completion_entry;
    end
  end

  // entry state updates
  always_ff @(posedge clk) begin
    for (int e = 0; e < PENDING_ENTRIES; e++) begin
      if (!rst_n) begin
        entry_state[e] <= ENTRY_FREE;
        entry_orphan[e] <= 1'b0;
      end else begin
        if (alloc_valid && (alloc_entry == ENTRY_BITS'(e))) begin
          entry_state[e] <= (alloc_opcode == OP_COPY_BACK) ? ENTRY_BUFFERING : ENTRY_READY;
          entry_orphan[e] <= emu_in_reset || alloc_orphan;
        end
        if (buffered_valid && (buffered_entry == ENTRY_BITS'(e))) begin
          entry_state[e] <= ENTRY_READY;
        end
        if (replay && (refused_slot[refused_head] == ENTRY_BITS'(e))) begin
          entry_state[e] <= ENTRY_READY;
        end
        if (sent_valid && (sent_entry == ENTRY_BITS'(e))) begin
          entry_state[e] <= ENTRY_SENT;
        end
        if (lookup_select[e]) begin
          if (fill_valid) begin
            if (!fill_last) begin
              entry_state[e] <= ENTRY_FILLING;
            end else if (completion_orphan || emu_in_reset) begin
              entry_state[e] <= ENTRY_FREE;
            end else begin
              entry_state[e] <= ENTRY_DELIVERING;
            end
          end
          if (comp_valid) begin
            entry_state[e] <= ENTRY_FREE;
          end
          if (retry_valid) begin
            entry_state[e] <= ENTRY_REFUSED;
          end
        end
        if (deliver_done && (deliver_select == ENTRY_BITS'(e))) begin
          entry_state[e] <= ENTRY_FREE;
        end

        // emulator reset: drop deliveries, orphan outstanding reads
        if (emu_in_reset && ((entry_opcode[e] == OP_READ_SHARED) || (entry_opcode[e] == OP_READ_UNIQUE))) begin
          if (entry_state[e] == ENTRY_DELIVERING) begin
            entry_state[e] <= ENTRY_FREE;
          end
          if (entry_state[e] != ENTRY_FREE) begin
            entry_orphan[e] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < PENDING_ENTRIES; e++) begin
      if (alloc_valid && (alloc_entry == ENTRY_BITS'(e))) begin
        entry_opcode[e] <= alloc_opcode;
        entry_address[e] <= alloc_address;
        entry_way[e] <= alloc_way;
        entry_granted[e] <= alloc_state;
      end
      if (convert_valid && (convert_entry == ENTRY_BITS'(e)) && (entry_opcode[e] == OP_COPY_BACK)
          && ((entry_state[e] != ENTRY_SENT) || (retry_valid && lookup_select[e]))
          && !(sent_valid && (sent_entry == ENTRY_BITS'(e)))) begin
        entry_opcode[e] <= OP_EVICT;
      end
      if (fill_valid && fill_last && lookup_select[e]) begin
        entry_granted[e] <= fill_state;
      end
    end
  end

endmodule
