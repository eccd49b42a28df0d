// Ownership of the two tile-buffer halves, and the rebuild-time measurement.
// A half goes FREE, WRITING, READY, SHOWN and back to FREE: the writer starts a
// stripe in a free half, its last write makes the half ready, the pixel path's
// take event shows it and the release event after its last read frees it. A
// half whose stripe the pixel path has passed is freed at once, and a rebuild
// still writing into it is stopped. Clearing ENABLE frees both halves.
module dmr_half_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,

  input  logic        rebuild_start,
  input  logic [8:0]  rebuild_stripe,
  input  logic        write_valid,
  input  logic        write_half,
  input  logic        write_last,

  input  logic [1:0]  take,
  input  logic [1:0]  release_half,
  input  logic [8:0]  current_stripe,
  input  logic        current_valid,

  output logic        rebuild_abort,
  output logic [1:0]  half_free,
  output logic [1:0]  half_ready,
  output logic [8:0]  half0_stripe,
  output logic [8:0]  half1_stripe,

  output logic [8:0]  rebuilt_stripe,
  output logic        rebuilt_valid,
  output logic [12:0] rebuild_max,
  input  logic        rebuild_max_clear
);

  typedef enum logic [1:0] {
    FREE    = 2'd0,
    WRITING = 2'd1,
    READY   = 2'd2,
    SHOWN   = 2'd3
  } half_state_t;

  half_state_t [1:0] state;
  logic [1:0][8:0]   stripe;
  logic [1:0]        passed;
  logic [1:0]        stopped;
  logic              finish;

  assign finish = write_valid && write_last && state[write_half] == WRITING;

  for (genvar half = 0; half < 2; half++) begin : g_half
    dmr_stripe_passed u_passed (
      .current_stripe (current_stripe),
      .current_valid  (current_valid),
      .stripe         (stripe[half]),
      .passed         (passed[half])
    );

    // A rebuild that ends in this cycle is complete and needs no flush
    assign stopped[half] = state[half] == WRITING && passed[half]
                           && !(finish && write_half == 1'(half));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state[half] <= FREE;
        stripe[half] <= '0;
      end else if (!enable) begin
        state[half] <= FREE;
      end else begin
        case (state[half])
          FREE: begin
            if (rebuild_start && rebuild_stripe[0] == 1'(half)) begin
              state[half] <= WRITING;
              stripe[half] <= rebuild_stripe;
            end
          end
          WRITING: begin
            if (passed[half]) begin
              state[half] <= FREE;
            end else if (finish && write_half == 1'(half)) begin
              state[half] <= READY;
            end
          end
          // The take pulse comes with the new current stripe, which the
          // taken stripe itself has passed, so the take goes first
          READY: begin
            if (take[half]) begin
              state[half] <= SHOWN;
            end else if (passed[half]) begin
              state[half] <= FREE;
            end
          end
          default: begin
            if (release_half[half]) begin
              state[half] <= FREE;
            end
          end
        endcase
      end
    end

    assign half_free[half] = state[half] == FREE;
    assign half_ready[half] = state[half] == READY;
  end

  // Flush of the rebuild pipeline, one cycle after its half is freed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rebuild_abort <= 1'b0;
    end else begin
      rebuild_abort <= enable && |stopped;
    end
  end

  assign half0_stripe = stripe[0];
  assign half1_stripe = stripe[1];

  // Last finished rebuild
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rebuilt_stripe <= '0;
      rebuilt_valid <= 1'b0;
    end else if (!enable) begin
      rebuilt_valid <= 1'b0;
    end else if (finish) begin
      rebuilt_stripe <= stripe[write_half];
      rebuilt_valid <= 1'b1;
    end
  end

  // Rebuild time from the first to the last write of a stripe, inclusive
  localparam logic [12:0] SATURATED = 13'd8191;

  logic        measuring;
  logic [12:0] elapsed;
  logic [12:0] elapsed_next;
  logic        measured;
  logic [12:0] measured_cycles;

  assign elapsed_next = (elapsed == SATURATED) ? SATURATED : elapsed + 13'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      measuring <= 1'b0;
      elapsed <= '0;
      measured <= 1'b0;
      measured_cycles <= '0;
    end else begin
      measured <= 1'b0;
      if (!enable || rebuild_abort) begin
        measuring <= 1'b0;
      end else if (measuring) begin
        elapsed <= elapsed_next;
        if (write_valid && write_last) begin
          measuring <= 1'b0;
          measured <= 1'b1;
          measured_cycles <= elapsed_next;
        end
      end else if (write_valid) begin
        elapsed <= 13'd1;
        if (write_last) begin
          measured <= 1'b1;
          measured_cycles <= 13'd1;
        end else begin
          measuring <= 1'b1;
        end
      end
    end
  end

  // A measurement that lands with the clearing write is kept
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rebuild_max <= '0;
    end else if (measured && (rebuild_max_clear || measured_cycles > rebuild_max)) begin
      rebuild_max <= measured_cycles;
    end else if (rebuild_max_clear) begin
      rebuild_max <= '0;
    end
  end

endmodule
