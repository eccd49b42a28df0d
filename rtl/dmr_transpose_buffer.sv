// Transpose buffer: two banks of 4 x 8 row results
//
// Row results of a tile fill one bank, row by row. Once its fourth row is in,
// the bank is read for four clocks, one output line each, while the next tile
// fills the other bank. A tile takes at least four clocks to arrive, so a bank
// is always read out before it is written again.
module dmr_transpose_buffer (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   enable,

  input  logic                   result_valid,
  input  logic [7:0][17:0]       results,

  output logic                   column_valid,
  output logic [1:0]             column_line,
  output logic [3:0][7:0][17:0]  columns
);

  logic [1:0]            write_row;
  logic                  write_bank;
  logic                  read_bank;
  logic [7:0][17:0]      bank [2][4];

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
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_valid <= 1'b0;
      column_line  <= '0;
      read_bank    <= 1'b0;
    end else if (!enable) begin
      column_valid <= 1'b0;
      column_line  <= '0;
      read_bank    <= 1'b0;
    end else if (result_valid && write_row == 2'd3) begin
      column_valid <= 1'b1;
      column_line  <= '0;
      read_bank    <= write_bank;
    end else if (column_valid) begin
      column_valid <= (column_line != 2'd3);
      column_line  <= column_line + 2'd1;
    end
  end

  always_comb begin
    for (int v = 0; v < 4; v++)
      columns[v] = bank[read_bank][v];
  end

endmodule
