// Port drivers and monitors of the testbench

  // Reset times
  real    pix_reset_fall = -1.0e9;
  real    pix_reset_rise = -1.0e9;
  real    ahb_reset_fall = -1.0e9;
  real    ahb_reset_rise = -1.0e9;

  // Pixel lines
  typedef struct {
    int     pixels;
    int     period;
    bit     sol;
    bit     sof;
    int     gap_percent;
    int     marker_percent;
    int     frame;
    int     line;
    int     pattern;
    longint start;
  } line_t;

  // Gaps never eat into the last part of a line, where register writes go
  localparam int BLANKING_KEPT = 220;

  localparam int PATTERN_IMAGE = 0;
  localparam int PATTERN_DIRECTED = 1;
  localparam int PATTERN_RANDOM = 2;
  localparam int PATTERN_SWITCH = 3;
  localparam int PATTERN_LOW = 4;
  localparam int PATTERN_LOW_SWITCH = 5;

  line_t  line_q[$];
  line_t  line_now;
  bit     line_active = 1'b0;
  int     line_pixel = 0;
  int     line_cycle = 0;
  longint drive_next_accept = 1;
  longint line_tail = 0;
  longint pixel_blackout_until = 0;
  int     directed_values[$];
  bit     monitor_on = 1'b0;
  int     latency = -1;
  longint pixels_in = 0;
  longint pixels_out = 0;

  function automatic int clamp10(int value);
    return (value < 0) ? 0 : (value > 1023) ? 1023 : value;
  endfunction

  function automatic int triangle(int value, int period);
    int phase;
    phase = value % (2 * period);
    return (phase < period) ? phase : 2 * period - phase;
  endfunction

  // Band set and records of the stripes that PATTERN_SWITCH lines are
  // corrected with, switch_body where a stripe has none of its own
  band_set_t switch_set = '0;
  int        switch_body = 0;
  int        switch_bodies [int];

  // A value that the correction changes, so that a bypass bit shows in this
  // subpixel. The first candidate is a ramp, and the others use one band alone.
  function automatic int switch_value(int color, int line, int column);
    int candidates[4];
    int result;
    int body;
    body = switch_bodies.exists(line / 4) ? switch_bodies[line / 4] : switch_body;
    candidates[0] = (7 * column + 131 * line + 341 * color) % 1024;
    candidates[1] = int'(switch_set.l0) / 2;
    candidates[2] = int'(switch_set.l1);
    candidates[3] = (int'(switch_set.l2) + 1024) / 2;
    foreach (candidates[i]) begin
      result = correct_subpixel(candidates[i], switch_set, tile_offset(body, 0, color, line, column),
                                tile_offset(body, 1, color, line, column),
                                tile_offset(body, 2, color, line, column));
      if (result != candidates[i])
        return candidates[i];
    end
    return candidates[0];
  endfunction

  // LOW_BYPASS values. A PATTERN_LOW line of frame f takes its values from the
  // band set low_sets[f]: in three columns of four one color lies below every
  // level and the other two at or above the lowest, and in the fourth all three
  // lie below. The last eight pixels of line 1 lie between the lowest levels of
  // this frame's set and the next frame's, so that the band code of each
  // differs from the one that the other frame's levels would give.
  band_set_t low_sets [int];

  function automatic int lowest_level(band_set_t set);
    int lowest;
    lowest = int'(set.l0);
    if (int'(set.l1) < lowest)
      lowest = int'(set.l1);
    if (int'(set.l2) < lowest)
      lowest = int'(set.l2);
    return lowest;
  endfunction

  function automatic int low_pick(band_set_t set, bit below, int index);
    int lowest;
    int first;
    int last;
    int wanted[$];
    int candidates[$];
    lowest = lowest_level(set);
    if (below && lowest > 0) begin
      wanted = '{0, 1, lowest / 2, lowest - 2, lowest - 1};
      first = 0;
      last = lowest - 1;
    end else begin
      wanted = '{lowest, lowest + 1, int'(set.l0) - 1, int'(set.l0), int'(set.l0) + 1, int'(set.l1) - 1, int'(set.l1),
                 int'(set.l2) - 1, int'(set.l2), (int'(set.l0) + int'(set.l1)) / 2, (int'(set.l1) + int'(set.l2)) / 2,
                 1023};
      first = lowest;
      last = 1023;
    end
    foreach (wanted[i])
      if (wanted[i] >= first && wanted[i] <= last)
        candidates.push_back(wanted[i]);
    return candidates[index % candidates.size()];
  endfunction

  function automatic int low_value(int color, line_t line, int column);
    band_set_t set;
    int        here;
    int        next;
    int        kind;
    set = low_sets.exists(line.frame) ? low_sets[line.frame] : switch_set;
    if (line.line == 1 && column >= COLUMNS - 8 && low_sets.exists(line.frame + 1)) begin
      here = lowest_level(set);
      next = lowest_level(low_sets[line.frame + 1]);
      if (here != next)
        return ((here < next) ? here : next) + (13 * column + 29 * color) % ((here < next) ? next - here : here - next);
    end
    kind = (column + line.line) % 4;
    return low_pick(set, kind == 3 || kind == color, column / 4 + 5 * color + line.line);
  endfunction

  // A replay value that LOW_BYPASS changes in one color of every pixel, taken
  // in turn from R, G and B, with the values of PATTERN_SWITCH in the others
  function automatic int low_switch_value(int color, int line, int column);
    int lowest;
    int candidates[4];
    int body;
    int low_color;
    body = switch_bodies.exists(line / 4) ? switch_bodies[line / 4] : switch_body;
    lowest = lowest_level(switch_set);
    candidates = '{lowest - 1, lowest / 2, lowest / 4, 1};
    for (int turn = 0; turn < 3 && lowest > 1; turn++) begin
      low_color = (column + turn) % 3;
      foreach (candidates[i])
        if (correct_subpixel(candidates[i], switch_set, tile_offset(body, 0, low_color, line, column),
                             tile_offset(body, 1, low_color, line, column),
                             tile_offset(body, 2, low_color, line, column)) != candidates[i])
          return (color == low_color) ? candidates[i] : switch_value(color, line, column);
    end
    return switch_value(color, line, column);
  endfunction

  // A smooth picture with some texture, directed or random values, or values
  // that show every bypass bit
  function automatic logic [29:0] pixel_value(line_t line, int column);
    int red;
    int green;
    int blue;
    int index;
    if (line.pattern == PATTERN_DIRECTED && directed_values.size() > 0) begin
      index = column * 3 + line.line * 7 + line.frame * 11;
      red = directed_values[index % directed_values.size()];
      green = directed_values[(index + 1) % directed_values.size()];
      blue = directed_values[(index + 2) % directed_values.size()];
    end else if (line.pattern == PATTERN_SWITCH) begin
      red = switch_value(0, line.line, column);
      green = switch_value(1, line.line, column);
      blue = switch_value(2, line.line, column);
    end else if (line.pattern == PATTERN_LOW) begin
      red = low_value(0, line, column);
      green = low_value(1, line, column);
      blue = low_value(2, line, column);
    end else if (line.pattern == PATTERN_LOW_SWITCH) begin
      red = low_switch_value(0, line.line, column);
      green = low_switch_value(1, line.line, column);
      blue = low_switch_value(2, line.line, column);
    end else if (line.pattern == PATTERN_RANDOM) begin
      red = random_range(0, 1023);
      green = random_range(0, 1023);
      blue = random_range(0, 1023);
    end else begin
      red = clamp10(column * 1023 / 639 + random_range(-24, 24));
      green = clamp10(triangle(line.line * 3 + column + line.frame * 64, 1023) + random_range(-16, 16));
      blue = clamp10(triangle(column * 5 + line.line * 2, 1023) / 2 + 256 + random_range(-40, 40));
    end
    return {red[9:0], green[9:0], blue[9:0]};
  endfunction

  // Queues a line; returns the cycle at which its first pixel is sampled
  function automatic longint push_line(line_t line);
    if (line.period < line.pixels)
      line.period = line.pixels;
    line.start = later(line_tail, drive_next_accept);
    line_tail = line.start + line.period;
    line_q.push_back(line);
    return line.start;
  endfunction

  function automatic line_t make_line(int pixels, int period, bit sol, bit sof, int frame, int line_number, int pattern);
    line_t line;
    line.pixels = pixels;
    line.period = period;
    line.sol = sol;
    line.sof = sof;
    line.gap_percent = 0;
    line.marker_percent = 0;
    line.frame = frame;
    line.line = line_number;
    line.pattern = pattern;
    line.start = 0;
    return line;
  endfunction

  function automatic longint push_idle(int cycles);
    return push_line(make_line(0, cycles, 1'b0, 1'b0, 0, 0, PATTERN_IMAGE));
  endfunction

  // Expected output check, at the receiver's edge
  function automatic void monitor_pixels(longint edge_cycle);
    expected_pixel_t entry;
    int              measured;
    logic [29:0]     data;
    int              key;
    bit              wrong;
    if (!monitor_on)
      return;
    if (pix_out_valid === 1'b1) begin
      pixels_out++;
      if (expected_q.size() == 0) begin
        fail("pixel output without an accepted input");
        return;
      end
      entry = expected_q.pop_front();
      measured = int'(edge_cycle - entry.accept);
      if (latency < 0) begin
        latency = measured;
        $display("pixel latency %0d cycles", latency);
      end else if (measured != latency) begin
        fail($sformatf("pixel latency %0d, earlier pixels %0d (line %0d column %0d)", measured, latency, entry.line, entry.column));
      end
      if (pix_out_sol !== entry.sol || pix_out_sof !== entry.sof)
        fail($sformatf("markers sol %b sof %b, expected %b %b (line %0d column %0d)", pix_out_sol, pix_out_sof,
                       entry.sol, entry.sof, entry.line, entry.column));
      data = pix_out_data;
      wrong = 1'b0;
      if (entry.ambiguity != 0 && settled[entry.ambiguity] == 0) begin
        if (data === entry.expect_a && data !== entry.expect_b)
          settled[entry.ambiguity] = 1;
        else if (data === entry.expect_b && data !== entry.expect_a)
          settled[entry.ambiguity] = 2;
        else if (!(data === entry.expect_a && data === entry.expect_b)) begin
          wrong = 1'b1;
          fail($sformatf("pixel %h at line %0d column %0d (input %h), expected %h or %h (%s)", data, entry.line,
                         entry.column, entry.input_data, entry.expect_a, entry.expect_b, ambiguity_text[entry.ambiguity]));
        end
      end else if (entry.ambiguity != 0) begin
        wrong = data !== ((settled[entry.ambiguity] == 1) ? entry.expect_a : entry.expect_b);
        if (wrong)
          fail($sformatf("pixel %h at line %0d column %0d (input %h), expected %h after %s was decided as choice %0d",
                         data, entry.line, entry.column, entry.input_data,
                         (settled[entry.ambiguity] == 1) ? entry.expect_a : entry.expect_b,
                         ambiguity_text[entry.ambiguity], settled[entry.ambiguity]));
      end else if (data !== entry.expect_a) begin
        wrong = 1'b1;
        fail($sformatf("pixel %h at line %0d column %0d of frame %0d (input %h, %s), expected %h", data, entry.line,
                       entry.column, entry.frame, entry.input_data, entry.corrected ? "corrected" : "uncorrected",
                       entry.expect_a));
      end
      if (wrong && stripe_stats) begin
        key = pixel_key(entry.frame, entry.stripe);
        stripe_wrong[key] = stripe_wrong.exists(key) ? stripe_wrong[key] + 1 : 1;
        if (data === entry.input_data)
          stripe_raw[key] = stripe_raw.exists(key) ? stripe_raw[key] + 1 : 1;
      end
    end else begin
      if (pix_out_valid !== 1'b0)
        fail($sformatf("pix_out_valid is %b", pix_out_valid));
      else if (pix_out_data !== 30'd0 || pix_out_sol !== 1'b0 || pix_out_sof !== 1'b0)
        fail($sformatf("idle output cycle carries data %h sol %b sof %b", pix_out_data, pix_out_sol, pix_out_sof));
      if (expected_q.size() > 0 && edge_cycle - expected_q[0].accept > ((latency < 0) ? 16 : latency))
        fail($sformatf("pixel of line %0d column %0d accepted at cycle %0d never came out", expected_q[0].line,
                       expected_q[0].column, expected_q[0].accept));
    end
  endfunction

  // Pixel port
  initial begin : pixel_port
    bit          valid;
    bit          sol;
    bit          sof;
    logic [29:0] data;
    bit          gap;
    longint      accept;
    forever begin
      @(negedge pix_clk);
      accept = cycle + 1;

      // the outputs are registers, so they hold their value until the next rising edge
      monitor_pixels(accept);
      coef_port(accept);
      start_jobs(accept);

      if (!line_active && line_q.size() > 0 && line_q[0].start <= accept) begin
        line_now = line_q.pop_front();
        line_active = 1'b1;
        line_pixel = 0;
        line_cycle = 0;
        if (line_now.start != accept)
          fail($sformatf("bench: line planned for cycle %0d starts at %0d", line_now.start, accept));
      end
      valid = 1'b0;
      sol = 1'b0;
      sof = 1'b0;
      data = 30'(random32());
      if (line_active) begin
        if (line_pixel < line_now.pixels) begin
          gap = line_pixel > 0 && line_now.period - BLANKING_KEPT - line_cycle > line_now.pixels - line_pixel
                && chance(line_now.gap_percent);
          if (!gap) begin
            valid = 1'b1;
            sol = line_pixel == 0 && line_now.sol;
            sof = line_pixel == 0 && line_now.sof;
            data = pixel_value(line_now, line_pixel);
            line_pixel++;
          end
        end
        line_cycle++;
        if (line_cycle >= line_now.period && line_pixel >= line_now.pixels)
          line_active = 1'b0;
      end
      if (!valid && line_active && chance(line_now.marker_percent)) begin
        sol = random32() % 2 == 0;
        sof = random32() % 5 == 0;
      end
      // no pixel while the reset synchronizer releases, since it may or may not be taken
      if (pix_rst_n === 1'b1 && accept < pixel_blackout_until) begin
        valid = 1'b0;
        sol = 1'b0;
        sof = 1'b0;
      end
      pix_in_valid = valid;
      pix_in_sol = sol;
      pix_in_sof = sof;
      pix_in_data = data;
      if (valid && pix_rst_n === 1'b1) begin
        model_pixel(accept, sol, sof, data);
        pixels_in++;
      end
      drive_next_accept = accept + 1;
    end
  end

  // Coefficient records
  typedef struct {
    int     stripe;
    int     body;
    longint last_at;
    int     gap_percent;
    int     timing;
    longint exact_delay;
  } coef_record_t;

  coef_record_t coef_q[$];
  coef_record_t coef_now;
  bit           coef_active = 1'b0;
  int           coef_index = 0;
  bit           coef_flush = 1'b0;
  longint       coef_last_accept = 0;
  longint       coef_first_accept = 0;
  int           coef_records_done = 0;
  bit           coef_ready_sure_low = 1'b0;
  longint       coef_stalls = 0;
  bit           ctrl_busy = 1'b0;

  function automatic void send_record(int stripe, int body, longint last_at = 0, int gap_percent = 0,
                                      int timing = TIMING_BOUNDED, longint exact_delay = 0);
    coef_record_t entry;
    entry.stripe = stripe;
    entry.body = body;
    entry.last_at = last_at;
    entry.gap_percent = gap_percent;
    entry.timing = timing;
    entry.exact_delay = exact_delay;
    coef_q.push_back(entry);
  endfunction

  function automatic logic [31:0] record_word(coef_record_t entry, int index);
    logic [31:0] word;
    word = record_data[entry.body][index];
    if (index == 0)
      word[18:10] = entry.stripe[8:0];
    return word;
  endfunction

  // Samples coef_ready and drives the word for the next rising edge
  function automatic void coef_port(longint accept);
    bit          valid;
    bit          last;
    logic [31:0] data;
    logic        ready;
    ready = coef_ready;
    if (coef_valid && ready === 1'b0 && reg_enable && !ctrl_busy && pix_rst_n === 1'b1)
      coef_stalls++;
    if (monitor_on) begin
      if (ready !== 1'b0 && ready !== 1'b1)
        fail($sformatf("coef_ready is %b", ready));
      if (ready === 1'b1 && (pix_rst_n !== 1'b1 || coef_ready_sure_low))
        fail(pix_rst_n !== 1'b1 ? "coef_ready high during the pixel reset" : "coef_ready high while ENABLE is 0");
    end
    if (coef_flush) begin
      coef_q.delete();
      coef_active = 1'b0;
      coef_flush = 1'b0;
    end
    if (!coef_active && coef_q.size() > 0) begin
      coef_now = coef_q.pop_front();
      coef_active = 1'b1;
      coef_index = 0;
    end
    valid = 1'b0;
    last = 1'b0;
    data = random32();
    if (coef_active) begin
      last = coef_index == record_words[coef_now.body] - 1;
      if (!(last && coef_now.last_at > 0 && accept < coef_now.last_at) && !chance(coef_now.gap_percent)) begin
        valid = 1'b1;
        data = record_word(coef_now, coef_index);
      end
    end
    coef_valid = valid;
    coef_data = data;
    coef_last = valid ? last : random32() % 3 == 0;
    if (valid && ready === 1'b1 && pix_rst_n === 1'b1) begin
      if (coef_index == 0)
        coef_first_accept = accept;
      if (last) begin
        coef_last_accept = accept;
        coef_records_done++;
        model_record(coef_now.stripe, coef_now.body, accept, coef_now.timing, coef_now.exact_delay);
        coef_active = 1'b0;
      end else begin
        coef_index++;
      end
    end
  endfunction

  // AHB master
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    logic [2:0]  size;
    logic [1:0]  trans;
    bit          late;
    int          id;
  } ahb_request_t;

  typedef struct {
    bit          done;
    bit          error;
    bit          aborted;
    bit          back_to_back;
    logic [31:0] data;
    longint      address_cycle;
    longint      done_cycle;
    real         address_time;
    real         done_time;
    bit          timing_known;
    real         request_time;
    longint      seen_cycle;
    int          length;
  } ahb_result_t;

  // Clock edges. Pixel edge n rises at (n - 1/2) Tp and the AHB clock at
  // ahb_phase + Ta/2 + k Ta.
  localparam real AHB_PERIOD = 20.0;
  localparam real TIME_NEVER = 1.0e18;

  // Edges closer than this are one instant to the bench
  localparam real EDGE_RESOLUTION = 0.0005;

  function automatic real pix_rise_time(longint number);
    return real'(number - 1) * pix_period + pix_period / 2.0;
  endfunction

  // The first pixel edge at or after a time
  function automatic longint pix_cycle_at(real when);
    return longint'($ceil((when - pix_period / 2.0) / pix_period)) + 1;
  endfunction

  // The first AHB edge at or after a time
  function automatic real ahb_rise_after(real from);
    return ahb_phase + AHB_PERIOD / 2.0 + AHB_PERIOD * $ceil((from - ahb_phase - AHB_PERIOD / 2.0) / AHB_PERIOD);
  endfunction

  // The first edge strictly after a time, where a synchronizer stage takes a change
  function automatic longint pix_edge_after(real when);
    return longint'($floor((when - pix_period / 2.0) / pix_period)) + 2;
  endfunction

  function automatic real ahb_edge_after(real when);
    return ahb_phase + AHB_PERIOD / 2.0 + AHB_PERIOD * ($floor((when - ahb_phase - AHB_PERIOD / 2.0) / AHB_PERIOD) + 1.0);
  endfunction

  function automatic real later_time(real a, real b);
    return (a > b) ? a : b;
  endfunction

  function automatic bit edges_meet(real a, real b);
    return a - b < EDGE_RESOLUTION && b - a < EDGE_RESOLUTION;
  endfunction

  // Access timing of the specification. A request edge is taken at pixel
  // edges p1 and p2 and answered at p3, and the acknowledge is taken at the
  // AHB edge returned here and at the one after it.
  function automatic real acknowledge_taken(real request_edge);
    longint first;
    real    answer;
    real    taken;
    first = pix_edge_after(request_edge);
    answer = pix_rise_time(first + 2);
    taken = ahb_edge_after(answer);
    if (edges_meet(pix_rise_time(first), request_edge) || edges_meet(pix_rise_time(first - 1), request_edge) ||
        edges_meet(taken, answer) || edges_meet(taken - AHB_PERIOD, answer))
      fail($sformatf("bench: a pixel edge meets an AHB edge near %0.3f ns, so the access timing is undecided", request_edge));
    return taken;
  endfunction

  // The request rises one AHB cycle after the address phase, or one cycle
  // after the acknowledge of the access before is seen low
  function automatic real request_rise(real address_edge, real previous_fall);
    if (previous_fall < 0.0)
      return address_edge + AHB_PERIOD;
    return later_time(address_edge + AHB_PERIOD, acknowledge_taken(previous_fall) + 2.0 * AHB_PERIOD);
  endfunction

  // The first pixel that sees a written value is accepted at p3 + Tp
  function automatic longint first_seeing(real request_edge);
    return pix_edge_after(request_edge) + 3;
  endfunction

  // HREADYOUT rises with OKAY two AHB edges after the acknowledge is taken
  function automatic int access_length(real address_edge, real request_edge);
    return int'($floor((acknowledge_taken(request_edge) + 2.0 * AHB_PERIOD - address_edge) / AHB_PERIOD + 0.5));
  endfunction

  // Bounds of the access length for any pixel period
  function automatic int length_least();
    return 4 + int'($floor(2.0 * pix_period / AHB_PERIOD));
  endfunction

  function automatic int length_most();
    return 3 + 2 * int'($ceil(3.0 * pix_period / AHB_PERIOD));
  endfunction

  ahb_request_t ahb_q[$];
  ahb_result_t  ahb_results [int];
  int           ahb_next_id = 1;
  event         ahb_event;
  bit           ahb_idle_select = 1'b0;
  int           ahb_okay_waits [16] = '{default: 0};
  int           ahb_back_to_back = 0;

  // The access timing gives each access its length from the first address
  // phase after ahb_timing_from on. The specification does not fix how the
  // handshake restarts after a reset, so a reset moves that time on.
  real          ahb_request_fall = -1.0;
  real          ahb_timing_from = TIME_NEVER;
  int           ahb_exact_lengths = 0;
  int           ahb_open_lengths = 0;
  int           ahb_exact_errors = 0;

  // Every OKAY comes after a number of cycles with HREADYOUT low in the range
  // that the access timing allows at this pixel period, and after exactly the
  // number that it gives where the edges of the access before are known
  function automatic void okay_length(ahb_request_t request, int waits, real done_time);
    ahb_result_t result;
    result = ahb_results[request.id];
    if (waits < length_least() || waits > length_most())
      fail($sformatf("access to %h (HWRITE %b) ended with OKAY after %0d cycles with HREADYOUT low, not %0d to %0d",
                     request.address, request.write, waits, length_least(), length_most()));
    ahb_okay_waits[(waits < 15) ? waits : 15]++;
    if (result.timing_known) begin
      ahb_exact_lengths++;
      if (waits != result.length)
        fail($sformatf("access to %h (HWRITE %b) with its address phase at %0.2f ns ended with OKAY after %0d cycles with HREADYOUT low, the access timing gives %0d",
                       request.address, request.write, result.address_time, waits, result.length));
    end else begin
      ahb_open_lengths++;
    end
    ahb_request_fall = done_time - AHB_PERIOD;
  endfunction

  // A refused access starts its ERROR response where an OKAY would rise, and
  // its request falls there. One of the wrong size or alignment raises no
  // request and starts its ERROR response at its address phase.
  function automatic void error_start(ahb_request_t request, int waits, real start_time);
    ahb_result_t result;
    bit          handshake;
    result = ahb_results[request.id];
    handshake = request.size == 3'd2 && request.address[1:0] == 2'd0;

    // a pixel reset since the address phase abandons the request
    if (!result.timing_known || pix_reset_fall >= result.address_time - AHB_PERIOD) begin
      ahb_timing_from = later_time(ahb_timing_from, acknowledge_taken(start_time + AHB_PERIOD) + AHB_PERIOD);
      return;
    end
    ahb_exact_errors++;
    if (!handshake && waits != 0)
      fail($sformatf("access to %h of size %0d started its ERROR response after %0d cycles with HREADYOUT low, not at its address phase",
                     request.address, request.size, waits));
    if (handshake && waits != result.length)
      fail($sformatf("refused access to %h (HWRITE %b) with its address phase at %0.2f ns started its ERROR response after %0d cycles with HREADYOUT low, the access timing gives %0d",
                     request.address, request.write, result.address_time, waits, result.length));
    if (handshake)
      ahb_request_fall = start_time;
  endfunction

  // A late request waits while a data phase is stretched, so that its address
  // phase is driven only in the last cycle of that data phase
  function automatic int ahb_post(bit write, logic [11:0] address, logic [31:0] data, logic [2:0] size = 3'd2,
                                  logic [1:0] trans = 2'b10, bit late = 1'b0);
    ahb_request_t request;
    ahb_result_t  result;
    request.write = write;
    request.address = address;
    request.data = data;
    request.size = size;
    request.trans = trans;
    request.late = late;
    request.id = ahb_next_id++;
    result.done = 1'b0;
    result.error = 1'b0;
    result.aborted = 1'b0;
    result.back_to_back = 1'b0;
    result.data = '0;
    result.address_cycle = 0;
    result.done_cycle = 0;
    result.address_time = 0.0;
    result.done_time = 0.0;
    result.timing_known = 1'b0;
    result.request_time = 0.0;
    result.seen_cycle = 0;
    result.length = 0;
    ahb_results[request.id] = result;
    ahb_q.push_back(request);
    return request.id;
  endfunction

  task automatic ahb_wait(int id, output ahb_result_t result);
    while (!ahb_results[id].done)
      @(ahb_event);
    result = ahb_results[id];
    ahb_results.delete(id);
  endtask

  function automatic void ahb_finish(ahb_request_t request, bit error, bit aborted, logic [31:0] data, real edge_time);
    ahb_result_t result;
    result = ahb_results[request.id];
    result.done = 1'b1;
    result.error = error;
    result.aborted = aborted;
    result.data = data;
    result.done_cycle = pix_cycle_at(edge_time);
    result.done_time = edge_time;
    ahb_results[request.id] = result;
  endfunction

  // The slave's outputs are registers, so at a falling edge they show what the
  // next rising edge samples; the master samples them and then drives
  initial begin : ahb_master
    ahb_request_t address_phase;
    ahb_request_t data_phase;
    bit           address_valid;
    bit           data_valid;
    bit           error_first;
    bit           completing;
    int           waits;
    logic         ready;
    logic         response;
    logic [31:0]  read_data;
    ahb_result_t  result;
    real          next_rise;
    address_valid = 1'b0;
    data_valid = 1'b0;
    error_first = 1'b0;
    waits = 0;
    forever begin
      @(negedge ahb_clk);
      next_rise = $realtime + AHB_PERIOD / 2.0;

      // reset: the transfers in flight and queued are lost
      if (ahb_rst_n !== 1'b1) begin
        if (data_valid)
          ahb_finish(data_phase, 1'b0, 1'b1, '0, next_rise);
        if (address_valid)
          ahb_finish(address_phase, 1'b0, 1'b1, '0, next_rise);
        while (ahb_q.size() > 0) begin
          address_phase = ahb_q.pop_front();
          ahb_finish(address_phase, 1'b0, 1'b1, '0, next_rise);
          address_valid = 1'b1;
        end
        if (data_valid || address_valid)
          ->ahb_event;
        data_valid = 1'b0;
        address_valid = 1'b0;
        error_first = 1'b0;
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        if (monitor_on && ahb_rst_n === 1'b0 && ahb_reset_fall < $realtime - 0.1 &&
            (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
          fail($sformatf("during the AHB reset HREADYOUT %b HRESP %b", ahb_hreadyout, ahb_hresp));
        continue;
      end

      // write data of the transfer in its data phase
      ahb_hwdata = (data_valid && data_phase.write) ? data_phase.data : random32();

      // the response at the next rising edge
      ready = ahb_hreadyout;
      response = ahb_hresp;
      read_data = ahb_hrdata;
      if (monitor_on && (ready !== 1'b0 && ready !== 1'b1 || response !== 1'b0 && response !== 1'b1))
        fail($sformatf("HREADYOUT %b HRESP %b", ready, response));
      completing = data_valid && ready === 1'b1;
      if (data_valid) begin
        if (response === 1'b1 && ready === 1'b0) begin
          if (error_first)
            fail("ERROR response longer than two cycles");
          else
            error_start(data_phase, waits, next_rise - AHB_PERIOD);
          error_first = 1'b1;
        end else if (ready === 1'b1) begin
          if (response === 1'b1 && !error_first)
            fail("ERROR response without its first cycle");
          if (response === 1'b0 && error_first)
            fail("two-cycle ERROR response ends with OKAY");
          if (response === 1'b0)
            okay_length(data_phase, waits, next_rise);
          ahb_finish(data_phase, response === 1'b1, 1'b0, read_data, next_rise);
          ->ahb_event;
          data_valid = 1'b0;
          error_first = 1'b0;
        end else if (error_first) begin
          fail("ERROR response interrupted");
          error_first = 1'b0;
        end else begin
          waits++;
        end
      end else if (monitor_on && (ready !== 1'b1 || response !== 1'b0)) begin
        fail($sformatf("no transfer in its data phase, yet HREADYOUT %b HRESP %b", ready, response));
      end

      // address phase for the next rising edge, held while the data phase before it waits
      if (!address_valid && ahb_q.size() > 0 && !(ahb_q[0].late && data_valid)) begin
        address_phase = ahb_q.pop_front();
        address_valid = 1'b1;
        ahb_hburst = 3'(random32());
        ahb_hprot = 4'(random32());
      end
      if (address_valid) begin
        ahb_hsel = 1'b1;
        ahb_haddr = address_phase.address;
        ahb_htrans = address_phase.trans;
        ahb_hwrite = address_phase.write;
        ahb_hsize = address_phase.size;
      end else begin
        ahb_hsel = ahb_idle_select && random32() % 2 == 0;
        ahb_haddr = 12'(random32());
        ahb_htrans = (random32() % 4 == 0) ? 2'b01 : 2'b00;
        ahb_hwrite = random32() % 2 == 0;
        ahb_hsize = 3'd2;
      end
      if (ready === 1'b1 && address_valid) begin
        if (address_phase.trans[1]) begin
          data_phase = address_phase;
          data_valid = 1'b1;
          waits = 0;
          result = ahb_results[address_phase.id];
          result.back_to_back = completing;
          if (completing)
            ahb_back_to_back++;
          result.address_cycle = pix_cycle_at(next_rise);
          result.address_time = next_rise;
          result.timing_known = next_rise >= ahb_timing_from;
          result.request_time = request_rise(next_rise, ahb_request_fall);
          result.seen_cycle = first_seeing(result.request_time);
          result.length = access_length(next_rise, result.request_time);
          ahb_results[address_phase.id] = result;
          if (result.timing_known && address_phase.write && address_phase.address == A_UPDATE &&
              address_phase.size == 3'd2 && address_phase.data[0])
            update_write_posted(result.seen_cycle - 1);
        end else begin
          ahb_finish(address_phase, 1'b0, 1'b0, '0, next_rise);
          ->ahb_event;
        end
        address_valid = 1'b0;
      end
    end
  end


  // Resets. Once both are released, an access whose request comes after
  // the ERROR cycles that follow the pixel reset has the specification's
  // timing again.
  function automatic void timing_after_reset();
    if (pix_rst_n === 1'b1 && ahb_rst_n === 1'b1)
      ahb_timing_from = acknowledge_taken(ahb_rise_after($realtime) + 3.0 * AHB_PERIOD) + AHB_PERIOD;
  endfunction

  function automatic void pix_reset_assert();
    pix_rst_n = 1'b0;
    pix_reset_fall = $realtime;
    ahb_timing_from = TIME_NEVER;
    model_reset();
    coef_flush = 1'b1;
  endfunction

  function automatic void pix_reset_release();
    pix_rst_n = 1'b1;
    pix_reset_rise = $realtime;
    pixel_blackout_until = cycle + 6;
    timing_after_reset();
  endfunction

  function automatic void ahb_reset_assert();
    ahb_rst_n = 1'b0;
    ahb_reset_fall = $realtime;
    ahb_timing_from = TIME_NEVER;
  endfunction

  function automatic void ahb_reset_release();
    ahb_rst_n = 1'b1;
    ahb_reset_rise = $realtime;
    timing_after_reset();
  endfunction

  task automatic wait_until(real time_ns);
    if (time_ns > $realtime)
      #(time_ns - $realtime);
  endtask

  // One wake-up just after the target cycle's rising edge
  task automatic wait_cycle(longint target);
    real rise;
    while (cycle < target) begin
      rise = real'(target - 1) * pix_period + pix_period / 2.0 + 0.01;
      if (rise > $realtime)
        #(rise - $realtime);
      else
        @(posedge pix_clk);
    end
  endtask

  task automatic wait_cycles(longint count);
    wait_cycle(cycle + count);
  endtask
