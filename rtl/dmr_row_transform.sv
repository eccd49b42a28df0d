// Row pass: 8-point inverse DCT of one coefficient row
//
// Output x and output 7 - x share an even sum E (C0, C2, C4, C6) and an odd
// sum O (C1, C3, C5, C7) and take E + O and E - O. Every constant is a slot
// of shifted multiples of 1, 7 or 15 times its input, so the first stage
// forms those multiples and C0 +- C4, and the second adds all terms of E and
// O in carry-save form. The second stage also resolves the carry out of the low
// bits, and the third adds the high bits and keeps bits 30:13.
//
// With ROW_CLOCKS = 2 there are two pair units instead of four. They take
// outputs 0, 1, 6 and 7 in the first clock of a row and 2, 3, 4 and 5 in the
// second, and every slot then selects its input by the clock.
module dmr_row_transform #(
  parameter int ROW_CLOCKS = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              enable,

  input  logic              coefficient_valid,
  input  logic [7:0][15:0]  coefficients,

  output logic              result_valid,
  output logic [7:0][17:0]  results
);

  localparam int Units    = 4 / ROW_CLOCKS;
  localparam int Width    = 31;
  localparam int LowBits  = (ROW_CLOCKS == 1) ? 13 : 9;
  localparam int HighBits = Width - LowBits;

  // Sources: C1, C3, C5, C7, C2, C6, C0 + C4, C0 - C4
  localparam int Sources = 8;

  // Slots: 4017, 3406, 2276, 799 (odd), 3784, 1567, 2896 (even)
  function automatic int term_count(input int slot);
    return (slot == 4) ? 2 : (slot == 6) ? 5 : 3;
  endfunction

  // Multiple 0, 1, 2 stands for 1, 7 and 15 times the source
  function automatic int term_multiple(input int slot, input int term);
    case (slot)
      0:       return (term == 2) ? 2 : 0;
      1:       return (term == 2) ? 2 : 1;
      2:       return (term == 2) ? 1 : 0;
      3:       return (term == 2) ? 1 : 0;
      4:       return (term == 0) ? 1 : 2;
      5:       return (term == 2) ? 2 : 0;
      default: return 0;
    endcase
  endfunction

  function automatic int term_shift(input int slot, input int term);
    case (slot)
      0:       return (term == 0) ? 6 : (term == 1) ? 12 : 0;
      1:       return (term == 0) ? 1 : (term == 1) ? 6 : 8;
      2:       return (term == 0) ? 2 : (term == 1) ? 11 : 5;
      3:       return (term == 0) ? 0 : (term == 1) ? 10 : 5;
      4:       return (term == 0) ? 3 : 8;
      5:       return (term == 0) ? 0 : (term == 1) ? 11 : 5;
      default: return (term == 0) ? 4 : (term == 1) ? 6 : (term == 2) ? 8 : (term == 3) ? 10 : 12;
    endcase
  endfunction

  function automatic bit term_negative(input int slot, input int term);
    case (slot)
      0:       return term != 1;
      1:       return term == 1;
      2:       return 1'b0;
      3:       return term != 1;
      4:       return term == 0;
      5:       return term != 1;
      default: return term == 2 || term == 3;
    endcase
  endfunction

  function automatic int term_width(input int slot, input int term);
    int multiple;
    multiple = term_multiple(slot, term);
    return ((slot == 6) ? 17 : 16) + ((multiple == 0) ? 0 : (multiple == 1) ? 3 : 4);
  endfunction

  // Source of each slot for output x, with its sign
  function automatic int slot_source(input int x, input int slot);
    case (slot)
      0:       return (x == 0) ? 0 : (x == 1) ? 2 : (x == 2) ? 1 : 3;
      1:       return (x == 0) ? 1 : (x == 1) ? 0 : (x == 2) ? 3 : 2;
      2:       return (x == 0) ? 2 : (x == 1) ? 3 : (x == 2) ? 0 : 1;
      3:       return (x == 0) ? 3 : (x == 1) ? 1 : (x == 2) ? 2 : 0;
      4:       return (x == 0 || x == 3) ? 4 : 5;
      5:       return (x == 0 || x == 3) ? 5 : 4;
      default: return (x == 0 || x == 3) ? 6 : 7;
    endcase
  endfunction

  function automatic bit slot_negative(input int x, input int slot);
    case (slot)
      0:       return x != 0;
      1:       return 1'b0;
      2:       return x == 1 || x == 3;
      3:       return x == 1;
      4:       return x == 1 || x == 3;
      5:       return x == 2 || x == 3;
      default: return 1'b0;
    endcase
  endfunction

  // Constant part of the terms of slots first to last
  // Each term adds its bits with the sign bit inverted, which is the term
  // minus 2^(n-1); an inverted term also needs one unit at its shift.
  function automatic logic [Width-1:0] slot_constant(input int x, input int first, input int last);
    longint total;
    total = 0;
    for (int slot = first; slot <= last; slot++) begin
      for (int term = 0; term < term_count(slot); term++) begin
        total -= longint'(1) << (term_width(slot, term) - 1 + term_shift(slot, term));
        if (slot_negative(x, slot) != term_negative(slot, term))
          total += longint'(1) << term_shift(slot, term);
      end
    end
    return Width'(total);
  endfunction

  // Stage 1: multiples of the sources
  // C0 + C4 and C0 - C4 are kept alone, the other sources with 7 and 15
  // times their value.
  function automatic int multiple_width(input int source, input int multiple);
    return ((source >= 6) ? 17 : 16) + ((multiple == 0) ? 0 : (multiple == 1) ? 3 : 4);
  endfunction

  logic multiple_valid;
  logic multiple_clock;

  dmr_clock_gate u_multiple_gate (
    .clk         (clk),
    .enable      (coefficient_valid),
    .test_enable (scan_en),
    .gated_clk   (multiple_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      multiple_valid <= 1'b0;
    else
      multiple_valid <= enable && coefficient_valid;
  end

  for (genvar source = 0; source < Sources; source++) begin : g_source
    logic signed [17:0] value;

    if (source < 6) begin : g_lane
      localparam int Lane = (source < 4) ? 2 * source + 1 : (source == 4) ? 2 : 6;

      assign value = 18'($signed(coefficients[Lane]));
    end else if (source == 6) begin : g_sum
      assign value = 18'($signed(coefficients[0])) + 18'($signed(coefficients[4]));
    end else begin : g_difference
      assign value = 18'($signed(coefficients[0])) - 18'($signed(coefficients[4]));
    end

    for (genvar multiple = 0; multiple < 3; multiple++) begin : g_multiple
      if (source < 6 || multiple == 0) begin : g_used
        localparam int Bits = multiple_width(source, multiple);

        logic signed [Bits-1:0] product;

        always_ff @(posedge multiple_clock) begin
          case (multiple)
            0:       product <= Bits'(value);
            1:       product <= (Bits'(value) <<< 3) - Bits'(value);
            default: product <= (Bits'(value) <<< 4) - Bits'(value);
          endcase
        end
      end
    end
  end

  // Second clock of a row
  // The clock select is copied for every slot of every unit, because each
  // slot takes it into some fifty mux and sign inputs.
  logic                    second;
  logic                    sum_enable;
  logic                    sum_phase;
  logic [Units-1:0][7:0]   slot_phase;

  if (ROW_CLOCKS == 2) begin : g_second
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        second     <= 1'b0;
        slot_phase <= '0;
      end else begin
        second     <= enable && multiple_valid;
        slot_phase <= {(8 * Units){enable && multiple_valid}};
      end
    end
  end else begin : g_single
    assign second     = 1'b0;
    assign slot_phase = '0;
  end

  assign sum_enable = multiple_valid || second;
  assign sum_phase  = second;

  // Stage 2: carry-save sums and the low carries
  logic sum_valid;
  logic sum_last;
  logic sum_clock;

  dmr_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_enable),
    .test_enable (scan_en),
    .gated_clk   (sum_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_last  <= 1'b0;
    end else begin
      sum_valid <= enable && sum_enable;
      sum_last  <= enable && sum_enable && (sum_phase == 1'(ROW_CLOCKS - 1));
    end
  end

  logic                              high_phase;
  logic [Units-1:0][1:0][HighBits-1:0] high_sum;
  logic [Units-1:0][1:0][HighBits-1:0] high_carry;
  logic [Units-1:0][1:0]             low_carry;

  always_ff @(posedge sum_clock)
    high_phase <= sum_phase;

  for (genvar p = 0; p < Units; p++) begin : g_unit
    logic [10:0][Width-1:0] even_operands;
    logic [12:0][Width-1:0] odd_operands;
    logic [Width-1:0]       even_sum;
    logic [Width-1:0]       even_carry;
    logic [Width-1:0]       odd_sum;
    logic [Width-1:0]       odd_carry;

    // Terms of every slot
    for (genvar slot = 0; slot < 7; slot++) begin : g_slot
      localparam int First = (slot < 4) ? 3 * slot : (slot == 4) ? 0 : (slot == 5) ? 2 : 5;

      for (genvar term = 0; term < term_count(slot); term++) begin : g_term
        localparam int Bits     = term_width(slot, term);
        localparam int Shift    = term_shift(slot, term);
        localparam int Multiple = term_multiple(slot, term);
        localparam bit Negative = term_negative(slot, term);

        logic [Bits-1:0]  chosen;
        logic             flip;
        logic [Width-1:0] operand;

        if (ROW_CLOCKS == 1) begin : g_fixed
          assign chosen = g_source[slot_source(p, slot)].g_multiple[Multiple].g_used.product;
          assign flip   = slot_negative(p, slot) != Negative;
        end else begin : g_paced
          assign chosen = slot_phase[p][slot] ? g_source[slot_source(p + 2, slot)].g_multiple[Multiple].g_used.product
                                    : g_source[slot_source(p, slot)].g_multiple[Multiple].g_used.product;
          assign flip   = slot_phase[p][slot] ? (slot_negative(p + 2, slot) != Negative)
                                    : (slot_negative(p, slot) != Negative);
        end

        assign operand = Width'({chosen ^ {Bits{flip}} ^ {1'b1, {(Bits - 1){1'b0}}}}) << Shift;

        if (slot < 4) begin : g_odd
          assign odd_operands[First + term] = operand;
        end else begin : g_even
          assign even_operands[First + term] = operand;
        end
      end
    end

    // Constants, with the rounding of bit 12 on the even side
    if (ROW_CLOCKS == 1) begin : g_fixed_constant
      assign even_operands[10] = slot_constant(p, 4, 6) + Width'(4096);
      assign odd_operands[12] = slot_constant(p, 0, 3);
    end else begin : g_paced_constant
      assign even_operands[10] = slot_phase[p][7] ? slot_constant(p + 2, 4, 6) + Width'(4096)
                                          : slot_constant(p, 4, 6) + Width'(4096);
      assign odd_operands[12] = slot_phase[p][7] ? slot_constant(p + 2, 0, 3)
                                          : slot_constant(p, 0, 3);
    end

    dmr_carry_save_adder #(
      .N (11),
      .W (Width)
    ) u_even_tree (
      .operands (even_operands),
      .sum      (even_sum),
      .carry    (even_carry)
    );

    dmr_carry_save_adder #(
      .N (13),
      .W (Width)
    ) u_odd_tree (
      .operands (odd_operands),
      .sum      (odd_sum),
      .carry    (odd_carry)
    );

    // E + O and E - O
    // E - O takes the inverted odd words plus 2, and the two ones go into the
    // free low bit of each carry word.
    for (genvar side = 0; side < 2; side++) begin : g_side
      logic [Width-1:0] odd_first;
      logic [Width-1:0] odd_second;
      logic [Width-1:0] first_sum;
      logic [Width-1:0] first_majority;
      logic [Width-1:0] first_carry;
      logic [Width-1:0] total_sum;
      logic [Width-1:0] total_majority;
      logic [Width-1:0] total_carry;
      logic [LowBits:0] low_total;

      assign odd_first      = (side == 0) ? odd_sum : ~odd_sum;
      assign odd_second     = (side == 0) ? odd_carry : ~odd_carry;
      assign first_sum      = even_sum ^ even_carry ^ odd_first;
      assign first_majority = (even_sum & even_carry) | (even_sum & odd_first) | (even_carry & odd_first);
      assign first_carry    = {first_majority[Width-2:0], 1'(side)};
      assign total_sum      = first_sum ^ first_carry ^ odd_second;
      assign total_majority = (first_sum & first_carry) | (first_sum & odd_second) | (first_carry & odd_second);
      assign total_carry    = {total_majority[Width-2:0], 1'(side)};
      assign low_total      = {1'b0, total_sum[LowBits-1:0]} + {1'b0, total_carry[LowBits-1:0]};

      always_ff @(posedge sum_clock) begin
        high_sum[p][side]   <= total_sum[Width-1:LowBits];
        high_carry[p][side] <= total_carry[Width-1:LowBits];
        low_carry[p][side]  <= low_total[LowBits];
      end
    end
  end

  // Stage 3: high bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      result_valid <= 1'b0;
    else
      result_valid <= enable && sum_valid && sum_last;
  end

  for (genvar phase = 0; phase < ROW_CLOCKS; phase++) begin : g_result
    logic result_clock;

    dmr_clock_gate u_result_gate (
      .clk         (clk),
      .enable      (sum_valid && high_phase == 1'(phase)),
      .test_enable (scan_en),
      .gated_clk   (result_clock)
    );

    for (genvar p = 0; p < Units; p++) begin : g_unit
      for (genvar side = 0; side < 2; side++) begin : g_side
        localparam int X = p + Units * phase;
        localparam int Output = (side == 0) ? X : 7 - X;

        logic [HighBits-1:0] total;

        assign total = high_sum[p][side] + high_carry[p][side] + HighBits'(low_carry[p][side]);

        always_ff @(posedge result_clock)
          results[Output] <= total[HighBits-1:13-LowBits];
      end
    end
  end

endmodule
