// Self-checking top-level testbench of niaouli_dmr
`timescale 1ns/1ps

module niaouli_dmr_tb;

  // Panel, stripes and pipeline
  localparam int LINES = 1280;
  localparam int COLUMNS = 640;
  localparam int GROUPS = 80;
  localparam int STRIPES = 320;
  localparam int ROWS = 2880;
  localparam int SPEC_LATENCY = 8;

  // Upper bounds for events whose exact cycle the specification leaves open
  localparam longint DISCARD_LIMIT = 1100;
  localparam longint FLAG_DELAY = 10;
  localparam longint RELEASE_DELAY = 8;

  // The decoder drops a good record of a passed stripe on reaching it, so the
  // record behind it waits only a few clocks
  localparam longint DROP_DELAY = 10;

  // Register map
  localparam logic [11:0] A_CTRL = 12'h000;
  localparam logic [11:0] A_UPDATE = 12'h004;
  localparam logic [11:0] A_STATUS = 12'h008;
  localparam logic [11:0] A_STRIPE = 12'h00C;
  localparam logic [11:0] A_REBUILD_MAX = 12'h010;
  localparam logic [11:0] A_LEVEL0 = 12'h020;
  localparam logic [11:0] A_LEVEL1 = 12'h024;
  localparam logic [11:0] A_LEVEL2 = 12'h028;
  localparam logic [11:0] A_RECIP0 = 12'h02C;
  localparam logic [11:0] A_RECIP1 = 12'h030;
  localparam logic [11:0] A_QTABLE = 12'h100;

  // Ports
  logic        pix_clk = 1'b0;
  logic        pix_rst_n = 1'b0;
  logic        ahb_clk = 1'b0;
  logic        ahb_rst_n = 1'b0;
  logic [29:0] pix_in_data = '0;
  logic        pix_in_valid = 1'b0;
  logic        pix_in_sol = 1'b0;
  logic        pix_in_sof = 1'b0;
  wire  [29:0] pix_out_data;
  wire         pix_out_valid;
  wire         pix_out_sol;
  wire         pix_out_sof;
  logic [31:0] coef_data = '0;
  logic        coef_valid = 1'b0;
  logic        coef_last = 1'b0;
  wire         coef_ready;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = '0;
  logic [2:0]  ahb_hburst = '0;
  logic [3:0]  ahb_hprot = '0;
  logic [31:0] ahb_hwdata = '0;
  wire         ahb_hready;
  wire         ahb_hreadyout;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hresp;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  // Single-slave bus
  assign ahb_hready = ahb_hreadyout;

  niaouli_dmr dut (
    .pix_clk       (pix_clk),
    .pix_rst_n     (pix_rst_n),
    .ahb_clk       (ahb_clk),
    .ahb_rst_n     (ahb_rst_n),
    .pix_in_data   (pix_in_data),
    .pix_in_valid  (pix_in_valid),
    .pix_in_sol    (pix_in_sol),
    .pix_in_sof    (pix_in_sof),
    .pix_out_data  (pix_out_data),
    .pix_out_valid (pix_out_valid),
    .pix_out_sol   (pix_out_sol),
    .pix_out_sof   (pix_out_sof),
    .coef_data     (coef_data),
    .coef_valid    (coef_valid),
    .coef_last     (coef_last),
    .coef_ready    (coef_ready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run options (+test takes one name or a list separated by commas, +cases
  // the folder of the case files when the run starts elsewhere)
  string  test_list = "workload";
  string  cases_folder = "tests/cases";
  string  test_name = "workload";
  int     seed = 1;
  real    pix_period = 10.0;
  real    ahb_phase = 1.13;

  // Panel line timing, from the pixel clock. A clock f serves a panel rate r
  // when f >= (2,900 + 4) x 330 x r, so that a late record costs only its own
  // stripe, and the runs drive the fastest rate that it serves unless
  // +panel_hz=N names another.
  localparam int FRAME_LINES = 1320;
  localparam int REBUILD_CLOCKS = 2900;
  localparam int RESTART_CLOCKS = 4;
  localparam int PANEL_RATES [3] = '{120, 90, 60};

  int     panel_hz = 0;
  int     stripe_window = 0;
  bit     line_timing_known = 1'b0;

  // A legal record must be rebuilt within rebuild_limit clocks of the moment
  // it can start (record complete, half free, decoder idle). It is the stripe
  // window less 67 clocks (3,300 at 90 Hz), so a workload record that starts
  // as its half is freed is due 67 clocks before its take event.
  longint rebuild_limit = 0;

  // Pixel clock cycles, counted at rising edges
  longint cycle = 0;
  always @(posedge pix_clk) cycle <= cycle + 1;

  // Random numbers, the same sequence in every simulator
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return percent > 0 && int'(random32() % 100) < percent;
  endfunction

  // Failures, counted over the run and printed up to 40 in each test
  int     errors = 0;
  int     earlier_errors = 0;
  int     errors_max = 200;
  int     notes = 0;
  bit     stop_requested = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors - earlier_errors <= 40)
      $display("ERROR at %0.2f ns, cycle %0d: %s", $realtime, cycle, message);
    if (errors >= errors_max)
      stop_requested = 1'b1;
  endfunction

  function automatic void note(string message);
    $display("note at cycle %0d: %s", cycle, message);
  endfunction

  // Each test sets its own watchdog, counted from its start
  real watchdog_ns = 20_000_000.0;
  real test_start = 0.0;

  function automatic void start_test(string name);
    test_name = name;
    test_start = $realtime;
    earlier_errors = errors;
    watchdog_ns = 20_000_000.0;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'h2545_F491_4F6C_DD1D);
    foreach (name[i])
      random_state = random_state ^ (longint'(name[i]) << (8 * (i % 7)));
    void'(random32());
    $display("test %s, seed %0d, pixel clock %0.3f ns, panel %0d Hz (stripe window %0d clocks), AHB clock phase %0.2f ns",
             name, seed, pix_period, panel_hz, stripe_window, ahb_phase);
  endfunction

  function automatic bit rate_served(int rate);
    return 1.0e9 / pix_period >= real'(REBUILD_CLOCKS + RESTART_CLOCKS) * real'(FRAME_LINES / 4) * real'(rate);
  endfunction

  function automatic void choose_line_timing();
    int fastest;
    fastest = 0;
    foreach (PANEL_RATES[i])
      if (fastest == 0 && rate_served(PANEL_RATES[i]))
        fastest = PANEL_RATES[i];
    if (fastest == 0) begin
      fail($sformatf("bench: a %0.3f ns pixel clock serves no panel rate", pix_period));
      fastest = PANEL_RATES[2];
    end
    if (!$value$plusargs("panel_hz=%d", panel_hz)) begin
      panel_hz = fastest;
    end else if (panel_hz <= 0 || !rate_served(panel_hz)) begin
      fail($sformatf("bench: +panel_hz=%0d is not served by a %0.3f ns pixel clock", panel_hz, pix_period));
      panel_hz = (panel_hz <= 0) ? fastest : panel_hz;
    end
    stripe_window = int'($floor(4.0e9 / pix_period / (real'(panel_hz) * real'(FRAME_LINES)) + 0.5));
    rebuild_limit = stripe_window - 67;

    // Just above the slowest clock of a rate, the window is too short for the bound
    if (rebuild_limit < REBUILD_CLOCKS + RELEASE_DELAY)
      fail($sformatf("bench: the %0d Hz stripe window of %0d clocks bounds a rebuild to %0d clocks, under the %0d that one may take; +panel_hz can name a slower panel",
                     panel_hz, stripe_window, rebuild_limit, REBUILD_CLOCKS + RELEASE_DELAY));
    line_timing_known = 1'b1;
  endfunction

  // Line l of a stripe has W div 4 clocks, one more for the last W mod 4 lines
  function automatic int panel_line_clocks(int line);
    return stripe_window / 4 + ((line % 4 >= 4 - stripe_window % 4) ? 1 : 0);
  endfunction

  `include "dmr_tb_arithmetic.svh"
  `include "dmr_tb_model.svh"
  `include "dmr_tb_ports.svh"
  `include "dmr_tb_tests.svh"

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", pix_period))
      pix_period = 10.0;
    choose_line_timing();
    forever #(pix_period / 2.0) pix_clk = ~pix_clk;
  end

  // The AHB clock keeps its 20 ns period and takes a phase from the seed
  initial begin
    int phase_seed;
    if (!$value$plusargs("seed=%d", phase_seed))
      phase_seed = 1;
    ahb_phase = 1.13 + real'((phase_seed * 7) % 17);
    #(ahb_phase);
    forever #10.0 ahb_clk = ~ahb_clk;
  end

  // Watchdog and early stop
  initial begin
    forever begin
      #1000.0;
      if ($realtime - test_start > watchdog_ns) begin
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
        $display("state: %0d AHB requests queued, register access %0d of %0d, %0d lines queued, record %s, HREADYOUT %b",
                 ahb_q.size(), reg_finished, reg_issued, line_q.size(), coef_active ? "in flight" : "idle", ahb_hreadyout);
        $display("state: record of stripe %0d at word %0d, coef_ready %b, ENABLE %0d, %0d records accepted, last at cycle %0d",
                 coef_now.stripe, coef_index, coef_ready, reg_enable, coef_records_done, coef_last_accept);
        end_run();
      end
      if (stop_requested) begin
        $display("too many errors, stopping");
        end_run();
      end
    end
  end

  // Main
  initial begin
    string tests[$];
    bit    known;
    wait (line_timing_known);
    if (!$value$plusargs("test=%s", test_list))
      test_list = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("errors_max=%d", errors_max))
      errors_max = 200;
    if (!$value$plusargs("cases=%s", cases_folder))
      cases_folder = "tests/cases";
    tests = split_tests(test_list);
    tests_in_run = tests.size();
    start_test(tests[0]);

    load_vectors();
    check_pixel_cases();
    known = 1'b1;
    foreach (tests[i])
      if (!known_test(tests[i])) begin
        fail($sformatf("unknown test %s", tests[i]));
        known = 1'b0;
      end
    if (!known)
      test_name = test_list;
    else
      foreach (tests[i]) begin
        if (i > 0) begin
          next_test();
          start_test(tests[i]);
        end
        run_test();
      end
    end_run();
  end

endmodule
