// Load and clock-gate duty over one bench run, for the power table
module dmr_power_duty;

  niaouli_dmr_tb bench ();

  // Register groups
  // A group counts the pix_clk cycles in which any of its bits takes a new value.
  `define DMR_DUTY_GROUP(NAME, WIDTH, VALUE) \
    dmr_change_count #(.Width(WIDTH), .Name(`"NAME`")) \
      u_``NAME (.clk(bench.dut.pix_clk), .value(VALUE));

  `define DMR_PIXEL bench.dut.u_correction.u_pixel_path
  `define DMR_TILES bench.dut.u_correction.u_tile_buffer
  `define DMR_REBUILD bench.dut.u_rebuild

  for (genvar band = 0; band < 3; band++) begin : g_band
    for (genvar color = 0; color < 3; color++) begin : g_color
      dmr_change_count #(.Width(64), .Name($sformatf("next_word[%0d][%0d]", band, color))) u_next (
        .clk   (bench.dut.pix_clk),
        .value (`DMR_PIXEL.u_prefetch.next_word[band][color])
      );
      dmr_change_count #(.Width(64), .Name($sformatf("current_word[%0d][%0d]", band, color))) u_current (
        .clk   (bench.dut.pix_clk),
        .value (`DMR_PIXEL.u_prefetch.current_word[band][color])
      );
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_half
    for (genvar band = 0; band < 3; band++) begin : g_band
      dmr_change_count #(.Width(64), .Name($sformatf("capture_data[%0d][%0d]", half, band))) u_capture (
        .clk   (bench.dut.pix_clk),
        .value (`DMR_TILES.capture_data[half][band])
      );
      dmr_change_count #(.Width(10), .Name($sformatf("tile_address[%0d][%0d]", half, band))) u_address (
        .clk   (bench.dut.pix_clk),
        .value (`DMR_TILES.g_half[half].g_band[band].address_q)
      );
    end
  end

  for (genvar band = 0; band < 3; band++) begin : g_write
    dmr_change_count #(.Width(64), .Name($sformatf("band_data[%0d]", band))) u_band (
      .clk   (bench.dut.pix_clk),
      .value (`DMR_TILES.band_data[band])
    );
  end

  `define DMR_LANE_GROUPS(LANE) \
    dmr_change_count #(.Width(62), .Name(`"lane_settings[LANE]`")) u_settings_``LANE ( \
      .clk(bench.dut.pix_clk), \
      .value({`DMR_PIXEL.g_lane[LANE].u_lane.level0, `DMR_PIXEL.g_lane[LANE].u_lane.level1, \
              `DMR_PIXEL.g_lane[LANE].u_lane.level2, `DMR_PIXEL.g_lane[LANE].u_lane.recip0, \
              `DMR_PIXEL.g_lane[LANE].u_lane.recip1})); \
    dmr_change_count #(.Width(38), .Name(`"lane_stage2[LANE]`")) u_stage2_``LANE ( \
      .clk(bench.dut.pix_clk), \
      .value({`DMR_PIXEL.g_lane[LANE].u_lane.s2_code, `DMR_PIXEL.g_lane[LANE].u_lane.s2_distance, \
              `DMR_PIXEL.g_lane[LANE].u_lane.s2_reciprocal, `DMR_PIXEL.g_lane[LANE].u_lane.s2_value})); \
    dmr_change_count #(.Width(52), .Name(`"lane_stage3[LANE]`")) u_stage3_``LANE ( \
      .clk(bench.dut.pix_clk), \
      .value({`DMR_PIXEL.g_lane[LANE].u_lane.s3_code, `DMR_PIXEL.g_lane[LANE].u_lane.s3_product_high, \
              `DMR_PIXEL.g_lane[LANE].u_lane.s3_product_low, `DMR_PIXEL.g_lane[LANE].u_lane.s3_value, \
              `DMR_PIXEL.g_lane[LANE].u_lane.s3_index})); \
    dmr_change_count #(.Width(35), .Name(`"lane_stage4[LANE]`")) u_stage4_``LANE ( \
      .clk(bench.dut.pix_clk), \
      .value({`DMR_PIXEL.g_lane[LANE].u_lane.s4_low, `DMR_PIXEL.g_lane[LANE].u_lane.s4_difference, \
              `DMR_PIXEL.g_lane[LANE].u_lane.s4_fraction, `DMR_PIXEL.g_lane[LANE].u_lane.s4_value})); \
    dmr_change_count #(.Width(28), .Name(`"lane_stage5[LANE]`")) u_stage5_``LANE ( \
      .clk(bench.dut.pix_clk), \
      .value({`DMR_PIXEL.g_lane[LANE].u_lane.s5_product, `DMR_PIXEL.g_lane[LANE].u_lane.s5_value})); \
    dmr_change_count #(.Width(17), .Name(`"lane_stage6[LANE]`")) u_stage6_``LANE ( \
      .clk(bench.dut.pix_clk), \
      .value({`DMR_PIXEL.g_lane[LANE].u_lane.s6_delta, `DMR_PIXEL.g_lane[LANE].u_lane.s6_value})); \
    dmr_change_count #(.Width(10), .Name(`"lane_stage7[LANE]`")) u_stage7_``LANE ( \
      .clk(bench.dut.pix_clk), \
      .value(`DMR_PIXEL.g_lane[LANE].u_lane.result));

  `DMR_LANE_GROUPS(0)
  `DMR_LANE_GROUPS(1)
  `DMR_LANE_GROUPS(2)

  // decoder word: base byte and four tokens of 18 bits
  localparam int QueueBits = 80;

  for (genvar entry = 0; entry < 5; entry++) begin : g_queue
    dmr_change_count #(.Width(QueueBits), .Name($sformatf("decoder_queue[%0d]", entry))) u_queue (
      .clk   (bench.dut.pix_clk),
      .value (`DMR_REBUILD.u_decoder.queue[entry])
    );
  end

  `DMR_DUTY_GROUP(decoder_row_levels, 64, `DMR_REBUILD.u_decoder.row_levels)
  `DMR_DUTY_GROUP(decoder_step_level, 32, `DMR_REBUILD.u_decoder.step_level)
  `DMR_DUTY_GROUP(loader_word_data, 32, `DMR_REBUILD.u_loader.word_data)
  `DMR_DUTY_GROUP(loader_first_half, 32, `DMR_REBUILD.u_loader.first_half)
  `DMR_DUTY_GROUP(loader_write_data, 64, `DMR_REBUILD.u_loader.write_data)
  `DMR_DUTY_GROUP(writer_write_data, 64, `DMR_REBUILD.u_writer.write_data)
  `DMR_DUTY_GROUP(registers_staged, 62, {bench.dut.u_registers.staged_level0, bench.dut.u_registers.staged_level1,
                                       bench.dut.u_registers.staged_level2, bench.dut.u_registers.staged_recip0,
                                       bench.dut.u_registers.staged_recip1})
  `DMR_DUTY_GROUP(registers_read_data, 32, bench.dut.u_registers.access_read_data)

endmodule

// Cycles in which a value changes, printed at the end of the run
module dmr_change_count #(
  parameter int    Width = 1,
  parameter string Name = ""
) (
  input logic             clk,
  input logic [Width-1:0] value
);

  logic [Width-1:0] last;
  longint           cycles;
  longint           changes;

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (value !== last) begin
      changes <= changes + 1;
    end
    last <= value;
  end

  final $display("LOAD %s %0d %0d %0d", Name, Width, changes, cycles);

endmodule

// Enable duty of each clock gate, counted on its own clock
module dmr_gate_duty (
  input logic clk,
  input logic enable
);

  longint cycles;
  longint enabled;

  always @(posedge clk) begin
    cycles <= cycles + 1;
    enabled <= enabled + longint'(enable === 1'b1);
  end

  final $display("GATE %m %0d %0d", enabled, cycles);

endmodule

bind dmr_clock_gate dmr_gate_duty u_duty (.clk(clk), .enable(enable));
