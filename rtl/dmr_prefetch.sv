// Prefetch of the next group's offsets, with the take and release events.
// The first pixel of every group asks for the next group in panel order. When
// that target lies in a new stripe the half is taken, or the stripe is marked
// underrun, and while the half is held its R, G and B words are read from the
// three band SRAMs in three cycles. The words land in the next-group staging
// and move to the current-group staging when the target group's first pixel
// passes stage 2, where their line and group are checked against the pixel.
// Each staging word has its own clock gate, so it is clocked only when it loads.
module dmr_prefetch (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  enable,

  // stage 2 pixel
  input  logic                  pixel_valid,
  input  logic                  pixel_enable,
  input  logic [9:0]            pixel_column,
  input  logic [10:0]           pixel_line,
  input  logic                  pixel_known,
  input  logic                  pixel_in_range,

  // half states
  input  logic [1:0]            half_ready,
  input  logic [8:0]            half0_stripe,
  input  logic [8:0]            half1_stripe,
  output logic [1:0]            take,
  output logic [1:0]            release_half,
  output logic                  underrun_event,
  output logic [8:0]            current_stripe,
  output logic                  current_valid,

  // tile buffer
  output logic                  read_valid,
  output logic                  read_half,
  output logic [9:0]            read_address,
  input  logic [1:0][2:0][63:0] capture_data,

  // current group, word [band][color], for the pixel in stage 3
  output logic [2:0][2:0][63:0] current_word,
  output logic                  current_match
);

  localparam logic [6:0]  LAST_GROUP = 7'd79;
  localparam logic [10:0] LAST_LINE = 11'd1279;
  localparam logic [9:0]  COLOR_STRIDE = 10'd320;

  // Target of a group start
  logic        group_start;
  logic [6:0]  pixel_group;
  logic [6:0]  next_group;
  logic [10:0] next_line;
  logic        target_valid;
  logic [6:0]  target_group;
  logic [10:0] target_line;
  logic [8:0]  target_base;
  logic        target_stripe_end;

  assign pixel_group = pixel_column[9:3];
  assign group_start = pixel_valid && pixel_known && pixel_column[2:0] == 3'd0;

  always_comb begin
    next_group = pixel_group + 7'd1;
    next_line = pixel_line;
    if (pixel_group == LAST_GROUP) begin
      next_group = '0;
      next_line = (pixel_line == LAST_LINE) ? '0 : pixel_line + 11'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target_valid <= 1'b0;
    end else begin
      target_valid <= group_start && pixel_in_range;
    end
  end

  // Word address of the R word is 80 line + tile; G and B follow at 320 and 640
  always_ff @(posedge clk) begin
    target_group <= next_group;
    target_line <= next_line;
    target_base <= 9'd80 * 9'(next_line[1:0]) + 9'(next_group);
    target_stripe_end <= next_group == LAST_GROUP && next_line[1:0] == 2'd3;
  end

  // Take and release decision
  logic [8:0] stripe;
  logic       stripe_valid;
  logic       stripe_held;
  logic [8:0] target_stripe;
  logic       new_stripe;
  logic       target_ready;
  logic       issue;

  assign target_stripe = target_line[10:2];
  assign new_stripe = !stripe_valid || target_stripe != stripe;
  assign target_ready = target_stripe[0] ? (half_ready[1] && half1_stripe == target_stripe)
                                         : (half_ready[0] && half0_stripe == target_stripe);
  assign issue = new_stripe ? target_ready : stripe_held;

  // Read sequence
  logic [1:0] read_color;
  logic       reads_left;
  logic       releases_stripe;
  logic       last_read;

  assign last_read = read_color == 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stripe <= '0;
      stripe_valid <= 1'b0;
      stripe_held <= 1'b0;
      take <= '0;
      release_half <= '0;
      underrun_event <= 1'b0;
      read_valid <= 1'b0;
      reads_left <= 1'b0;
    end else begin
      take <= '0;
      release_half <= '0;
      underrun_event <= 1'b0;
      if (!enable) begin
        stripe_valid <= 1'b0;
        stripe_held <= 1'b0;
        read_valid <= 1'b0;
        reads_left <= 1'b0;
      end else if (target_valid) begin
        if (new_stripe) begin
          stripe <= target_stripe;
          stripe_valid <= 1'b1;
          stripe_held <= target_ready;
          if (stripe_valid && stripe_held) begin
            release_half[stripe[0]] <= 1'b1;
          end
          if (target_ready) begin
            take[target_stripe[0]] <= 1'b1;
          end else begin
            underrun_event <= 1'b1;
          end
        end
        read_valid <= issue;
        reads_left <= issue;
      end else if (reads_left) begin
        read_valid <= 1'b1;
        if (last_read) begin
          reads_left <= 1'b0;
          if (releases_stripe) begin
            release_half[read_half] <= 1'b1;
            stripe_held <= 1'b0;
          end
        end
      end else begin
        read_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (target_valid) begin
      read_half <= target_stripe[0];
      read_address <= 10'(target_base);
      read_color <= 2'd0;
      releases_stripe <= target_stripe_end;
    end else if (reads_left) begin
      read_address <= read_address + COLOR_STRIDE;
      read_color <= read_color + 2'd1;
    end
  end

  assign current_stripe = stripe;
  assign current_valid = stripe_valid;

  // Read data reaches the capture registers three cycles after the request
  logic [2:0]       flight_valid;
  logic [2:0][1:0]  flight_color;
  logic [2:0]       flight_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_valid <= '0;
    end else if (!enable || target_valid) begin
      flight_valid <= '0;
    end else begin
      flight_valid <= {flight_valid[1:0], read_valid};
    end
  end

  always_ff @(posedge clk) begin
    flight_color <= {flight_color[1:0], read_color};
    flight_half <= {flight_half[1:0], read_half};
  end

  // Next-group staging
  logic [2:0][2:0][63:0] next_word;
  logic                  next_valid;
  logic [6:0]            next_tag_group;
  logic [10:0]           next_tag_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (!enable || target_valid) begin
      next_valid <= 1'b0;
    end else if (flight_valid[2] && flight_color[2] == 2'd2) begin
      next_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (target_valid) begin
      next_tag_group <= target_group;
      next_tag_line <= target_line;
    end
  end

  // Staging words, one clock gate for each band and color
  for (genvar band = 0; band < 3; band++) begin : g_band
    for (genvar color = 0; color < 3; color++) begin : g_color
      logic next_clock;
      logic current_clock;

      dmr_clock_gate u_next_gate (
        .clk         (clk),
        .enable      (flight_valid[2] && flight_color[2] == 2'(color)),
        .test_enable (scan_en),
        .gated_clk   (next_clock)
      );

      always_ff @(posedge next_clock) begin
        next_word[band][color] <= capture_data[flight_half[2]][band];
      end

      dmr_clock_gate u_current_gate (
        .clk         (clk),
        .enable      (group_start),
        .test_enable (scan_en),
        .gated_clk   (current_clock)
      );

      always_ff @(posedge current_clock) begin
        current_word[band][color] <= next_word[band][color];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_match <= 1'b0;
    end else if (!pixel_enable) begin
      current_match <= 1'b0;
    end else if (group_start) begin
      current_match <= next_valid && next_tag_group == pixel_group && next_tag_line == pixel_line;
    end
  end

endmodule
