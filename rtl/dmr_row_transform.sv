// Row pass: 8-point inverse DCT of one coefficient row per clock
//
// The sum over u is split into an even part (u = 0, 2, 4, 6) and an odd part
// (u = 1, 3, 5, 7), so output x takes E + O and output 7 - x takes E - O. The
// three stages are the constant products, the even and odd sums with the
// rounding constant, and the final add with the shift by 13.
module dmr_row_transform (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              enable,

  input  logic              coefficient_valid,
  input  logic [7:0][15:0]  coefficients,

  output logic              result_valid,
  output logic [7:0][17:0]  results
);

  // Constant products
  function automatic logic signed [27:0] times_2896(input logic signed [15:0] x);
    logic signed [27:0] w;
    w = 28'(x);
    return (w <<< 12) - (w <<< 10) - (w <<< 8) + (w <<< 6) + (w <<< 4);
  endfunction

  function automatic logic signed [27:0] times_4017(input logic signed [15:0] x);
    logic signed [27:0] w;
    w = 28'(x);
    return (w <<< 12) - (w <<< 6) - (w <<< 4) + w;
  endfunction

  function automatic logic signed [27:0] times_3784(input logic signed [15:0] x);
    logic signed [27:0] w;
    w = 28'(x);
    return (w <<< 12) - (w <<< 8) - (w <<< 6) + (w <<< 3);
  endfunction

  function automatic logic signed [27:0] times_3406(input logic signed [15:0] x);
    logic signed [27:0] w;
    w = 28'(x);
    return (w <<< 12) - (w <<< 10) + (w <<< 8) + (w <<< 6) + (w <<< 4) - (w <<< 1);
  endfunction

  function automatic logic signed [27:0] times_2276(input logic signed [15:0] x);
    logic signed [27:0] w;
    w = 28'(x);
    return (w <<< 11) + (w <<< 8) - (w <<< 5) + (w <<< 2);
  endfunction

  function automatic logic signed [27:0] times_1567(input logic signed [15:0] x);
    logic signed [27:0] w;
    w = 28'(x);
    return (w <<< 11) - (w <<< 9) + (w <<< 5) - w;
  endfunction

  function automatic logic signed [27:0] times_799(input logic signed [15:0] x);
    logic signed [27:0] w;
    w = 28'(x);
    return (w <<< 10) - (w <<< 8) + (w <<< 5) - w;
  endfunction

  // Stage 1: products
  logic                     product_valid;
  logic                     product_clock;
  logic signed [27:0]       even_2896 [2];
  logic signed [27:0]       even_3784 [2];
  logic signed [27:0]       even_1567 [2];
  logic signed [27:0]       odd_4017 [4];
  logic signed [27:0]       odd_3406 [4];
  logic signed [27:0]       odd_2276 [4];
  logic signed [27:0]       odd_799 [4];

  dmr_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (coefficient_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      product_valid <= 1'b0;
    else
      product_valid <= enable && coefficient_valid;
  end

  always_ff @(posedge product_clock) begin
    for (int i = 0; i < 2; i++) begin
      even_2896[i] <= times_2896(coefficients[4*i]);
      even_3784[i] <= times_3784(coefficients[4*i + 2]);
      even_1567[i] <= times_1567(coefficients[4*i + 2]);
    end
    for (int i = 0; i < 4; i++) begin
      odd_4017[i] <= times_4017(coefficients[2*i + 1]);
      odd_3406[i] <= times_3406(coefficients[2*i + 1]);
      odd_2276[i] <= times_2276(coefficients[2*i + 1]);
      odd_799[i]  <= times_799(coefficients[2*i + 1]);
    end
  end

  // Stage 2: even and odd sums
  // even_3784[0] is 3784 * C2 and even_3784[1] is 3784 * C6; the odd arrays
  // are indexed by (u - 1) / 2.
  logic               sum_valid;
  logic               sum_clock;
  logic signed [30:0] even_sum [4];
  logic signed [30:0] odd_sum [4];

  dmr_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sum_valid <= 1'b0;
    else
      sum_valid <= enable && product_valid;
  end

  always_ff @(posedge sum_clock) begin
    even_sum[0] <= 31'(even_2896[0]) + 31'(even_2896[1]) + 31'(even_3784[0]) + 31'(even_1567[1]) + 31'sd4096;
    even_sum[1] <= 31'(even_2896[0]) - 31'(even_2896[1]) + 31'(even_1567[0]) - 31'(even_3784[1]) + 31'sd4096;
    even_sum[2] <= 31'(even_2896[0]) - 31'(even_2896[1]) - 31'(even_1567[0]) + 31'(even_3784[1]) + 31'sd4096;
    even_sum[3] <= 31'(even_2896[0]) + 31'(even_2896[1]) - 31'(even_3784[0]) - 31'(even_1567[1]) + 31'sd4096;
    odd_sum[0]  <= 31'(odd_4017[0]) + 31'(odd_3406[1]) + 31'(odd_2276[2]) + 31'(odd_799[3]);
    odd_sum[1]  <= 31'(odd_3406[0]) - 31'(odd_799[1]) - 31'(odd_4017[2]) - 31'(odd_2276[3]);
    odd_sum[2]  <= 31'(odd_2276[0]) - 31'(odd_4017[1]) + 31'(odd_799[2]) + 31'(odd_3406[3]);
    odd_sum[3]  <= 31'(odd_799[0]) - 31'(odd_2276[1]) + 31'(odd_3406[2]) - 31'(odd_4017[3]);
  end

  // Stage 3: butterfly and shift
  logic result_clock;

  dmr_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      result_valid <= 1'b0;
    else
      result_valid <= enable && sum_valid;
  end

  always_ff @(posedge result_clock) begin
    for (int x = 0; x < 4; x++) begin
      logic signed [30:0] upper;
      logic signed [30:0] lower;
      upper = even_sum[x] + odd_sum[x];
      lower = even_sum[x] - odd_sum[x];
      results[x]     <= 18'(upper >>> 13);
      results[7 - x] <= 18'(lower >>> 13);
    end
  end

endmodule
