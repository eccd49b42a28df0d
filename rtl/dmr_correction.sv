// Correction side: half ownership, the tile buffer and the pixel path.
// The writer fills one half while the pixel path reads the other, and the
// halves change hands at the pixel path's take and release events.
module dmr_correction (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [29:0] pix_in_data,
  input  logic        pix_in_valid,
  input  logic        pix_in_sol,
  input  logic        pix_in_sof,
  output logic [29:0] pix_out_data,
  output logic        pix_out_valid,
  output logic        pix_out_sol,
  output logic        pix_out_sof,

  input  logic        enable,
  input  logic        bypass,
  input  logic [2:0]  bypass_color,
  input  logic        low_bypass,
  input  logic [9:0]  staged_level0,
  input  logic [9:0]  staged_level1,
  input  logic [9:0]  staged_level2,
  input  logic [15:0] staged_recip0,
  input  logic [15:0] staged_recip1,
  input  logic        update_pending,
  output logic        update_load,

  output logic [1:0]  half_free,
  output logic [8:0]  current_stripe,
  output logic        current_valid,
  output logic        rebuild_abort,
  input  logic        rebuild_start,
  input  logic [8:0]  rebuild_stripe,
  input  logic        write_valid,
  input  logic        write_half,
  input  logic [1:0]  write_band,
  input  logic [9:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        write_last,

  output logic        underrun_event,
  output logic        sync_error_event,
  output logic [8:0]  rebuilt_stripe,
  output logic        rebuilt_valid,
  output logic [12:0] rebuild_max,
  input  logic        rebuild_max_clear
);

  logic [1:0]            half_ready;
  logic [8:0]            half0_stripe;
  logic [8:0]            half1_stripe;
  logic [1:0]            take;
  logic [1:0]            release_half;
  logic                  read_valid;
  logic                  read_half;
  logic [9:0]            read_address;
  logic [1:0][2:0][63:0] capture_data;

  dmr_half_control u_half_control (
    .clk               (clk),
    .rst_n             (rst_n),
    .enable            (enable),
    .rebuild_start     (rebuild_start),
    .rebuild_stripe    (rebuild_stripe),
    .write_valid       (write_valid),
    .write_half        (write_half),
    .write_last        (write_last),
    .take              (take),
    .release_half      (release_half),
    .current_stripe    (current_stripe),
    .current_valid     (current_valid),
    .rebuild_abort     (rebuild_abort),
    .half_free         (half_free),
    .half_ready        (half_ready),
    .half0_stripe      (half0_stripe),
    .half1_stripe      (half1_stripe),
    .rebuilt_stripe    (rebuilt_stripe),
    .rebuilt_valid     (rebuilt_valid),
    .rebuild_max       (rebuild_max),
    .rebuild_max_clear (rebuild_max_clear)
  );

  dmr_tile_buffer u_tile_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write_valid   (write_valid),
    .write_half    (write_half),
    .write_band    (write_band),
    .write_address (write_address),
    .write_data    (write_data),
    .read_valid    (read_valid),
    .read_half     (read_half),
    .read_address  (read_address),
    .capture_data  (capture_data)
  );

  dmr_pixel_path u_pixel_path (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .pix_in_data      (pix_in_data),
    .pix_in_valid     (pix_in_valid),
    .pix_in_sol       (pix_in_sol),
    .pix_in_sof       (pix_in_sof),
    .pix_out_data     (pix_out_data),
    .pix_out_valid    (pix_out_valid),
    .pix_out_sol      (pix_out_sol),
    .pix_out_sof      (pix_out_sof),
    .enable           (enable),
    .bypass           (bypass),
    .bypass_color     (bypass_color),
    .low_bypass       (low_bypass),
    .staged_level0    (staged_level0),
    .staged_level1    (staged_level1),
    .staged_level2    (staged_level2),
    .staged_recip0    (staged_recip0),
    .staged_recip1    (staged_recip1),
    .update_pending   (update_pending),
    .update_load      (update_load),
    .half_ready       (half_ready),
    .half0_stripe     (half0_stripe),
    .half1_stripe     (half1_stripe),
    .take             (take),
    .release_half     (release_half),
    .current_stripe   (current_stripe),
    .current_valid    (current_valid),
    .read_valid       (read_valid),
    .read_half        (read_half),
    .read_address     (read_address),
    .capture_data     (capture_data),
    .underrun_event   (underrun_event),
    .sync_error_event (sync_error_event)
  );

endmodule
