// Column and line of accepted pixels, with the line and frame marker checks.
// The position becomes known at the first frame start. A marker where none is
// expected, or a pixel outside the 640 x 1,280 panel, raises a sync error while
// the position is known. The outputs describe the pixel in stage 2.
module dmr_pixel_position (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        valid,
  input  logic        start_of_line,
  input  logic        start_of_frame,

  output logic [9:0]  column,
  output logic [10:0] line,
  output logic        known,
  output logic        in_range,
  output logic        sync_error_event
);

  localparam logic [9:0]  LAST_COLUMN = 10'd639;
  localparam logic [10:0] LAST_LINE = 11'd1279;

  logic        at_line_end;
  logic        at_frame_end;
  logic [9:0]  next_column;
  logic [10:0] next_line;
  logic        marker_error;
  logic        next_in_range;

  assign at_line_end = column == LAST_COLUMN;
  assign at_frame_end = at_line_end && line == LAST_LINE;

  // Next position, with the counters held at their ends. A line start after
  // line 1,279 needs no check of its own, since line 1,280 is out of range.
  always_comb begin
    next_column = column;
    next_line = line;
    marker_error = 1'b0;
    if (start_of_frame) begin
      next_column = '0;
      next_line = '0;
      marker_error = !at_frame_end;
    end else if (start_of_line) begin
      next_column = '0;
      if (line != '1) begin
        next_line = line + 11'd1;
      end
      marker_error = !at_line_end;
    end else if (column != '1) begin
      next_column = column + 10'd1;
    end
  end

  assign next_in_range = next_column <= LAST_COLUMN && next_line <= LAST_LINE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column <= '0;
      line <= '0;
      known <= 1'b0;
      in_range <= 1'b0;
      sync_error_event <= 1'b0;
    end else begin
      sync_error_event <= valid && known && (marker_error || !next_in_range);
      if (valid) begin
        column <= next_column;
        line <= next_line;
        known <= known || start_of_frame;
        in_range <= next_in_range;
      end
    end
  end

endmodule
