// Ruteng-RA top level

module ruteng_ra #(
  parameter int PENDING_ENTRIES = 32,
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

endmodule
