// Ruteng-RA shared definitions

package ra_pkg;

  // link message classes
  localparam logic [1:0] CLASS_REQ = 2'd0;
  localparam logic [1:0] CLASS_SNP = 2'd1;
  localparam logic [1:0] CLASS_RSP = 2'd2;

  // request opcodes
  localparam logic [3:0] OP_READ_SHARED = 4'd1;
  localparam logic [3:0] OP_READ_UNIQUE = 4'd2;
  localparam logic [3:0] OP_COPY_BACK = 4'd3;
  localparam logic [3:0] OP_EVICT = 4'd4;

  // snoop opcodes
  localparam logic [3:0] OP_SNP_SHARED = 4'd1;
  localparam logic [3:0] OP_SNP_UNIQUE = 4'd2;

  // response opcodes
  localparam logic [3:0] OP_COMP_DATA = 4'd1;
  localparam logic [3:0] OP_COMP = 4'd2;
  localparam logic [3:0] OP_RETRY = 4'd3;
  localparam logic [3:0] OP_CREDIT_GRANT = 4'd4;
  localparam logic [3:0] OP_SNP_RESP = 4'd8;
  localparam logic [3:0] OP_SNP_RESP_DATA = 4'd9;

  // link header fields
  localparam int HDR_OPCODE_LSB = 0;
  localparam int HDR_TXN_LSB = 4;
  localparam int HDR_ADDRESS_LSB = 10;
  localparam int HDR_STATE_LSB = 48;

  // line states and the reserved-way code
  localparam logic [2:0] STATE_I = 3'd0;
  localparam logic [2:0] STATE_UC = 3'd1;
  localparam logic [2:0] STATE_UD = 3'd2;
  localparam logic [2:0] STATE_SC = 3'd3;
  localparam logic [2:0] STATE_SD = 3'd4;
  localparam logic [2:0] STATE_RESERVED = 3'd5;

  // model request opcodes
  localparam logic [3:0] MODEL_READ = 4'd1;
  localparam logic [3:0] MODEL_READ_UNIQUE = 4'd2;
  localparam logic [3:0] MODEL_WRITE = 4'd3;
  localparam logic [3:0] MODEL_EVICT = 4'd4;

  // engine message opcodes
  localparam logic [3:0] MODEL_DATA = 4'd1;
  localparam logic [3:0] MODEL_ACK = 4'd2;
  localparam logic [3:0] MODEL_NOTICE = 4'd3;
  localparam logic [3:0] MODEL_RESET_ALL = 4'd4;
  localparam logic [3:0] MODEL_PARITY = 4'd5;

  // emulator header fields
  localparam int EMU_TAG_LSB = 4;
  localparam int EMU_STATE_LSB = 12;
  localparam int EMU_STATUS_LSB = 16;
  localparam int EMU_ADDRESS_LSB = 18;

  // pending entry states
  localparam logic [2:0] ENTRY_FREE = 3'd0;
  localparam logic [2:0] ENTRY_BUFFERING = 3'd1;
  localparam logic [2:0] ENTRY_READY = 3'd2;
  localparam logic [2:0] ENTRY_SENT = 3'd3;
  localparam logic [2:0] ENTRY_REFUSED = 3'd4;
  localparam logic [2:0] ENTRY_FILLING = 3'd5;
  localparam logic [2:0] ENTRY_DELIVERING = 3'd6;

  // model queue item kinds
  localparam logic [2:0] ITEM_DATA_LINE = 3'd0;
  localparam logic [2:0] ITEM_DATA_ENTRY = 3'd1;
  localparam logic [2:0] ITEM_ACK = 3'd2;
  localparam logic [2:0] ITEM_NOTICE = 3'd3;
  localparam logic [2:0] ITEM_RESET_ALL = 3'd4;
  localparam logic [2:0] ITEM_PARITY = 3'd5;

  // model queue item fields
  localparam int ITEM_WIDTH = 54;
  localparam int ITEM_ADDRESS_LSB = 0;
  localparam int ITEM_TAG_LSB = 38;
  localparam int ITEM_STATUS_LSB = 46;
  localparam int ITEM_STATE_LSB = 48;
  localparam int ITEM_KIND_LSB = 51;

  // tag macro word
  localparam int TAG_WORD_WIDTH = 34;

  // even parity over tag and state
  function automatic logic [33:0] tag_word(input logic [29:0] tag, input logic [2:0] state);
    tag_word = {^{state, tag}, state, tag};
  endfunction

endpackage
