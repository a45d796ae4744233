// Tag SRAM wrapper

module ra_sram_256x34 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [33:0] write_data,
  output logic [33:0] read_data
);

  // Take read data in the cycle after an enabled read only, because the macro
  // model drives an unknown value after every edge with enable low.
  fakeram7_256x34 macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
