// Tile writer: starts a rebuild when its half is free and addresses the writes
//
// Lines come out of the column pass in record order (band, color, tile, line),
// so the writer counts them and forms the tile-buffer address itself. A new
// rebuild is granted only after the last write of the previous one.
module dmr_tile_writer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         enable,

  input  logic         start_request,
  input  logic [8:0]   start_stripe,
  output logic         start_grant,
  input  logic [1:0]   half_free,
  output logic         rebuild_start,
  output logic [8:0]   rebuild_stripe,

  input  logic         offset_valid,
  input  logic [63:0]  offsets,

  output logic         write_valid,
  output logic         write_half,
  output logic [1:0]   write_band,
  output logic [9:0]   write_address,
  output logic [63:0]  write_data,
  output logic         write_last
);

  logic       busy;
  logic       half;
  logic [1:0] line;
  logic [6:0] tile;
  logic [1:0] color;
  logic [1:0] band;
  logic       last_line;

  assign start_grant = rebuild_start;
  assign last_line   = (band == 2'd2) && (color == 2'd2) && (tile == 7'd79) && (line == 2'd3);

  // Rebuild start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rebuild_start  <= 1'b0;
      rebuild_stripe <= '0;
      busy           <= 1'b0;
      half           <= 1'b0;
    end else if (!enable) begin
      rebuild_start  <= 1'b0;
      busy           <= 1'b0;
    end else begin
      rebuild_start <= start_request && !busy && !rebuild_start && half_free[start_stripe[0]];
      if (start_request && !busy && !rebuild_start && half_free[start_stripe[0]]) begin
        rebuild_stripe <= start_stripe;
        half           <= start_stripe[0];
      end
      if (rebuild_start)
        busy <= 1'b1;
      else if (offset_valid && last_line)
        busy <= 1'b0;
    end
  end

  // Write order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line  <= '0;
      tile  <= '0;
      color <= '0;
      band  <= '0;
    end else if (!enable || rebuild_start) begin
      line  <= '0;
      tile  <= '0;
      color <= '0;
      band  <= '0;
    end else if (offset_valid) begin
      line <= line + 2'd1;
      if (line == 2'd3) begin
        tile <= (tile == 7'd79) ? 7'd0 : tile + 7'd1;
        if (tile == 7'd79) begin
          color <= (color == 2'd2) ? 2'd0 : color + 2'd1;
          if (color == 2'd2)
            band <= (band == 2'd2) ? 2'd0 : band + 2'd1;
        end
      end
    end
  end

  // Write port
  logic write_clock;

  dmr_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (offset_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_last  <= 1'b0;
    end else begin
      write_valid <= enable && offset_valid;
      write_last  <= enable && offset_valid && last_line;
    end
  end

  always_ff @(posedge write_clock) begin
    write_half    <= half;
    write_band    <= band;
    write_address <= 10'({color, 8'd0}) + 10'({color, 6'd0}) + 10'({line, 6'd0}) + 10'({line, 4'd0}) + 10'(tile);
    write_data    <= offsets;
  end

endmodule
