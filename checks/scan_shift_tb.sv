// Shift through every scan chain of the layout netlist
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam time PERIOD = 40ns;

  logic       clock = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  niaouli_dmr dut (
    .pix_clk       (clock),
    .pix_rst_n     (1'b1),
    .ahb_clk       (clock),
    .ahb_rst_n     (1'b1),
    .pix_in_data   ('0),
    .pix_in_valid  (1'b0),
    .pix_in_sol    (1'b0),
    .pix_in_sof    (1'b0),
    .pix_out_data  (),
    .pix_out_valid (),
    .pix_out_sol   (),
    .pix_out_sof   (),
    .coef_data     ('0),
    .coef_valid    (1'b0),
    .coef_last     (1'b0),
    .coef_ready    (),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    ('0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     ('0),
    .ahb_hburst    ('0),
    .ahb_hprot     ('0),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hrdata    (),
    .ahb_hresp     (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(PERIOD / 2) clock = ~clock;

  int   length [CHAINS];
  bit   inverted [CHAINS];
  int   cycles;
  bit   sent [CHAINS][];
  logic received [CHAINS][];

  // Measured delay and polarity: the first that explains every bit after it
  function automatic bit explains(int chain, int delay, bit flip);
    for (int t = delay; t < cycles; t++) begin
      if (received[chain][t] !== (sent[chain][t - delay] ^ flip)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  initial begin
    automatic logic [15:0] lfsr [CHAINS];
    automatic int failures = 0;
    automatic int value;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $fatal(1, "FAIL scan_shift: no length given for chain %0d", chain);
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("inverted%0d=%%d", chain), value)) begin
        $fatal(1, "FAIL scan_shift: no inversion given for chain %0d", chain);
      end
      inverted[chain] = value[0];
    end
    if (!$value$plusargs("shift_cycles=%d", cycles)) begin
      $fatal(1, "FAIL scan_shift: no shift_cycles given");
    end

    // A different pseudo-random sequence into each chain, longer than the longest chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain] = new[cycles];
      received[chain] = new[cycles];
      lfsr[chain] = 16'hACE1 + 16'(chain * 977);
      for (int t = 0; t < cycles; t++) begin
        sent[chain][t] = lfsr[chain][0];
        lfsr[chain] = {1'b0, lfsr[chain][15:1]} ^ (lfsr[chain][0] ? 16'hB400 : 16'h0000);
      end
    end

    // Drive and sample at falling edges, away from the shifting edge
    for (int t = 0; t < cycles; t++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        received[chain][t] = scan_out[chain];
        scan_in[chain] = sent[chain][t];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int measured = -1;
      automatic bit flip = 0;
      automatic int unknown = 0;
      for (int delay = 1; delay <= cycles - 64 && measured < 0; delay++) begin
        for (int polarity = 0; polarity < 2 && measured < 0; polarity++) begin
          if (explains(chain, delay, polarity[0])) begin
            measured = delay;
            flip = polarity[0];
          end
        end
      end
      for (int t = (measured < 0 ? length[chain] : measured); t < cycles; t++) begin
        unknown += $isunknown(received[chain][t]);
      end
      if (measured == length[chain] && flip == inverted[chain]) begin
        $display("PASS scan_shift_%0d: %0d bits through %0d flip-flops, %0d unknown after the flush",
                 chain, cycles - measured, measured, unknown);
      end else if (measured < 0) begin
        $display("FAIL scan_shift_%0d: the pattern never comes out intact (%0d unknown after %0d cycles)",
                 chain, unknown, length[chain]);
        failures++;
      end else begin
        $display("FAIL scan_shift_%0d: %0d flip-flops%s shifted, %0d%s traced", chain, measured,
                 flip ? " inverted" : "", length[chain], inverted[chain] ? " inverted" : "");
        failures++;
      end
    end

    if (failures > 0) begin
      $fatal(1, "FAIL scan_shift: %0d of %0d chains", failures, CHAINS);
    end
    $display("PASS scan_shift: %0d chains at %0d ns per bit", CHAINS, PERIOD / 1ns);
    $finish;
  end

endmodule
