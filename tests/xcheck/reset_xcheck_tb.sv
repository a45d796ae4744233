// Four-state reset check

`timescale 1ns/1ps

module reset_xcheck_tb;

  logic clk_core = 1'b0;
  logic clk_emu = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_emu_n = 1'b0;
  logic rst_cfg_n = 1'b0;

  logic         lnk_rx_ready;
  logic [2:0]   lnk_rx_credit;
  logic         lnk_tx_valid;
  logic [1:0]   lnk_tx_class;
  logic [63:0]  lnk_tx_hdr;
  logic [255:0] lnk_tx_data;
  logic         lnk_tx_last;
  logic         emu_in_ready;
  logic         emu_out_valid;
  logic [127:0] emu_out_data;
  logic         emu_out_last;
  logic         stop_req;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic [7:0]   scan_out;

  always #0.5555 clk_core = !clk_core;
  always #2.0 clk_emu = !clk_emu;
  always #5.0 clk_cfg = !clk_cfg;

  ruteng_ra dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_emu       (clk_emu),
    .rst_emu_n     (rst_emu_n),
    .clk_cfg       (clk_cfg),
    .rst_cfg_n     (rst_cfg_n),
    .lnk_rx_valid  (1'b0),
    .lnk_rx_ready  (lnk_rx_ready),
    .lnk_rx_class  (2'd0),
    .lnk_rx_hdr    (64'd0),
    .lnk_rx_data   (256'd0),
    .lnk_rx_last   (1'b0),
    .lnk_rx_credit (lnk_rx_credit),
    .lnk_tx_valid  (lnk_tx_valid),
    .lnk_tx_ready  (1'b1),
    .lnk_tx_class  (lnk_tx_class),
    .lnk_tx_hdr    (lnk_tx_hdr),
    .lnk_tx_data   (lnk_tx_data),
    .lnk_tx_last   (lnk_tx_last),
    .lnk_tx_credit (3'd0),
    .emu_in_valid  (1'b0),
    .emu_in_ready  (emu_in_ready),
    .emu_in_data   (128'd0),
    .emu_in_last   (1'b0),
    .emu_out_valid (emu_out_valid),
    .emu_out_ready (1'b1),
    .emu_out_data  (emu_out_data),
    .emu_out_last  (emu_out_last),
    .stop_req      (stop_req),
    .stop_ack      (1'b0),
    .cfg_req       (1'b0),
    .cfg_we        (1'b0),
    .cfg_addr      (10'd0),
    .cfg_wdata     (32'd0),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  wire [10:0] control = {lnk_rx_ready, lnk_rx_credit, lnk_tx_valid, emu_in_ready,
                         emu_out_valid, stop_req, cfg_ack, lnk_tx_last, emu_out_last};

  integer unknown_cycles = 0;
  integer checked_cycles = 0;

  // Hold every reset for a few cycles of the slowest clock, then release
  initial begin
    $display("reset_xcheck: resets asserted");
    #40;
    rst_core_n = 1'b1;
    rst_emu_n = 1'b1;
    rst_cfg_n = 1'b1;
    $display("reset_xcheck: resets released at %0t", $time);
    #3000;
    wait (checked_cycles > 0);
    $display("reset_xcheck: %0d core cycles checked, %0d with an unknown control output",
             checked_cycles, unknown_cycles);
    if (unknown_cycles == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

  // Check the control outputs once the synchronizers have released
  always @(negedge clk_core) begin
    if ($time > 60) begin
      checked_cycles = checked_cycles + 1;
      if ((^control) === 1'bx) begin
        unknown_cycles = unknown_cycles + 1;
        if (unknown_cycles <= 5) begin
          $display("reset_xcheck: unknown control output at %0t: %b", $time, control);
        end
      end
    end
  end

endmodule
