// Ruteng-RA line data array

module ra_data_array (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // snoop read, beat-0 macros latch at the next edge
  input  logic         snoop_read_valid,
  input  logic         snoop_read_from_buffer,
  input  logic [1:0]   snoop_read_way,
  input  logic [7:0]   snoop_read_set,

  // model read
  input  logic         model_read_valid,
  input  logic [1:0]   model_read_way,
  input  logic [7:0]   model_read_set,

  // fill beat from the receive register
  input  logic         fill_valid,
  input  logic         fill_last,
  input  logic [1:0]   fill_way,
  input  logic [7:0]   fill_set,
  input  logic [255:0] fill_data,

  // model write, beat 0 at the next edge and beat 1 one edge later
  input  logic         model_write_valid,
  input  logic [1:0]   model_write_way,
  input  logic [7:0]   model_write_set,
  input  logic [511:0] model_line,

  // line-buffer beats for a snoop on a buffered CopyBack
  input  logic [255:0] buffer_data_0,
  input  logic [255:0] buffer_data_1,

  // read-bus station
  output logic [255:0] station_data
);

  // beat-0 read request
  logic       read_valid;
  logic       read_from_buffer;
  logic [1:0] read_way;
  logic [7:0] read_set;

  assign read_valid = snoop_read_valid || model_read_valid;
  assign read_from_buffer = snoop_read_valid && snoop_read_from_buffer;
  assign read_way = snoop_read_valid ? snoop_read_way : model_read_way;
  assign read_set = snoop_read_valid ? snoop_read_set : model_read_set;

  // read pipeline: beat 0 latched, then beat 1 latched
  logic       first_valid;
  logic       first_buffer;
  logic [1:0] first_way;
  logic [7:0] first_set;
  logic       second_valid;
  logic       second_buffer;
  logic [1:0] second_way;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid <= read_valid;
      second_valid <= first_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      first_buffer <= read_from_buffer;
      first_way <= read_way;
      first_set <= read_set;
    end
    if (first_valid) begin
      second_buffer <= first_buffer;
      second_way <= first_way;
    end
  end

  // model write beat 1
  logic       write_second;
  logic [1:0] write_second_way;
  logic [7:0] write_second_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_second <= 1'b0;
    end else begin
      write_second <= model_write_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (model_write_valid) begin
      write_second_way <= model_write_way;
      write_second_set <= model_write_set;
    end
  end

  // macro field: part p of way w
  logic [127:0] part_data [4][4];
  logic [127:0] part_selected [4];

  for (genvar p = 0; p < 4; p++) begin : part
    localparam int BEAT = p / 2;
    localparam int HALF = p % 2;

    for (genvar w = 0; w < 4; w++) begin : way
      logic         read_here;
      logic         fill_here;
      logic         model_here;
      logic         enable;
      logic         write_enable;
      logic [7:0]   address;
      logic [127:0] write_data;

      if (BEAT == 0) begin : beat0
        assign read_here = read_valid && !read_from_buffer && (read_way == 2'(w));
        assign fill_here = fill_valid && !fill_last && (fill_way == 2'(w));
        assign model_here = model_write_valid && (model_write_way == 2'(w));
        assign address = fill_here ? fill_set : (model_here ? model_write_set : read_set);
      end else begin : beat1
        assign read_here = first_valid && !first_buffer && (first_way == 2'(w));
        assign fill_here = fill_valid && fill_last && (fill_way == 2'(w));
        assign model_here = write_second && (write_second_way == 2'(w));
        assign address = fill_here ? fill_set : (model_here ? write_second_set : first_set);
      end

      assign write_enable = fill_here || model_here;
      assign enable = read_here || write_enable;
      assign write_data = fill_here ? fill_data[128*HALF +: 128] : model_line[128*p +: 128];

      ra_sram_256x128 sram (
        .clk          (clk),
        .enable       (enable),
        .write_enable (write_enable),
        .address      (address),
        .write_data   (write_data),
        .read_data    (part_data[p][w])
      );
    end

    // local way mux in the pin channel
    if (BEAT == 0) begin : select0
      assign part_selected[p] = part_data[p][first_way];
    end else begin : select1
      assign part_selected[p] = part_data[p][second_way];
    end
  end

  // read-bus station at the west end of the centre channel
  logic         station_clk;
  logic [255:0] station_next;

  always_comb begin
    if (first_valid) begin
      station_next = first_buffer ? buffer_data_0 : {part_selected[1], part_selected[0]};
    end else begin
      station_next = second_buffer ? buffer_data_1 : {part_selected[3], part_selected[2]};
    end
  end

  ra_clock_gate station_gate (
    .clk         (clk),
    .enable      (first_valid || second_valid),
    .test_enable (scan_en),
    .gated_clk   (station_clk)
  );

  always_ff @(posedge station_clk) begin
    station_data <= station_next;
  end

endmodule
