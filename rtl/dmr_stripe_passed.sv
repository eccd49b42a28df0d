// Whether the pixel path has passed a stripe: the current stripe is valid and
// the stripe is the current one or one of the 159 before it in the ring of 320
module dmr_stripe_passed (
  input  logic [8:0] current_stripe,
  input  logic       current_valid,
  input  logic [8:0] stripe,
  output logic       passed
);

  localparam logic [9:0] RING = 10'd320;
  localparam logic [9:0] HALF_RING = 10'd160;

  logic [9:0] difference;
  logic [9:0] distance;

  assign difference = {1'b0, current_stripe} - {1'b0, stripe};
  assign distance = difference[9] ? difference + RING : difference;
  assign passed = current_valid && distance < HALF_RING;

endmodule
