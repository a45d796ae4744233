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

  // requests by half: west (parts 0 and 1) then east (parts 2 and 3)
  logic       half_read [2];
  logic [1:0] half_read_way [2];
  logic [7:0] half_read_set [2];
  logic       half_write [2];
  logic [1:0] half_write_way [2];
  logic [7:0] half_write_set [2];

  assign half_read[0] = read_valid && !read_from_buffer;
  assign half_read_way[0] = read_way;
  assign half_read_set[0] = read_set;
  assign half_write[0] = model_write_valid;
  assign half_write_way[0] = model_write_way;
  assign half_write_set[0] = model_write_set;

  assign half_read[1] = first_valid && !first_buffer;
  assign half_read_way[1] = first_way;
  assign half_read_set[1] = first_set;
  assign half_write[1] = write_second;
  assign half_write_way[1] = write_second_way;
  assign half_write_set[1] = write_second_set;

  // fill holding register per half
  //
  // A snoop read of the fill's way in another set takes the macro, and the
  // beat is written at the next edge instead, which never carries a read or a
  // fill of the same half. The install is queued at the edge after the last
  // beat, so no lookup that sees the line reads its way before the held beat
  // is written.
  logic         held_valid [2];
  logic [1:0]   held_way [2];
  logic [7:0]   held_set [2];
  logic [255:0] held_data [2];

  for (genvar b = 0; b < 2; b++) begin : hold
    logic         fill_here;
    logic         fill_waits;
    logic         held_waits;
    logic         held_clk;
    logic         valid_q;
    logic [1:0]   way_q;
    logic [7:0]   set_q;
    logic [255:0] data_q;

    assign fill_here = fill_valid && (fill_last == 1'(b));
    assign fill_waits = fill_here && half_read[b] && (half_read_way[b] == fill_way);
    assign held_waits = valid_q && half_read[b] && (half_read_way[b] == way_q);

    ra_clock_gate gate (
      .clk         (clk),
      .enable      (fill_waits),
      .test_enable (scan_en),
      .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
      way_q <= fill_way;
      set_q <= fill_set;
      data_q <= fill_data;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= fill_waits || held_waits;
      end
    end

    assign held_valid[b] = valid_q;
    assign held_way[b] = way_q;
    assign held_set[b] = set_q;
    assign held_data[b] = data_q;
  end

  // macro field: part p of way w
  logic [127:0] part_data [4][4];
  logic [127:0] part_selected [4];

  for (genvar p = 0; p < 4; p++) begin : part
    localparam int BEAT = p / 2;
    localparam int HALF = p % 2;

    for (genvar w = 0; w < 4; w++) begin : way
      logic         read_here;
      logic         held_here;
      logic         fill_here;
      logic         model_here;
      logic         write_here;
      logic         enable;
      logic         write_enable;
      logic [7:0]   write_address;
      logic [7:0]   address;
      logic [127:0] write_data;

      // order per macro: read, held beat, fill beat, model write
      //
      // Form the write side without the read request, which comes from the
      // lookup decision late in the cycle and only selects at the end.
      assign read_here = half_read[BEAT] && (half_read_way[BEAT] == 2'(w));
      assign held_here = held_valid[BEAT] && (held_way[BEAT] == 2'(w));
      assign fill_here = fill_valid && (fill_last == 1'(BEAT)) && (fill_way == 2'(w));
      assign model_here = half_write[BEAT] && (half_write_way[BEAT] == 2'(w));
      assign write_here = held_here || fill_here || model_here;

      // A model write never meets a fill beat, because the model's receive
      // claim keeps the link idle around it, so the fill is the default and
      // its late entry check only enables the write.
      always_comb begin
        write_address = fill_set;
        write_data = fill_data[128*HALF +: 128];
        if (held_here) begin
          write_address = held_set[BEAT];
          write_data = held_data[BEAT][128*HALF +: 128];
        end else if (half_write[BEAT]) begin
          write_address = half_write_set[BEAT];
          write_data = model_line[128*p +: 128];
        end
      end

      assign address = read_here ? half_read_set[BEAT] : write_address;
      assign write_enable = write_here && !read_here;
      assign enable = read_here || write_here;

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
