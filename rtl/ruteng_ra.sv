// Ruteng-RA top level

module ruteng_ra #(
  parameter int PENDING_ENTRIES = 24,
  parameter int SCAN_CHAINS = 8
) (
  // clocks and resets
  input  logic                   clk_core,
  input  logic                   rst_core_n,
  input  logic                   clk_emu,
  input  logic                   rst_emu_n,
  input  logic                   clk_cfg,
  input  logic                   rst_cfg_n,

  // link receive
  input  logic                   lnk_rx_valid,
  output logic                   lnk_rx_ready,
  input  logic [1:0]             lnk_rx_class,
  input  logic [63:0]            lnk_rx_hdr,
  input  logic [255:0]           lnk_rx_data,
  input  logic                   lnk_rx_last,
  output logic [2:0]             lnk_rx_credit,

  // link transmit
  output logic                   lnk_tx_valid,
  input  logic                   lnk_tx_ready,
  output logic [1:0]             lnk_tx_class,
  output logic [63:0]            lnk_tx_hdr,
  output logic [255:0]           lnk_tx_data,
  output logic                   lnk_tx_last,
  input  logic [2:0]             lnk_tx_credit,

  // emulator in
  input  logic                   emu_in_valid,
  output logic                   emu_in_ready,
  input  logic [127:0]           emu_in_data,
  input  logic                   emu_in_last,

  // emulator out
  output logic                   emu_out_valid,
  input  logic                   emu_out_ready,
  output logic [127:0]           emu_out_data,
  output logic                   emu_out_last,

  // stop handshake
  output logic                   stop_req,
  input  logic                   stop_ack,

  // configuration port
  input  logic                   cfg_req,
  input  logic                   cfg_we,
  input  logic [9:0]             cfg_addr,
  input  logic [31:0]            cfg_wdata,
  output logic                   cfg_ack,
  output logic [31:0]            cfg_rdata,

  // test
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int ENTRY_BITS = $clog2(PENDING_ENTRIES);

  // reset synchronizers
  logic rst_core_sync_n;
  logic rst_emu_sync_n;
  logic rst_cfg_sync_n;
  logic rst_core_gate_n;
  logic rst_emu_gate_n;
  logic rst_cfg_gate_n;

  ra_reset_sync core_reset (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_core_sync_n),
    .rst_gate_n (rst_core_gate_n)
  );

  ra_reset_sync emu_reset (
    .clk        (clk_emu),
    .rst_n      (rst_emu_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_emu_sync_n),
    .rst_gate_n (rst_emu_gate_n)
  );

  ra_reset_sync cfg_reset (
    .clk        (clk_cfg),
    .rst_n      (rst_cfg_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_cfg_sync_n),
    .rst_gate_n (rst_cfg_gate_n)
  );

  // handshake outputs before the raw-reset gate
  logic        lnk_rx_ready_unit;
  logic [2:0]  lnk_rx_credit_unit;
  logic        lnk_tx_valid_unit;
  logic        emu_in_ready_unit;
  logic        emu_out_valid_unit;
  logic        stop_req_unit;
  logic        cfg_ack_unit;

  // scan chains are stitched by the flow
  assign scan_out = '0;

  // unit connections
  logic                  sweep_done;
  logic                  queue_full_next;
  logic                  model_claim;
  logic                  request_claim;
  logic                  parity_enable;

  logic [PENDING_ENTRIES-1:0] lookup_select;
  logic [2:0]            lookup_state;
  logic [3:0]            lookup_opcode;
  logic [1:0]            lookup_way;
  logic [7:0]            lookup_set;

  logic                  snoop_valid;
  logic [3:0]            snoop_opcode;
  logic [5:0]            snoop_txn;
  logic [37:0]           snoop_address;

  logic                  fill_valid;
  logic                  fill_last;
  logic [2:0]            fill_state;
  logic [1:0]            fill_way;
  logic [7:0]            fill_set;
  logic [255:0]          fill_data;
  logic                  comp_valid;
  logic                  retry_valid;
  logic                  grant_valid;
  logic [ENTRY_BITS-1:0] completion_entry;

  logic                  response_left;
  logic                  credit_reserve_request;
  logic                  credit_reserve_grant;
  logic                  protocol_error;

  logic                  model_request;
  logic [37:0]           model_address;
  logic                  model_grant;

  logic                  snoop_update_valid;
  logic [7:0]            snoop_update_set;
  logic [29:0]           snoop_update_tag;
  logic [2:0]            snoop_update_state;
  logic [3:0]            snoop_update_ways;
  logic [3:0]            snoop_update_invalidate;
  logic                  model_update_valid;
  logic [7:0]            model_update_set;
  logic [29:0]           model_update_tag;
  logic [2:0]            model_update_state;
  logic [3:0]            model_update_ways;
  logic [3:0]            model_update_invalidate;

  logic                  install_valid;
  logic [7:0]            install_set;
  logic [29:0]           install_tag;
  logic [2:0]            install_state;
  logic [1:0]            install_way;
  logic                  victim_taken;

  logic                  stage1_valid;
  logic                  stage1_snoop;
  logic [37:0]           stage1_address;

  logic                  result_valid;
  logic                  result_snoop;
  logic [37:0]           result_address;
  logic [3:0]            result_hit;
  logic [2:0]            result_state;
  logic [3:0]            result_parity;
  logic                  result_free_valid;
  logic [1:0]            result_free_way;
  logic                  result_victim_valid;
  logic [1:0]            result_victim_way;
  logic [2:0]            result_victim_state;
  logic [29:0]           result_victim_tag;
  logic                  result_replay;

  logic                  match_valid;
  logic [ENTRY_BITS-1:0] match_entry;
  logic [3:0]            match_opcode;
  logic [2:0]            match_state;
  logic [1:0]            match_way;

  logic                  snoop_read_valid;
  logic                  snoop_read_from_buffer;
  logic [1:0]            snoop_read_way;
  logic [7:0]            snoop_read_set;
  logic                  snoop_buffer_read_valid;
  logic [ENTRY_BITS-1:0] snoop_buffer_read_row;
  logic                  convert_valid;
  logic [ENTRY_BITS-1:0] convert_entry;

  logic                  response_valid;
  logic [63:0]           response_header;
  logic                  response_data;
  logic                  notice_valid;
  logic [37:0]           notice_address;
  logic [2:0]            notice_state;
  logic                  notice_release;
  logic                  snoop_parity_valid;
  logic [9:0]            snoop_parity_location;

  logic                  alloc_valid;
  logic                  alloc_orphan;
  logic [3:0]            alloc_opcode;
  logic [37:0]           alloc_address;
  logic [1:0]            alloc_way;
  logic [2:0]            alloc_state;
  logic [7:0]            alloc_tag;
  logic [ENTRY_BITS-1:0] alloc_entry;
  logic [ENTRY_BITS:0]   free_count;
  logic [ENTRY_BITS:0]   used_count;
  logic [ENTRY_BITS:0]   reads_outstanding;
  logic                  delivery_valid;
  logic [ENTRY_BITS-1:0] delivery_entry;
  logic                  buffered_valid;
  logic [ENTRY_BITS-1:0] buffered_entry;
  logic                  deliver_select_valid;
  logic [ENTRY_BITS-1:0] deliver_select;
  logic [7:0]            deliver_tag;
  logic                  deliver_done;

  logic                  send_valid;
  logic [ENTRY_BITS-1:0] send_entry;
  logic [3:0]            send_opcode;
  logic [37:0]           send_address;
  logic [2:0]            send_state;
  logic                  send_pop;
  logic                  sent_valid;
  logic [ENTRY_BITS-1:0] sent_entry;

  logic [255:0]          station_data;
  logic                  model_read_valid;
  logic [1:0]            model_read_way;
  logic [7:0]            model_read_set;
  logic                  model_write_valid;
  logic [1:0]            model_write_way;
  logic [7:0]            model_write_set;
  logic [511:0]          model_line;

  logic [1:0]            model_buffer_write_request;
  logic [ENTRY_BITS-1:0] model_buffer_write_row;
  logic [1:0]            model_buffer_write_grant;
  logic [1:0]            model_buffer_read_request;
  logic [ENTRY_BITS-1:0] model_buffer_read_row;
  logic [1:0]            model_buffer_read_grant;
  logic [1:0]            model_buffer_read_valid;
  logic [1:0]            tx_buffer_read_request;
  logic [ENTRY_BITS-1:0] tx_buffer_read_row;
  logic                  tx_buffer_read_grant;
  logic [1:0]            tx_buffer_read_valid;
  logic [255:0]          buffer_data_0;
  logic [255:0]          buffer_data_1;

  logic                  model_in_valid;
  logic                  model_in_ready;
  logic [127:0]          model_in_data;
  logic                  model_in_last;
  logic                  model_out_valid;
  logic                  model_out_ready;
  logic [127:0]          model_out_data;
  logic                  model_out_last;
  logic                  model_out_notice;
  logic                  notice_in_flight;
  logic                  stop_request;
  logic                  stop_acknowledged;
  logic                  emu_in_reset;
  logic                  reset_all_owed;
  logic                  requests_held;

  logic                  parity_event;
  logic [9:0]            parity_location;
  logic                  notice_dropped;

  // link receive
  ra_link_rx #(
    .PENDING_ENTRIES (PENDING_ENTRIES),
    .ENTRY_BITS      (ENTRY_BITS)
  ) link_rx (
    .clk                    (clk_core),
    .rst_n                  (rst_core_sync_n),
    .lnk_rx_valid           (lnk_rx_valid),
    .lnk_rx_ready           (lnk_rx_ready_unit),
    .lnk_rx_class           (lnk_rx_class),
    .lnk_rx_hdr             (lnk_rx_hdr),
    .lnk_rx_data            (lnk_rx_data),
    .lnk_rx_last            (lnk_rx_last),
    .lnk_rx_credit          (lnk_rx_credit_unit),
    .sweep_done             (sweep_done),
    .queue_full_next        (queue_full_next),
    .model_claim            (model_claim),
    .request_claim          (request_claim),
    .lookup_select          (lookup_select),
    .lookup_state           (lookup_state),
    .lookup_opcode          (lookup_opcode),
    .lookup_way             (lookup_way),
    .lookup_set             (lookup_set),
    .snoop_valid            (snoop_valid),
    .snoop_opcode           (snoop_opcode),
    .snoop_txn              (snoop_txn),
    .snoop_address          (snoop_address),
    .fill_valid             (fill_valid),
    .fill_last              (fill_last),
    .fill_state             (fill_state),
    .fill_way               (fill_way),
    .fill_set               (fill_set),
    .fill_data              (fill_data),
    .comp_valid             (comp_valid),
    .retry_valid            (retry_valid),
    .grant_valid            (grant_valid),
    .completion_entry       (completion_entry),
    .response_left          (response_left),
    .credit_reserve_request (credit_reserve_request),
    .credit_reserve_grant   (credit_reserve_grant),
    .protocol_error         (protocol_error)
  );

  // link transmit
  ra_link_tx #(
    .ENTRY_BITS (ENTRY_BITS)
  ) link_tx (
    .clk                 (clk_core),
    .rst_n               (rst_core_sync_n),
    .scan_en             (scan_en),
    .lnk_tx_valid        (lnk_tx_valid_unit),
    .lnk_tx_ready        (lnk_tx_ready),
    .lnk_tx_class        (lnk_tx_class),
    .lnk_tx_hdr          (lnk_tx_hdr),
    .lnk_tx_data         (lnk_tx_data),
    .lnk_tx_last         (lnk_tx_last),
    .lnk_tx_credit       (lnk_tx_credit),
    .snoop_taken         (snoop_valid),
    .request_claim       (request_claim),
    .response_valid      (response_valid),
    .response_header     (response_header),
    .response_data       (response_data),
    .station_data        (station_data),
    .response_left       (response_left),
    .send_valid          (send_valid),
    .send_entry          (send_entry),
    .send_opcode         (send_opcode),
    .send_address        (send_address),
    .send_state          (send_state),
    .send_pop            (send_pop),
    .sent_valid          (sent_valid),
    .sent_entry          (sent_entry),
    .convert_valid       (convert_valid),
    .convert_entry       (convert_entry),
    .buffer_read_request (tx_buffer_read_request),
    .buffer_read_row     (tx_buffer_read_row),
    .buffer_read_grant   (tx_buffer_read_grant),
    .buffer_read_valid   (tx_buffer_read_valid),
    .buffer_data_0       (buffer_data_0),
    .buffer_data_1       (buffer_data_1)
  );

  // directory; snoop and model updates never fall on the same edge
  ra_directory directory (
    .clk                 (clk_core),
    .rst_n               (rst_core_sync_n),
    .parity_enable       (parity_enable),
    .sweep_done          (sweep_done),
    .snoop_valid         (snoop_valid),
    .snoop_address       (snoop_address),
    .model_request       (model_request),
    .model_address       (model_address),
    .model_grant         (model_grant),
    .update_valid        (snoop_update_valid || model_update_valid),
    .update_set          (snoop_update_valid ? snoop_update_set : model_update_set),
    .update_tag          (snoop_update_valid ? snoop_update_tag : model_update_tag),
    .update_state        (snoop_update_valid ? snoop_update_state : model_update_state),
    .update_ways         (snoop_update_valid ? snoop_update_ways : model_update_ways),
    .update_invalidate   (snoop_update_valid ? snoop_update_invalidate : model_update_invalidate),
    .install_valid       (install_valid),
    .install_set         (install_set),
    .install_tag         (install_tag),
    .install_state       (install_state),
    .install_way         (install_way),
    .queue_full_next     (queue_full_next),
    .victim_taken        (victim_taken),
    .stage1_valid        (stage1_valid),
    .stage1_snoop        (stage1_snoop),
    .stage1_address      (stage1_address),
    .result_valid        (result_valid),
    .result_snoop        (result_snoop),
    .result_address      (result_address),
    .result_hit          (result_hit),
    .result_state        (result_state),
    .result_parity       (result_parity),
    .result_free_valid   (result_free_valid),
    .result_free_way     (result_free_way),
    .result_victim_valid (result_victim_valid),
    .result_victim_way   (result_victim_way),
    .result_victim_state (result_victim_state),
    .result_victim_tag   (result_victim_tag),
    .result_replay       (result_replay)
  );

  // pending table
  ra_pending_table #(
    .PENDING_ENTRIES (PENDING_ENTRIES),
    .ENTRY_BITS      (ENTRY_BITS)
  ) pending_table (
    .clk                  (clk_core),
    .rst_n                (rst_core_sync_n),
    .emu_in_reset         (emu_in_reset),
    .alloc_valid          (alloc_valid),
    .alloc_orphan         (alloc_orphan),
    .alloc_opcode         (alloc_opcode),
    .alloc_address        (alloc_address),
    .alloc_way            (alloc_way),
    .alloc_state          (alloc_state),
    .alloc_tag            (alloc_tag),
    .alloc_entry          (alloc_entry),
    .free_count           (free_count),
    .used_count           (used_count),
    .reads_outstanding    (reads_outstanding),
    .stage1_valid         (stage1_valid),
    .stage1_address       (stage1_address),
    .match_valid          (match_valid),
    .match_entry          (match_entry),
    .match_opcode         (match_opcode),
    .match_state          (match_state),
    .match_way            (match_way),
    .lookup_select        (lookup_select),
    .lookup_state         (lookup_state),
    .lookup_opcode        (lookup_opcode),
    .lookup_way           (lookup_way),
    .lookup_set           (lookup_set),
    .fill_valid           (fill_valid),
    .fill_last            (fill_last),
    .fill_state           (fill_state),
    .comp_valid           (comp_valid),
    .retry_valid          (retry_valid),
    .completion_entry     (completion_entry),
    .grant_valid          (grant_valid),
    .install_valid        (install_valid),
    .install_set          (install_set),
    .install_tag          (install_tag),
    .install_state        (install_state),
    .install_way          (install_way),
    .delivery_valid       (delivery_valid),
    .delivery_entry       (delivery_entry),
    .convert_valid        (convert_valid),
    .convert_entry        (convert_entry),
    .buffered_valid       (buffered_valid),
    .buffered_entry       (buffered_entry),
    .deliver_select_valid (deliver_select_valid),
    .deliver_select       (deliver_select),
    .deliver_tag          (deliver_tag),
    .deliver_done         (deliver_done),
    .send_valid           (send_valid),
    .send_entry           (send_entry),
    .send_opcode          (send_opcode),
    .send_address         (send_address),
    .send_state           (send_state),
    .send_pop             (send_pop),
    .sent_valid           (sent_valid),
    .sent_entry           (sent_entry)
  );

  // snoop responder
  ra_snoop #(
    .ENTRY_BITS (ENTRY_BITS)
  ) snoop (
    .clk                    (clk_core),
    .rst_n                  (rst_core_sync_n),
    .snoop_valid            (snoop_valid),
    .snoop_opcode           (snoop_opcode),
    .snoop_txn              (snoop_txn),
    .result_valid           (result_valid),
    .result_snoop           (result_snoop),
    .result_address         (result_address),
    .result_hit             (result_hit),
    .result_state           (result_state),
    .result_parity          (result_parity),
    .match_valid            (match_valid),
    .match_entry            (match_entry),
    .match_opcode           (match_opcode),
    .match_state            (match_state),
    .match_way              (match_way),
    .update_valid           (snoop_update_valid),
    .update_set             (snoop_update_set),
    .update_tag             (snoop_update_tag),
    .update_state           (snoop_update_state),
    .update_ways            (snoop_update_ways),
    .update_invalidate      (snoop_update_invalidate),
    .array_read_valid       (snoop_read_valid),
    .array_read_from_buffer (snoop_read_from_buffer),
    .array_read_way         (snoop_read_way),
    .array_read_set         (snoop_read_set),
    .buffer_read_valid      (snoop_buffer_read_valid),
    .buffer_read_row        (snoop_buffer_read_row),
    .convert_valid          (convert_valid),
    .convert_entry          (convert_entry),
    .response_valid         (response_valid),
    .response_header        (response_header),
    .response_data          (response_data),
    .notice_valid           (notice_valid),
    .notice_address         (notice_address),
    .notice_state           (notice_state),
    .notice_release         (notice_release),
    .parity_valid           (snoop_parity_valid),
    .parity_location        (snoop_parity_location)
  );

  // data array
  ra_data_array data_array (
    .clk                    (clk_core),
    .rst_n                  (rst_core_sync_n),
    .scan_en                (scan_en),
    .snoop_read_valid       (snoop_read_valid),
    .snoop_read_from_buffer (snoop_read_from_buffer),
    .snoop_read_way         (snoop_read_way),
    .snoop_read_set         (snoop_read_set),
    .model_read_valid       (model_read_valid),
    .model_read_way         (model_read_way),
    .model_read_set         (model_read_set),
    .fill_valid             (fill_valid),
    .fill_last              (fill_last),
    .fill_way               (fill_way),
    .fill_set               (fill_set),
    .fill_data              (fill_data),
    .model_write_valid      (model_write_valid),
    .model_write_way        (model_write_way),
    .model_write_set        (model_write_set),
    .model_line             (model_line),
    .buffer_data_0          (buffer_data_0),
    .buffer_data_1          (buffer_data_1),
    .station_data           (station_data)
  );

  // line buffer
  ra_line_buffer #(
    .ENTRY_BITS (ENTRY_BITS)
  ) line_buffer (
    .clk                 (clk_core),
    .rst_n               (rst_core_sync_n),
    .scan_en             (scan_en),
    .snoop_read_valid    (snoop_buffer_read_valid),
    .snoop_read_row      (snoop_buffer_read_row),
    .fill_valid          (fill_valid),
    .fill_last           (fill_last),
    .fill_row            (completion_entry),
    .fill_data           (fill_data),
    .model_write_request (model_buffer_write_request),
    .model_write_row     (model_buffer_write_row),
    .model_line          (model_line),
    .model_write_grant   (model_buffer_write_grant),
    .model_read_request  (model_buffer_read_request),
    .model_read_row      (model_buffer_read_row),
    .model_read_grant    (model_buffer_read_grant),
    .model_read_valid    (model_buffer_read_valid),
    .tx_read_request     (tx_buffer_read_request),
    .tx_read_row         (tx_buffer_read_row),
    .tx_read_grant       (tx_buffer_read_grant),
    .tx_read_valid       (tx_buffer_read_valid),
    .bank_data_0         (buffer_data_0),
    .bank_data_1         (buffer_data_1)
  );

  // model port
  ra_model_port #(
    .ENTRY_BITS (ENTRY_BITS)
  ) model_port (
    .clk                    (clk_core),
    .rst_n                  (rst_core_sync_n),
    .scan_en                (scan_en),
    .model_in_valid         (model_in_valid),
    .model_in_ready         (model_in_ready),
    .model_in_data          (model_in_data),
    .model_in_last          (model_in_last),
    .model_out_valid        (model_out_valid),
    .model_out_ready        (model_out_ready),
    .model_out_data         (model_out_data),
    .model_out_last         (model_out_last),
    .model_out_notice       (model_out_notice),
    .notice_in_flight       (notice_in_flight),
    .stop_request           (stop_request),
    .stop_acknowledged      (stop_acknowledged),
    .emu_in_reset           (emu_in_reset),
    .reset_all_owed         (reset_all_owed),
    .requests_held          (requests_held),
    .sweep_done             (sweep_done),
    .snoop_e0               (snoop_valid),
    .snoop_e1               (stage1_snoop),
    .model_claim            (model_claim),
    .model_request          (model_request),
    .model_address          (model_address),
    .model_grant            (model_grant),
    .result_valid           (result_valid),
    .result_snoop           (result_snoop),
    .result_hit             (result_hit),
    .result_state           (result_state),
    .result_parity          (result_parity),
    .result_free_valid      (result_free_valid),
    .result_free_way        (result_free_way),
    .result_victim_valid    (result_victim_valid),
    .result_victim_way      (result_victim_way),
    .result_victim_state    (result_victim_state),
    .result_victim_tag      (result_victim_tag),
    .result_replay          (result_replay),
    .match_valid            (match_valid),
    .update_valid           (model_update_valid),
    .update_set             (model_update_set),
    .update_tag             (model_update_tag),
    .update_state           (model_update_state),
    .update_ways            (model_update_ways),
    .update_invalidate      (model_update_invalidate),
    .victim_taken           (victim_taken),
    .array_read_valid       (model_read_valid),
    .array_read_way         (model_read_way),
    .array_read_set         (model_read_set),
    .array_write_valid      (model_write_valid),
    .array_write_way        (model_write_way),
    .array_write_set        (model_write_set),
    .line                   (model_line),
    .station_data           (station_data),
    .alloc_valid            (alloc_valid),
    .alloc_orphan           (alloc_orphan),
    .alloc_opcode           (alloc_opcode),
    .alloc_address          (alloc_address),
    .alloc_way              (alloc_way),
    .alloc_state            (alloc_state),
    .alloc_tag              (alloc_tag),
    .alloc_entry            (alloc_entry),
    .free_count             (free_count),
    .reads_outstanding      (reads_outstanding),
    .buffered_valid         (buffered_valid),
    .buffered_entry         (buffered_entry),
    .delivery_valid         (delivery_valid),
    .delivery_entry         (delivery_entry),
    .deliver_select_valid   (deliver_select_valid),
    .deliver_select         (deliver_select),
    .delivery_address       ({install_tag, install_set}),
    .delivery_state         (install_state),
    .deliver_tag            (deliver_tag),
    .deliver_done           (deliver_done),
    .buffer_write_request   (model_buffer_write_request),
    .buffer_write_row       (model_buffer_write_row),
    .buffer_write_grant     (model_buffer_write_grant),
    .buffer_read_request    (model_buffer_read_request),
    .buffer_read_row        (model_buffer_read_row),
    .buffer_read_grant      (model_buffer_read_grant),
    .buffer_read_valid      (model_buffer_read_valid),
    .buffer_data_0          (buffer_data_0),
    .buffer_data_1          (buffer_data_1),
    .notice_valid           (notice_valid),
    .notice_address         (notice_address),
    .notice_state           (notice_state),
    .notice_release         (notice_release),
    .snoop_parity_valid     (snoop_parity_valid),
    .snoop_parity_location  (snoop_parity_location),
    .credit_reserve_request (credit_reserve_request),
    .credit_reserve_grant   (credit_reserve_grant),
    .parity_event           (parity_event),
    .parity_location        (parity_location),
    .notice_dropped         (notice_dropped)
  );

  // emulator bridge
  ra_emu_bridge emu_bridge (
    .clk_emu           (clk_emu),
    .rst_emu_sync_n    (rst_emu_sync_n),
    .emu_in_valid      (emu_in_valid),
    .emu_in_ready      (emu_in_ready_unit),
    .emu_in_data       (emu_in_data),
    .emu_in_last       (emu_in_last),
    .emu_out_valid     (emu_out_valid_unit),
    .emu_out_ready     (emu_out_ready),
    .emu_out_data      (emu_out_data),
    .emu_out_last      (emu_out_last),
    .stop_req          (stop_req_unit),
    .stop_ack          (stop_ack),
    .clk_core          (clk_core),
    .rst_core_sync_n   (rst_core_sync_n),
    .model_in_valid    (model_in_valid),
    .model_in_ready    (model_in_ready),
    .model_in_data     (model_in_data),
    .model_in_last     (model_in_last),
    .model_out_valid   (model_out_valid),
    .model_out_ready   (model_out_ready),
    .model_out_data    (model_out_data),
    .model_out_last    (model_out_last),
    .model_out_notice  (model_out_notice),
    .notice_in_flight  (notice_in_flight),
    .stop_request      (stop_request),
    .stop_acknowledged (stop_acknowledged),
    .emu_in_reset      (emu_in_reset),
    .reset_all_owed    (reset_all_owed),
    .requests_held     (requests_held)
  );

  // configuration registers
  ra_config #(
    .CONTROL_WIDTH (1)
  ) \config  (
    .clk_cfg              (clk_cfg),
    .rst_cfg_sync_n       (rst_cfg_sync_n),
    .cfg_req              (cfg_req),
    .cfg_we               (cfg_we),
    .cfg_addr             (cfg_addr),
    .cfg_wdata            (cfg_wdata),
    .cfg_ack              (cfg_ack_unit),
    .cfg_rdata            (cfg_rdata),
    .clk_core             (clk_core),
    .rst_core_sync_n      (rst_core_sync_n),
    .control              (parity_enable),
    .sweep_done           (sweep_done),
    .pending_in_use       (used_count[5:0]),
    .parity_error         (parity_event),
    .parity_set           (parity_location[7:0]),
    .parity_way           (parity_location[9:8]),
    .snoop_event          (snoop_valid),
    .refusal_event        (retry_valid),
    .notice_dropped_event (notice_dropped),
    .protocol_error_event (protocol_error),
    .emu_in_reset         (emu_in_reset)
  );

  // gate handshake outputs with the raw resets
  assign lnk_rx_ready = lnk_rx_ready_unit && rst_core_gate_n;
  assign lnk_rx_credit = lnk_rx_credit_unit & {3{rst_core_gate_n}};
  assign lnk_tx_valid = lnk_tx_valid_unit && rst_core_gate_n;
  assign emu_in_ready = emu_in_ready_unit && rst_emu_gate_n;
  assign emu_out_valid = emu_out_valid_unit && rst_emu_gate_n;
  assign stop_req = stop_req_unit && rst_emu_gate_n;
  assign cfg_ack = cfg_ack_unit && rst_cfg_gate_n;

endmodule
