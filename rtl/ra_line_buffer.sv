// Ruteng-RA line buffer

module ra_line_buffer #(
  parameter int ENTRY_BITS = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // snoop read of a buffered CopyBack: bank 0 at the next edge, bank 1 one edge later
  input  logic                  snoop_read_valid,
  input  logic [ENTRY_BITS-1:0] snoop_read_row,

  // fill beat from the receive register
  input  logic                  fill_valid,
  input  logic                  fill_last,
  input  logic [ENTRY_BITS-1:0] fill_row,
  input  logic [255:0]          fill_data,

  // victim line from the model port
  input  logic [1:0]            model_write_request,
  input  logic [ENTRY_BITS-1:0] model_write_row,
  input  logic [511:0]          model_line,
  output logic [1:0]            model_write_grant,

  // delivery reads for the model port
  input  logic [1:0]            model_read_request,
  input  logic [ENTRY_BITS-1:0] model_read_row,
  output logic [1:0]            model_read_grant,
  output logic [1:0]            model_read_valid,

  // CopyBack reads for the transmitter; bank 1 is read into a holding register first, so only bank 0 reports its grant
  input  logic [1:0]            tx_read_request,
  input  logic [ENTRY_BITS-1:0] tx_read_row,
  output logic                  tx_read_grant,
  output logic [1:0]            tx_read_valid,

  // read data, one cycle after the grant
  output logic [255:0]          bank_data_0,
  output logic [255:0]          bank_data_1
);

  // snoop read of bank 1 follows bank 0
  logic                  snoop_second;
  logic [ENTRY_BITS-1:0] snoop_second_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snoop_second <= 1'b0;
    end else begin
      snoop_second <= snoop_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (snoop_read_valid) begin
      snoop_second_row <= snoop_read_row;
    end
  end

  logic [255:0] read_data [2];

  assign bank_data_0 = read_data[0];
  assign bank_data_1 = read_data[1];

  for (genvar b = 0; b < 2; b++) begin : bank
    logic                  snoop_here;
    logic [ENTRY_BITS-1:0] snoop_row;
    logic                  fill_here;
    logic                  held_valid;
    logic [ENTRY_BITS-1:0] held_row;
    logic [255:0]          held_data;
    logic                  held_clk;
    logic                  write_held;
    logic                  write_fill;
    logic                  write_model;
    logic                  read_model;
    logic                  read_tx;
    logic                  fill_waits;
    logic                  enable;
    logic                  write_enable;
    logic [ENTRY_BITS-1:0] row;
    logic [255:0]          write_data;

    if (b == 0) begin : first
      assign snoop_here = snoop_read_valid;
      assign snoop_row = snoop_read_row;
    end else begin : second
      assign snoop_here = snoop_second;
      assign snoop_row = snoop_second_row;
    end

    // bank order: snoop read, held write, fill write, victim write, reads
    assign fill_here = fill_valid && (fill_last == 1'(b));
    assign write_held = !snoop_here && held_valid;
    assign write_fill = !snoop_here && !held_valid && fill_here;
    assign fill_waits = fill_here && !write_fill;
    assign write_model = !snoop_here && !held_valid && !fill_here && model_write_request[b];
    assign read_model = !snoop_here && !held_valid && !fill_here && !model_write_request[b] && model_read_request[b];
    assign read_tx = !snoop_here && !held_valid && !fill_here && !model_write_request[b] && !model_read_request[b]
                     && tx_read_request[b];

    assign model_write_grant[b] = write_model;
    assign model_read_grant[b] = read_model;
    if (b == 0) begin : tx_grant
      assign tx_read_grant = read_tx;
    end

    assign write_enable = write_held || write_fill || write_model;
    assign enable = snoop_here || write_enable || read_model || read_tx;

    always_comb begin
      row = tx_read_row;
      write_data = model_line[256*b +: 256];
      if (snoop_here) begin
        row = snoop_row;
      end else if (write_held) begin
        row = held_row;
        write_data = held_data;
      end else if (write_fill) begin
        row = fill_row;
        write_data = fill_data;
      end else if (write_model) begin
        row = model_write_row;
      end else if (read_model) begin
        row = model_read_row;
      end
    end

    ra_sram_64x256 sram (
      .clk          (clk),
      .enable       (enable),
      .write_enable (write_enable),
      .address      (6'(row)),
      .write_data   (write_data),
      .read_data    (read_data[b])
    );

    // holding register for a fill beat that lost its cycle
    ra_clock_gate held_gate (
      .clk         (clk),
      .enable      (fill_waits),
      .test_enable (scan_en),
      .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
      held_row <= fill_row;
      held_data <= fill_data;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held_valid <= 1'b0;
        model_read_valid[b] <= 1'b0;
        tx_read_valid[b] <= 1'b0;
      end else begin
        held_valid <= fill_waits || (held_valid && snoop_here);
        model_read_valid[b] <= read_model;
        tx_read_valid[b] <= read_tx;
      end
    end
  end

endmodule
