// Pixel path from the input port register to the output port register.
// Every pixel takes exactly eight register stages. Stage 2 tracks the position
// and starts the prefetch of the next group, stage 4 applies the staged offsets
// when they belong to the pixel's own group, and the lanes do the arithmetic.
// A new band setting loads with the first frame-start pixel after UPDATE is set.
module dmr_pixel_path (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [29:0]           pix_in_data,
  input  logic                  pix_in_valid,
  input  logic                  pix_in_sol,
  input  logic                  pix_in_sof,
  output logic [29:0]           pix_out_data,
  output logic                  pix_out_valid,
  output logic                  pix_out_sol,
  output logic                  pix_out_sof,

  input  logic                  enable,
  input  logic                  bypass,
  input  logic [2:0]            bypass_color,
  input  logic                  low_bypass,
  input  logic [9:0]            staged_level0,
  input  logic [9:0]            staged_level1,
  input  logic [9:0]            staged_level2,
  input  logic [15:0]           staged_recip0,
  input  logic [15:0]           staged_recip1,
  input  logic                  update_pending,
  output logic                  update_load,

  input  logic [1:0]            half_ready,
  input  logic [8:0]            half0_stripe,
  input  logic [8:0]            half1_stripe,
  output logic [1:0]            take,
  output logic [1:0]            release_half,
  output logic [8:0]            current_stripe,
  output logic                  current_valid,

  output logic                  read_valid,
  output logic                  read_half,
  output logic [9:0]            read_address,
  input  logic [1:0][2:0][63:0] capture_data,

  output logic                  underrun_event,
  output logic                  sync_error_event
);

  // Stage 1: input port register
  logic [29:0] s1_data;
  logic        s1_valid;
  logic        s1_sol;
  logic        s1_sof;
  logic        s1_enable;
  logic        s1_bypass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_sol <= 1'b0;
      s1_sof <= 1'b0;
      s1_enable <= 1'b0;
      s1_bypass <= 1'b0;
    end else begin
      s1_valid <= pix_in_valid;
      s1_sol <= pix_in_valid && pix_in_sol;
      s1_sof <= pix_in_valid && pix_in_sof;
      s1_enable <= enable;
      s1_bypass <= bypass;
    end
  end

  always_ff @(posedge clk) begin
    s1_data <= pix_in_data;
  end

  // Band settings load as the frame-start pixel enters stage 1, since stage 2
  // is the first to use them. The same edge clears UPDATE, so an access one
  // edge later already sees the load.
  logic settings_load;

  assign settings_load = pix_in_valid && pix_in_sof && update_pending;
  assign update_load = settings_load;

  // Stage 2: position
  logic [9:0]  s2_column;
  logic [10:0] s2_line;
  logic        s2_known;
  logic        s2_in_range;
  logic        s2_valid;
  logic        s2_sol;
  logic        s2_sof;
  logic        s2_enable;
  logic        s2_bypass;

  dmr_pixel_position u_position (
    .clk              (clk),
    .rst_n            (rst_n),
    .valid            (s1_valid),
    .start_of_line    (s1_sol),
    .start_of_frame   (s1_sof),
    .column           (s2_column),
    .line             (s2_line),
    .known            (s2_known),
    .in_range         (s2_in_range),
    .sync_error_event (sync_error_event)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_sol <= 1'b0;
      s2_sof <= 1'b0;
      s2_enable <= 1'b0;
      s2_bypass <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_sol <= s1_sol;
      s2_sof <= s1_sof;
      s2_enable <= s1_enable;
      s2_bypass <= s1_bypass;
    end
  end

  // Prefetch and staging
  logic [2:0][2:0][63:0] current_word;
  logic                  current_match;

  dmr_prefetch u_prefetch (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .enable         (enable),
    .pixel_valid    (s2_valid),
    .pixel_enable   (s2_enable),
    .pixel_column   (s2_column),
    .pixel_line     (s2_line),
    .pixel_known    (s2_known),
    .pixel_in_range (s2_in_range),
    .half_ready     (half_ready),
    .half0_stripe   (half0_stripe),
    .half1_stripe   (half1_stripe),
    .take           (take),
    .release_half   (release_half),
    .current_stripe (current_stripe),
    .current_valid  (current_valid),
    .underrun_event (underrun_event),
    .read_valid     (read_valid),
    .read_half      (read_half),
    .read_address   (read_address),
    .capture_data   (capture_data),
    .current_word   (current_word),
    .current_match  (current_match)
  );

  // Stage 3: whether the offsets apply
  logic s3_eligible;
  logic apply;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_eligible <= 1'b0;
    end else begin
      s3_eligible <= s2_valid && s2_known && s2_in_range && s2_enable && !s2_bypass;
    end
  end

  assign apply = s3_eligible && current_match;

  // Color bypass bits beside the pixel, stages 1 to 5. A set bit clears its
  // lane's rounded offset at stage 6, which gives the same zero offset for the
  // same pixel as BYPASS does at stage 3.
  logic [5:1][2:0] color_bypass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      color_bypass <= '0;
    end else begin
      color_bypass <= {color_bypass[4:1], bypass_color};
    end
  end

  // LOW_BYPASS beside the pixel, stages 1 to 3. Each lane combines it with its
  // band code on the way to stage 4 and clears its rounded offset at stage 6,
  // so it takes effect from the same pixel as BYPASS.
  logic [3:1] low_bypass_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_bypass_stage <= '0;
    end else begin
      low_bypass_stage <= {low_bypass_stage[2:1], low_bypass};
    end
  end

  // Lanes: R in bits 29:20, G in 19:10, B in 9:0
  logic [2:0][9:0] lane_result;

  for (genvar color = 0; color < 3; color++) begin : g_lane
    dmr_pixel_lane u_lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .stage_valid   ({marker_valid[6:3], s2_valid, s1_valid}),
      .settings_load (settings_load),
      .staged_level0 (staged_level0),
      .staged_level1 (staged_level1),
      .staged_level2 (staged_level2),
      .staged_recip0 (staged_recip0),
      .staged_recip1 (staged_recip1),
      .value         (s1_data[29-10*color -: 10]),
      .pixel_index   (s2_column[2:0]),
      .apply         (apply),
      .clear_delta   (color_bypass[5][color]),
      .low_bypass    (low_bypass_stage[3]),
      .band_word0    (current_word[0][color]),
      .band_word1    (current_word[1][color]),
      .band_word2    (current_word[2][color]),
      .result        (lane_result[color])
    );
  end

  // Markers, stages 3 to 7
  logic [7:3] marker_valid;
  logic [7:3] marker_sol;
  logic [7:3] marker_sof;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_valid <= '0;
      marker_sol <= '0;
      marker_sof <= '0;
    end else begin
      marker_valid <= {marker_valid[6:3], s2_valid};
      marker_sol <= {marker_sol[6:3], s2_sol};
      marker_sof <= {marker_sof[6:3], s2_sof};
    end
  end

  // Stage 8: output port register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_out_data <= '0;
      pix_out_valid <= 1'b0;
      pix_out_sol <= 1'b0;
      pix_out_sof <= 1'b0;
    end else begin
      pix_out_data <= marker_valid[7] ? {lane_result[0], lane_result[1], lane_result[2]} : '0;
      pix_out_valid <= marker_valid[7];
      pix_out_sol <= marker_sol[7];
      pix_out_sof <= marker_sof[7];
    end
  end

endmodule
