// Reset synchronizer

module ra_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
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
  //
  // Also gate the output with rst_n itself, so that reset holds from the first
  // instant even when the flip-flops power up high and no falling edge of rst_n
  // ever reaches their clear input.
  assign rst_sync_n = test_mode ? rst_n : (sync_q && rst_n);

endmodule
