// Six tile SRAMs, h.b for half h and band b, with their write and read ports.
// Every macro has its own select, write and address registers, so its pins are
// driven straight from flip-flops placed beside it. Read data goes into a
// capture register with no logic in between, because the macro's clock-to-data
// time leaves less than 2 ns of the cycle. The write data and capture registers
// are clocked only in the cycles that load them.
module dmr_tile_buffer (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  write_valid,
  input  logic                  write_half,
  input  logic [1:0]            write_band,
  input  logic [9:0]            write_address,
  input  logic [63:0]           write_data,

  input  logic                  read_valid,
  input  logic                  read_half,
  input  logic [9:0]            read_address,
  output logic [1:0][2:0][63:0] capture_data
);

  // Write data, one register per band column
  logic [2:0][63:0] band_data;

  for (genvar band = 0; band < 3; band++) begin : g_band_data
    logic data_clock;

    dmr_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (write_valid && write_band == 2'(band)),
      .test_enable (scan_en),
      .gated_clk   (data_clock)
    );

    always_ff @(posedge data_clock) begin
      band_data[band] <= write_data;
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_half
    for (genvar band = 0; band < 3; band++) begin : g_band
      logic        write_hit;
      logic        read_hit;
      logic        select_q;
      logic        write_q;
      logic        read_done;
      logic [9:0]  address_q;
      logic [63:0] read_data;
      logic        capture_clock;

      assign write_hit = write_valid && write_half == 1'(half) && write_band == 2'(band);
      assign read_hit = read_valid && read_half == 1'(half);

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          select_q <= 1'b0;
          write_q <= 1'b0;
          read_done <= 1'b0;
        end else begin
          select_q <= write_hit || read_hit;
          write_q <= write_hit;
          read_done <= select_q && !write_q;
        end
      end

      always_ff @(posedge clk) begin
        address_q <= write_hit ? write_address : read_address;
      end

      dmr_sram_1024x64 u_sram (
        .clk        (clk),
        .select     (select_q),
        .write      (write_q),
        .address    (address_q),
        .write_data (band_data[band]),
        .read_data  (read_data)
      );

      // Read data is valid in the cycle after the macro took the read
      dmr_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (read_done),
        .test_enable (scan_en),
        .gated_clk   (capture_clock)
      );

      always_ff @(posedge capture_clock) begin
        capture_data[half][band] <= read_data;
      end

      // The half states keep the writer and the pixel path on different halves
      assert property (@(posedge clk) disable iff (!rst_n) !(write_hit && read_hit))
        else $error("tile SRAM %0d.%0d selected by the writer and the pixel path", half, band);
    end
  end

endmodule
