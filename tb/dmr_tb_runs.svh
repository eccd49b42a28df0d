// The runs of the testbench, one task per +test value

  // Sustained workload

  function automatic int workload_body(int serial);
    int stripe;
    stripe = serial % STRIPES;
    if (serial == STRIPES)
      return record_index("typical_2");
    if (stripe == 0)
      return record_index("typical_1");
    if (stripe == STRIPES - 2)
      return record_index("typical_3");
    if (stripe == STRIPES - 1 || stripe % 8 == 3)
      return record_index("limit");
    if (stripe % 29 == 5)
      return record_index("saturate");
    if (stripe % 31 == 7)
      return record_index("reserved");
    if (stripe % 37 == 11)
      return record_index("empty");
    return record_index($sformatf("typical_%0d", 1 + stripe % 4));
  endfunction

  // Stripe margins from the STRIPE reads. A rebuild finished after the
  // pixel-domain cycle of the last read that did not show it and no later than
  // that of the first read that did, so the margin counted from the latter to
  // the take event is short by less than the spacing of the two reads.
  function automatic void stripe_margins();
    int     samples;
    int     next;
    int     found;
    int     stripe;
    int     measured;
    int     unmeasured;
    longint margin;
    longint spacing;
    longint least;
    longint least_spacing;
    longint least_above;
    longint widest;
    int     least_stripe;
    longint least_take;
    longint least_read;
    samples = stripe_sample_cycle.size();
    next = 1;
    measured = 0;
    unmeasured = 0;
    least = NEVER;
    least_spacing = 0;
    least_above = NEVER;
    widest = 0;
    least_stripe = -1;
    least_take = 0;
    least_read = 0;
    if (stripe_samples_untimed > 0)
      fail($sformatf("stripe margins: %0d STRIPE reads have no known access timing", stripe_samples_untimed));

    // each take event against the next change of STRIPE to its stripe
    foreach (take_log_stripe[k]) begin
      stripe = take_log_stripe[k];
      if (take_log_result[k] != 1) begin
        unmeasured++;
        continue;
      end
      found = -1;
      for (int i = next; i < samples; i++)
        if (stripe_sample_value[i] == stripe_word(1'b1, stripe) && stripe_sample_value[i - 1] != stripe_sample_value[i]) begin
          found = i;
          break;
        end
      if (found < 0) begin
        fail($sformatf("stripe margins: no STRIPE read showed that the rebuild of stripe %0d, taken at cycle %0d, finished",
                       stripe, take_log_cycle[k]));
        unmeasured++;
        continue;
      end
      next = found + 1;
      margin = take_log_cycle[k] - stripe_sample_cycle[found];
      spacing = stripe_sample_cycle[found] - stripe_sample_cycle[found - 1];
      if (margin <= 0) begin
        fail($sformatf("stripe margins: STRIPE showed the rebuild of stripe %0d first at cycle %0d, not before its take event at cycle %0d",
                       stripe, stripe_sample_cycle[found], take_log_cycle[k]));
        unmeasured++;
        continue;
      end
      measured++;
      if (spacing > widest)
        widest = spacing;
      if (margin + spacing < least_above)
        least_above = margin + spacing;
      if (margin < least) begin
        least = margin;
        least_spacing = spacing;
        least_stripe = stripe;
        least_take = take_log_cycle[k];
        least_read = stripe_sample_cycle[found];
      end
    end
    if (measured == 0 || unmeasured > 0) begin
      $display("workload: %0d of %0d take events have no measured margin, so stripe_margin_min is not given", unmeasured,
               measured + unmeasured);
      fail("stripe margins: not every take event has a measured margin");
      return;
    end
    $display("workload: %0d taken stripes measured from %0d STRIPE reads, at most %0d clocks between the reads around a finished rebuild",
             measured, samples, widest);
    $display("workload: smallest margin %0d clocks, stripe %0d, first shown finished by the read at cycle %0d (%0d clocks after the read before it), take event at cycle %0d",
             least, least_stripe, least_read, least_spacing, least_take);
    $display("workload: the smallest margin of any stripe lies from %0d to %0d clocks", least, least_above - 1);
    $display("FIGURE stripe_margin_min %0d", least);
  endfunction

  task automatic test_workload();
    band_set_t   first_set;
    band_set_t   second_set;
    logic [31:0] value;
    watchdog_ns = 1.4e6 * pix_period;
    reset_all(100.0);
    first_set = make_band_set(48, 320, 832);
    second_set = make_band_set(64, 448, 960);
    $display("workload: %0d Hz panel, lines of %0d, %0d, %0d and %0d clocks in each stripe", panel_hz,
             panel_line_clocks(0), panel_line_clocks(1), panel_line_clocks(2), panel_line_clocks(3));
    $display("FIGURE panel_hz %0d", panel_hz);
    $display("FIGURE stripe_window %0d", stripe_window);
    configure(first_set);
    set_ctrl(1'b1);

    // STRIPE read without a pause from before the first rebuild, for the margins
    stripe_sampling = 1'b1;
    fork
      poll_stripe();
    join_none

    // a record for every stripe, streamed as fast as the engine takes them
    for (int serial = 0; serial < STRIPES + 4; serial++)
      send_record(serial % STRIPES, workload_body(serial));
    wait_rebuilt(1);

    // one frame of panel lines and the first two stripes of the next
    watch_frame = 2;
    push_frame(0, 0, LINES, 1'b1, PATTERN_IMAGE);
    for (int line = LINES; line < FRAME_LINES; line++)
      void'(push_idle(period_of(line)));
    push_frame(1, 0, 8, 1'b1, PATTERN_IMAGE);
    fork
      poll_registers(1800);
    join_none

    // new band settings during traffic, loaded at the next frame start
    wait_cycle(start_of(0, 700));
    write_band_set(second_set);
    reg_write(A_UPDATE, 32'h1);

    wait_lines_done();
    pollers_stop = 1'b1;
    wait_cycles(400);

    reg_read(A_REBUILD_MAX, value);
    $display("FIGURE rebuild_cycles %0d", value);
    if (value != ROWS)
      fail($sformatf("REBUILD_MAX reads %0d after a frame of legal records, expected 2,880", value));
    reg_check(A_STATUS);
    reg_check(A_STRIPE);
    reg_check(A_UPDATE);

    // first groups of the next frame come from its own stripe 0
    $display("next frame, line 0, groups 0 to 3: %0d pixels, %0d corrected, %0d changed", watch_pixels,
             watch_corrected, watch_changed);
    if (watch_pixels != 32 || watch_corrected != 32 || watch_changed == 0)
      fail("the first groups of the next frame were not corrected from its stripe 0");
    if (underruns != 0)
      fail($sformatf("%0d stripes underran in the workload", underruns));
    if (coef_stalls == 0)
      fail("the record stream never waited for a free coefficient SRAM");
    stripe_sampling = 1'b0;
    stripe_margins();
  endtask

  // Rebuild deadline around the take event

  // Disables and enables the engine so that the trial's record finds both
  // halves free, then holds the record's last word until lead clocks before the take
  task automatic deadline_setup(int stripe, int body, longint lead, int timing, longint exact_delay);
    longint take_cycle;
    at_blanking(0, 4 * stripe - 8);
    set_ctrl(1'b0);
    at_blanking(0, 4 * stripe - 7);
    set_ctrl(1'b1);
    take_cycle = start_of(0, 4 * stripe - 1) + 8 * (GROUPS - 1);
    send_record(stripe, body, take_cycle - lead, 0, timing, exact_delay);
    at_blanking(0, 4 * stripe - 5);
    reg_write(A_STATUS, 32'h7);
  endtask

  task automatic deadline_outcome(int stripe, longint lead, output int outcome);
    logic [31:0] status;
    longint      take_cycle;
    int          found;
    at_blanking(0, 4 * stripe);
    take_cycle = start_of(0, 4 * stripe - 1) + 8 * (GROUPS - 1);
    found = -1;
    for (int i = jobs.size() - 1; i >= 0; i--)
      if (jobs[i].stripe == stripe) begin
        found = i;
        break;
      end
    if (found < 0 || take_cycle - jobs[found].last_word != lead)
      fail($sformatf("bench: the last word of stripe %0d was not accepted %0d clocks before the take", stripe, lead));
    outcome = take_outcome(stripe);
    if (outcome == 2)
      fail($sformatf("no pixel of stripe %0d told whether it was corrected", stripe));
    reg_read(A_STATUS, status);
    if (outcome != 2 && status[UNDERRUN] != (outcome == 0))
      fail($sformatf("stripe %0d %s, yet UNDERRUN reads %0d", stripe, (outcome == 1) ? "was corrected" : "underran",
                     status[UNDERRUN]));
    $display("deadline: %s, last word %0d clocks before the take: %s", record_name[jobs[found].body], lead,
             (outcome == 1) ? "corrected" : (outcome == 0) ? "underrun" : "undecided");
  endtask

  // ENABLE cleared around the last write of a calibrated rebuild

  localparam bit [7:0] CUT_OFFSETS = 8'b0111_1110;

  bit     cut_watch = 1'b0;
  longint cut_seen = 0;
  longint cut_accept [$];
  int     cut_choice [$];

  // A pixel accepted while the CTRL write may be landing is corrected or not.
  // Each gets an undecided outcome of its own, which its output settles; -1
  // marks a pixel that the reference already takes as uncorrected.
  always @(posedge pix_clk)
    if (cut_watch) begin
      int first;
      first = expected_q.size();
      while (first > 0 && expected_q[first - 1].accept > cut_seen)
        first--;
      for (int i = first; i < expected_q.size(); i++) begin
        if (expected_q[i].corrected && expected_q[i].ambiguity == 0) begin
          expected_q[i].ambiguity = new_ambiguity("pixel accepted while the ENABLE write landed");
          expected_q[i].expect_b = expected_q[i].input_data;
          cut_choice.push_back(expected_q[i].ambiguity);
        end else begin
          cut_choice.push_back(-1);
        end
        cut_accept.push_back(expected_q[i].accept);
        cut_seen = expected_q[i].accept;
      end
    end

  // The first uncorrected pixel gives the cycle in which ENABLE was seen low;
  // the pixel one cycle before it must have been corrected
  function automatic longint cut_cycle();
    longint last_corrected;
    longint first_uncorrected;
    int     outcome;
    last_corrected = -1;
    first_uncorrected = NEVER;
    foreach (cut_accept[i]) begin
      outcome = (cut_choice[i] < 0) ? 2 : settled[cut_choice[i]];
      if (outcome == 1 && cut_accept[i] > first_uncorrected)
        fail($sformatf("pixel accepted at cycle %0d corrected after an uncorrected one at %0d", cut_accept[i],
                       first_uncorrected));
      if (outcome == 1)
        last_corrected = cut_accept[i];
      if (outcome == 2 && first_uncorrected == NEVER)
        first_uncorrected = cut_accept[i];
    end
    if (first_uncorrected == NEVER || last_corrected != first_uncorrected - 1) begin
      fail($sformatf("bench: the pixels left the cycle of ENABLE low open (last corrected %0d, first uncorrected %0d)",
                     last_corrected, first_uncorrected));
      return NEVER;
    end
    return first_uncorrected;
  endfunction

  function automatic logic [31:0] stripe_word(bit finished, int stripe);
    return {15'd0, finished, 7'd0, 9'(stripe)};
  endfunction

  // Stripe s - 1 (saturating offsets) is shown while stripe s rebuilds, and
  // ENABLE is cleared by a write whose access timing lets the pixel domain see
  // it low offset cycles after the rebuild's calibrated completion
  task automatic enable_cut_trial(int stripe, longint offset, longint exact_delay, output longint measured,
                                  output bit finished);
    longint      start;
    longint      low_cycle;
    longint      planned;
    longint      ready;
    longint      cut_last;
    longint      shown_last;
    real         edge_time;
    longint      edge_cycle;
    int          id;
    ahb_result_t result;
    logic [31:0] value;
    logic [31:0] rebuild;
    int          kept;

    // The planned cycle of ENABLE low is at column 324 of line 4s - 3, or the
    // nearest that a write reaches. It keeps clear of group starts, because a
    // group that starts in the cycle before it passes uncorrected as a whole.
    start = start_of(0, 4 * stripe - 3);
    edge_time = write_edge_near("deadline: ENABLE low", start + 324, start, planned);
    edge_cycle = pix_cycle_at(edge_time);
    ready = planned - offset;
    cut_last = ready - exact_delay;
    shown_last = cut_last - 150 - exact_delay;
    send_record(stripe - 1, record_index("saturate"), shown_last, 0, TIMING_EXACT, exact_delay);
    send_record(stripe, record_index("typical_1"), cut_last, 0, TIMING_EXACT, exact_delay);

    // REBUILD_MAX cleared between the two rebuilds, so that it tells whether the second finished
    wait_cycle(shown_last + exact_delay + 60);
    reg_write(A_REBUILD_MAX, 32'h0);

    // the CTRL write among corrected pixels
    wait_to_post(edge_time);
    cut_accept.delete();
    cut_choice.delete();
    cut_seen = edge_cycle - 1;
    cut_watch = 1'b1;
    ctrl_busy = 1'b1;
    id = ahb_post(1'b1, A_CTRL, {ctrl_reserved(), 6'b000000});
    ahb_wait(id, result);
    if (result.aborted || result.error)
      fail("the write that clears ENABLE did not get OKAY");
    check_planned("deadline: the write that clears ENABLE", result, edge_time, planned);
    if (jobs[jobs.size() - 1].stripe != stripe || jobs[jobs.size() - 1].last_word != cut_last)
      fail($sformatf("bench: the last word of stripe %0d was not accepted at cycle %0d", stripe, cut_last));
    engine_disabled(result.address_cycle, result.done_cycle);
    reg_enable = 1'b0;
    reg_bypass = 1'b0;
    reg_color_bypass = 3'b000;
    reg_low_bypass = 1'b0;
    ctrl_busy = 1'b0;
    ctrl_done = cycle;
    wait_cycles(4);
    cut_watch = 1'b0;
    wait_cycles(SPEC_LATENCY + 8);
    low_cycle = cut_cycle();
    if (low_cycle != planned)
      fail($sformatf("deadline: the first uncorrected pixel is at column %0d of line %0d, the access timing gives ENABLE low at column %0d",
                     low_cycle - start, 4 * stripe - 3, planned - start));
    measured = low_cycle - ready;

    // STRIPE keeps the last rebuild that finished while ENABLE was 1
    reg_read(A_REBUILD_MAX, rebuild);
    finished = rebuild == ROWS;
    if (rebuild != 0 && rebuild != ROWS)
      fail($sformatf("REBUILD_MAX reads %0d after ENABLE was cleared around the last write, expected 0 or %0d",
                     rebuild, ROWS));
    kept = finished ? stripe : stripe - 1;
    reg_read(A_STRIPE, value);
    if (value != stripe_word(1'b0, kept))
      fail($sformatf("STRIPE reads %h with ENABLE low %0d clocks after the calibrated completion of stripe %0d, expected %h (REBUILD_MAX %0d)",
                     value, measured, stripe, stripe_word(1'b0, kept), rebuild));

    // and after ENABLE is set again, before any rebuild
    at_blanking(0, 4 * stripe - 2);
    set_ctrl(1'b1);
    reg_read(A_STRIPE, value);
    if (value != stripe_word(1'b0, kept))
      fail($sformatf("STRIPE reads %h after ENABLE was set again, expected %h", value, stripe_word(1'b0, kept)));
    $display("deadline: ENABLE low %0d clocks after the calibrated completion of stripe %0d: %s, STRIPE %h",
             measured, stripe, finished ? "finished" : "not finished", value);
  endtask

  // ENABLE seen low at a chosen column of line 4s - 3 while stripe s - 1 is
  // shown. That line and the next seven start up to three idle clocks late,
  // so that the cycle in which the access timing lets the pixel domain see
  // ENABLE low falls on the column. A group whose first pixel comes in the
  // cycle before passes uncorrected as a whole, so the first uncorrected pixel
  // is that first pixel.
  task automatic enable_group_trial(int stripe, int column);
    longint      base;
    longint      start;
    real         edge_time;
    longint      edge_cycle;
    longint      planned;
    longint      low_cycle;
    longint      expected;
    int          id;
    ahb_result_t result;

    send_record(stripe - 1, record_index("saturate"));
    base = later(line_tail, drive_next_accept);
    edge_time = write_edge_from(base + column, planned);
    if (planned > base + column)
      void'(push_idle(int'(planned - base - column)));
    push_frame(0, 4 * stripe - 3, 7, 1'b0, PATTERN_IMAGE);
    start = start_of(0, 4 * stripe - 3);
    if (start + column != planned)
      fail($sformatf("bench: line %0d does not start where ENABLE low falls on column %0d", 4 * stripe - 3, column));
    edge_cycle = pix_cycle_at(edge_time);
    expected = (column % 8 == 1) ? planned - 1 : planned;

    wait_to_post(edge_time);
    cut_accept.delete();
    cut_choice.delete();
    cut_seen = edge_cycle - 1;
    cut_watch = 1'b1;
    ctrl_busy = 1'b1;
    id = ahb_post(1'b1, A_CTRL, {ctrl_reserved(), 6'b000000});
    ahb_wait(id, result);
    if (result.aborted || result.error)
      fail("the write that clears ENABLE did not get OKAY");
    check_planned("deadline: the write that clears ENABLE", result, edge_time, planned);
    engine_disabled(result.address_cycle, result.done_cycle);
    reg_enable = 1'b0;
    reg_bypass = 1'b0;
    reg_color_bypass = 3'b000;
    reg_low_bypass = 1'b0;
    ctrl_busy = 1'b0;
    ctrl_done = cycle;
    wait_cycles(4);
    cut_watch = 1'b0;
    wait_cycles(SPEC_LATENCY + 8);
    low_cycle = cut_cycle();
    if (low_cycle != expected)
      fail($sformatf("ENABLE seen low at column %0d of line %0d: the first uncorrected pixel is at column %0d, expected %0d",
                     column, 4 * stripe - 3, low_cycle - start, expected - start));
    $display("deadline: ENABLE seen low at column %0d of line %0d, group start + %0d: first uncorrected pixel at column %0d",
             column, 4 * stripe - 3, column % 8, low_cycle - start);

    at_blanking(0, 4 * stripe - 2);
    set_ctrl(1'b1);
  endtask

  task automatic test_deadline();
    int     stripe;
    int     outcome;
    int     trial;
    int     next_fixed;
    int     body;
    int     timing;
    longint lead;
    longint low;
    longint high;
    longint calibrated;
    int     lines;
    longint offset;
    longint measured;
    bit     finished;
    bit [7:0] covered;
    bit [7:0] finished_at;
    int     first_finished;
    string  fixed_name[15] = '{"typical_1", "typical_1", "typical_1", "typical_1", "typical_1", "typical_1",
                               "typical_1", "typical_1", "typical_1", "limit", "limit", "row5", "row5", "row9", "row9"};
    int     fixed_offset[15] = '{0, 1, 2, 4, 16, 64, 150, 299, -1, 0, -1, 0, 1, 1, 2};
    watchdog_ns = 3.5e5 * pix_period;
    reset_all(100.0);
    configure(make_band_set(32, 300, 800));
    set_ctrl(1'b1);
    push_frame(0, 0, 220, 1'b1, PATTERN_IMAGE);

    // First a record complete early enough, which must make it; then the
    // smallest lead that still makes it; then completion 1 to 300 clocks
    // before the take and one clock after it, for a typical, the dense and
    // two malformed records, whose bubbles move the deadline
    stripe = 2;
    low = ROWS;
    high = rebuild_limit;
    calibrated = 0;
    next_fixed = 0;
    for (trial = 0; trial < 40; trial++) begin
      if (trial == 0 || high - low > 1) begin
        body = record_index("typical_1");
        lead = (trial == 0) ? rebuild_limit : (low + high) / 2;
        timing = TIMING_OPEN;
      end else begin
        if (calibrated == 0) begin
          calibrated = high;
          $display("deadline: the rebuild completes %0d clocks after the last word of its record", calibrated - 1);
        end
        if (next_fixed == 15)
          break;
        body = record_index(fixed_name[next_fixed]);
        lead = calibrated + fixed_offset[next_fixed];
        timing = TIMING_EXACT;
        next_fixed++;
      end
      stripe += 2;
      deadline_setup(stripe, body, lead, timing, calibrated - 1);
      deadline_outcome(stripe, lead, outcome);
      if (trial == 0 && outcome != 1)
        fail($sformatf("a record whose last word came %0d clocks before the take was not corrected", lead));
      if (timing == TIMING_OPEN && trial > 0) begin
        if (outcome == 1)
          high = lead;
        else
          low = lead;
      end
    end

    // ENABLE cleared 1 to 6 clocks after a calibrated completion, on lines of
    // 700 clocks. Whether the rebuild finished is read from REBUILD_MAX, it
    // must switch once along the sweep, and STRIPE must agree with it.
    stripe += 4;
    fixed_period = 700;
    lines = 220;
    covered = '0;
    finished_at = '0;
    for (trial = 0; trial < 10 && covered != CUT_OFFSETS; trial++) begin
      push_frame(0, lines, 4 * stripe + 4 - lines, 1'b0, PATTERN_IMAGE);
      lines = 4 * stripe + 4;
      if (trial == 0) begin
        at_blanking(0, 4 * stripe - 15);
        set_ctrl(1'b0);
        at_blanking(0, 4 * stripe - 14);
        set_ctrl(1'b1);
      end
      offset = 6;
      while (covered[offset])
        offset--;
      enable_cut_trial(stripe, offset, calibrated - 1, measured, finished);
      if (measured >= 1 && measured <= 6) begin
        covered[measured] = 1'b1;
        finished_at[measured] = finished;
      end
      stripe += 3;
    end
    first_finished = 7;
    for (int i = 6; i >= 1; i--)
      if (finished_at[i])
        first_finished = i;
    if (covered != CUT_OFFSETS)
      fail($sformatf("bench: the ENABLE sweep reached only offsets %b", covered));
    else if (first_finished < 2 || first_finished > 6 || finished_at != (CUT_OFFSETS & 8'(8'hFF << first_finished)))
      fail($sformatf("the rebuild finished at offsets %b of the ENABLE sweep, not from one offset on", finished_at));
    else
      $display("deadline: a rebuild finishes when ENABLE is seen low %0d or more clocks after its calibrated completion",
               first_finished);

    // ENABLE seen low zero to three cycles after the first pixel of group 40
    for (int column = 320; column < 324; column++) begin
      push_frame(0, lines, 4 * stripe - 3 - lines, 1'b0, PATTERN_IMAGE);
      enable_group_trial(stripe, column);
      lines = 4 * stripe + 4;
      stripe += 3;
    end
    wait_lines_done();
  endtask

  // Band-setting updates around a frame start

  // Two lines of stripe 0 after a frame start; stripe 0 stays shown, since
  // every later frame start finds it current
  function automatic longint push_short_frame(int frame, int pattern);
    longint start;
    start = push_frame_line(frame, 0, 1'b1, pattern);
    void'(push_frame_line(frame, 1, 1'b0, pattern));
    return start;
  endfunction

  task automatic settle_update(inout int frame);
    while (update_state == 1 || (update_state == 2 && settled[set_ambiguity] != 1)) begin
      frame++;
      void'(push_short_frame(frame, PATTERN_IMAGE));
      wait_cycle(start_of(frame, 0) + 700);
    end
  endtask

  task automatic test_update();
    band_set_t   sets[2];
    int          current;
    int          frame;
    real         edge_time;
    longint      edge_cycle;
    longint      sof_cycle;
    int          loaded;
    int          pending;
    bit          took;
    ahb_result_t written;
    watchdog_ns = 1.6e5 * pix_period;
    sets[0] = make_band_set(64, 256, 768);
    sets[1] = make_band_set(100, 400, 900);
    reset_all(100.0);
    configure(sets[0]);
    set_ctrl(1'b1);

    // a table write while enabled is refused, and the rebuilds below use the old table
    reg_write(A_QTABLE + 12'(4 * 11), ~qtable_words[11]);
    reg_check(A_QTABLE + 12'(4 * 11));
    send_record(0, record_index("typical_1"));
    send_record(1, record_index("typical_2"));
    wait_rebuilt(0);
    frame = 0;
    void'(push_short_frame(frame, PATTERN_IMAGE));
    wait_cycle(start_of(frame, 1));

    // a level write while a load is armed is refused
    write_band_set(sets[1]);
    reg_write(A_UPDATE, 32'h1);
    reg_write(A_LEVEL0, 32'h5);
    reg_check(A_LEVEL0);
    reg_check(A_UPDATE);
    settle_update(frame);
    current = 1;

    // The UPDATE write's address phase at every pixel-clock offset from the
    // frame start. The frame start loads the new set if it comes in the
    // cycle in which the access timing lets the pixel domain see UPDATE or later.
    loaded = 0;
    pending = 0;
    for (int offset = -6; offset <= 24; offset++) begin
      settle_update(frame);
      current = 1 - current;
      write_band_set(sets[current]);
      edge_time = ahb_rise_after(pix_rise_time(later(line_tail, cycle) + 60));
      edge_cycle = pix_cycle_at(edge_time);
      sof_cycle = edge_cycle + offset;
      void'(push_idle(int'(sof_cycle - later(line_tail, drive_next_accept))));
      frame++;
      if (push_short_frame(frame, PATTERN_IMAGE) != sof_cycle)
        fail("bench: frame start not at its planned cycle");
      wait_until(edge_time - AHB_PERIOD / 2.0 + 0.5);
      arm_update_early(edge_cycle - 1);
      reg_write(A_UPDATE, 32'h1);
      written = reg_last_result;
      wait_cycle(start_of(frame, 1) + COLUMNS + 12);
      reg_check(A_UPDATE);
      if (set_ambiguity != 0 && settled[set_ambiguity] == 0)
        fail($sformatf("no pixel told which band set the frame at offset %0d used", offset));
      took = update_state == 0 || (update_state == 2 && settled[set_ambiguity] == 1);
      if (!written.timing_known)
        fail("bench: the access timing of an UPDATE write in the sweep is undecided");
      else if (took != (sof_cycle >= written.seen_cycle))
        fail($sformatf("update: the frame start in cycle %0d %s the new band set, but the pixel domain sees UPDATE first in cycle %0d",
                       sof_cycle, took ? "took" : "did not take", written.seen_cycle));
      if (took)
        loaded++;
      else
        pending++;
    end
    $display("update: %0d frame starts took the new set at once, %0d one frame later", loaded, pending);
    if (loaded == 0 || pending == 0)
      fail("the sweep did not cross the point where the load moves to the next frame");
    settle_update(frame);
    wait_lines_done();
    reg_check(A_QTABLE + 12'(4 * 11));

    // each address phase in the last data-phase cycle of the access before
    back_to_back_accesses(3);

    update_load_edge(sets, frame);
  endtask

  // Accesses performed around the edge E that accepts the frame-start pixel
  // of an armed load. At E and before they see UPDATE at 1, after E at 0, and
  // a write of 1 performed at E arms the next frame start.

  function automatic logic [31:0] staged_value(logic [11:0] address);
    case (address)
      A_LEVEL0: return {22'd0, staged_set.l0};
      A_LEVEL1: return {22'd0, staged_set.l1};
      A_LEVEL2: return {22'd0, staged_set.l2};
      A_RECIP0: return {16'd0, staged_set.r0};
      default:  return {16'd0, staged_set.r1};
    endcase
  endfunction

  function automatic string response_text(bit error);
    string text;
    text = error ? "ERROR" : "OKAY";
    return text;
  endfunction

  function automatic string edge_text(int offset);
    return (offset == 0) ? "E" : $sformatf("E %s %0d", (offset < 0) ? "-" : "+", (offset < 0) ? -offset : offset);
  endfunction

  // Arms a set other than the active one and plans a short frame whose start
  // E falls offset edges before the edge p3 of an access at edge_time
  task automatic load_edge_plan(band_set_t sets[2], inout int frame, input int offset, output real edge_time,
                                output longint load_edge);
    band_set_t set;
    set = (active_set == sets[0]) ? sets[1] : sets[0];
    write_band_set(set);
    reg_write(A_UPDATE, 32'h1);
    directed_for(set);
    frame++;
    edge_time = ahb_rise_after(pix_rise_time(later(line_tail, cycle) + 60));
    load_edge = seen_after(edge_time) - 1 - offset;
    void'(push_idle(int'(load_edge - later(line_tail, drive_next_accept))));
    if (push_short_frame(frame, PATTERN_DIRECTED) != load_edge)
      fail("bench: frame start not at its planned cycle");
    wait_to_post(edge_time);
  endtask

  // The access must be performed offset edges after the frame start that the
  // reference saw at E
  function automatic void load_edge_planned(string what, ahb_result_t result, real edge_time, longint load_edge,
                                            int offset);
    check_planned(what, result, edge_time, load_edge + offset + 1);
    if (update_last_start != load_edge)
      fail($sformatf("bench: %s: the last frame start was in cycle %0d, planned %0d", what, update_last_start,
                     load_edge));
  endfunction

  task automatic update_load_edge(band_set_t sets[2], inout int frame);
    logic [11:0] targets[3] = '{A_LEVEL1, A_RECIP0, A_LEVEL2};
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] value;
    real         edge_time;
    longint      load_edge;
    longint      performed;
    bit          armed;
    string       what;
    ahb_result_t result;
    longint      corrected_before;

    // ENABLE was cleared above, so stripe 0 is rebuilt again
    send_record(0, record_index("typical_3"));
    wait_rebuilt(0);
    corrected_before = corrected_pixels;

    // a read of UPDATE
    for (int offset = -1; offset <= 1; offset++) begin
      what = $sformatf("update: UPDATE read at %s", edge_text(offset));
      load_edge_plan(sets, frame, offset, edge_time, load_edge);
      reg_read(A_UPDATE, value);
      result = reg_last_result;
      load_edge_planned(what, result, edge_time, load_edge, offset);
      performed = load_edge + offset;
      armed = offset <= 0;
      if (update_seen(performed) != int'(armed))
        fail($sformatf("bench: %s: the reference expects %0d", what, update_seen(performed)));
      $display("%s (frame start in cycle %0d): %0d", what, load_edge, value[0]);
      if (value != {31'd0, armed})
        fail($sformatf("%s reads %h, expected %0d", what, value, armed));
      wait_lines_done();
    end

    // a write to a band setting
    for (int offset = -1; offset <= 1; offset++) begin
      address = targets[offset + 1];
      what = $sformatf("update: write to %h at %s", address, edge_text(offset));
      load_edge_plan(sets, frame, offset, edge_time, load_edge);
      old_value = staged_value(address);
      data = fresh_value(address);
      reg_write(address, data);
      result = reg_last_result;
      load_edge_planned(what, result, edge_time, load_edge, offset);
      performed = load_edge + offset;
      armed = offset <= 0;
      if (write_expect(address, 3'd2, performed) != int'(armed))
        fail($sformatf("bench: %s: the reference expects response %0d", what, write_expect(address, 3'd2, performed)));
      reg_read(address, value);
      $display("%s (frame start in cycle %0d): %s, reads back %h", what, load_edge, response_text(result.error),
               value);
      if (result.error != armed)
        fail($sformatf("%s got %s, expected %s", what, response_text(result.error), response_text(armed)));
      if (value != (armed ? old_value : data & register_mask(address)))
        fail($sformatf("%s: the register reads %h, expected %h", what, value,
                       armed ? old_value : data & register_mask(address)));
      wait_lines_done();
    end

    // a second write of 1 to UPDATE, then a read, a refused write and the
    // next frame start, which loads the same set once more
    for (int offset = -1; offset <= 1; offset++) begin
      what = $sformatf("update: UPDATE written again at %s", edge_text(offset));
      load_edge_plan(sets, frame, offset, edge_time, load_edge);
      reg_write(A_UPDATE, 32'h1);
      result = reg_last_result;
      load_edge_planned(what, result, edge_time, load_edge, offset);
      armed = offset >= 0;
      if ((update_state == 1) != armed)
        fail($sformatf("bench: %s: the reference has UPDATE at %0d after the write", what, update_state == 1));
      reg_read(A_UPDATE, value);
      address = targets[offset + 1];
      old_value = staged_value(address);
      data = fresh_value(address);
      reg_write(address, data);
      result = reg_last_result;
      $display("%s (frame start in cycle %0d): UPDATE reads %0d, write to %h %s", what, load_edge, value[0], address,
               response_text(result.error));
      if (value != {31'd0, armed})
        fail($sformatf("%s: UPDATE reads %h after the frame start, expected %0d", what, value, armed));
      if (result.error != armed)
        fail($sformatf("%s: write to %h got %s, expected %s", what, address, response_text(result.error),
                       response_text(armed)));
      reg_read(address, value);
      if (armed && value != old_value)
        fail($sformatf("%s: register %h reads %h after a refused write, expected %h", what, address, value, old_value));
      wait_lines_done();

      frame++;
      load_edge = push_short_frame(frame, PATTERN_DIRECTED);
      wait_cycle(start_of(frame, 1) + COLUMNS + 12);
      if (update_last_start != load_edge || update_state != 0)
        fail($sformatf("bench: %s: the reference did not load at the next frame start", what));
      reg_read(A_UPDATE, value);
      if (value != 32'd0)
        fail($sformatf("%s: UPDATE reads %h after the next frame start, expected 0", what, value));
      wait_lines_done();
    end
    $display("update: %0d pixels corrected in the frames around the load edge", corrected_pixels - corrected_before);
    if (corrected_pixels == corrected_before)
      fail("bench: update: no pixel around the load edge was corrected, so the frames tell no band set");
  endtask

  // Band levels at their extremes

  function automatic void directed_for(band_set_t set);
    int levels[3];
    int value;
    directed_values.delete();
    levels[0] = int'(set.l0);
    levels[1] = int'(set.l1);
    levels[2] = int'(set.l2);
    foreach (levels[i])
      for (int delta = -2; delta <= 2; delta++) begin
        value = levels[i] + delta;
        if (value >= 0 && value <= 1023)
          directed_values.push_back(value);
      end
    directed_values.push_back(0);
    directed_values.push_back(1);
    directed_values.push_back(1022);
    directed_values.push_back(1023);
    directed_values.push_back((levels[0] + levels[1]) / 2);
    directed_values.push_back((levels[1] + levels[2]) / 2);
    for (int i = 0; i < 6; i++)
      directed_values.push_back(random_range(0, 1023));
  endfunction

  task automatic test_levels();
    band_set_t sets[$];
    band_set_t set;
    int        frame;
    watchdog_ns = 6.0e4 * pix_period;
    sets.push_back(make_band_set(0, 512, 1023));
    sets.push_back(make_band_set(64, 256, 768));
    sets.push_back(make_band_set(0, 0, 1023));
    sets.push_back(make_band_set(0, 1023, 1023));
    sets.push_back(make_band_set(512, 512, 512));
    sets.push_back(make_band_set(0, 1, 2));
    sets.push_back(make_band_set(1023, 1023, 1023));
    sets.push_back(make_band_set(100, 700, 1000));
    sets.push_back(make_band_set(0, 511, 1023));
    sets.push_back(make_band_set(1, 1000, 1022));
    set = make_band_set(700, 300, 900);
    set.r0 = 16'hFFFF;
    sets.push_back(set);
    set = make_band_set(5, 5, 1000);
    set.r0 = 16'hFFFF;
    sets.push_back(set);

    reset_all(100.0);
    configure(sets[0]);
    set_ctrl(1'b1);
    send_record(0, record_index("saturate"));
    wait_rebuilt(0);
    frame = 0;
    foreach (sets[i]) begin
      if (i == sets.size() / 2) begin
        // the other half of the sets with ordinary offsets
        set_ctrl(1'b0);
        wait_cycles(2 * COLUMNS);
        set_ctrl(1'b1);
        send_record(0, record_index("typical_4"));
        wait_rebuilt(0);
      end
      if (i > 0) begin
        write_band_set(sets[i]);
        reg_write(A_UPDATE, 32'h1);
      end
      $display("levels: %s", band_set_text(sets[i]));
      directed_for(sets[i]);
      void'(push_short_frame(frame, PATTERN_DIRECTED));
      wait_lines_done();
      reg_check(A_UPDATE);
      frame++;
    end
    levels_low_bypass(frame);
  endtask

  // LOW_BYPASS (release 2.3) on stripe 0 of typical_4, which the sets above
  // leave shown

  // Pixels among the last eight of a frame whose output with LOW_BYPASS
  // differs between that frame's band set and the next frame's
  function automatic int low_boundary_shown(int frame, int body);
    line_t       line;
    logic [29:0] data;
    int          count;
    line = make_line(COLUMNS, COLUMNS, 1'b1, 1'b0, frame, 1, PATTERN_LOW);
    count = 0;
    for (int column = COLUMNS - 8; column < COLUMNS; column++) begin
      data = pixel_value(line, column);
      if (correct_pixel(data, body, low_sets[frame], 1, column, 3'b000, 1'b1) !=
          correct_pixel(data, body, low_sets[frame + 1], 1, column, 3'b000, 1'b1))
        count++;
    end
    return count;
  endfunction

  // Errors of the run up to the last LOW_BYPASS case, so that each case
  // prints its own
  int low_errors = 0;

  function automatic void low_shown_check(string what, int count, bit expected);
    $display("levels: LOW_BYPASS, %s: %0d pixels differ from the correction without the bit, %0d errors", what, count,
             errors - low_errors);
    low_errors = errors;
    if (expected && count == 0)
      fail($sformatf("bench: levels: no pixel of %s tells LOW_BYPASS", what));
  endfunction

  task automatic levels_low_bypass(int frame);
    band_set_t  sets[$];
    logic [5:0] line_bits[6];
    int         body;
    int         shown;
    int         boundary;
    string      what;
    $display("levels: LOW_BYPASS cases from cycle %0d, %0d errors before them", cycle, errors - earlier_errors);
    check_pixel_cases("pixel_low_cases.hex", 1'b1);
    low_errors = errors;
    body = record_index("typical_4");
    sets.push_back(make_band_set(64, 256, 768));
    sets.push_back(make_band_set(600, 300, 900));
    sets.push_back(make_band_set(500, 800, 200));
    sets.push_back(make_band_set(0, 512, 1023));
    sets.push_back(make_band_set(64, 256, 768));
    sets.push_back(make_band_set(600, 300, 900));
    foreach (sets[i])
      low_sets[frame + i] = sets[i];

    // Three frames on lines without blanking, with the bit set, each taking
    // the next set at its frame start while the last pixels of the frame
    // before are still in the pipeline
    for (int i = 0; i < 2; i++) begin
      boundary = low_boundary_shown(frame + i, body);
      $display("levels: LOW_BYPASS, %0d of the last 8 pixels of the frame of %s differ under the next frame's %s",
               boundary, band_set_text(sets[i]), band_set_text(sets[i + 1]));
      if (boundary == 0)
        fail("bench: levels: the pixels at a frame start do not tell the band sets of the two frames apart");
    end
    write_ctrl(CTRL_ENABLE | CTRL_LOW);
    write_band_set(sets[0]);
    reg_write(A_UPDATE, 32'h1);

    // a few idle clocks, so that the reference knows that the first frame
    // start takes the set
    void'(push_idle(8));
    fixed_period = COLUMNS;
    for (int i = 0; i < 3; i++)
      void'(push_short_frame(frame + i, PATTERN_LOW));
    fixed_period = 0;
    for (int i = 0; i < 3; i++) begin
      shown = low_shown;
      if (i < 2) begin
        wait_cycle(start_of(frame + i, 0) + 16);
        write_band_set(sets[i + 1]);
        reg_write(A_UPDATE, 32'h1);
        wait_cycle(start_of(frame + i + 1, 0));
      end else begin
        wait_lines_done();
      end
      low_shown_check(band_set_text(sets[i]), low_shown - shown, 1'b1);
    end
    reg_check(A_UPDATE);

    // L0 = 0, then the bit with each color bit and with BYPASS, written in
    // the blanking between the two lines of a frame. These lines have gaps,
    // so that pixels sit in the pipeline beside empty stages.
    line_bits = '{CTRL_ENABLE | CTRL_LOW, CTRL_ENABLE | CTRL_LOW | CTRL_RED,
                  CTRL_ENABLE | CTRL_LOW | CTRL_GREEN, CTRL_ENABLE | CTRL_LOW | CTRL_BLUE,
                  CTRL_ENABLE | CTRL_LOW | CTRL_RED, CTRL_ENABLE | CTRL_LOW | CTRL_BYPASS};
    for (int i = 3; i < 6; i++) begin
      write_band_set(sets[i]);
      reg_write(A_UPDATE, 32'h1);
      write_ctrl(line_bits[2 * (i - 3)]);
      fixed_period = 1000;
      void'(push_frame_line(frame + i, 0, 1'b1, PATTERN_LOW, 10));
      void'(push_frame_line(frame + i, 1, 1'b0, PATTERN_LOW, 10));
      fixed_period = 0;
      for (int line = 0; line < 2; line++) begin
        shown = low_shown;
        if (line == 0)
          at_blanking(frame + i, 0);
        else
          wait_lines_done();
        what = $sformatf("%s, %s", band_set_text(sets[i]), ctrl_text(line_bits[2 * (i - 3) + line]));
        low_shown_check(what, low_shown - shown, sets[i].l0 != 0 && !line_bits[2 * (i - 3) + line][1]);
        if (line == 0)
          write_ctrl(line_bits[2 * (i - 3) + 1]);
      end
      reg_check(A_UPDATE);
    end

    // the bit cleared, then set alone with ENABLE at 0
    write_ctrl(CTRL_ENABLE);
    write_ctrl(CTRL_LOW);
    $display("levels: LOW_BYPASS cleared, then written with ENABLE at 0: %0d errors", errors - low_errors);
  endtask

  // Records: malformed, dense, saturating and bad

  task automatic test_records();
    string  names[$];
    int     body;
    int     stripe;
    int     count;
    watchdog_ns = 1.3e5 * pix_period;
    fixed_period = 1000;
    names = '{"typical_1", "row5", "row9", "typical_2", "bubbles", "past31", "past31_word", "no_eot", "runout", "extra",
              "reserved", "empty", "saturate", "limit", "bad_tag", "typical_3", "bad_length_zero", "typical_4", "bad_length_over",
              "typical_1", "bad_length_under", "typical_2", "bad_overlong", "typical_3", "stripe_number", "typical_4"};
    count = names.size();
    reset_all(100.0);
    configure(make_band_set(40, 350, 850));
    set_ctrl(1'b1);
    foreach (names[i]) begin
      if (names[i] == "stripe_number")
        send_record(STRIPES + 80 + i, record_index("typical_1"), 0, 15);
      else
        send_record(i, record_index(names[i]), 0, 15);
    end
    wait_rebuilt(1);
    push_frame(0, 0, 4 * count + 4, 1'b1, PATTERN_IMAGE);
    for (stripe = 0; stripe < count; stripe++) begin
      at_blanking(0, 4 * stripe + 3);
      reg_check(A_STATUS);
      reg_write(A_STATUS, 32'h7);
      reg_check(A_REBUILD_MAX);
      reg_check(A_STRIPE);
      if (stripe == 8 || stripe == 16)
        reg_write(A_REBUILD_MAX, 32'h0);
    end
    wait_lines_done();
    reg_check(A_STATUS);
    reg_check(A_REBUILD_MAX);
    if (flag_seen_set[MALFORMED] < 5 || flag_seen_set[UNDERRUN] < 5)
      fail("MALFORMED or UNDERRUN was not seen set after the bad records");
  endtask

  // Pixel gaps, backpressure, an underrun, disable and enable, BYPASS

  task automatic test_traffic();
    int lines;
    watchdog_ns = 1.2e5 * pix_period;
    fixed_period = 950;
    lines = 104;
    reset_all(100.0);
    configure(make_band_set(80, 300, 700));
    set_ctrl(1'b1);
    for (int stripe = 0; stripe < 15; stripe++)
      if (stripe != 6)
        send_record(stripe, record_index($sformatf("typical_%0d", 1 + stripe % 4)), 0, 20);
    wait_rebuilt(1);
    push_frame(0, 0, lines, 1'b1, PATTERN_IMAGE, 8, 5);
    pollers_stop = 1'b0;
    fork
      poll_registers(2500);
      poll_back_to_back(1900);
    join_none

    // BYPASS for two stripes
    at_blanking(0, 31);
    set_ctrl(1'b1, 1'b1);
    at_blanking(0, 39);
    set_ctrl(1'b1, 1'b0);

    // disabled for three lines in mid-frame; the loader forgets its records
    at_blanking(0, 59);
    coef_flush = 1'b1;
    wait_cycles(2);
    set_ctrl(1'b0);
    reg_check(A_STRIPE);
    at_blanking(0, 62);
    set_ctrl(1'b1);
    for (int stripe = 18; stripe < lines / 4; stripe++)
      send_record(stripe, record_index((stripe % 3 == 0) ? "limit" : $sformatf("typical_%0d", 1 + stripe % 4)), 0, 20);

    wait_lines_done();
    pollers_stop = 1'b1;
    wait_cycles(400);
    reg_check(A_STATUS);
    if (underruns < 5)
      fail($sformatf("only %0d underruns seen, expected stripe 6 and those after the enable", underruns));
    if (coef_stalls == 0)
      fail("the record stream never waited for a free coefficient SRAM");
    if (flag_seen_set[UNDERRUN] == 0)
      fail("UNDERRUN was never seen set");
  endtask

  // Frame starts in mid-frame, short and long lines, a long frame

  task automatic test_sync();
    line_t  line;
    longint start;
    int     first;
    watchdog_ns = 1.2e5 * pix_period;
    reset_all(100.0);
    configure(make_band_set(60, 320, 780));
    set_ctrl(1'b1);
    for (int stripe = 0; stripe < 10; stripe++)
      send_record(stripe, record_index($sformatf("typical_%0d", 1 + stripe % 4)));

    // line starts before the first frame start are ignored
    for (int i = 0; i < 3; i++) begin
      line = make_line(COLUMNS, period_of(i), 1'b1, 1'b0, 9, i, PATTERN_IMAGE);
      line.marker_percent = 10;
      void'(push_line(line));
    end
    wait_lines_done();
    reg_check(A_STATUS);
    wait_rebuilt(1);

    // a frame start in mid-frame, during stripe 3
    push_frame(0, 0, 14, 1'b1, PATTERN_IMAGE);
    push_frame(1, 0, 28, 1'b1, PATTERN_IMAGE);
    wait_lines_done();
    reg_check(A_STATUS);
    reg_write(A_STATUS, 32'h7);

    // a short line, a long line, markers between pixels
    void'(push_frame_line(1, 28, 1'b0, PATTERN_IMAGE, 0, 0, 300));
    for (int y = 29; y < 33; y++)
      void'(push_frame_line(1, y, 1'b0, PATTERN_IMAGE));
    void'(push_frame_line(1, 33, 1'b0, PATTERN_IMAGE, 0, 0, 700));
    for (int y = 34; y < 41; y++)
      void'(push_frame_line(1, y, 1'b0, PATTERN_IMAGE, 6, 10));
    wait_lines_done();
    reg_check(A_STATUS);
    reg_write(A_STATUS, 32'h7);

    // on to the end of the frame with one-pixel lines
    for (int y = 41; y < 600; y++) begin
      line = make_line(1, 3, 1'b1, 1'b0, 1, y, PATTERN_IMAGE);
      void'(push_line(line));
    end
    wait_lines_done();
    set_ctrl(1'b0);
    wait_cycles(100);
    set_ctrl(1'b1);

    // records rebuilt before the first take event, which finds them passed
    send_record(STRIPES - 1, record_index("limit"));
    send_record(0, record_index("typical_3"));
    send_record(1, record_index("typical_4"));
    wait_rebuilt(0);
    for (int y = 600; y < 700; y++) begin
      line = make_line(1, 3, 1'b1, 1'b0, 1, y, PATTERN_IMAGE);
      void'(push_line(line));
    end
    wait_lines_done();

    // Past stripe 160 the last stripe and the first two of the next frame
    // are ahead of the panel again, so their records are rebuilt and shown.
    first = jobs.size();
    send_record(STRIPES - 1, record_index("limit"));
    send_record(0, record_index("typical_3"));
    send_record(1, record_index("typical_4"));
    wait_rebuilt(0, first);
    for (int y = 700; y < LINES - 4; y++) begin
      line = make_line(1, 3, 1'b1, 1'b0, 1, y, PATTERN_IMAGE);
      void'(push_line(line));
    end
    push_frame(1, LINES - 4, 4, 1'b0, PATTERN_IMAGE);

    // a long frame: a line start after the last line, then the frame start
    void'(push_frame_line(1, LINES, 1'b0, PATTERN_IMAGE));
    watch_frame = frame_count + 1;
    push_frame(2, 0, 8, 1'b1, PATTERN_IMAGE);
    wait_lines_done();
    reg_check(A_STATUS);
    $display("sync: after the long frame, line 0 groups 0 to 3: %0d pixels, %0d corrected", watch_pixels, watch_corrected);
  endtask

  // Resets during an AHB transfer

  int first_cycle_hits = 0;
  int first_cycle_trials = 0;
  int first_cycle_kind [4] = '{0, 0, 0, 0};

  function automatic int rises_between(real first, real last);
    int  count;
    real rise;
    count = 0;
    rise = ahb_rise_after(first + 0.001);
    while (rise <= last + 0.001) begin
      count++;
      rise += AHB_PERIOD;
    end
    return count;
  endfunction

  function automatic logic [31:0] register_mask(logic [11:0] address);
    if (address >= A_LEVEL0 && address <= A_LEVEL2)
      return 32'h3FF;
    if (address == A_RECIP0 || address == A_RECIP1)
      return 32'hFFFF;
    return 32'hFFFF_FFFF;
  endfunction

  // Pixel cycles from the address phase to two AHB cycles past the longest
  // access, over which the pixel reset alone is swept
  function automatic int reset_span();
    return int'($ceil(real'(length_most() + 2) * AHB_PERIOD / pix_period));
  endfunction

  // kind: 1 AHB reset, 2 pixel reset, 3 both. A reset that includes the AHB
  // one is asserted half a nanosecond before a falling edge of ahb_clk, offset
  // AHB cycles after the address phase, so that its release is synchronous; a
  // pixel reset alone is asserted offset pixel cycles after the address phase.
  task automatic reset_trial(int kind, bit write, logic [11:0] address, int offset, real length = 40.0);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    real         edge_time;
    real         assert_time;
    real         release_time;
    real         post_time;
    int          id;
    int          first_id;
    int          rises;
    bit          must_error;
    bit          may_error;
    ahb_result_t result;
    ahb_result_t first;

    new_value = random32();
    old_value = 32'h0;
    if (address >= A_LEVEL0 && address <= A_RECIP1)
      old_value = (address == A_LEVEL0) ? staged_set.l0 : (address == A_LEVEL1) ? staged_set.l1 :
                  (address == A_LEVEL2) ? staged_set.l2 : (address == A_RECIP0) ? staged_set.r0 : staged_set.r1;
    else if (address >= A_QTABLE)
      old_value = reg_qtable[(address - A_QTABLE) / 4];

    // the transfer, its address phase at edge_time, then the reset
    edge_time = ahb_rise_after($realtime + 30.0);
    wait_to_post(edge_time);
    id = ahb_post(write, address, new_value);
    if (kind & 1)
      assert_time = edge_time - AHB_PERIOD / 2.0 - 0.5 + AHB_PERIOD * offset;
    else
      assert_time = edge_time + pix_period * offset + 0.3;
    wait_until(assert_time);
    if (kind & 1)
      ahb_reset_assert();
    if (kind & 2)
      pix_reset_assert();

    // the first access after the release, presented for the first rising edge after it
    release_time = assert_time + length;
    if (kind & 1)
      release_time = ahb_phase - 0.5 + AHB_PERIOD * $ceil((release_time - ahb_phase + 0.5 - 0.001) / AHB_PERIOD);
    post_time = ahb_rise_after(release_time + 0.001) - AHB_PERIOD / 2.0 - 0.25;
    if (post_time < release_time) begin
      wait_until(post_time);
      first_id = ahb_post(1'b0, address, 32'h0);
      wait_until(release_time);
    end else begin
      wait_until(release_time);
    end
    if (kind & 1)
      ahb_reset_release();
    if (kind & 2)
      pix_reset_release();
    if (post_time >= release_time) begin
      wait_until(post_time);
      first_id = ahb_post(1'b0, address, 32'h0);
    end
    ahb_wait(id, result);
    ahb_wait(first_id, first);

    // response of the transfer that met the reset
    if (kind & 1) begin
      if (!result.aborted && result.done_time > assert_time + 1.0)
        fail($sformatf("transfer completed at %0.2f ns although the AHB reset came at %0.2f ns", result.done_time, assert_time));
      if (!result.aborted && result.error)
        fail("transfer before the AHB reset ended with ERROR");
    end else begin
      must_error = result.address_time > assert_time || result.done_time - AHB_PERIOD > assert_time;
      may_error = result.done_time > assert_time;
      if (result.aborted)
        fail("transfer aborted without an AHB reset");
      else if (must_error && !result.error)
        fail($sformatf("transfer in flight when the pixel reset came (offset %0d) ended with OKAY", offset));
      else if (!may_error && result.error)
        fail($sformatf("transfer completed before the pixel reset (offset %0d) ended with ERROR", offset));
    end

    // the first access after the release
    if (first.aborted) begin
      fail("first access after the reset was aborted");
    end else begin
      rises = rises_between(release_time, first.address_time);
      first_cycle_trials++;
      if (rises == 1) begin
        first_cycle_hits++;
        first_cycle_kind[kind]++;
      end
      if (kind & 2) begin
        if (rises == 1 && !first.error)
          fail("access in the first cycle after the pixel reset got OKAY");
        if (rises >= 4 && first.error)
          fail($sformatf("access %0d cycles after the pixel reset got ERROR", rises));
      end else begin
        if (first.error)
          fail("access in the first cycle after the AHB reset got ERROR");
      end
    end

    // register state: the pixel reset clears, the AHB reset leaves the old or new value
    if (!(kind & 2) && write && !first.aborted && !first.error) begin
      value = first.data;
      if (value !== (old_value & register_mask(address)) && value !== (new_value & register_mask(address)))
        fail($sformatf("after the AHB reset register %h reads %h, neither old %h nor new %h", address, value,
                       old_value & register_mask(address), new_value & register_mask(address)));
      else if (value === (new_value & register_mask(address)) && value !== (old_value & register_mask(address)))
        apply_write(address, new_value, result.address_cycle, cycle);
    end else if (!(kind & 2) && !write && !first.aborted && !first.error) begin
      check_read(address, first.data, first.address_cycle, first.done_cycle);
    end else if ((kind & 2) && !first.error && !first.aborted) begin
      if (first.data != 0)
        fail($sformatf("after the pixel reset register %h reads %h", address, first.data));
    end
    if (kind & 2)
      wait_until($realtime + 80.0);
    reg_check(address);
  endtask

  function automatic logic [11:0] sweep_target(int index);
    logic [11:0] targets[6] = '{A_LEVEL0, A_LEVEL1, A_LEVEL2, A_RECIP0, A_RECIP1, A_LEVEL1};
    return targets[index % 6];
  endfunction

  task automatic check_error_responses();
    ahb_result_t result;
    logic [11:0] addresses[5] = '{12'h014, 12'h034, 12'h0FC, 12'h160, 12'hFFC};
    foreach (addresses[i]) begin
      reg_write(addresses[i], random32());
      ahb_transfer(1'b0, addresses[i], 32'h0, result);
      if (!result.error)
        fail($sformatf("read of unmapped address %h got OKAY", addresses[i]));
    end
    reg_write(A_LEVEL0, 32'h155, 3'd0);
    reg_write(A_LEVEL0, 32'h155, 3'd1);
    reg_write(A_LEVEL0 + 12'd2, 32'h155);
    ahb_transfer(1'b0, A_LEVEL0, 32'h0, result, 3'd1);
    if (!result.error)
      fail("halfword read got OKAY");
    ahb_transfer(1'b0, A_LEVEL0 + 12'd1, 32'h0, result);
    if (!result.error)
      fail("misaligned read got OKAY");
    check_register_file();
  endtask

  task automatic restart_traffic(int frame, int lines, band_set_t set);
    configure(set);
    set_ctrl(1'b1);
    for (int stripe = 0; stripe < lines / 4; stripe++)
      send_record(stripe, record_index($sformatf("typical_%0d", 1 + (stripe + frame) % 4)));
    wait_rebuilt(1);
    push_frame(frame, 0, lines, 1'b1, PATTERN_IMAGE);
  endtask

  task automatic test_reset_sweep();
    int trial;
    int line;
    watchdog_ns = 1.2e5 * pix_period;
    reset_all(100.0);
    restart_traffic(0, 24, make_band_set(50, 300, 760));
    check_error_responses();

    // AHB reset alone while the pixel path corrects
    $display("reset sweep: AHB reset alone at cycle %0d", cycle);
    trial = 0;
    for (int write = 1; write >= 0; write--)
      for (int offset = 0; offset <= 10; offset++) begin
        reset_trial(1, write, sweep_target(trial), offset);
        if (trial % 8 == 7)
          check_register_file();
        trial++;
      end
    check_register_file();
    wait_lines_done();
    if (corrected_pixels == 0)
      fail("no corrected pixel during the AHB reset sweep");

    // pixel reset alone and both resets, each in a horizontal blanking
    // Short lines keep a blanking in reach; the first reset makes the position
    // unknown, so their length no longer matters
    $display("reset sweep: pixel reset alone and both resets at cycle %0d", cycle);
    fixed_period = 280;
    for (int y = 0; y < 110; y++)
      void'(push_frame_line(1, y, y == 0, PATTERN_IMAGE, 0, 0, 64));
    line = 1;
    for (int kind = 2; kind <= 3; kind++)
      for (int write = 1; write >= 0; write--)
        for (int offset = -2; offset <= reset_span(); offset++) begin
          if (kind == 3 && (write == 0 || offset < 0 || offset > 10))
            continue;
          next_blanking(1, line);
          reset_trial(kind, write, (trial % 3 == 0) ? A_QTABLE + 12'(4 * (trial % 24)) : sweep_target(trial), offset);
          if (trial % 8 == 7)
            check_register_file();
          trial++;
          line++;
        end
    check_register_file();
    wait_lines_done();
    $display("reset sweep: %0d trials; first access in the first cycle after the release in %0d (AHB reset %0d, pixel reset %0d, both %0d)",
             trial, first_cycle_hits, first_cycle_kind[1], first_cycle_kind[2], first_cycle_kind[3]);
    if (first_cycle_kind[1] < 18 || first_cycle_kind[2] < 36 || first_cycle_kind[3] < 9)
      fail("too few accesses fell in the first cycle after a reset");

    // the engine comes back after the resets
    $display("reset sweep: restart at cycle %0d", cycle);
    fixed_period = 0;
    restart_traffic(2, 12, make_band_set(70, 330, 790));
    wait_lines_done();
    reg_check(A_STATUS);
  endtask

  // Random traffic, then resets in mid-traffic

  bit feeder_stop = 1'b0;
  bit feeder_done = 1'b0;

  task automatic feed_lines(int frame, int lines, int gap_percent);
    helpers_running++;
    feeder_done = 1'b0;
    for (int y = 0; y < lines && !feeder_stop; y++) begin
      while (line_q.size() > 4 && !feeder_stop)
        wait_cycles(200);
      if (!feeder_stop)
        void'(push_frame_line(frame, y, y == 0, (y % 7 == 3) ? PATTERN_RANDOM : PATTERN_IMAGE, gap_percent,
                              gap_percent / 2));
    end
    feeder_done = 1'b1;
    helpers_running--;
  endtask

  task automatic random_accesses(int count);
    logic [11:0] address;
    for (int i = 0; i < count; i++) begin
      wait_cycles(random_range(20, 400));
      case (random_range(0, 6))
        0: reg_check(A_STATUS);
        1: reg_check(A_STRIPE);
        2: reg_check(A_REBUILD_MAX);
        3: reg_write(A_STATUS, random32());
        4: reg_write(A_REBUILD_MAX, random32());
        5: begin
          address = A_LEVEL0 + 12'(4 * random_range(0, 4));
          if (update_state == 0)
            reg_write(address, random32());
          reg_check(address);
        end
        default: reg_check(A_QTABLE + 12'(4 * random_range(0, 23)));
      endcase
    end
  endtask

  task automatic test_reset_traffic();
    int        kind;
    int        frame;
    band_set_t set;
    watchdog_ns = 1.2e5 * pix_period;
    fixed_period = 1000;
    reset_all(100.0);
    frame = 0;
    for (int round = 0; round < 4; round++) begin
      // a random start state
      set = make_band_set(random_range(0, 300), random_range(300, 600), random_range(600, 1023));
      configure(set);
      set_ctrl(1'b1, random_range(0, 3) == 0);
      for (int stripe = 0; stripe < 12; stripe++)
        send_record(stripe, (stripe > 1 && random_range(0, 2) == 0) ? random_range(0, records - 1) :
                            record_index($sformatf("typical_%0d", random_range(1, 4))), 0, random_range(0, 30));
      wait_rebuilt(0);
      wait_cycles(500);
      feeder_stop = 1'b0;
      fork
        feed_lines(frame, 48, random_range(0, 5));
      join_none
      random_accesses(random_range(4, 12));
      wait_cycles(random_range(100, 12000));

      // the reset: pixel alone, AHB alone, then both at their minimum length
      kind = (round == 0) ? 2 : (round == 1) ? 1 : 3;
      $display("reset_traffic: round %0d, reset kind %0d at cycle %0d", round, kind, cycle);
      reset_trial(kind, random_range(0, 1), sweep_target(random_range(0, 5)), (kind & 1) ? random_range(0, 10) : random_range(-2, reset_span()),
                  (round < 2) ? 40.0 + 10.0 * random_range(0, 20) : 40.0);
      if (kind & 2) begin
        check_register_file();
        feeder_stop = 1'b1;
        while (!feeder_done)
          wait_cycles(64);
        wait_lines_done();
      end else begin
        random_accesses(3);
        feeder_stop = 1'b1;
        while (!feeder_done)
          wait_cycles(64);
        wait_lines_done();
        coef_flush = 1'b1;
        wait_cycles(2);
        set_ctrl(1'b0);
      end
      frame++;
    end

    // and the engine works after them
    restart_traffic(frame, 12, make_band_set(40, 340, 800));
    wait_lines_done();
    reg_check(A_STATUS);
    if (corrected_pixels == 0)
      fail("no corrected pixel in the traffic run");
  endtask

  // Late records

  // The take event of a stripe on full lines: the prefetch at group 79 of the
  // line before it
  function automatic longint take_cycle(int frame, int stripe);
    return start_of(frame, 4 * stripe - 1) + 8 * (GROUPS - 1);
  endfunction

  function automatic int latest_record(int stripe);
    for (int i = jobs.size() - 1; i >= epoch_first_job; i--)
      if (jobs[i].stripe == stripe)
        return i;
    return -1;
  endfunction

  function automatic int record_of(int stripe);
    if (latest_record(stripe) < 0) begin
      fail($sformatf("bench: no record of stripe %0d was accepted", stripe));
      return 0;
    end
    return latest_record(stripe);
  endfunction

  // Outcome of the take of a stripe in a frame of the model: 1 shown, 0
  // underrun, 2 still open, -1 no take
  function automatic int take_of(int frame, int stripe, output longint at);
    int value;
    at = -1;
    for (int i = take_log_stripe.size() - 1; i >= 0; i--)
      if (take_log_stripe[i] == stripe && take_log_frame[i] == frame) begin
        at = take_log_cycle[i];
        value = take_log_result[i];
        if (value >= 0)
          return value;
        if (settled[-value] == 0)
          return 2;
        return (settled[-value] == 1) ? 1 : 0;
      end
    return -1;
  endfunction

  typedef struct {
    int frame;
    int stripe;
    bit shown;
    int corrected;
  } case_stripe_t;

  function automatic case_stripe_t case_stripe(int frame, int stripe, bit shown, int corrected);
    case_stripe_t entry;
    entry.frame = frame;
    entry.stripe = stripe;
    entry.shown = shown;
    entry.corrected = corrected;
    return entry;
  endfunction

  function automatic int stripe_count(ref int counts[int], input int key);
    return counts.exists(key) ? counts[key] : 0;
  endfunction

  // Every stripe of a case against its expected outcome. What the design did
  // is read from its pixels: a stripe came out uncorrected when every pixel
  // that the correction changes came out as its input.
  task automatic check_case(string name, case_stripe_t stripes[$]);
    int     key;
    int     outcome;
    int     record;
    string  arrival;
    longint take_at;
    int     seen;
    int     changed;
    int     wrong;
    int     raw;
    int     underrun_count;
    int     shown_count;
    string  expected_list;
    string  seen_list;
    underrun_count = 0;
    shown_count = 0;
    expected_list = "";
    seen_list = "";
    foreach (stripes[i]) begin
      key = pixel_key(stripes[i].frame, stripes[i].stripe);
      outcome = take_of(stripes[i].frame, stripes[i].stripe, take_at);
      changed = stripe_count(stripe_changed, key);
      wrong = stripe_count(stripe_wrong, key);
      raw = stripe_count(stripe_raw, key);
      if (stripe_count(stripe_corrected, key) > 0)
        seen = (wrong == 0) ? 1 : (raw == changed && wrong == changed) ? 0 : 2;
      else
        seen = (wrong == 0) ? 0 : 2;
      record = latest_record(stripes[i].stripe);
      arrival = (record < 0) ? "no record" : $sformatf("record at cycle %0d", jobs[record].last_word);
      $display("%s: stripe %0d, %0s, take at cycle %0d, came out %0s: %0d pixels, %0d corrected by the reference, %0d changed by it, %0d wrong",
               name, stripes[i].stripe, arrival, take_at, (seen == 1) ? "corrected" : (seen == 0) ? "uncorrected" : "wrong",
               stripe_count(stripe_pixels, key), stripe_count(stripe_corrected, key), changed, wrong);
      if (!stripes[i].shown)
        expected_list = {expected_list, $sformatf(" %0d", stripes[i].stripe)};
      if (seen == 0) begin
        underrun_count++;
        seen_list = {seen_list, $sformatf(" %0d", stripes[i].stripe)};
      end
      if (seen == 1 && underrun_count > 0)
        shown_count++;

      // the reference must agree with the case, then the design with the reference
      if (outcome != int'(stripes[i].shown))
        fail($sformatf("%s: the reference %s stripe %0d (%0s), the case expects it %s", name,
                       (outcome == 1) ? "shows" : (outcome == 0) ? "underruns" : "has no decided take of",
                       stripes[i].stripe, arrival, stripes[i].shown ? "shown" : "underrun"));
      if (stripe_count(stripe_corrected, key) != stripes[i].corrected)
        fail($sformatf("%s: the reference corrects %0d pixels of stripe %0d, the case expects %0d", name,
                       stripe_count(stripe_corrected, key), stripes[i].stripe, stripes[i].corrected));
      if (stripe_count(stripe_corrected, key) > 0 && changed == 0)
        fail($sformatf("bench: %s: the correction of stripe %0d changes no pixel", name, stripes[i].stripe));
      if (stripes[i].shown && seen == 0)
        fail($sformatf("%s: stripe %0d came out uncorrected, the case expects it corrected", name, stripes[i].stripe));
      else if (wrong != 0)
        fail($sformatf("%s: %0d pixels of stripe %0d differ from the reference", name, wrong, stripes[i].stripe));
    end
    $display("%s: underrun stripes expected%s, seen%s", name, (expected_list == "") ? " none" : expected_list,
             (seen_list == "") ? " none" : seen_list);
    $display("FIGURE %s_underruns %0d", name, underrun_count);
    $display("FIGURE %s_shown_after %0d", name, shown_count);
  endtask

  // UNDERRUN read and cleared; the model checks it, and the case says what it means
  task automatic expect_underrun(string name, bit expected, string reason);
    logic [31:0] value;
    reg_read(A_STATUS, value);
    if (value[UNDERRUN] != expected)
      fail($sformatf("%s: UNDERRUN reads %0d, %s", name, value[UNDERRUN], reason));
    reg_write(A_STATUS, 32'h7);
  endtask

  task automatic expect_stripe(string name, int stripe, string reason);
    logic [31:0] value;
    reg_read(A_STRIPE, value);
    if (value[16] != 1'b1 || int'(value[8:0]) != stripe)
      fail($sformatf("%s: STRIPE reads %0d (finished flag %0d), expected %0d: %s", name, value[8:0], value[16],
                     stripe, reason));
  endtask

  // A record about 1,000 clocks late, and one that comes after its stripe's
  // release event, on one frame of panel lines
  task automatic test_late_record();
    int          frame;
    int          late;
    int          passed_record;
    int          next_body;
    longint      take;
    longint      start;
    longint      sram_free;
    longint      loaded;
    longint      slack;
    longint      open_clocks;
    bit          next_underruns;
    logic [31:0] value;
    case_stripe_t stripes[$];
    watchdog_ns = 1.2e5 * pix_period;
    stripe_stats = 1'b1;
    reset_all(100.0);
    configure(make_band_set(56, 310, 820));
    set_ctrl(1'b1);
    send_record(0, record_index("typical_1"));
    send_record(1, record_index("typical_2"));
    send_record(2, record_index("typical_3"));
    wait_rebuilt(1);
    frame = frame_count + 1;
    push_frame(0, 0, 60, 1'b1, PATTERN_IMAGE);

    // Stripe 3 completes 1,900 clocks before its take event, about 1,000
    // too late for the 2,900 that a rebuild needs, so its half is still
    // being written at the take.
    take = take_cycle(0, 3);
    send_record(3, record_index("typical_4"), take - 1900);
    for (int stripe = 4; stripe < 7; stripe++)
      send_record(stripe, record_index($sformatf("typical_%0d", 1 + stripe % 4)));

    // late record: the stopped rebuild of stripe 3 finishes nothing
    at_blanking(0, 9);
    reg_write(A_STATUS, 32'h7);
    at_blanking(0, 10);
    reg_write(A_REBUILD_MAX, 32'h0);
    at_blanking(0, 12);
    expect_underrun("late_record", 1'b1, "stripe 3 underran");
    at_blanking(0, 13);
    expect_stripe("late_record", 2, "the rebuild of stripe 3 was stopped at its take event");
    reg_read(A_REBUILD_MAX, value);
    if (value != 0)
      fail($sformatf("late_record: REBUILD_MAX reads %0d, but only the stopped rebuild of stripe 3 ran since it was cleared", value));
    at_blanking(0, 26);
    expect_underrun("late_record", 1'b0, "no stripe after 3 may underrun");
    reg_check(A_REBUILD_MAX);

    // The engine is disabled for line 28, so that the next case starts clean
    at_blanking(0, 27);
    coef_flush = 1'b1;
    wait_cycles(2);
    set_ctrl(1'b0);
    late = record_of(3);
    $display("late_record: last word of stripe 3 at %0d clocks before its take event", take - jobs[late].last_word);
    if (take - jobs[late].last_word != 1900)
      fail("bench: the late record was not completed at its planned cycle");
    stripes.push_back(case_stripe(frame, 2, 1'b1, 2560));
    stripes.push_back(case_stripe(frame, 3, 1'b0, 0));
    for (int stripe = 4; stripe < 7; stripe++)
      stripes.push_back(case_stripe(frame, stripe, 1'b1, 2560));
    check_case("late_record", stripes);
    at_blanking(0, 28);
    set_ctrl(1'b1);

    // Stripe 10 comes after its release event, behind the records of 11 and
    // 12, and 13 to 15 follow it
    send_record(9, record_index("typical_2"));
    send_record(11, record_index("typical_4"));
    send_record(12, record_index("typical_1"));
    send_record(10, record_index("typical_3"), take_cycle(0, 11) + 300);
    for (int stripe = 13; stripe < 16; stripe++)
      send_record(stripe, record_index($sformatf("typical_%0d", 1 + stripe % 4)));

    // record after its release event: dropped, never rebuilt
    at_blanking(0, 38);
    reg_write(A_STATUS, 32'h7);
    at_blanking(0, 40);
    expect_underrun("passed_record", 1'b1, "stripe 10 had no record at its take event");

    // The specification's rule for the record behind a passed one. The
    // records of 11 and 12 rebuild back to back from the release of stripe 9.
    // The dropped record of 10 keeps its coefficient SRAM until the decoder is
    // done with 12, so the record of 13 loads only then, one word a clock, and
    // its rebuild of 2,900 clocks must still end before its take event.
    at_blanking(0, 47);
    passed_record = record_of(10);
    next_body = record_index($sformatf("typical_%0d", 1 + 13 % 4));
    start = later(jobs[record_of(11)].last_word, take_cycle(0, 10) - 8) + 1;
    start = later(jobs[record_of(12)].last_word + 1, start + REBUILD_CLOCKS);
    sram_free = later(jobs[passed_record].last_word + 1, start + record_rows[jobs[record_of(12)].body]);
    loaded = sram_free + record_words[next_body];
    slack = take_cycle(0, 13) - (loaded + REBUILD_CLOCKS);
    next_underruns = slack <= 0;
    $display("passed_record: the decoder %0s stripe 12 when the record of 10 completes at cycle %0d",
             (sram_free > jobs[passed_record].last_word + 1) ? "is still rebuilding" : "is done with",
             jobs[passed_record].last_word);
    $display("passed_record: the record of 13 (%0d words) loads from cycle %0d to %0d, its rebuild ends %0d clocks %0s its take event at cycle %0d, so stripe 13 %0s",
             record_words[next_body], sram_free, loaded, (slack < 0) ? -slack : slack, (slack < 0) ? "after" : "before",
             take_cycle(0, 13), next_underruns ? "underruns" : "is shown");

    // Each step above is taken at its earliest cycle. The half seen free, the
    // two decoder starts and the drop may add up to 26 clocks, so a smaller
    // slack leaves the outcome open.
    open_clocks = RELEASE_DELAY + 2 * RESTART_CLOCKS + DROP_DELAY;
    if (slack > 0 && slack <= open_clocks)
      fail($sformatf("bench: stripe 13's slack of %0d clocks is within the %0d that the rule leaves open", slack,
                     open_clocks));

    // STRIPE and REBUILD_MAX around the take of 13
    expect_stripe("passed_record", 12, "stripe 12 was rebuilt before its take event and 13 cannot be yet");
    reg_write(A_REBUILD_MAX, 32'h0);
    at_blanking(0, 48);
    expect_underrun("passed_record", 1'b0, "stripes 11 and 12 were shown");
    at_blanking(0, 51);
    if (next_underruns)
      expect_stripe("passed_record", 12, "the rebuild of stripe 13 was stopped at its take event");
    else
      expect_stripe("passed_record", 13, "stripe 13 was rebuilt before its take event");
    reg_read(A_REBUILD_MAX, value);
    if (value != (next_underruns ? 0 : record_rows[next_body]))
      fail($sformatf("passed_record: REBUILD_MAX reads %0d, expected %0d after %0s rebuild of stripe 13", value,
                     next_underruns ? 0 : record_rows[next_body], next_underruns ? "the stopped" : "the"));
    at_blanking(0, 52);
    expect_underrun("passed_record", next_underruns,
                    next_underruns ? "the record of stripe 13 loaded too late" : "stripe 13 was shown");
    at_blanking(0, 55);
    expect_stripe("passed_record", 14, "stripe 14 was rebuilt before its take event");
    at_blanking(0, 59);
    expect_stripe("passed_record", 15, "stripe 15 was rebuilt before its take event");
    expect_underrun("passed_record", 1'b0, "no stripe after 13 may underrun");
    wait_lines_done();

    $display("passed_record: last word of stripe 10 at %0d clocks after its release event",
             jobs[passed_record].last_word - (take_cycle(0, 11) - 8));
    if (jobs[passed_record].last_word <= take_cycle(0, 11) - 8)
      fail("bench: the record of stripe 10 came before its release event");
    if (!jobs[passed_record].dropped)
      fail("bench: the record of stripe 10 was not dropped by the reference");
    stripes.delete();
    stripes.push_back(case_stripe(frame, 9, 1'b1, 2560));
    stripes.push_back(case_stripe(frame, 10, 1'b0, 0));
    for (int stripe = 11; stripe < 15; stripe++)
      stripes.push_back(case_stripe(frame, stripe, !(stripe == 13 && next_underruns),
                                    (stripe == 13 && next_underruns) ? 0 : 2560));
    check_case("passed_record", stripes);
  endtask

  // One-pixel lines move the panel quickly to a chosen line
  task automatic skip_lines(int frame, int first, int last);
    for (int y = first; y <= last; y++)
      void'(push_line(make_line(1, 3, 1'b1, y == 0, frame, y, PATTERN_IMAGE)));
    wait_lines_done();
  endtask

  // A frame start in mid-frame and a short last line, each while a stripe
  // underruns with its half still being written, then a frame start in
  // mid-frame that finds stripe 0 ready
  task automatic test_late_sync();
    int          base;
    longint      take;
    longint      start;
    logic [31:0] value;
    case_stripe_t stripes[$];
    watchdog_ns = 1.6e5 * pix_period;
    stripe_stats = 1'b1;
    reset_all(100.0);
    configure(make_band_set(44, 330, 800));
    set_ctrl(1'b1);
    base = frame_count + 1;

    // Frame 0 up to stripe 198, records for 198 and 199 rebuilt meanwhile
    skip_lines(0, 0, 791);
    send_record(198, record_index("typical_1"));
    send_record(199, record_index("typical_2"));
    wait_rebuilt(199);
    for (int y = 792; y <= 800; y++)
      void'(push_frame_line(0, y, 1'b0, PATTERN_IMAGE));
    start = push_frame_line(1, 0, 1'b1, PATTERN_IMAGE);
    for (int y = 1; y < 16; y++)
      void'(push_frame_line(1, y, 1'b0, PATTERN_IMAGE));

    // Stripe 200 completes 1,400 clocks before its take, and the next frame
    // starts on its second line, so an unstopped rebuild would still be
    // writing. Stripe 0 of that frame gets no record, because its take event
    // is the frame start itself.
    take = take_cycle(0, 200);
    send_record(200, record_index("typical_3"), take - 1400);
    for (int stripe = 1; stripe < 4; stripe++)
      send_record(stripe, record_index($sformatf("typical_%0d", 1 + stripe % 4)));
    $display("mid_frame: frame start %0d clocks after the take of stripe 200, %0d before its rebuild would end",
             start - take, take + 1500 - start);

    at_blanking(0, 797);
    reg_write(A_STATUS, 32'h7);
    at_blanking(1, 1);
    expect_underrun("mid_frame", 1'b1, "stripes 200 and 0 underran");
    expect_stripe("mid_frame", 199, "the rebuild of stripe 200 was stopped at its take event");
    at_blanking(1, 14);
    expect_underrun("mid_frame", 1'b0, "no stripe after 0 may underrun");
    at_blanking(1, 15);
    stripes.push_back(case_stripe(base, 199, 1'b1, 2560));
    stripes.push_back(case_stripe(base, 200, 1'b0, 0));
    stripes.push_back(case_stripe(base + 1, 0, 1'b0, 0));
    for (int stripe = 1; stripe < 4; stripe++)
      stripes.push_back(case_stripe(base + 1, stripe, 1'b1, 2560));
    check_case("mid_frame", stripes);
    coef_flush = 1'b1;
    wait_cycles(2);
    set_ctrl(1'b0);
    set_ctrl(1'b1);

    // Frame 1 up to stripe 316, records for 316 to 318 rebuilt meanwhile
    skip_lines(1, 16, 1263);
    send_record(316, record_index("typical_4"));
    send_record(317, record_index("typical_1"));
    send_record(318, record_index("typical_2"));
    wait_rebuilt(317);
    for (int y = 1264; y < LINES - 1; y++)
      void'(push_frame_line(1, y, 1'b0, PATTERN_IMAGE));
    void'(push_frame_line(1, LINES - 1, 1'b0, PATTERN_IMAGE, 0, 0, 300));
    for (int line = LINES; line < FRAME_LINES; line++)
      void'(push_idle(period_of(line)));
    push_frame(2, 0, 16, 1'b1, PATTERN_IMAGE);

    // Stripe 319 completes 1,900 clocks before its take and line 1,279 ends
    // after 300 pixels, before the prefetch of its group 79
    take = take_cycle(1, 319);
    send_record(319, record_index("typical_3"), take - 1900);
    for (int stripe = 0; stripe < 4; stripe++)
      send_record(stripe, record_index($sformatf("typical_%0d", 1 + stripe % 4)));

    at_blanking(1, 1273);
    reg_write(A_STATUS, 32'h7);
    at_blanking(1, 1277);
    expect_underrun("short_line", 1'b1, "stripe 319 underran");
    expect_stripe("short_line", 318, "the rebuild of stripe 319 was stopped at its take event");
    at_blanking(2, 14);
    expect_underrun("short_line", 1'b0, "no stripe after 319 may underrun");
    wait_lines_done();
    stripes.delete();
    stripes.push_back(case_stripe(base + 1, 317, 1'b1, 2560));
    stripes.push_back(case_stripe(base + 1, 318, 1'b1, 2560));
    stripes.push_back(case_stripe(base + 1, 319, 1'b0, 0));
    stripes.push_back(case_stripe(base + 2, 0, 1'b1, 2552));
    for (int stripe = 1; stripe < 4; stripe++)
      stripes.push_back(case_stripe(base + 2, stripe, 1'b1, 2560));
    check_case("short_line", stripes);
    set_ctrl(1'b0);
    set_ctrl(1'b1);

    // Frame 2 up to stripe 249. Stripe 0 of the next frame is rebuilt into
    // half 0 and stripe 251 into half 1, neither passed while the panel is
    // there, so stripe 250 underruns.
    skip_lines(2, 16, 999);
    send_record(0, record_index("typical_1"));
    send_record(251, record_index("typical_2"));
    wait_rebuilt(251);
    expect_stripe("ready_zero", 251, "the records of stripes 0 and 251 were rebuilt");
    reg_write(A_STATUS, 32'h7);
    for (int y = 1000; y < 1002; y++)
      void'(push_frame_line(2, y, 1'b0, PATTERN_IMAGE));
    push_frame(3, 0, 16, 1'b1, PATTERN_IMAGE);

    // The frame start on the third line of stripe 250 takes the ready
    // stripe 0 and frees stripe 251. Stripe 1 has no record, since its
    // half is freed by that same take event.
    for (int stripe = 2; stripe < 4; stripe++)
      send_record(stripe, record_index($sformatf("typical_%0d", 1 + stripe % 4)));
    at_blanking(2, 1001);
    expect_underrun("ready_zero", 1'b1, "stripe 250 underran");
    at_blanking(3, 14);
    expect_stripe("ready_zero", 3, "the record of stripe 3 was rebuilt in the half that stripe 251 held");
    wait_lines_done();
    stripes.delete();
    stripes.push_back(case_stripe(base + 2, 250, 1'b0, 0));
    stripes.push_back(case_stripe(base + 3, 0, 1'b1, 2552));
    stripes.push_back(case_stripe(base + 3, 1, 1'b0, 0));
    for (int stripe = 2; stripe < 4; stripe++)
      stripes.push_back(case_stripe(base + 3, stripe, 1'b1, 2560));
    check_case("ready_zero", stripes);
  endtask

  // Per-color bypass

  localparam logic [4:0] CTRL_ENABLE = 5'b00001;
  localparam logic [4:0] CTRL_BYPASS = 5'b00010;
  localparam logic [4:0] CTRL_RED = 5'b00100;
  localparam logic [4:0] CTRL_GREEN = 5'b01000;
  localparam logic [4:0] CTRL_BLUE = 5'b10000;
  localparam logic [4:0] CTRL_COLORS = 5'b11100;
  localparam logic [5:0] CTRL_LOW = 6'b100000;

  function automatic string ctrl_text(logic [5:0] bits);
    string text;
    text = bits[0] ? "ENABLE" : "disabled";
    if (bits[1])
      text = {text, " BYPASS"};
    if (bits[2])
      text = {text, " R"};
    if (bits[3])
      text = {text, " G"};
    if (bits[4])
      text = {text, " B"};
    if (bits[5])
      text = {text, " LOW_BYPASS"};
    return text;
  endfunction

  task automatic write_ctrl(logic [5:0] bits);
    reg_write(A_CTRL, {ctrl_reserved(), bits});
    reg_check(A_CTRL);
  endtask

  // The reserved CTRL bits of the timed writes keep one value for the whole
  // run, so that two replays differ only in the bits under test
  logic [25:0] ctrl_upper = '0;

  // A CTRL write with its address phase at the AHB edge edge_time, among
  // accepted pixels; seen is the first pixel that the access timing lets see it
  task automatic ctrl_write_at(real edge_time, logic [5:0] bits, output longint seen);
    int          id;
    ahb_result_t result;
    wait_to_post(edge_time);
    seen = seen_after(edge_time);
    switch_begin(bits, pix_cycle_at(edge_time), seen);
    ctrl_busy = 1'b1;
    id = ahb_post(1'b1, A_CTRL, {ctrl_upper, bits});
    ahb_wait(id, result);
    if (result.aborted || result.error) begin
      fail($sformatf("the CTRL write of %s among pixels did not get OKAY", ctrl_text(bits)));
    end else begin
      check_planned($sformatf("the CTRL write of %s", ctrl_text(bits)), result, edge_time, seen);
      apply_write(A_CTRL, {ctrl_upper, bits}, result.address_cycle, result.done_cycle);
    end
    ctrl_busy = 1'b0;
    ctrl_done = cycle;
  endtask

  // The first pixel that must show the write in flight: the one that the
  // access timing gives, or, where the write clears ENABLE, the first pixel
  // of a group that starts in the cycle before it
  function automatic longint switch_expected(longint seen, longint line_start);
    if (switch_disable && seen - 1 >= line_start && seen - 1 - line_start < COLUMNS && (seen - 1 - line_start) % 8 == 0)
      return seen - 1;
    return seen;
  endfunction

  // The first pixel that took the new bits of the write in flight. Every
  // pixel before it must have taken the old bits and every one after it the
  // new, and the two sides must meet in adjacent cycles. NEVER when no pixel
  // in flight tells the old bits from the new.
  function automatic longint switch_cycle(string name, output int distinct);
    longint last_old;
    longint first_new;
    int     outcome;
    last_old = -1;
    first_new = NEVER;
    distinct = 0;
    foreach (switch_accept[i]) begin
      if (switch_choice[i] < 0)
        continue;
      distinct++;
      outcome = settled[switch_choice[i]];
      if (outcome == 0)
        fail($sformatf("%s: the pixel accepted at cycle %0d came out with neither the old nor the new CTRL bits", name,
                       switch_accept[i]));
      else if (outcome == 1 && first_new != NEVER)
        fail($sformatf("%s: the pixel accepted at cycle %0d took the old CTRL bits after the one at cycle %0d took the new",
                       name, switch_accept[i], first_new));
      else if (outcome == 1)
        last_old = switch_accept[i];
      else if (first_new == NEVER)
        first_new = switch_accept[i];
    end
    if (distinct == 0)
      return NEVER;
    if (first_new == NEVER) begin
      fail($sformatf("%s: no pixel took the new CTRL bits before the write completed", name));
      return NEVER;
    end
    if (last_old != first_new - 1) begin
      fail($sformatf("bench: %s: the pixels left the cycle of the change open (last old %0d, first new %0d)", name,
                     last_old, first_new));
      return NEVER;
    end
    return first_new;
  endfunction

  // Every combination of BYPASS and the color bits on whole lines, written in
  // the blanking, with an underrun stripe among them. Then the bits with
  // ENABLE cleared, one of them written in mid-line.
  task automatic color_bypass_lines();
    int          combination;
    int          distinct;
    longint      seen;
    logic [4:0]  line_bits [23];
    logic [31:0] value;
    fixed_period = 1000;
    reset_all(100.0);
    reg_check(A_CTRL);
    configure(switch_set);

    // lines 0 to 7 and 12 to 19 take the 16 combinations, stripe 2 underruns
    combination = 12;
    for (int line = 0; line < 20; line++) begin
      if (line >= 8 && line < 12) begin
        line_bits[line] = CTRL_ENABLE | ((line % 2) ? CTRL_RED | CTRL_BYPASS : CTRL_GREEN | CTRL_BLUE);
      end else begin
        line_bits[line] = {3'(combination >> 1), 1'(combination), 1'b1};
        combination = (combination + 1) % 16;
      end
    end
    line_bits[20] = CTRL_RED | CTRL_BLUE;
    line_bits[21] = CTRL_BYPASS | CTRL_GREEN;
    line_bits[22] = CTRL_COLORS;

    write_ctrl(line_bits[0]);
    send_record(0, switch_body);
    send_record(1, record_index("typical_1"));
    send_record(3, record_index("typical_2"));
    send_record(4, record_index("typical_3"));
    wait_rebuilt(1);
    push_frame(0, 0, 23, 1'b1, PATTERN_IMAGE);
    for (int line = 0; line < 21; line++) begin
      at_blanking(0, line);
      if (line == 12) begin
        reg_read(A_STATUS, value);
        if (!value[UNDERRUN])
          fail("UNDERRUN reads 0 after stripe 2 had no record");
        reg_write(A_STATUS, 32'h7);
      end
      write_ctrl(line_bits[line + 1]);
    end
    ctrl_write_at(ahb_rise_after(pix_rise_time(start_of(0, 21) + 300)), CTRL_RED | CTRL_GREEN, seen);
    wait_cycles(SPEC_LATENCY + 24);
    if (switch_cycle("bits written with ENABLE cleared", distinct) != NEVER || distinct != 0)
      fail("bench: pixels accepted with ENABLE cleared depend on the bypass bits");
    switch_end();
    reg_check(A_CTRL);
    at_blanking(0, 21);
    write_ctrl(line_bits[22]);
    at_blanking(0, 22);
    write_ctrl(CTRL_ENABLE | CTRL_COLORS);
    reg_check(A_STATUS);
    reg_check(A_STRIPE);
    reg_check(A_REBUILD_MAX);
    $display("color_bypass: 16 combinations on whole lines, %0d pixels corrected, %0d underruns", corrected_pixels,
             underruns);
  endtask

  // Replays: the same stimulus after a reset, with the write of BYPASS and
  // with the write of the color bits, must change its first pixel in the same
  // cycle
  typedef struct {
    string      name;
    logic [5:0] from;
    logic [5:0] to;
    int         column;
    int         reference;
    int         pattern;
  } switch_trial_t;

  switch_trial_t switch_trials[$];

  function automatic void add_switch_trial(string name, logic [5:0] from, logic [5:0] to, int column,
                                           int reference = -1, int pattern = PATTERN_SWITCH);
    switch_trial_t trial;
    trial.name = name;
    trial.from = from;
    trial.to = to;
    trial.column = column;
    trial.reference = reference;
    trial.pattern = pattern;
    if (reference >= 0 && switch_trials[reference].column != column)
      fail($sformatf("bench: %s is compared with a trial at another column", name));
    switch_trials.push_back(trial);
  endfunction

  // A frame of two lines of the saturating stripe 0, placed so that the
  // access timing lets the pixel domain see the write first at a column of line 1
  task automatic switch_trial(int index, output longint first_new, output longint seen, output longint edge_cycle,
                              output longint start, output longint reset_cycle, output int distinct);
    switch_trial_t trial;
    real           edge_time;
    longint        written;
    int            frame;
    trial = switch_trials[index];
    frame = 100 + index;

    // each replay starts where both clocks are in the phase of time 0
    wait_until(clocks_aligned_after($realtime) + 0.001);
    reset_all(100.0);
    reset_cycle = cycle;
    reg_check(A_CTRL);
    configure(switch_set);
    write_ctrl(trial.from);
    send_record(0, switch_body);
    wait_rebuilt(0);

    edge_time = ahb_rise_after(pix_rise_time(later(line_tail, cycle) + 1500));
    edge_cycle = pix_cycle_at(edge_time);
    seen = seen_after(edge_time);
    start = seen - trial.column;
    void'(push_idle(int'(start - period_of(0) - later(line_tail, drive_next_accept))));
    void'(push_frame_line(frame, 0, 1'b1, trial.pattern));
    if (push_frame_line(frame, 1, 1'b0, trial.pattern) != start)
      fail("bench: line 1 of a replay does not start at its planned cycle");
    ctrl_write_at(edge_time, trial.to, written);
    wait_lines_done();
    first_new = switch_cycle(trial.name, distinct);
    switch_end();
    reg_check(A_CTRL);
    reg_check(A_STATUS);
    reg_check(A_STRIPE);
  endtask

  // Writes among the pixels of a running frame on panel lines, beyond
  // stripe 0, each planned so that the access timing lets the pixel domain
  // see it first at a chosen column. Its line starts up to three idle clocks
  // late to put that column there.
  task automatic frame_write_trial(int line, int column, logic [4:0] to, inout int lines);
    string      name;
    logic [4:0] from;
    longint     base;
    longint     start;
    longint     seen;
    longint     written;
    longint     first_new;
    longint     expected;
    real        edge_time;
    int         distinct;
    bit         visible;
    from = {reg_color_bypass, reg_bypass, reg_enable};
    name = $sformatf("color_bypass: %s to %s at column %0d of line %0d", ctrl_text(from), ctrl_text(to), column, line);
    push_frame(0, lines, line - lines, 1'b0, PATTERN_SWITCH);
    base = later(line_tail, drive_next_accept);
    edge_time = write_edge_from(base + column, seen);
    if (seen > base + column)
      void'(push_idle(int'(seen - base - column)));
    start = push_frame_line(0, line, 1'b0, PATTERN_SWITCH);
    lines = line + 1;
    if (start + column != seen)
      fail($sformatf("bench: line %0d does not start where the write is seen first at column %0d", line, column));

    wait_to_post(edge_time);
    if (from[0] && !to[0] && (coef_active || coef_q.size() > 0))
      fail("bench: a record is still being streamed when ENABLE is cleared");
    ctrl_write_at(edge_time, to, written);
    wait_cycles(SPEC_LATENCY + 24);
    first_new = switch_cycle(name, distinct);
    expected = switch_expected(seen, start);
    switch_end();

    // the reference must see a change exactly where the old bits show
    if (!from[0])
      visible = 1'b0;
    else if (!to[0])
      visible = bypassed_colors(from[1], from[4:2]) != 3'b111;
    else
      visible = bypassed_colors(from[1], from[4:2]) != bypassed_colors(to[1], to[4:2]);
    if (visible != (distinct > 0))
      fail($sformatf("bench: %s: %0d pixels in flight tell the old bits from the new", name, distinct));
    else if (visible && first_new != expected)
      fail($sformatf("%s: the first pixel with the new bits is at column %0d, the access timing gives column %0d", name,
                     (first_new == NEVER) ? -1 : int'(first_new - start), expected - start));
    $display("%s: %0d pixels in flight differ between the two, first with the new bits at column %0d", name, distinct,
             (first_new == NEVER) ? -1 : int'(first_new - start));
  endtask

  // After a write that sets ENABLE with new bypass bits, the stripes that are
  // corrected again must show the new bits
  function automatic void watch_bits(logic [2:0] old_bits);
    bits_watch = 1'b1;
    bits_watch_old = old_bits;
    bits_watch_shown = 0;
  endfunction

  function automatic void check_bits_shown(string what);
    bits_watch = 1'b0;
    $display("color_bypass: %0d corrected pixels after %s differ from the bits before it", bits_watch_shown, what);
    if (bits_watch_shown == 0)
      fail($sformatf("bench: no corrected pixel after %s tells its bypass bits from the old ones", what));
  endfunction

  task automatic color_bypass_frame();
    int lines;

    // panel lines again after those of 1,000 clocks
    fixed_period = 0;
    reset_all(100.0);
    configure(switch_set);
    write_ctrl(CTRL_ENABLE);
    for (int stripe = 0; stripe < 13; stripe++)
      switch_bodies[stripe] = record_index((stripe % 3 == 1) ? "saturate" : $sformatf("typical_%0d", 1 + stripe % 4));
    for (int stripe = 0; stripe < 5; stripe++)
      send_record(stripe, switch_bodies[stripe]);
    wait_rebuilt(1);
    push_frame(0, 0, 1, 1'b1, PATTERN_SWITCH);
    lines = 1;

    // BYPASS and the color bits set and cleared, at group starts, last and second pixels and inside groups
    frame_write_trial(5, 360, CTRL_ENABLE | CTRL_BYPASS, lines);
    frame_write_trial(6, 367, CTRL_ENABLE, lines);
    frame_write_trial(9, 361, CTRL_ENABLE | CTRL_GREEN, lines);
    frame_write_trial(10, 200, CTRL_ENABLE | CTRL_RED, lines);
    frame_write_trial(13, 333, CTRL_ENABLE | CTRL_COLORS, lines);
    frame_write_trial(14, 488, CTRL_ENABLE | CTRL_BLUE, lines);

    // ENABLE cleared with the color bits changed, then set with others in
    // mid-line; stripes 5 to 7 have no record
    frame_write_trial(17, 333, CTRL_RED | CTRL_GREEN, lines);
    frame_write_trial(21, 100, CTRL_ENABLE | CTRL_BLUE, lines);
    send_record(8, switch_bodies[8]);
    watch_bits(3'b011);

    // ENABLE cleared and BYPASS set on a group's second pixel, so that the
    // whole group passes uncorrected; then ENABLE set with BYPASS cleared
    frame_write_trial(33, 321, CTRL_BYPASS | CTRL_GREEN, lines);
    check_bits_shown("ENABLE set with BYPASS_B");
    frame_write_trial(37, 360, CTRL_ENABLE | CTRL_RED, lines);
    send_record(11, switch_bodies[11]);
    send_record(12, switch_bodies[12]);
    watch_bits(3'b111);

    // BYPASS set over BYPASS_R at a group start, then both cleared
    frame_write_trial(45, 200, CTRL_ENABLE | CTRL_BYPASS | CTRL_RED, lines);
    check_bits_shown("ENABLE set with BYPASS_R");
    frame_write_trial(49, 367, CTRL_ENABLE, lines);
    push_frame(0, lines, 52 - lines, 1'b0, PATTERN_SWITCH);
    wait_lines_done();
    reg_check(A_CTRL);
    reg_check(A_STATUS);
    reg_check(A_STRIPE);
  endtask

  task automatic test_color_bypass();
    longint first_new;
    longint seen;
    longint edge_cycle;
    longint start;
    longint reset_cycle;
    int     distinct;
    int     timed;
    int     reference;
    int     column [$];
    longint edge_offset [$];
    longint start_offset [$];
    int     compared;
    int     differing;
    bit     visible;
    string  reference_text;
    int     first_low;
    watchdog_ns = 5.0e5 * pix_period;
    switch_set = make_band_set(64, 400, 900);
    switch_body = record_index("saturate");
    ctrl_upper = ctrl_reserved();

    color_bypass_lines();

    // Mid-group writes. Each color bit alone and together is compared with BYPASS.
    add_switch_trial("BYPASS set", CTRL_ENABLE, CTRL_ENABLE | CTRL_BYPASS, 333);
    add_switch_trial("BYPASS cleared", CTRL_ENABLE | CTRL_BYPASS, CTRL_ENABLE, 333);
    add_switch_trial("BYPASS_R set", CTRL_ENABLE, CTRL_ENABLE | CTRL_RED, 333, 0);
    add_switch_trial("BYPASS_G set", CTRL_ENABLE, CTRL_ENABLE | CTRL_GREEN, 333, 0);
    add_switch_trial("BYPASS_B set", CTRL_ENABLE, CTRL_ENABLE | CTRL_BLUE, 333, 0);
    add_switch_trial("all three set", CTRL_ENABLE, CTRL_ENABLE | CTRL_COLORS, 333, 0);
    add_switch_trial("BYPASS_R cleared", CTRL_ENABLE | CTRL_RED, CTRL_ENABLE, 333, 1);
    add_switch_trial("BYPASS_G cleared", CTRL_ENABLE | CTRL_GREEN, CTRL_ENABLE, 333, 1);
    add_switch_trial("BYPASS_B cleared", CTRL_ENABLE | CTRL_BLUE, CTRL_ENABLE, 333, 1);
    add_switch_trial("all three cleared", CTRL_ENABLE | CTRL_COLORS, CTRL_ENABLE, 333, 1);

    // with BYPASS: cleared while a color bit stays, and set over one
    add_switch_trial("BYPASS cleared, BYPASS_R kept", CTRL_ENABLE | CTRL_BYPASS | CTRL_RED, CTRL_ENABLE | CTRL_RED, 333, 1);
    add_switch_trial("BYPASS cleared, BYPASS_G kept", CTRL_ENABLE | CTRL_BYPASS | CTRL_GREEN, CTRL_ENABLE | CTRL_GREEN, 333, 1);
    add_switch_trial("BYPASS cleared, BYPASS_B kept", CTRL_ENABLE | CTRL_BYPASS | CTRL_BLUE, CTRL_ENABLE | CTRL_BLUE, 333, 1);
    add_switch_trial("BYPASS set over BYPASS_R", CTRL_ENABLE | CTRL_RED, CTRL_ENABLE | CTRL_BYPASS | CTRL_RED, 333, 0);
    add_switch_trial("BYPASS set over BYPASS_G", CTRL_ENABLE | CTRL_GREEN, CTRL_ENABLE | CTRL_BYPASS | CTRL_GREEN, 333, 0);
    add_switch_trial("BYPASS set over BYPASS_B", CTRL_ENABLE | CTRL_BLUE, CTRL_ENABLE | CTRL_BYPASS | CTRL_BLUE, 333, 0);

    // One write that moves the bypass between colors changes both in one
    // cycle, and one that hands it between BYPASS and the three bits changes
    // no pixel at all.
    add_switch_trial("BYPASS_R to BYPASS_G", CTRL_ENABLE | CTRL_RED, CTRL_ENABLE | CTRL_GREEN, 333, 0);
    add_switch_trial("BYPASS_G to BYPASS_B and BYPASS_R", CTRL_ENABLE | CTRL_GREEN, CTRL_ENABLE | CTRL_BLUE | CTRL_RED, 333, 0);
    add_switch_trial("BYPASS to all three", CTRL_ENABLE | CTRL_BYPASS, CTRL_ENABLE | CTRL_COLORS, 333);
    add_switch_trial("all three to BYPASS", CTRL_ENABLE | CTRL_COLORS, CTRL_ENABLE | CTRL_BYPASS, 333);
    add_switch_trial("BYPASS_G under BYPASS", CTRL_ENABLE | CTRL_BYPASS, CTRL_ENABLE | CTRL_BYPASS | CTRL_GREEN, 333);

    // around the start of group 45 (column 360)
    add_switch_trial("BYPASS set at a group start", CTRL_ENABLE, CTRL_ENABLE | CTRL_BYPASS, 360);
    add_switch_trial("BYPASS_R set at a group start", CTRL_ENABLE, CTRL_ENABLE | CTRL_RED, 360, 21);
    add_switch_trial("all three set at a group start", CTRL_ENABLE, CTRL_ENABLE | CTRL_COLORS, 360, 21);
    add_switch_trial("BYPASS cleared at a group start", CTRL_ENABLE | CTRL_BYPASS, CTRL_ENABLE, 360);
    add_switch_trial("BYPASS_B cleared at a group start", CTRL_ENABLE | CTRL_BLUE, CTRL_ENABLE, 360, 24);
    add_switch_trial("BYPASS set on a group's last pixel", CTRL_ENABLE, CTRL_ENABLE | CTRL_BYPASS, 359);
    add_switch_trial("BYPASS_G set on a group's last pixel", CTRL_ENABLE, CTRL_ENABLE | CTRL_GREEN, 359, 26);
    add_switch_trial("BYPASS set on a group's second pixel", CTRL_ENABLE, CTRL_ENABLE | CTRL_BYPASS, 361);
    add_switch_trial("BYPASS_B set on a group's second pixel", CTRL_ENABLE, CTRL_ENABLE | CTRL_BLUE, 361, 28);

    // the replays on panel lines
    fixed_period = 0;
    compared = 0;
    differing = 0;
    timed = 0;
    foreach (switch_trials[i]) begin
      switch_trial(i, first_new, seen, edge_cycle, start, reset_cycle, distinct);
      column.push_back((first_new == NEVER) ? -1 : int'(first_new - start));
      edge_offset.push_back(edge_cycle - reset_cycle);
      start_offset.push_back(start - reset_cycle);

      // the reference must see a change exactly where the bits differ
      visible = bypassed_colors(switch_trials[i].from[1], switch_trials[i].from[4:2]) !=
                bypassed_colors(switch_trials[i].to[1], switch_trials[i].to[4:2]);
      if (visible != (distinct > 0))
        fail($sformatf("bench: %s: %0d pixels in flight tell the old bits from the new", switch_trials[i].name,
                       distinct));

      reference = switch_trials[i].reference;
      reference_text = "";
      if (reference >= 0) begin
        reference_text = $sformatf(", %s at column %0d", switch_trials[reference].name, column[reference]);
        if (edge_offset[i] != edge_offset[reference] || start_offset[i] != start_offset[reference])
          fail($sformatf("bench: %s does not replay the cycles of %s", switch_trials[i].name,
                         switch_trials[reference].name));
        compared++;
        if (column[i] != column[reference]) begin
          differing++;
          fail($sformatf("%s: the first changed pixel is at column %0d, with BYPASS (%s) at column %0d",
                         switch_trials[i].name, column[i], switch_trials[reference].name, column[reference]));
        end
      end
      if (visible) begin
        timed++;
        if (first_new != seen)
          fail($sformatf("%s: the first changed pixel is at column %0d, the access timing gives column %0d",
                         switch_trials[i].name, column[i], seen - start));
      end
      $display("color_bypass: %s (%s to %s): %0d pixels in flight differ between the two, first changed pixel at column %0d%s",
               switch_trials[i].name, ctrl_text(switch_trials[i].from), ctrl_text(switch_trials[i].to), distinct,
               column[i], reference_text);
    end
    $display("FIGURE color_bypass_timed %0d", timed);
    $display("FIGURE color_bypass_compared %0d", compared);
    $display("FIGURE color_bypass_differing %0d", differing);

    color_bypass_frame();

    // LOW_BYPASS (release 2.3) set and cleared in mid-line, replayed against
    // the BYPASS writes at the same column
    switch_bodies.delete();
    first_low = switch_trials.size();
    add_switch_trial("LOW_BYPASS set", CTRL_ENABLE, CTRL_ENABLE | CTRL_LOW, 333, 0, PATTERN_LOW_SWITCH);
    add_switch_trial("LOW_BYPASS cleared", CTRL_ENABLE | CTRL_LOW, CTRL_ENABLE, 333, 1, PATTERN_LOW_SWITCH);
    for (int i = first_low; i < switch_trials.size(); i++) begin
      low_errors = errors;
      switch_trial(i, first_new, seen, edge_cycle, start, reset_cycle, distinct);
      column.push_back((first_new == NEVER) ? -1 : int'(first_new - start));
      edge_offset.push_back(edge_cycle - reset_cycle);
      start_offset.push_back(start - reset_cycle);
      reference = switch_trials[i].reference;
      if (distinct == 0)
        fail($sformatf("bench: %s: no pixel in flight tells the old bits from the new", switch_trials[i].name));
      if (edge_offset[i] != edge_offset[reference] || start_offset[i] != start_offset[reference])
        fail($sformatf("bench: %s does not replay the cycles of %s", switch_trials[i].name,
                       switch_trials[reference].name));
      if (first_new != seen)
        fail($sformatf("%s: the first changed pixel is at column %0d, the access timing gives column %0d",
                       switch_trials[i].name, column[i], seen - start));
      if (column[i] != column[reference])
        fail($sformatf("%s: the first changed pixel is at column %0d, with BYPASS (%s) at column %0d",
                       switch_trials[i].name, column[i], switch_trials[reference].name, column[reference]));
      $display("color_bypass: %s (%s to %s): %0d pixels in flight differ between the two, first changed pixel at column %0d, %s at column %0d, %0d errors",
               switch_trials[i].name, ctrl_text(switch_trials[i].from), ctrl_text(switch_trials[i].to), distinct,
               column[i], switch_trials[reference].name, column[reference], errors - low_errors);
    end
  endtask
