// Dequantizer: level times quantization step
//
// With ROW_CLOCKS = 2 there are four multipliers. They take lanes 0 to 3 of
// a row in its first clock and lanes 4 to 7 in its second, when the select
// registers of lanes 4 to 7 have moved down into those of lanes 0 to 3, and
// the row is passed on complete after the second.
module dmr_dequantizer #(
  parameter int ROW_CLOCKS = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              enable,
  input  logic [767:0]      qtable,

  input  logic              row_valid,
  input  logic [63:0]       row_levels,
  input  logic [1:0]        row_color,
  input  logic [1:0]        row_index,

  output logic              coefficient_valid,
  output logic [7:0][15:0]  coefficients
);

  // Step select
  // Every lane keeps its own step register, so the table's wide select does
  // not fan out to all eight multipliers.
  logic            select_valid;
  logic            select_clock;
  logic [7:0][7:0] level;
  logic [7:0][7:0] step;

  logic select_enable;

  assign select_enable = row_valid || (ROW_CLOCKS == 2 && select_valid);

  dmr_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (select_enable),
    .test_enable (scan_en),
    .gated_clk   (select_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      select_valid <= 1'b0;
    else
      select_valid <= enable && row_valid;
  end

  logic [255:0] color_table;

  always_comb begin
    case (row_color)
      2'd0:    color_table = qtable[255:0];
      2'd1:    color_table = qtable[511:256];
      default: color_table = qtable[767:512];
    endcase
  end

  always_ff @(posedge select_clock) begin
    if (ROW_CLOCKS == 1 || row_valid) begin
      for (int u = 0; u < 8; u++) begin
        level[u] <= row_levels[8*u +: 8];
        step[u]  <= color_table[64*row_index + 8*u +: 8];
      end
    end else begin
      for (int u = 0; u < 4; u++) begin
        level[u] <= level[u + 4];
        step[u]  <= step[u + 4];
      end
    end
  end

  // Multiply
  localparam int Lanes = 8 / ROW_CLOCKS;

  logic second;

  if (ROW_CLOCKS == 2) begin : g_second
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        second <= 1'b0;
      else
        second <= enable && select_valid;
    end
  end else begin : g_single
    assign second = 1'b0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      coefficient_valid <= 1'b0;
    else
      coefficient_valid <= enable && ((ROW_CLOCKS == 2) ? second : select_valid);
  end

  logic [Lanes-1:0][15:0] products;

  for (genvar k = 0; k < Lanes; k++) begin : g_lane
    assign products[k] = 16'($signed(level[k]) * $signed({1'b0, step[k]}));
  end

  for (genvar half = 0; half < ROW_CLOCKS; half++) begin : g_half
    logic product_clock;

    dmr_clock_gate u_product_gate (
      .clk         (clk),
      .enable      ((half == 0) ? select_valid : second),
      .test_enable (scan_en),
      .gated_clk   (product_clock)
    );

    always_ff @(posedge product_clock) begin
      for (int k = 0; k < Lanes; k++)
        coefficients[k + Lanes * half] <= products[k];
    end
  end

endmodule
