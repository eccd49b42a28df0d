// Token decoder: expands a stripe record into coefficient rows
//
// We fetch the record one 64-bit word (four tokens) per clock into a short
// word queue. On the way in, every token is tagged with the running sum of
// (run + 1) since the start of the record, so a token's position in its tile
// is one subtraction from the tile's anchor. Each clock the four tokens at the
// head of the queue are matched against the current row, and the row is
// released with its levels, or kept open for another clock when it examines
// more than four tokens. Rows after an end-of-tile token are released empty.
// A queue entry is clocked only when it shifts or takes an arriving word.
module dmr_token_decoder #(
  parameter int ROW_CLOCKS = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable,
  input  logic             abort,
  input  logic             record_passed,

  input  logic [1:0]       slot_full,
  input  logic [1:0]       slot_good,
  input  logic [1:0][8:0]  slot_stripe,
  input  logic [1:0][9:0]  slot_length,
  output logic [1:0]       slot_release,

  output logic             read_enable,
  output logic             read_slot,
  output logic [8:0]       read_address,
  input  logic [63:0]      read_data,

  output logic             start_request,
  output logic [8:0]       start_stripe,
  input  logic             start_grant,

  output logic             row_valid,
  output logic [63:0]      row_levels,
  output logic [1:0]       row_color,
  output logic [1:0]       row_index,
  output logic             malformed
);

  // Words held ahead of the head, in flight included. Three clocks pass from
  // the issue decision to the word being usable, and the head needs two words.
  localparam int QueueDepth = 5;

  typedef struct packed {
    logic [7:0] level;
    logic       tile_end;
    logic       beyond;
    logic [7:0] sum;
  } token_t;

  typedef struct packed {
    logic [7:0]      base;
    token_t [3:0]    tokens;
  } word_t;

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    FINISH
  } state_t;

  state_t state;
  logic   slot;

  // Record slots: a bad record, or one whose stripe the pixel path has passed, is dropped
  logic       discard;

  assign start_request = (state == IDLE) && slot_full[slot] && slot_good[slot] && !record_passed;
  assign start_stripe  = slot_stripe[slot];
  assign discard       = (state == IDLE) && slot_full[slot] && (!slot_good[slot] || record_passed);
  assign read_slot     = slot;

  // Fetch
  logic [2:0] allocated;
  logic       issue_next;
  logic       read_delay1;
  logic       read_delay2;
  logic       advance;
  logic       fetching;

  assign fetching   = (state != IDLE);
  assign issue_next = fetching && !start_grant && ((allocated != 3'(QueueDepth)) || advance);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable  <= 1'b0;
      read_delay1  <= 1'b0;
      read_delay2  <= 1'b0;
      read_address <= '0;
      allocated    <= '0;
    end else if (!enable || abort || start_grant) begin
      read_enable  <= 1'b0;
      read_delay1  <= 1'b0;
      read_delay2  <= 1'b0;
      read_address <= '0;
      allocated    <= '0;
    end else begin
      read_enable <= issue_next;
      read_delay1 <= read_enable;
      read_delay2 <= read_delay1;
      if (read_enable)
        read_address <= read_address + 9'd1;
      allocated <= allocated - 3'(advance) + 3'(issue_next);
    end
  end

  // Token tagging
  // The running sum is formed from prefix sums of the four increments, so the
  // tag of the fourth token takes two small adds and one add to the base.
  logic [10:0] words_left;
  logic [7:0]  running_sum;
  logic [1:0]  present;
  word_t       incoming;

  assign present[0] = (words_left != 11'd0);
  assign present[1] = (words_left[10:1] != 10'd0);

  always_comb begin
    logic [15:0]     token;
    logic [3:0][5:0] increment;
    logic [3:0][7:0] prefix;
    for (int k = 0; k < 4; k++) begin
      token        = present[k / 2] ? read_data[16*k +: 16] : 16'h0000;
      increment[k] = {1'b0, token[15:11]} + 6'd1;
      incoming.tokens[k].level    = token[7:0];
      incoming.tokens[k].tile_end = (token[7:0] == 8'h00);
      incoming.tokens[k].beyond   = !present[k / 2];
    end
    prefix[0] = 8'(increment[0]);
    prefix[1] = 8'(increment[0]) + 8'(increment[1]);
    prefix[2] = prefix[1] + 8'(increment[2]);
    prefix[3] = prefix[1] + (8'(increment[2]) + 8'(increment[3]));
    incoming.base = running_sum;
    for (int k = 0; k < 4; k++)
      incoming.tokens[k].sum = running_sum + prefix[k];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_left  <= '0;
      running_sum <= '0;
    end else if (!enable) begin
      words_left  <= '0;
      running_sum <= '0;
    end else if (start_grant) begin
      words_left  <= {1'b0, slot_length[slot]};
      running_sum <= '0;
    end else if (read_delay2) begin
      words_left  <= present[1] ? words_left - 11'd2 : 11'd0;
      running_sum <= incoming.tokens[3].sum;
    end
  end

  // Word queue
  word_t [QueueDepth-1:0] queue;
  logic [2:0] occupancy;
  logic       head_ready;

  assign head_ready = (occupancy >= 3'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      occupancy <= '0;
    else if (!enable || abort || start_grant)
      occupancy <= '0;
    else
      occupancy <= occupancy - 3'(advance) + 3'(read_delay2);
  end

  // An entry at or above the occupancy is never read, so an arriving word is
  // written only when read_delay2 brings one.
  for (genvar i = 0; i < QueueDepth; i++) begin : g_queue
    logic shift;
    logic arrive;
    logic entry_clock;

    if (i + 1 < QueueDepth) begin : g_shift
      assign shift = advance && 3'(i + 1) < occupancy;
    end else begin : g_last
      assign shift = 1'b0;
    end
    assign arrive = read_delay2 && (advance ? 3'(i + 1) == occupancy : 3'(i) == occupancy);

    dmr_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (shift || arrive),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      queue[i] <= shift ? queue[(i + 1) % QueueDepth] : incoming;
    end
  end

  // Row sequencing
  logic [1:0] offset;
  logic [7:0] anchor;
  logic [1:0] row;
  logic       rest_empty;
  logic       row_open;
  logic [6:0] tile;
  logic [1:0] color;
  logic [1:0] band;
  logic       ran_out;
  logic       pace;
  logic       step;

  // With two clocks per row the transform takes a row every other clock
  if (ROW_CLOCKS == 2) begin : g_pace
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        pace <= 1'b0;
      else if (!enable || state != RUN)
        pace <= 1'b0;
      else
        pace <= !pace;
    end
  end else begin : g_no_pace
    assign pace = 1'b0;
  end

  assign step = (state == RUN) && head_ready && !pace;

  // Head window
  token_t [7:0] pair;
  logic   [7:0] preceding [8];
  token_t [3:0] window;
  logic   [7:0] distance [4];
  logic   [3:0] in_row;
  logic   [3:0] row_end;
  logic   [3:0] leading;

  assign pair = {queue[1].tokens, queue[0].tokens};

  always_comb begin
    preceding[0] = queue[0].base;
    for (int j = 1; j < 8; j++)
      preceding[j] = pair[j-1].sum;
    for (int k = 0; k < 4; k++)
      window[k] = pair[3'(offset) + 3'(k)];
  end

  // A level lies in the row when its position is at most 8*row + 7. The
  // position is sum - anchor - 1, which is sum + ~anchor with no carry in.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      distance[k] = window[k].sum + ~anchor;
      in_row[k]   = !window[k].tile_end && (distance[k][7:5] == 3'd0) && (distance[k][4:3] <= row);
      row_end[k]  = (row != 2'd3) && (distance[k] == {3'd0, row, 3'd7});
    end
    leading[0] = in_row[0];
    for (int k = 1; k < 4; k++)
      leading[k] = leading[k-1] && in_row[k];
  end

  // Row outcome
  logic [2:0] level_count;
  logic       closed_by_level;
  logic       continues;
  token_t     closer;
  logic [2:0] consumed;
  logic [2:0] head_sum;
  logic       tile_done;
  logic       last_tile;
  logic       dense_event;
  logic       past_row3_event;
  logic       ran_out_event;

  always_comb begin
    level_count = 3'd4;
    for (int k = 3; k >= 0; k--)
      if (!leading[k])
        level_count = 3'(k);
  end

  assign closed_by_level = |(leading & row_end);
  assign continues       = !rest_empty && (level_count == 3'd4) && !closed_by_level;
  assign closer          = window[level_count[1:0]];

  always_comb begin
    consumed        = 3'd0;
    tile_done       = 1'b0;
    past_row3_event = 1'b0;
    ran_out_event   = 1'b0;
    if (rest_empty) begin
      tile_done = (row == 2'd3);
    end else if (continues) begin
      consumed = 3'd4;
    end else if (closed_by_level) begin
      consumed = level_count;
    end else if (closer.tile_end) begin
      consumed      = level_count + 3'd1;
      tile_done     = (row == 2'd3);
      ran_out_event = closer.beyond && !ran_out;
    end else begin
      consumed        = level_count;
      tile_done       = (row == 2'd3);
      past_row3_event = (row == 2'd3);
    end
  end

  assign dense_event = continues;
  assign head_sum    = 3'(offset) + consumed;
  assign advance     = step && head_sum[2];
  assign last_tile   = (band == 2'd2) && (color == 2'd2) && (tile == 7'd79);

  // Leftover tokens: legal only for one padding token in the last word
  logic extra_tokens;

  assign extra_tokens = !pair[3'(offset) + 3'd1].beyond;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      slot          <= 1'b0;
      slot_release  <= '0;
      offset        <= '0;
      anchor        <= '0;
      row           <= '0;
      rest_empty    <= 1'b0;
      row_open      <= 1'b0;
      tile          <= '0;
      color         <= '0;
      band          <= '0;
      ran_out       <= 1'b0;
      malformed     <= 1'b0;
    end else if (!enable) begin
      state         <= IDLE;
      slot          <= 1'b0;
      slot_release  <= '0;
      malformed     <= 1'b0;
    end else if (abort && state != IDLE) begin
      state              <= IDLE;
      slot_release       <= '0;
      slot_release[slot] <= 1'b1;
      slot               <= !slot;
      malformed          <= 1'b0;
    end else begin
      slot_release <= '0;
      malformed    <= 1'b0;
      case (state)
        IDLE: begin
          if (start_grant) begin
            state         <= RUN;
            offset        <= '0;
            anchor        <= '0;
            row           <= '0;
            rest_empty    <= 1'b0;
            row_open      <= 1'b0;
            tile          <= '0;
            color         <= '0;
            band          <= '0;
            ran_out       <= 1'b0;
          end else if (discard) begin
            slot_release[slot] <= 1'b1;
            slot               <= !slot;
          end
        end

        RUN: begin
          if (step) begin
            offset    <= head_sum[1:0];
            row_open  <= continues;
            malformed <= dense_event || past_row3_event || ran_out_event;
            if (ran_out_event)
              ran_out <= 1'b1;
            if (!rest_empty && !continues && !closed_by_level && closer.tile_end)
              anchor <= preceding[head_sum];
            else if (tile_done && !rest_empty)
              anchor <= preceding[head_sum];
            if (!continues) begin
              row <= row + 2'd1;
              if (tile_done) begin
                rest_empty <= 1'b0;
              end else if (!rest_empty && !closed_by_level && closer.tile_end) begin
                rest_empty <= 1'b1;
              end
            end
            if (tile_done) begin
              tile <= (tile == 7'd79) ? 7'd0 : tile + 7'd1;
              if (tile == 7'd79) begin
                color <= (color == 2'd2) ? 2'd0 : color + 2'd1;
                if (color == 2'd2)
                  band <= band + 2'd1;
              end
              if (last_tile)
                state <= FINISH;
            end
          end
        end

        default: begin
          if (head_ready) begin
            malformed          <= extra_tokens;
            slot_release[slot] <= 1'b1;
            slot               <= !slot;
            state              <= IDLE;
          end
        end
      endcase
    end
  end

  // Step register
  logic             step_valid;
  logic             step_release;
  logic             step_first;
  logic [3:0]       step_mask;
  logic [3:0][7:0]  step_level;
  logic [3:0][2:0]  step_lane;
  logic [1:0]       step_color;
  logic [1:0]       step_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      step_valid <= 1'b0;
    else
      step_valid <= enable && !abort && step;
  end

  always_ff @(posedge clk) begin
    if (step) begin
      step_release <= !continues;
      step_first   <= !row_open;
      step_mask    <= rest_empty ? 4'b0000 : leading;
      step_color   <= color;
      step_row     <= row;
      for (int k = 0; k < 4; k++) begin
        step_level[k] <= window[k].level;
        step_lane[k]  <= distance[k][2:0];
      end
    end
  end

  // Lane scatter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      row_valid <= 1'b0;
    else
      row_valid <= enable && !abort && step_valid && step_release;
  end

  always_ff @(posedge clk) begin
    if (step_valid) begin
      row_color <= step_color;
      row_index <= step_row;
      for (int u = 0; u < 8; u++) begin
        logic [7:0] lane;
        lane = step_first ? 8'h00 : row_levels[8*u +: 8];
        for (int k = 0; k < 4; k++)
          if (step_mask[k] && step_lane[k] == 3'(u))
            lane = lane | step_level[k];
        row_levels[8*u +: 8] <= lane;
      end
    end
  end

endmodule
