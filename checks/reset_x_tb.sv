// Outputs of the RTL after reset, with idle inputs, in four states
module reset_x_tb;

  localparam time RESET_LENGTH = 40ns;
  localparam int PIXEL_CYCLES = 400;

  logic        pix_clk = 1'b0;
  logic        ahb_clk = 1'b0;
  logic        pix_rst_n = 1'b1;
  logic        ahb_rst_n = 1'b1;
  logic [29:0] pix_out_data;
  logic        pix_out_valid;
  logic        pix_out_sol;
  logic        pix_out_sof;
  logic        coef_ready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;

  niaouli_dmr dut (
    .pix_clk       (pix_clk),
    .pix_rst_n     (pix_rst_n),
    .ahb_clk       (ahb_clk),
    .ahb_rst_n     (ahb_rst_n),
    .pix_in_data   ('0),
    .pix_in_valid  (1'b0),
    .pix_in_sol    (1'b0),
    .pix_in_sof    (1'b0),
    .pix_out_data  (pix_out_data),
    .pix_out_valid (pix_out_valid),
    .pix_out_sol   (pix_out_sol),
    .pix_out_sof   (pix_out_sof),
    .coef_data     ('0),
    .coef_valid    (1'b0),
    .coef_last     (1'b0),
    .coef_ready    (coef_ready),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    ('0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     ('0),
    .ahb_hburst    ('0),
    .ahb_hprot     ('0),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

  // The AHB clock is offset, so that no edge of one clock meets a sampling edge of the other
  always #5ns pix_clk = ~pix_clk;
  initial begin
    #3ns;
    forever #10ns ahb_clk = ~ahb_clk;
  end

  // Unknown samples of each output, counted from the first sample after reset is asserted
  bit checking = 0;
  int pixel_samples = 0;
  int ahb_samples = 0;
  int unknown_valid = 0;
  int unknown_sol = 0;
  int unknown_sof = 0;
  int unknown_ready = 0;
  int data_faults = 0;
  int unknown_hreadyout = 0;
  int unknown_hresp = 0;

  always @(negedge pix_clk) begin
    if (checking) begin
      pixel_samples++;
      unknown_valid += $isunknown(pix_out_valid);
      unknown_sol += $isunknown(pix_out_sol);
      unknown_sof += $isunknown(pix_out_sof);
      unknown_ready += $isunknown(coef_ready);
      data_faults += (pix_out_valid !== 1'b1 && pix_out_data !== '0);
    end
  end

  always @(negedge ahb_clk) begin
    if (checking) begin
      ahb_samples++;
      unknown_hreadyout += $isunknown(ahb_hreadyout);
      unknown_hresp += $isunknown(ahb_hresp);
    end
  end

  // Flip-flops of a netlist that must hold 0 from the end of reset on, listed by the run
`ifdef RESET_X_FLOPS
  `include "reset_x_flops.svh"
`else
  localparam int FLOP_COUNT = 0;

  function automatic int flops_not_zero();
    return 0;
  endfunction
`endif

  int flop_faults = 0;
  int flop_samples = 0;

  always @(negedge pix_clk) begin
    if (checking && pix_rst_n && FLOP_COUNT > 0) begin
      flop_samples += FLOP_COUNT;
      flop_faults += flops_not_zero();
    end
  end

  function automatic int report(string name, int faults, int samples, string what);
    $display("%s reset_x_%s: %0d of %0d samples %s", faults == 0 ? "PASS" : "FAIL", name, faults, samples, what);
    return faults != 0;
  endfunction

  // Both resets at their minimum length, unless the run leaves them out to show that the check can fail
  initial begin
    automatic int failures = 0;
    automatic int unknown = 0;

    #2ns;
    if (!$test$plusargs("no_reset")) begin
      pix_rst_n = 1'b0;
      ahb_rst_n = 1'b0;
    end
    #1ns;
    checking = 1;
    #(RESET_LENGTH - 1ns);
    pix_rst_n = 1'b1;
    ahb_rst_n = 1'b1;
    repeat (PIXEL_CYCLES) @(posedge pix_clk);
    @(negedge pix_clk);
    checking = 0;

    failures += report("pix_out_valid", unknown_valid, pixel_samples, "unknown");
    failures += report("pix_out_sol", unknown_sol, pixel_samples, "unknown");
    failures += report("pix_out_sof", unknown_sof, pixel_samples, "unknown");
    failures += report("coef_ready", unknown_ready, pixel_samples, "unknown");
    failures += report("pix_out_data", data_faults, pixel_samples, "other than 0 while pix_out_valid is low");
    failures += report("ahb_hreadyout", unknown_hreadyout, ahb_samples, "unknown");
    failures += report("ahb_hresp", unknown_hresp, ahb_samples, "unknown");
    if (FLOP_COUNT > 0) begin
      failures += report("flops", flop_faults, flop_samples, "of the listed flip-flops other than 0 after reset");
    end
    unknown = unknown_valid + unknown_sol + unknown_sof + unknown_ready + unknown_hreadyout + unknown_hresp;
    $display("FIGURE reset_x_unknown %0d", unknown);
    if (failures > 0) begin
      $fatal(1, "FAIL reset_x: %0d of %0d outputs", failures, FLOP_COUNT > 0 ? 8 : 7);
    end
    $display("PASS reset_x: %0d pixel and %0d AHB samples", pixel_samples, ahb_samples);
    $finish;
  end

endmodule
