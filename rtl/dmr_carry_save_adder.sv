// Carry-save adder tree: reduces N operands to a sum and a carry word
//
// Rows of full adders take three operands to two until two are left, so the
// depth grows with the logarithm of N and no carry ripples. Arithmetic is
// modulo 2^W, and constant operand bits are left for synthesis to fold.
module dmr_carry_save_adder #(
  parameter int N = 3,
  parameter int W = 32
) (
  input  logic [N-1:0][W-1:0] operands,
  output logic [W-1:0]        sum,
  output logic [W-1:0]        carry
);

  function automatic int count_after(input int levels);
    int count;
    count = N;
    for (int l = 0; l < levels; l++)
      count = count - count / 3;
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (count_after(levels) > 2)
      levels++;
    return levels;
  endfunction

  localparam int Levels = level_count();

  logic [W-1:0] row [Levels + 1][N];

  for (genvar i = 0; i < N; i++) begin : g_input
    assign row[0][i] = operands[i];
  end

  for (genvar l = 0; l < Levels; l++) begin : g_level
    localparam int Count  = count_after(l);
    localparam int Groups = Count / 3;

    for (genvar g = 0; g < Groups; g++) begin : g_adder
      logic [W-1:0] a;
      logic [W-1:0] b;
      logic [W-1:0] c;
      logic [W-1:0] majority;

      assign a        = row[l][3*g];
      assign b        = row[l][3*g + 1];
      assign c        = row[l][3*g + 2];
      assign majority = (a & b) | (a & c) | (b & c);

      assign row[l + 1][2*g]     = a ^ b ^ c;
      assign row[l + 1][2*g + 1] = {majority[W-2:0], 1'b0};
    end

    for (genvar r = 3 * Groups; r < Count; r++) begin : g_pass
      assign row[l + 1][r - Groups] = row[l][r];
    end
  end

  if (N == 1) begin : g_single
    assign sum   = row[Levels][0];
    assign carry = '0;
  end else begin : g_pair
    assign sum   = row[Levels][0];
    assign carry = row[Levels][1];
  end

endmodule
