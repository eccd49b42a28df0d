// Transpose buffer: two banks of 4 x 8 row results
//
// Row results of a tile fill one bank, row by row. Once its fourth row is in,
// the bank is read for four row times, one output line each, while the next
// tile fills the other bank. A tile takes at least four row times to arrive,
// so a bank is always read out before it is written again. A row time is
// ROW_CLOCKS clocks, and with two the column pass takes lanes 0 to 3 of a
// line in its first clock and lanes 4 to 7 in its second.
module dmr_transpose_buffer #(
  parameter int ROW_CLOCKS = 1,
  parameter int LANES      = 8 / ROW_CLOCKS
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       enable,

  input  logic                       result_valid,
  input  logic [7:0][17:0]           results,

  output logic                       column_valid,
  output logic [1:0]                 column_line,
  output logic                       column_half,
  output logic [LANES-1:0][1:0]      column_swap,
  output logic [LANES-1:0][2:0]      column_negate,
  output logic [3:0][LANES-1:0][17:0] columns
);

  logic [1:0]            write_row;
  logic                  write_bank;
  logic                  read_bank;
  logic [1:0][3:0][7:0][17:0] bank;

  // Write side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_row  <= '0;
      write_bank <= 1'b0;
    end else if (!enable) begin
      write_row  <= '0;
      write_bank <= 1'b0;
    end else if (result_valid) begin
      write_row <= write_row + 2'd1;
      if (write_row == 2'd3)
        write_bank <= !write_bank;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar r = 0; r < 4; r++) begin : g_row
      logic row_clock;

      dmr_clock_gate u_row_gate (
        .clk         (clk),
        .enable      (result_valid && write_bank == 1'(b) && write_row == 2'(r)),
        .test_enable (scan_en),
        .gated_clk   (row_clock)
      );

      always_ff @(posedge row_clock)
        bank[b][r] <= results;
    end
  end

  // Read side
  logic       start;
  logic       next_valid;
  logic [1:0] next_line;
  logic       next_half;
  logic       next_bank;

  assign start = result_valid && write_row == 2'd3;

  always_comb begin
    next_valid = column_valid;
    next_line  = column_line;
    next_half  = column_half;
    next_bank  = read_bank;
    if (!enable) begin
      next_valid = 1'b0;
      next_line  = '0;
      next_half  = 1'b0;
      next_bank  = 1'b0;
    end else if (start) begin
      next_valid = 1'b1;
      next_line  = '0;
      next_half  = 1'b0;
      next_bank  = write_bank;
    end else if (column_valid) begin
      next_valid = !(column_line == 2'd3 && column_half == 1'(ROW_CLOCKS - 1));
      next_half  = (ROW_CLOCKS == 2) && !column_half;
      if (column_half == 1'(ROW_CLOCKS - 1))
        next_line = column_line + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_valid <= 1'b0;
      column_line  <= '0;
      column_half  <= 1'b0;
      read_bank    <= 1'b0;
    end else begin
      column_valid <= next_valid;
      column_line  <= next_line;
      column_half  <= next_half;
      read_bank    <= next_bank;
    end
  end

  // Lane controls
  // Each lane gets its own registered bank and half select for every row,
  // and its own line signs, so that no select drives more than about forty
  // mux inputs. The swap takes T3 into the 2676 slot and T1 into the 1108
  // slot (lines 1 and 2), and the negations apply to T2, the 2676 slot and
  // the 1108 slot.
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic [3:0][2*ROW_CLOCKS-1:0] select;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        select           <= '0;
        column_swap[k]   <= '0;
        column_negate[k] <= '0;
      end else begin
        for (int v = 0; v < 4; v++)
          select[v] <= (2*ROW_CLOCKS)'(1) << (2 * next_half + next_bank);
        column_swap[k]      <= {2{next_line == 2'd1 || next_line == 2'd2}};
        column_negate[k][0] <= next_line == 2'd1 || next_line == 2'd2;
        column_negate[k][1] <= next_line == 2'd1 || next_line == 2'd3;
        column_negate[k][2] <= next_line == 2'd2 || next_line == 2'd3;
      end
    end

    for (genvar v = 0; v < 4; v++) begin : g_row
      always_comb begin
        columns[v][k] = '0;
        for (int c = 0; c < 2 * ROW_CLOCKS; c++) begin
          if (select[v][c])
            columns[v][k] = columns[v][k] | bank[c % 2][v][k + LANES * (c / 2)];
        end
      end
    end
  end

endmodule
