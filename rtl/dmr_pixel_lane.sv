// Correction arithmetic of one subpixel, pipeline stages 2 to 7.
// The lane picks the two bands that bracket the value, forms the 8-bit fraction
// with the interval's reciprocal, and interpolates the two staged offsets. It
// keeps its own copy of the active band levels and reciprocals, which load with
// the frame-start pixel. Stage 2 already picks the reciprocal, so the
// multiplier in stage 3 starts straight from flip-flops. Each stage is clocked
// only when the stage before it holds a pixel, and the settings only when
// they load.
module dmr_pixel_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [6:1]  stage_valid,

  input  logic        settings_load,
  input  logic [9:0]  staged_level0,
  input  logic [9:0]  staged_level1,
  input  logic [9:0]  staged_level2,
  input  logic [15:0] staged_recip0,
  input  logic [15:0] staged_recip1,

  input  logic [9:0]  value,
  input  logic [2:0]  pixel_index,
  input  logic        apply,
  input  logic        clear_delta,
  input  logic        low_bypass,
  input  logic [63:0] band_word0,
  input  logic [63:0] band_word1,
  input  logic [63:0] band_word2,

  output logic [9:0]  result
);

  // Band codes: 0 below L0, 1 between L0 and L1, 2 between L1 and L2, 3 at or above L2
  localparam logic [1:0] BELOW_FIRST = 2'd0;
  localparam logic [1:0] FIRST_INTERVAL = 2'd1;
  localparam logic [1:0] SECOND_INTERVAL = 2'd2;
  localparam logic [1:0] ABOVE_LAST = 2'd3;

  // Active settings
  logic [9:0]  level0;
  logic [9:0]  level1;
  logic [9:0]  level2;
  logic [15:0] recip0;
  logic [15:0] recip1;

  logic       settings_clock;
  logic [7:2] stage_clock;

  dmr_clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (settings_load),
    .test_enable (scan_en),
    .gated_clk   (settings_clock)
  );

  always_ff @(posedge settings_clock or negedge rst_n) begin
    if (!rst_n) begin
      level0 <= '0;
      level1 <= '0;
      level2 <= '0;
      recip0 <= '0;
      recip1 <= '0;
    end else begin
      level0 <= staged_level0;
      level1 <= staged_level1;
      level2 <= staged_level2;
      recip0 <= staged_recip0;
      recip1 <= staged_recip1;
    end
  end

  // Stage clocks
  for (genvar stage = 2; stage <= 7; stage++) begin : g_stage
    dmr_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_valid[stage-1]),
      .test_enable (scan_en),
      .gated_clk   (stage_clock[stage])
    );
  end

  // Stage 2: band compare, distance and reciprocal
  logic [1:0]  band_code;
  logic [9:0]  distance;
  logic [15:0] reciprocal;
  logic [1:0]  s2_code;
  logic [9:0]  s2_distance;
  logic [15:0] s2_reciprocal;
  logic [9:0]  s2_value;

  always_comb begin
    reciprocal = recip0;
    if (value >= level2) begin
      band_code = ABOVE_LAST;
      distance = '0;
    end else if (value >= level1) begin
      band_code = SECOND_INTERVAL;
      distance = value - level1;
      reciprocal = recip1;
    end else if (value >= level0) begin
      band_code = FIRST_INTERVAL;
      distance = value - level0;
    end else begin
      band_code = BELOW_FIRST;
      distance = '0;
    end
  end

  always_ff @(posedge stage_clock[2]) begin
    s2_code <= band_code;
    s2_distance <= distance;
    s2_reciprocal <= reciprocal;
    s2_value <= value;
  end

  // Stage 3: fraction product in two halves
  // The 10 x 16 product is split at reciprocal bit 8 and summed in stage 4,
  // because one multiplier with its rounding and saturation misses 10 ns.
  logic [1:0]  s3_code;
  logic [17:0] s3_product_high;
  logic [18:0] s3_product_low;
  logic [9:0]  s3_value;
  logic [2:0]  s3_index;

  always_ff @(posedge stage_clock[3]) begin
    s3_code <= s2_code;
    s3_product_high <= s2_distance * s2_reciprocal[15:8];
    s3_product_low <= s2_distance * s2_reciprocal[7:0] + 19'd128;
    s3_value <= s2_value;
    s3_index <= pixel_index;
  end

  // Stage 4: fraction rounded and saturated at 255, byte and band select
  logic [25:0]       fraction_product;
  logic [7:0]        fraction;
  logic [7:0]        offset_band0;
  logic [7:0]        offset_band1;
  logic [7:0]        offset_band2;
  logic signed [7:0] offset_low;
  logic signed [7:0] offset_high;
  logic signed [7:0] s4_low;
  logic signed [8:0] s4_difference;
  logic [7:0]        s4_fraction;
  logic [9:0]        s4_value;

  assign fraction_product = {s3_product_high, 8'd0} + 26'(s3_product_low);
  assign fraction = (fraction_product[25:16] != '0) ? 8'd255 : fraction_product[15:8];

  assign offset_band0 = band_word0[8*s3_index +: 8];
  assign offset_band1 = band_word1[8*s3_index +: 8];
  assign offset_band2 = band_word2[8*s3_index +: 8];

  always_comb begin
    case (s3_code)
      BELOW_FIRST: begin
        offset_low = offset_band0;
        offset_high = offset_band0;
      end
      FIRST_INTERVAL: begin
        offset_low = offset_band0;
        offset_high = offset_band1;
      end
      SECOND_INTERVAL: begin
        offset_low = offset_band1;
        offset_high = offset_band2;
      end
      default: begin
        offset_low = offset_band2;
        offset_high = offset_band2;
      end
    endcase
    if (!apply) begin
      offset_low = '0;
      offset_high = '0;
    end
  end

  always_ff @(posedge stage_clock[4]) begin
    s4_low <= offset_low;
    s4_difference <= 9'(offset_high) - 9'(offset_low);
    s4_fraction <= fraction;
    s4_value <= s3_value;
  end

  // LOW_BYPASS on a subpixel below the first level, stages 4 and 5. These two
  // flip-flops run on the ungated clock and carry the flag beside the pixel.
  logic s4_low_clear;
  logic s5_low_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_low_clear <= 1'b0;
      s5_low_clear <= 1'b0;
    end else begin
      s4_low_clear <= low_bypass && s3_code == BELOW_FIRST;
      s5_low_clear <= s4_low_clear;
    end
  end

  // Stage 5: interpolation product, 256 Olo + f (Ohi - Olo)
  logic signed [17:0] fraction_signed;
  logic signed [17:0] s5_product;
  logic [9:0]         s5_value;

  assign fraction_signed = {10'd0, s4_fraction};

  always_ff @(posedge stage_clock[5]) begin
    s5_product <= (18'(s4_low) <<< 8) + 18'(s4_difference) * fraction_signed;
    s5_value <= s4_value;
  end

  // Stage 6: rounding to whole codes
  logic signed [17:0] rounded;
  logic signed [6:0]  s6_delta;
  logic [9:0]         s6_value;

  assign rounded = s5_product + 18'sd512;

  always_ff @(posedge stage_clock[6]) begin
    s6_delta <= (clear_delta || s5_low_clear) ? 7'sd0 : rounded[16:10];
    s6_value <= s5_value;
  end

  // Stage 7: add and clamp
  logic signed [11:0] value_signed;
  logic signed [11:0] sum;

  assign value_signed = {2'b00, s6_value};
  assign sum = value_signed + 12'(s6_delta);

  always_ff @(posedge stage_clock[7]) begin
    if (sum < 0) begin
      result <= '0;
    end else if (sum > 12'sd1023) begin
      result <= 10'd1023;
    end else begin
      result <= sum[9:0];
    end
  end

endmodule
