// Column pass: 4-point inverse DCT, one output line per row time
//
// Line y of lane x is 2048 (T0 +- T2) + 2676 X + 1108 Y, where X and Y are
// T1 or T3 with the signs of line y. The first stage adds the shifted terms of
// these products in carry-save form, with the signs folded into inverted
// inputs and a constant, and resolves the carry out of the low bits. The
// second adds the high bits, keeps bits 30:12 and saturates them to signed
// 8 bits.
//
// With ROW_CLOCKS = 2 there are four lane units. They take lanes 0 to 3 of a
// line in its first clock and lanes 4 to 7 in its second.
module dmr_column_transform #(
  parameter int ROW_CLOCKS = 1,
  parameter int LANES      = 8 / ROW_CLOCKS
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       enable,

  input  logic                       column_valid,
  input  logic [1:0]                 column_line,
  input  logic                       column_half,
  input  logic [LANES-1:0][1:0]      column_swap,
  input  logic [LANES-1:0][2:0]      column_negate,
  input  logic [3:0][LANES-1:0][17:0] columns,

  output logic                   offset_valid,
  output logic [63:0]            offsets
);

  localparam int Width    = 31;
  localparam int LowBits  = 12;
  localparam int HighBits = Width - LowBits;

  // Slots: T0 and T2 times 2048, X times 2676, Y times 1108
  function automatic int term_count(input int slot);
    return (slot < 2) ? 1 : (slot == 2) ? 5 : 4;
  endfunction

  function automatic int term_shift(input int slot, input int term);
    case (slot)
      0, 1:    return 11;
      2:       return (term == 0) ? 2 : (term == 1) ? 4 : (term == 2) ? 7 : (term == 3) ? 9 : 11;
      default: return (term == 0) ? 2 : (term == 1) ? 4 : (term == 2) ? 6 : 10;
    endcase
  endfunction

  function automatic bit term_negative(input int slot, input int term);
    return (slot == 2) && (term == 1);
  endfunction

  function automatic int slot_constant_value(input int slot);
    return (slot < 2) ? 2048 : (slot == 2) ? 2676 : 1108;
  endfunction

  // Sign of each slot on line y
  function automatic bit slot_negative(input int y, input int slot);
    case (slot)
      0:       return 1'b0;
      1:       return y == 1 || y == 2;
      2:       return y == 1 || y == 3;
      default: return y == 2 || y == 3;
    endcase
  endfunction

  // Constant of line y
  // Each term adds its bits with the sign bit inverted, which is the term
  // minus 2^17; a negative term adds its inverted bits plus one unit, and a
  // slot whose input is inverted gains its own constant (c ~v = -c v - c).
  function automatic logic [Width-1:0] line_constant(input int y);
    longint total;
    total = 2048;
    for (int slot = 0; slot < 4; slot++) begin
      if (slot_negative(y, slot))
        total += longint'(slot_constant_value(slot));
      for (int term = 0; term < term_count(slot); term++) begin
        total -= longint'(1) << (17 + term_shift(slot, term));
        if (term_negative(slot, term))
          total += longint'(1) << term_shift(slot, term);
      end
    end
    return Width'(total);
  endfunction

  // Stage 1: carry-save sum and the low carry
  logic                          high_valid;
  logic                          high_last;
  logic                          high_half;
  logic                          high_clock;
  logic [Width-1:0]              constant;
  logic [LANES-1:0][HighBits-1:0] high_sum;
  logic [LANES-1:0][HighBits-1:0] high_carry;
  logic [LANES-1:0]              low_carry;

  dmr_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (column_valid),
    .test_enable (scan_en),
    .gated_clk   (high_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_valid <= 1'b0;
      high_last  <= 1'b0;
    end else begin
      high_valid <= enable && column_valid;
      high_last  <= enable && column_valid && (column_half == 1'(ROW_CLOCKS - 1));
    end
  end

  always_ff @(posedge high_clock)
    high_half <= column_half;

  always_comb begin
    case (column_line)
      2'd0:    constant = line_constant(0);
      2'd1:    constant = line_constant(1);
      2'd2:    constant = line_constant(2);
      default: constant = line_constant(3);
    endcase
  end

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic [11:0][Width-1:0] operands;
    logic [Width-1:0]       tree_sum;
    logic [Width-1:0]       tree_carry;
    logic [LowBits:0]       low_total;

    // T0, T2, the 2676 slot and the 1108 slot
    for (genvar slot = 0; slot < 4; slot++) begin : g_slot
      localparam int First = (slot == 0) ? 0 : (slot == 1) ? 1 : (slot == 2) ? 2 : 7;

      logic [17:0] chosen;
      logic [17:0] signed_input;

      if (slot < 2) begin : g_even
        assign chosen = columns[2 * slot][k];
      end else if (slot == 2) begin : g_wide
        assign chosen = column_swap[k][0] ? columns[3][k] : columns[1][k];
      end else begin : g_narrow
        assign chosen = column_swap[k][1] ? columns[1][k] : columns[3][k];
      end

      if (slot == 0) begin : g_plain
        assign signed_input = chosen;
      end else begin : g_signed
        assign signed_input = chosen ^ {18{column_negate[k][slot - 1]}};
      end

      for (genvar term = 0; term < term_count(slot); term++) begin : g_term
        logic [17:0] bits;

        assign bits = (term_negative(slot, term) ? ~signed_input : signed_input) ^ 18'h20000;
        assign operands[First + term] = Width'(bits) << term_shift(slot, term);
      end
    end

    assign operands[11] = constant;

    dmr_carry_save_adder #(
      .N (12),
      .W (Width)
    ) u_tree (
      .operands (operands),
      .sum      (tree_sum),
      .carry    (tree_carry)
    );

    assign low_total = {1'b0, tree_sum[LowBits-1:0]} + {1'b0, tree_carry[LowBits-1:0]};

    always_ff @(posedge high_clock) begin
      high_sum[k]   <= tree_sum[Width-1:LowBits];
      high_carry[k] <= tree_carry[Width-1:LowBits];
      low_carry[k]  <= low_total[LowBits];
    end
  end

  // Stage 2: high bits and saturation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      offset_valid <= 1'b0;
    else
      offset_valid <= enable && high_valid && high_last;
  end

  for (genvar half = 0; half < ROW_CLOCKS; half++) begin : g_offset
    logic offset_clock;

    dmr_clock_gate u_offset_gate (
      .clk         (clk),
      .enable      (high_valid && high_half == 1'(half)),
      .test_enable (scan_en),
      .gated_clk   (offset_clock)
    );

    for (genvar k = 0; k < LANES; k++) begin : g_lane
      localparam int X = k + LANES * half;

      logic [HighBits-1:0] total;
      logic signed [18:0]  scaled;

      assign total  = high_sum[k] + high_carry[k] + HighBits'(low_carry[k]);
      assign scaled = total[HighBits-1:12-LowBits];

      always_ff @(posedge offset_clock) begin
        if (scaled > 19'sd127)
          offsets[8*X +: 8] <= 8'h7F;
        else if (scaled < -19'sd128)
          offsets[8*X +: 8] <= 8'h80;
        else
          offsets[8*X +: 8] <= scaled[7:0];
      end
    end
  end

endmodule
