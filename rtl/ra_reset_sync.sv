// Reset synchronizer

module ra_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n,
  output logic rst_gate_n
);

  logic meta_q;
  logic sync_q;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      sync_q <= meta_q;
    end
  end

  // Hand the reset to the tester in test mode
  assign rst_sync_n = test_mode ? rst_n : sync_q;

  // Gate handshake outputs with the raw reset too
  //
  // This holds them low from the first instant even when the flip-flops power up
  // high before a clock edge has cleared them. The raw reset reaches only these
  // gates, so it never becomes a timed path into the synchronous reset tree.
  assign rst_gate_n = test_mode ? rst_n : (sync_q && rst_n);

endmodule
