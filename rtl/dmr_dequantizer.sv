// Dequantizer: level times quantization step, eight lanes
module dmr_dequantizer (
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

  dmr_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (row_valid),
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
    for (int u = 0; u < 8; u++) begin
      level[u] <= row_levels[8*u +: 8];
      step[u]  <= color_table[64*row_index + 8*u +: 8];
    end
  end

  // Multiply
  logic product_clock;

  dmr_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (select_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      coefficient_valid <= 1'b0;
    else
      coefficient_valid <= enable && select_valid;
  end

  always_ff @(posedge product_clock) begin
    for (int u = 0; u < 8; u++)
      coefficients[u] <= 16'($signed(level[u]) * $signed({1'b0, step[u]}));
  end

endmodule
