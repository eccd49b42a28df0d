// AHB-Lite slave and the AHB side of the register bridge
//
// Every word access is held in ahb_clk registers and passed to the register file in the pixel domain over a
// four-phase request and acknowledge handshake, while HREADYOUT stays low. Accesses of the wrong size or alignment,
// and accesses while the pixel domain is in reset, get the two-cycle ERROR response without a handshake. A request
// in flight is abandoned with ERROR when the pixel domain enters reset.
module dmr_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pixel_ready,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  output logic        access_request,
  output logic [9:0]  access_address,
  output logic        access_write,
  output logic [31:0] access_write_data,
  input  logic        access_acknowledge,
  input  logic [31:0] access_read_data,
  input  logic        access_error
);

  logic       address_phase;
  logic       shape_fault;
  logic [9:0] phase_address;
  logic       phase_write;
  logic       acknowledge_seen;
  logic       start_request;
  logic       complete;

  // NONSEQ or SEQ while the bus is ready; IDLE and BUSY need no action
  assign address_phase = hsel & hready & htrans[1];
  assign shape_fault   = hsize != 3'd2 || haddr[1:0] != 2'b00;

  dmr_sync2 u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (access_acknowledge),
    .q     (acknowledge_seen)
  );

  // A new request waits for the acknowledge of the previous one to fall.
  assign start_request = ~hreadyout & ~hresp & ~access_request & ~acknowledge_seen;
  assign complete      = ~hreadyout & ~hresp & access_request & acknowledge_seen;

  // Response and request. pixel_ready falls asynchronously, so at each edge only one flip-flop samples it, and
  // the next cycle acts on its settled value. An OKAY that would start while the pixel domain is in reset is held
  // back for a cycle, which still sees the reset and turns it into ERROR.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hreadyout      <= 1'b1;
      hresp          <= 1'b0;
      access_request <= 1'b0;
    end else if (hreadyout) begin
      hresp <= 1'b0;
      if (address_phase) begin
        hreadyout <= 1'b0;
        hresp     <= shape_fault | ~pixel_ready;
      end
    end else if (hresp) begin
      hreadyout      <= 1'b1;
      access_request <= 1'b0;
    end else if (complete) begin
      access_request <= 1'b0;
      hreadyout      <= ~access_error & pixel_ready;
      hresp          <= access_error;
    end else begin
      hresp <= ~pixel_ready;
      if (start_request) begin
        access_request <= 1'b1;
      end
    end
  end

  // A read that a pixel reset turns into ERROR in its last cycle still updates HRDATA, so that no more than one
  // flip-flop samples pixel_ready.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hrdata <= '0;
    end else if (complete & ~access_write & ~access_error) begin
      hrdata <= access_read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (hreadyout & address_phase) begin
      phase_address <= haddr[11:2];
      phase_write   <= hwrite;
    end
  end

  // Holding registers take no reset and load only as a request starts. A reset therefore never changes them under
  // a request that the pixel side has seen, even if the master keeps driving transfers during the reset.
  always_ff @(posedge clk) begin
    if (start_request) begin
      access_address    <= phase_address;
      access_write      <= phase_write;
      access_write_data <= hwdata;
    end
  end

endmodule
