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

  // One word array for each level, so that no array feeds itself
  for (genvar l = 0; l <= Levels; l++) begin : g_level
    logic [W-1:0] words [N];

    if (l == 0) begin : g_input
      for (genvar i = 0; i < N; i++) begin : g_word
        assign words[i] = operands[i];
      end
    end else begin : g_reduce
      localparam int Count  = count_after(l - 1);
      localparam int Groups = Count / 3;

      for (genvar g = 0; g < Groups; g++) begin : g_adder
        logic [W-1:0] a;
        logic [W-1:0] b;
        logic [W-1:0] c;
        logic [W-1:0] majority;

        assign a        = g_level[l - 1].words[3*g];
        assign b        = g_level[l - 1].words[3*g + 1];
        assign c        = g_level[l - 1].words[3*g + 2];
        assign majority = (a & b) | (a & c) | (b & c);

        assign words[2*g]     = a ^ b ^ c;
        assign words[2*g + 1] = {majority[W-2:0], 1'b0};
      end

      for (genvar r = 3 * Groups; r < Count; r++) begin : g_pass
        assign words[r - Groups] = g_level[l - 1].words[r];
      end

      for (genvar r = Count - Groups; r < N; r++) begin : g_unused
        assign words[r] = '0;
      end
    end
  end

  if (N == 1) begin : g_single
    assign sum   = g_level[Levels].words[0];
    assign carry = '0;
  end else begin : g_pair
    assign sum   = g_level[Levels].words[0];
    assign carry = g_level[Levels].words[1];
  end

endmodule
