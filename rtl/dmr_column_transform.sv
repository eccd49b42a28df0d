// Column pass: 4-point inverse DCT, one output line of eight per clock
//
// Line y takes 2048 (T0 +- T2) plus +-2676 and +-1108 times T1 and T3. The
// first stage folds the signs of line y into two operands X and Y, so that
// every line is 2048 E + 2676 X + 1108 Y. The products follow, then the final
// add, the rounding shift by 12 and the saturation to signed 8 bits.
module dmr_column_transform (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   enable,

  input  logic                   column_valid,
  input  logic [1:0]             column_line,
  input  logic [3:0][7:0][17:0]  columns,

  output logic                   offset_valid,
  output logic [63:0]            offsets
);

  function automatic logic signed [31:0] times_2676(input logic signed [18:0] x);
    logic signed [31:0] w;
    w = 32'(x);
    return (w <<< 11) + (w <<< 9) + (w <<< 7) - (w <<< 4) + (w <<< 2);
  endfunction

  function automatic logic signed [31:0] times_1108(input logic signed [18:0] x);
    logic signed [31:0] w;
    w = 32'(x);
    return (w <<< 10) + (w <<< 6) + (w <<< 4) + (w <<< 2);
  endfunction

  // Stage 1: line signs
  logic                     operand_valid;
  logic                     operand_clock;
  logic signed [18:0]       even [8];
  logic signed [18:0]       operand_x [8];
  logic signed [18:0]       operand_y [8];

  dmr_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (column_valid),
    .test_enable (scan_en),
    .gated_clk   (operand_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      operand_valid <= 1'b0;
    else
      operand_valid <= enable && column_valid;
  end

  always_ff @(posedge operand_clock) begin
    for (int x = 0; x < 8; x++) begin
      logic signed [18:0] t0;
      logic signed [18:0] t1;
      logic signed [18:0] t2;
      logic signed [18:0] t3;
      t0 = 19'($signed(columns[0][x]));
      t1 = 19'($signed(columns[1][x]));
      t2 = 19'($signed(columns[2][x]));
      t3 = 19'($signed(columns[3][x]));
      case (column_line)
        2'd0: begin
          even[x]      <= t0 + t2;
          operand_x[x] <= t1;
          operand_y[x] <= t3;
        end
        2'd1: begin
          even[x]      <= t0 - t2;
          operand_x[x] <= -t3;
          operand_y[x] <= t1;
        end
        2'd2: begin
          even[x]      <= t0 - t2;
          operand_x[x] <= t3;
          operand_y[x] <= -t1;
        end
        default: begin
          even[x]      <= t0 + t2;
          operand_x[x] <= -t1;
          operand_y[x] <= -t3;
        end
      endcase
    end
  end

  // Stage 2: products
  logic               product_valid;
  logic               product_clock;
  logic signed [31:0] partial_a [8];
  logic signed [31:0] partial_b [8];

  dmr_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      product_valid <= 1'b0;
    else
      product_valid <= enable && operand_valid;
  end

  always_ff @(posedge product_clock) begin
    for (int x = 0; x < 8; x++) begin
      partial_a[x] <= (32'(even[x]) <<< 11) + times_2676(operand_x[x]);
      partial_b[x] <= times_1108(operand_y[x]) + 32'sd2048;
    end
  end

  // Stage 3: sum, shift and saturate
  logic offset_clock;

  dmr_clock_gate u_offset_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (offset_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      offset_valid <= 1'b0;
    else
      offset_valid <= enable && product_valid;
  end

  always_ff @(posedge offset_clock) begin
    for (int x = 0; x < 8; x++) begin
      logic signed [31:0] total;
      logic signed [19:0] scaled;
      total  = partial_a[x] + partial_b[x];
      scaled = 20'(total >>> 12);
      if (scaled > 20'sd127)
        offsets[8*x +: 8] <= 8'h7F;
      else if (scaled < -20'sd128)
        offsets[8*x +: 8] <= 8'h80;
      else
        offsets[8*x +: 8] <= scaled[7:0];
    end
  end

endmodule
