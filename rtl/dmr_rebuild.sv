// Stripe rebuild: loader, token decoder, dequantizer, transforms and tile writer
module dmr_rebuild #(
  parameter int ROW_CLOCKS = 1
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic [31:0]   coef_data,
  input  logic          coef_valid,
  input  logic          coef_last,
  output logic          coef_ready,

  input  logic          enable,
  input  logic [767:0]  qtable,
  input  logic [1:0]    half_free,
  input  logic [8:0]    current_stripe,
  input  logic          current_valid,
  input  logic          rebuild_abort,
  output logic          rebuild_start,
  output logic [8:0]    rebuild_stripe,

  output logic          write_valid,
  output logic          write_half,
  output logic [1:0]    write_band,
  output logic [9:0]    write_address,
  output logic [63:0]   write_data,
  output logic          write_last,
  output logic          malformed
);

  // Record slots
  logic [1:0]       slot_full;
  logic [1:0]       slot_good;
  logic [1:0][8:0]  slot_stripe;
  logic [1:0][9:0]  slot_length;
  logic [1:0]       slot_release;
  logic             read_enable;
  logic             read_slot;
  logic [8:0]       read_address;
  logic [63:0]      read_data;
  logic             loader_malformed;

  dmr_coef_loader u_loader (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .enable       (enable),
    .coef_data    (coef_data),
    .coef_valid   (coef_valid),
    .coef_last    (coef_last),
    .coef_ready   (coef_ready),
    .slot_full    (slot_full),
    .slot_good    (slot_good),
    .slot_stripe  (slot_stripe),
    .slot_length  (slot_length),
    .slot_release (slot_release),
    .read_enable  (read_enable),
    .read_slot    (read_slot),
    .read_address (read_address),
    .read_data    (read_data),
    .malformed    (loader_malformed)
  );

  // A stopped rebuild flushes the pipeline as a cleared ENABLE does, while the
  // loader keeps the other record
  logic        run;

  assign run = enable && !rebuild_abort;

  // Token decoding
  logic        start_request;
  logic [8:0]  start_stripe;
  logic        record_passed;
  logic        start_grant;
  logic        row_valid;
  logic [63:0] row_levels;
  logic [1:0]  row_color;
  logic [1:0]  row_index;
  logic        decoder_malformed;

  dmr_stripe_passed u_record_passed (
    .current_stripe (current_stripe),
    .current_valid  (current_valid),
    .stripe         (start_stripe),
    .passed         (record_passed)
  );

  dmr_token_decoder #(
    .ROW_CLOCKS (ROW_CLOCKS)
  ) u_decoder (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .enable        (enable),
    .abort         (rebuild_abort),
    .record_passed (record_passed),
    .slot_full     (slot_full),
    .slot_good     (slot_good),
    .slot_stripe   (slot_stripe),
    .slot_length   (slot_length),
    .slot_release  (slot_release),
    .read_enable   (read_enable),
    .read_slot     (read_slot),
    .read_address  (read_address),
    .read_data     (read_data),
    .start_request (start_request),
    .start_stripe  (start_stripe),
    .start_grant   (start_grant),
    .row_valid     (row_valid),
    .row_levels    (row_levels),
    .row_color     (row_color),
    .row_index     (row_index),
    .malformed     (decoder_malformed)
  );

  assign malformed = loader_malformed || decoder_malformed;

  // Dequantizer
  logic             coefficient_valid;
  logic [7:0][15:0] coefficients;

  dmr_dequantizer #(
    .ROW_CLOCKS (ROW_CLOCKS)
  ) u_dequantizer (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .enable            (run),
    .qtable            (qtable),
    .row_valid         (row_valid),
    .row_levels        (row_levels),
    .row_color         (row_color),
    .row_index         (row_index),
    .coefficient_valid (coefficient_valid),
    .coefficients      (coefficients)
  );

  // Row pass
  logic             result_valid;
  logic [7:0][17:0] results;

  dmr_row_transform #(
    .ROW_CLOCKS (ROW_CLOCKS)
  ) u_row_transform (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .enable            (run),
    .coefficient_valid (coefficient_valid),
    .coefficients      (coefficients),
    .result_valid      (result_valid),
    .results           (results)
  );

  // Transpose
  localparam int Lanes = 8 / ROW_CLOCKS;

  logic                       column_valid;
  logic [1:0]                 column_line;
  logic                       column_half;
  logic [Lanes-1:0][1:0]      column_swap;
  logic [Lanes-1:0][2:0]      column_negate;
  logic [3:0][Lanes-1:0][17:0] columns;

  dmr_transpose_buffer #(
    .ROW_CLOCKS (ROW_CLOCKS)
  ) u_transpose (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .enable        (run),
    .result_valid  (result_valid),
    .results       (results),
    .column_valid  (column_valid),
    .column_line   (column_line),
    .column_half   (column_half),
    .column_swap   (column_swap),
    .column_negate (column_negate),
    .columns       (columns)
  );

  // Column pass
  logic        offset_valid;
  logic [63:0] offsets;

  dmr_column_transform #(
    .ROW_CLOCKS (ROW_CLOCKS)
  ) u_column_transform (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .enable        (run),
    .column_valid  (column_valid),
    .column_line   (column_line),
    .column_half   (column_half),
    .column_swap   (column_swap),
    .column_negate (column_negate),
    .columns       (columns),
    .offset_valid  (offset_valid),
    .offsets       (offsets)
  );

  // Tile buffer writes
  dmr_tile_writer u_writer (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .enable         (run),
    .start_request  (start_request),
    .start_stripe   (start_stripe),
    .start_grant    (start_grant),
    .half_free      (half_free),
    .rebuild_start  (rebuild_start),
    .rebuild_stripe (rebuild_stripe),
    .offset_valid   (offset_valid),
    .offsets        (offsets),
    .write_valid    (write_valid),
    .write_half     (write_half),
    .write_band     (write_band),
    .write_address  (write_address),
    .write_data     (write_data),
    .write_last     (write_last)
  );

endmodule
