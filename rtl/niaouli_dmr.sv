// Niaouli-DMR Demura correction engine
module niaouli_dmr #(
  parameter int ROW_CLOCKS = 1
) (
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  input  logic        ahb_clk,
  input  logic        ahb_rst_n,

  input  logic [29:0] pix_in_data,
  input  logic        pix_in_valid,
  input  logic        pix_in_sol,
  input  logic        pix_in_sof,
  output logic [29:0] pix_out_data,
  output logic        pix_out_valid,
  output logic        pix_out_sol,
  output logic        pix_out_sof,

  input  logic [31:0] coef_data,
  input  logic        coef_valid,
  input  logic        coef_last,
  output logic        coef_ready,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic         pix_rst_sync_n;
  logic         pixel_ready;

  logic         access_request;
  logic [9:0]   access_address;
  logic         access_write;
  logic [31:0]  access_write_data;
  logic         access_acknowledge;
  logic [31:0]  access_read_data;
  logic         access_error;

  logic         enable;
  logic         bypass;
  logic [2:0]   bypass_color;
  logic         low_bypass;
  logic [9:0]   staged_level0;
  logic [9:0]   staged_level1;
  logic [9:0]   staged_level2;
  logic [15:0]  staged_recip0;
  logic [15:0]  staged_recip1;
  logic         update_pending;
  logic         update_load;
  logic [767:0] qtable;

  logic         underrun_event;
  logic         malformed_event;
  logic         sync_error_event;
  logic [8:0]   rebuilt_stripe;
  logic         rebuilt_valid;
  logic [12:0]  rebuild_max;
  logic         rebuild_max_clear;

  logic [1:0]   half_free;
  logic [8:0]   current_stripe;
  logic         current_valid;
  logic         rebuild_abort;
  logic         rebuild_start;
  logic [8:0]   rebuild_stripe;
  logic         write_valid;
  logic         write_half;
  logic [1:0]   write_band;
  logic [9:0]   write_address;
  logic [63:0]  write_data;
  logic         write_last;

  // the chains are stitched into the layout
  assign scan_out = '0;

  // resets
  dmr_reset_sync u_pix_reset (
    .clk       (pix_clk),
    .rst_in_n  (pix_rst_n),
    .test_mode (test_mode),
    .rst_out_n (pix_rst_sync_n)
  );

  // The AHB side sees the pixel reset through its own synchronizer, so it can refuse accesses until the pixel
  // domain is out of reset.
  dmr_reset_sync u_pix_reset_ahb (
    .clk       (ahb_clk),
    .rst_in_n  (pix_rst_n),
    .test_mode (test_mode),
    .rst_out_n (pixel_ready)
  );

  // register access
  dmr_ahb_slave u_ahb (
    .clk                (ahb_clk),
    .rst_n              (ahb_rst_n),
    .pixel_ready        (pixel_ready),
    .hsel               (ahb_hsel),
    .haddr              (ahb_haddr),
    .htrans             (ahb_htrans),
    .hwrite             (ahb_hwrite),
    .hsize              (ahb_hsize),
    .hwdata             (ahb_hwdata),
    .hready             (ahb_hready),
    .hreadyout          (ahb_hreadyout),
    .hrdata             (ahb_hrdata),
    .hresp              (ahb_hresp),
    .access_request     (access_request),
    .access_address     (access_address),
    .access_write       (access_write),
    .access_write_data  (access_write_data),
    .access_acknowledge (access_acknowledge),
    .access_read_data   (access_read_data),
    .access_error       (access_error)
  );

  dmr_register_file u_registers (
    .clk                (pix_clk),
    .rst_n              (pix_rst_sync_n),
    .scan_en            (scan_en),
    .access_request     (access_request),
    .access_address     (access_address),
    .access_write       (access_write),
    .access_write_data  (access_write_data),
    .access_acknowledge (access_acknowledge),
    .access_read_data   (access_read_data),
    .access_error       (access_error),
    .enable             (enable),
    .bypass             (bypass),
    .bypass_color       (bypass_color),
    .low_bypass         (low_bypass),
    .staged_level0      (staged_level0),
    .staged_level1      (staged_level1),
    .staged_level2      (staged_level2),
    .staged_recip0      (staged_recip0),
    .staged_recip1      (staged_recip1),
    .update_pending     (update_pending),
    .update_load        (update_load),
    .qtable             (qtable),
    .underrun_event     (underrun_event),
    .malformed_event    (malformed_event),
    .sync_error_event   (sync_error_event),
    .rebuilt_stripe     (rebuilt_stripe),
    .rebuilt_valid      (rebuilt_valid),
    .rebuild_max        (rebuild_max),
    .rebuild_max_clear  (rebuild_max_clear)
  );

  // stripe rebuild
  dmr_rebuild #(
    .ROW_CLOCKS (ROW_CLOCKS)
  ) u_rebuild (
    .clk            (pix_clk),
    .rst_n          (pix_rst_sync_n),
    .scan_en        (scan_en),
    .coef_data      (coef_data),
    .coef_valid     (coef_valid),
    .coef_last      (coef_last),
    .coef_ready     (coef_ready),
    .enable         (enable),
    .qtable         (qtable),
    .half_free      (half_free),
    .current_stripe (current_stripe),
    .current_valid  (current_valid),
    .rebuild_abort  (rebuild_abort),
    .rebuild_start  (rebuild_start),
    .rebuild_stripe (rebuild_stripe),
    .write_valid    (write_valid),
    .write_half     (write_half),
    .write_band     (write_band),
    .write_address  (write_address),
    .write_data     (write_data),
    .write_last     (write_last),
    .malformed      (malformed_event)
  );

  // tile buffer and pixel path
  dmr_correction u_correction (
    .clk               (pix_clk),
    .rst_n             (pix_rst_sync_n),
    .scan_en           (scan_en),
    .pix_in_data       (pix_in_data),
    .pix_in_valid      (pix_in_valid),
    .pix_in_sol        (pix_in_sol),
    .pix_in_sof        (pix_in_sof),
    .pix_out_data      (pix_out_data),
    .pix_out_valid     (pix_out_valid),
    .pix_out_sol       (pix_out_sol),
    .pix_out_sof       (pix_out_sof),
    .enable            (enable),
    .bypass            (bypass),
    .bypass_color      (bypass_color),
    .low_bypass        (low_bypass),
    .staged_level0     (staged_level0),
    .staged_level1     (staged_level1),
    .staged_level2     (staged_level2),
    .staged_recip0     (staged_recip0),
    .staged_recip1     (staged_recip1),
    .update_pending    (update_pending),
    .update_load       (update_load),
    .half_free         (half_free),
    .current_stripe    (current_stripe),
    .current_valid     (current_valid),
    .rebuild_abort     (rebuild_abort),
    .rebuild_start     (rebuild_start),
    .rebuild_stripe    (rebuild_stripe),
    .write_valid       (write_valid),
    .write_half        (write_half),
    .write_band        (write_band),
    .write_address     (write_address),
    .write_data        (write_data),
    .write_last        (write_last),
    .underrun_event    (underrun_event),
    .sync_error_event  (sync_error_event),
    .rebuilt_stripe    (rebuilt_stripe),
    .rebuilt_valid     (rebuilt_valid),
    .rebuild_max       (rebuild_max),
    .rebuild_max_clear (rebuild_max_clear)
  );

endmodule
