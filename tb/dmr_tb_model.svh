// Reference of the engine's sequencing, registers and flags, driven by the stimulus

  localparam int UNDERRUN = 0;
  localparam int MALFORMED = 1;
  localparam int SYNC_ERROR = 2;

  localparam int HALF_FREE = 0;
  localparam int HALF_BUSY = 1;
  localparam int HALF_SHOWN = 2;
  localparam int HALF_UNDECIDED = 3;

  // Rebuild timing of a record: bounded, allowed to straddle its take event, or calibrated
  localparam int TIMING_BOUNDED = 0;
  localparam int TIMING_OPEN = 1;
  localparam int TIMING_EXACT = 2;

  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  function automatic longint later(longint a, longint b);
    return (a > b) ? a : b;
  endfunction

  // Expected output pixels
  typedef struct {
    longint      accept;
    bit          sol;
    bit          sof;
    logic [29:0] input_data;
    logic [29:0] expect_a;
    logic [29:0] expect_b;
    int          ambiguity;
    int          line;
    int          column;
    bit          known;
    bit          corrected;
    int          stripe;
    int          frame;
  } expected_pixel_t;

  expected_pixel_t expected_q[$];

  // Outcomes that the stimulus leaves open; the pixels that come out settle them
  localparam int AMBIGUITIES_MAX = 4096;
  int    ambiguities = 0;
  int    settled [AMBIGUITIES_MAX];
  string ambiguity_text [AMBIGUITIES_MAX];

  function automatic int new_ambiguity(string text);
    if (ambiguities == AMBIGUITIES_MAX - 1) begin
      fail("bench: too many undecided outcomes");
      return ambiguities;
    end
    ambiguities++;
    settled[ambiguities] = 0;
    ambiguity_text[ambiguities] = text;
    return ambiguities;
  endfunction

  // Status flags as events with their earliest and latest cycle
  typedef struct {
    longint low;
    longint high;
    bit     sure;
  } flag_event_t;

  flag_event_t flag_events [3][$];
  int          flag_seen_set [3] = '{0, 0, 0};
  int          flag_seen_clear = 0;

  function automatic void flag_event(int flag, longint low, longint high, bit sure);
    flag_event_t event_entry;
    int          size;
    size = flag_events[flag].size();
    if (size > 0 && flag_events[flag][size - 1].sure && sure && flag_events[flag][size - 1].low == low)
      return;
    event_entry.low = low;
    event_entry.high = high;
    event_entry.sure = sure;
    flag_events[flag].push_back(event_entry);
  endfunction

  function automatic void flag_clear(int flag, longint first, longint last);
    flag_event_t kept[$];
    flag_event_t event_entry;
    for (int i = 0; i < flag_events[flag].size(); i++) begin
      event_entry = flag_events[flag][i];
      if (event_entry.high < first)
        continue;
      if (event_entry.low <= last)
        event_entry.sure = 1'b0;
      kept.push_back(event_entry);
    end
    flag_events[flag] = kept;
  endfunction

  // 0 must be clear, 1 must be set, 2 either
  function automatic int flag_expect(int flag, longint first, longint last);
    bit must;
    bit may;
    must = 1'b0;
    may = 1'b0;
    for (int i = 0; i < flag_events[flag].size(); i++) begin
      if (flag_events[flag][i].sure && flag_events[flag][i].high < first)
        must = 1'b1;
      if (flag_events[flag][i].low <= last)
        may = 1'b1;
    end
    return must ? 1 : (may ? 2 : 0);
  endfunction

  // Records handed to the engine
  typedef struct {
    int     stripe;
    int     body;
    bit     good;
    bit     malformed;
    int     rows;
    int     bubbles;
    longint last_word;
    bit     started;
    bit     aborted;
    bit     dropped;
    bit     finish_open;
    longint prior_free_low;
    longint start_low;
    longint start_high;
    longint ready_low;
    longint ready_high;
    int     timing;
    longint exact_delay;
    int     epoch;
  } job_t;

  job_t   jobs[$];
  int     job_next = 0;
  longint decoder_low = 0;
  longint decoder_high = 0;

  // The decoder is looked at again only from this cycle on, or after an event
  longint decoder_wake = 0;

  // A reset leaves the SRAM words in place. When tests share a run, the first
  // records that a later test streams into the coefficient SRAMs and rebuilds
  // into each half must differ from those that the test before may have left
  // there, or a missed write would read back the expected words.
  string  carried_from = "";
  int     carried_records [$];
  int     carried_records_open = 0;
  int     carried_half [2][$];
  bit     carried_half_open [2] = '{1'b0, 1'b0};

  function automatic void check_carried(int body, int bodies[$], string place);
    foreach (bodies[i])
      if (bodies[i] == body)
        fail($sformatf("bench: record %s may still be in %s from test %s, so a missed write would not show; order the tests differently",
                       record_name[body], place, carried_from));
  endfunction

  // Tile-buffer halves
  int     half_state [2];
  int     half_job [2];
  longint half_free_low [2];
  longint half_free_high [2];
  int     half_ambiguity [2];
  longint half_take [2];

  // Position and pixel path
  bit     position_known = 1'b0;
  int     position_line = 0;
  int     position_column = 0;
  int     frame_count = 0;
  bit     current_valid = 1'b0;
  int     current_stripe = 0;
  int     holding = 0;
  int     holding_ambiguity = 0;
  bit     staged_valid = 1'b0;
  int     staged_line = 0;
  int     staged_group = 0;
  int     staged_issue = 0;
  int     staged_job = 0;
  int     staged_ambiguity = 0;
  bit     group_ok = 1'b0;
  int     group_issue = 0;
  int     group_job = 0;
  int     group_ambiguity = 0;
  longint last_pixel_accept = -100;
  int     takes = 0;
  int     underruns = 0;
  int     take_result [int];

  // Every take event, and the pixels of each stripe by frame when a run asks
  bit     stripe_stats = 1'b0;
  int     take_log_stripe [$];
  int     take_log_frame [$];
  int     take_log_result [$];
  longint take_log_cycle [$];
  int     stripe_pixels [int];
  int     stripe_corrected [int];
  int     stripe_changed [int];
  int     stripe_wrong [int];
  int     stripe_raw [int];
  int     watch_frame = -1;
  int     watch_pixels = 0;
  int     watch_corrected = 0;
  int     watch_changed = 0;
  int     corrected_pixels = 0;

  // Registers of the pixel domain
  bit          reg_enable = 1'b0;
  bit          reg_bypass = 1'b0;
  logic [2:0]  reg_color_bypass = '0;
  bit          reg_low_bypass = 1'b0;
  band_set_t   staged_set = '0;
  band_set_t   active_set = '0;
  band_set_t   previous_set = '0;
  band_set_t   armed_set = '0;
  int          set_ambiguity = 0;
  int          update_state = 0;
  longint      update_low = 0;
  longint      update_high = 0;
  bit          update_early = 1'b0;
  longint      update_last_start = -1;

  // UPDATE by pixel edge, for accesses whose edge p3 the access timing gives.
  // A change holds after an edge from low to high, and a load at a frame
  // start that was left undecided counts once its pixels settle it.
  typedef struct {
    longint low;
    longint high;
    bit     value;
    int     ambiguity;
  } update_change_t;

  update_change_t update_changes [$];

  // Edges p3 of timed writes of 1 to UPDATE that have not completed, and
  // those among them that a frame start has already taken
  longint      update_posted [$];
  longint      update_taken [$];
  logic [31:0] reg_qtable [24];
  int          enable_epoch = 0;
  int          epoch_first_job = 0;
  longint      rebuild_clear_low = 0;
  longint      rebuild_clear_high = 0;
  bit          history_unknown = 1'b0;

  function automatic void model_reset();
    // the reset stops every rebuild that may not have finished
    for (int i = 0; i < jobs.size(); i++)
      if (jobs[i].started && !jobs[i].aborted && jobs[i].ready_high >= cycle) begin
        jobs[i].aborted = 1'b1;
        jobs[i].ready_low = NEVER;
        jobs[i].ready_high = NEVER;
      end
    flag_events[0].delete();
    flag_events[1].delete();
    flag_events[2].delete();
    expected_q.delete();
    decoder_wake = 0;
    job_next = jobs.size();
    epoch_first_job = jobs.size();
    decoder_low = cycle;
    decoder_high = cycle + 4;
    for (int h = 0; h < 2; h++) begin
      half_state[h] = HALF_FREE;
      half_free_low[h] = cycle;
      half_free_high[h] = cycle + 4;
      half_ambiguity[h] = 0;
    end
    position_known = 1'b0;
    current_valid = 1'b0;
    holding = 0;
    staged_valid = 1'b0;
    group_ok = 1'b0;
    reg_enable = 1'b0;
    reg_bypass = 1'b0;
    reg_color_bypass = '0;
    reg_low_bypass = 1'b0;
    staged_set = '0;
    active_set = '0;
    previous_set = '0;
    set_ambiguity = 0;
    update_state = 0;
    update_changes.delete();
    update_posted.delete();
    update_taken.delete();
    for (int i = 0; i < 24; i++)
      reg_qtable[i] = '0;
    rebuild_clear_low = cycle;
    rebuild_clear_high = cycle;
    history_unknown = 1'b0;
    enable_epoch++;
  endfunction

  // The pixel path has passed a stripe from its take event on, until it is
  // half the ring further
  function automatic bit passed(int stripe);
    return current_valid && (current_stripe - stripe + STRIPES) % STRIPES < STRIPES / 2;
  endfunction

  function automatic longint earlier(longint a, longint b);
    return (a < b) ? a : b;
  endfunction

  // A flag event that a stopped rebuild may not have reached
  function automatic void soften_flag(int flag, longint low, longint high, longint limit);
    for (int i = 0; i < flag_events[flag].size(); i++)
      if (flag_events[flag][i].low == low && flag_events[flag][i].high == high) begin
        flag_events[flag][i].sure = 1'b0;
        flag_events[flag][i].high = earlier(high, limit);
      end
  endfunction

  function automatic int pixel_key(int frame, int stripe);
    return frame * 2048 + stripe;
  endfunction

  // A rebuild whose half is freed at a take event. It finished if it was
  // ready by the take cycle, it may still finish until the half is seen free,
  // and otherwise it never finishes.
  function automatic void stop_job(int index, longint accept);
    job_t job;
    job = jobs[index];
    if (job.ready_high <= accept)
      return;
    if (job.malformed)
      soften_flag(MALFORMED, job.start_low, job.ready_high, accept + FLAG_DELAY);
    if (index == job_next - 1) begin
      decoder_low = earlier(decoder_low, (job.start_high < accept) ? accept + 1 : job.start_low + 1);
      decoder_high = earlier(decoder_high, accept + FLAG_DELAY);
    end
    if (job.ready_low > accept + RELEASE_DELAY) begin
      job.aborted = 1'b1;
      job.ready_low = NEVER;
      job.ready_high = NEVER;
    end else begin
      job.finish_open = 1'b1;
      job.ready_high = accept + RELEASE_DELAY;
    end
    jobs[index] = job;
  endfunction

  // A record that may not have started by the take was dropped instead, and
  // then its half was free all along
  function automatic void free_half(int half, longint accept);
    int index;
    index = half_job[half];
    stop_job(index, accept);
    decoder_wake = 0;
    half_state[half] = HALF_FREE;
    half_free_low[half] = (jobs[index].start_high < accept) ? accept + 1 : jobs[index].prior_free_low;
    half_free_high[half] = accept + RELEASE_DELAY;
  endfunction

  // An undecided half takes the outcome that its pixels showed
  function automatic void settle_half(int half);
    int   outcome;
    int   index;
    job_t job;
    if (half_state[half] != HALF_UNDECIDED)
      return;
    outcome = settled[half_ambiguity[half]];
    index = half_job[half];
    job = jobs[index];
    if (outcome != 0)
      decoder_wake = 0;
    if (outcome == 1) begin
      half_state[half] = HALF_SHOWN;
      job.ready_high = earlier(job.ready_high, half_take[half] - 1);
      jobs[index] = job;
    end else if (outcome == 2) begin
      job.ready_low = later(job.ready_low, half_take[half]);
      jobs[index] = job;
      free_half(half, half_take[half]);
    end
  endfunction

  function automatic void settle_holding();
    int outcome;
    if (holding != 2)
      return;
    outcome = settled[holding_ambiguity];
    if (outcome == 1)
      holding = 1;
    else if (outcome == 2)
      holding = 0;
    settle_half(current_stripe % 2);
  endfunction

  // Decoder and tile writer. A record is taken up once the decoder may have
  // reached it, so that the stripe it finds passed or not is known.
  function automatic void start_jobs(longint now);
    job_t   job;
    int     half;
    longint reach_low;
    longint reach_high;
    if (now < decoder_wake)
      return;
    decoder_wake = NEVER;
    while (job_next < jobs.size()) begin
      job = jobs[job_next];
      reach_low = later(job.last_word + 1, decoder_low);
      reach_high = later(job.last_word + 1, decoder_high);
      if (reach_low > now) begin
        decoder_wake = reach_low;
        break;
      end

      // bad records, and good ones whose stripe is passed, are dropped
      if (!job.good || passed(job.stripe)) begin
        job.start_low = reach_low;
        if (job.good)
          job.start_high = later(reach_high, now) + DROP_DELAY;
        else
          job.start_high = reach_high + DISCARD_LIMIT;
        job.ready_low = NEVER;
        job.ready_high = NEVER;
        job.started = 1'b1;
        job.dropped = job.good;
        job.aborted = job.good;
        decoder_low = job.start_low + 1;
        decoder_high = job.start_high;
        jobs[job_next] = job;
        job_next++;
        continue;
      end

      half = job.stripe % 2;
      settle_half(half);
      if (half_state[half] != HALF_FREE) begin
        if (half_state[half] == HALF_UNDECIDED)
          decoder_wake = now + 1;
        break;
      end
      job.start_low = later(reach_low, half_free_low[half]);
      job.start_high = later(reach_high, half_free_high[half]);
      if (job.start_low > now) begin
        decoder_wake = job.start_low;
        break;
      end
      if (job.timing == TIMING_EXACT) begin
        if (job.start_high > job.last_word + 1)
          fail("bench: a calibrated record needs an idle decoder and a free half");
        job.ready_low = job.last_word + job.exact_delay + job.bubbles;
        job.ready_high = job.ready_low;
      end else begin
        job.ready_low = job.start_low + job.rows;
        job.ready_high = job.start_high + rebuild_limit + job.bubbles;
      end
      if (carried_half_open[half]) begin
        carried_half_open[half] = 1'b0;
        check_carried(job.body, carried_half[half], $sformatf("tile-buffer half %0d", half));
      end
      job.started = 1'b1;
      job.prior_free_low = half_free_low[half];
      decoder_low = job.start_low + job.rows;
      decoder_high = job.ready_high;
      if (job.malformed)
        flag_event(MALFORMED, job.start_low, job.ready_high, 1'b1);
      half_state[half] = HALF_BUSY;
      half_job[half] = job_next;
      jobs[job_next] = job;
      job_next++;
    end
  endfunction

  function automatic void model_record(int stripe, int body, longint accept, int timing, longint exact_delay);
    job_t job;
    job.stripe = stripe;
    job.body = body;
    job.good = record_good[body] && stripe < STRIPES;
    job.malformed = record_malformed[body] && job.good;
    job.rows = record_rows[body];
    job.bubbles = record_bubbles[body];
    job.last_word = accept;
    job.started = 1'b0;
    job.aborted = 1'b0;
    job.dropped = 1'b0;
    job.finish_open = 1'b0;
    job.prior_free_low = 0;
    job.start_low = 0;
    job.start_high = 0;
    job.ready_low = NEVER;
    job.ready_high = NEVER;
    job.timing = timing;
    job.exact_delay = exact_delay;
    job.epoch = enable_epoch;
    if (!job.good)
      flag_event(MALFORMED, accept, accept + FLAG_DELAY, 1'b1);
    if (carried_records_open > 0) begin
      carried_records_open--;
      check_carried(body, carried_records, "a coefficient SRAM");
    end
    jobs.push_back(job);
    decoder_wake = 0;
    start_jobs(accept);
  endfunction

  // Pixel path events
  function automatic void release_current(longint accept);
    int half;
    settle_holding();
    if (holding == 2) begin
      fail($sformatf("bench: stripe %0d is released before its pixels decided whether it was taken", current_stripe));
      holding = 0;
    end
    if (holding == 1) begin
      half = current_stripe % 2;
      half_state[half] = HALF_FREE;
      half_free_low[half] = accept + 1;
      half_free_high[half] = accept + RELEASE_DELAY;
      holding = 0;
      decoder_wake = 0;
      start_jobs(accept);
    end
  endfunction

  function automatic void take_stripe(longint accept, int stripe, int frame);
    int   half;
    int   result;
    job_t job;
    if (current_valid && holding != 0)
      release_current(accept);
    current_valid = 1'b1;
    current_stripe = stripe;
    holding = 0;
    takes++;
    half = stripe % 2;
    settle_half(half);
    result = 0;
    if (half_state[half] == HALF_BUSY && jobs[half_job[half]].stripe == stripe) begin
      job = jobs[half_job[half]];
      if (job.ready_high < accept) begin
        half_state[half] = HALF_SHOWN;
        holding = 1;
        result = 1;
      end else if (job.ready_low < accept) begin
        if (job.timing == TIMING_OPEN) begin
          holding_ambiguity = new_ambiguity($sformatf("take of stripe %0d", stripe));
          holding = 2;
          half_state[half] = HALF_UNDECIDED;
          half_ambiguity[half] = holding_ambiguity;
          half_take[half] = accept;
          if (half_job[half] == job_next - 1)
            decoder_high = earlier(decoder_high, accept + FLAG_DELAY);
          flag_event(UNDERRUN, accept, accept + FLAG_DELAY, 1'b0);
          result = -holding_ambiguity;
        end else begin
          fail($sformatf("bench: the take of stripe %0d at cycle %0d falls inside its rebuild window %0d to %0d",
                         stripe, accept, job.ready_low, job.ready_high));
        end
      end
    end
    if (result == 0) begin
      underruns++;
      flag_event(UNDERRUN, accept, accept + FLAG_DELAY, 1'b1);
    end
    take_result[stripe] = result;
    take_log_stripe.push_back(stripe);
    take_log_frame.push_back(frame);
    take_log_result.push_back(result);
    take_log_cycle.push_back(accept);
    decoder_wake = 0;

    // a half still writing or ready with a passed stripe is freed, the
    // underrun stripe's own included
    for (int h = 0; h < 2; h++)
      if (half_state[h] == HALF_BUSY && passed(jobs[half_job[h]].stripe))
        free_half(h, accept);

    // a dropped record must not become wanted again before it is surely gone
    for (int i = epoch_first_job; i < job_next; i++)
      if (jobs[i].dropped && jobs[i].start_high >= accept && !passed(jobs[i].stripe))
        fail($sformatf("bench: the record of stripe %0d is dropped or rebuilt depending on when the decoder reaches it",
                       jobs[i].stripe));
  endfunction

  function automatic void prefetch(longint accept, int line, int group);
    int target_line;
    int target_group;
    int stripe;
    if (group < GROUPS - 1) begin
      target_line = line;
      target_group = group + 1;
    end else if (line < LINES - 1) begin
      target_line = line + 1;
      target_group = 0;
    end else begin
      target_line = 0;
      target_group = 0;
    end
    stripe = target_line / 4;
    if (!current_valid || stripe != current_stripe)
      take_stripe(accept, stripe, (target_line < line) ? frame_count + 1 : frame_count);
    settle_holding();
    staged_valid = 1'b1;
    staged_line = target_line;
    staged_group = target_group;
    staged_issue = holding;
    staged_ambiguity = holding_ambiguity;
    staged_job = half_job[current_stripe % 2];
    if (holding != 0 && target_line == 4 * current_stripe + 3 && target_group == GROUPS - 1)
      release_current(accept);
  endfunction

  // UPDATE changes in the order of their edges. At one edge the load comes
  // first, because a write of 1 performed there arms the next frame start.
  function automatic void update_change(longint low, longint high, bit value, int ambiguity);
    update_change_t entry;
    int             place;
    entry.low = low;
    entry.high = high;
    entry.value = value;
    entry.ambiguity = ambiguity;
    place = update_changes.size();
    while (place > 0 && (update_changes[place - 1].low > low ||
                         (update_changes[place - 1].low == low && update_changes[place - 1].value > value)))
      place--;
    update_changes.insert(place, entry);
  endfunction

  // UPDATE as an access performed at pixel edge p3 sees it: 0, 1, or 2 while
  // undecided
  function automatic int update_seen(longint performed);
    update_change_t entry;
    int             value;
    int             took;
    value = 0;
    foreach (update_changes[i]) begin
      entry = update_changes[i];
      if (entry.low >= performed)
        break;
      took = (entry.ambiguity == 0) ? 1 : settled[entry.ambiguity];
      if (took == 2)
        continue;
      if (took == 1 && entry.high < performed)
        value = entry.value;
      else if (value != int'(entry.value))
        value = 2;
    end
    return value;
  endfunction

  // A write of 1 to UPDATE, performed from edge low to high
  function automatic void update_arm(longint low, longint high);
    if (update_state == 2 && settled[set_ambiguity] == 0) begin
      fail("bench: UPDATE written while a load is undecided");
      return;
    end
    if (update_state == 2 && settled[set_ambiguity] == 1) begin
      set_ambiguity = 0;
      update_state = 0;
    end
    if (update_state == 0) begin
      armed_set = staged_set;
      update_state = 1;
      update_low = low;
      update_high = high;
    end
  endfunction

  // Called at the address phase of a timed write of 1 to UPDATE, so that a
  // frame start before its completion follows it
  function automatic void update_write_posted(longint performed);
    if (!update_early)
      update_posted.push_back(performed);
  endfunction

  // Timed writes of 1 that are performed before the frame start's edge, or
  // at it (at_edge)
  function automatic void update_take_posted(longint accept, bit at_edge);
    longint kept[$];
    foreach (update_posted[i])
      if (at_edge ? update_posted[i] == accept : update_posted[i] < accept) begin
        update_arm(update_posted[i], update_posted[i]);
        update_taken.push_back(update_posted[i]);
      end else begin
        kept.push_back(update_posted[i]);
      end
    update_posted = kept;
  endfunction

  function automatic void frame_start(longint accept);
    frame_count++;
    update_last_start = accept;
    update_take_posted(accept, 1'b0);
    if (update_state == 2) begin
      set_ambiguity = 0;
      update_state = 0;
      update_change(accept, accept, 1'b0, 0);
    end else begin
      set_ambiguity = 0;
      if (update_state == 1) begin
        if (accept > update_high) begin
          active_set = armed_set;
          update_state = 0;
          update_change(accept, accept, 1'b0, 0);
        end else if (accept > update_low) begin
          previous_set = active_set;
          active_set = armed_set;
          set_ambiguity = new_ambiguity("band set at a frame start");
          update_state = 2;
          update_change(accept, accept, 1'b0, set_ambiguity);
        end
      end
    end
    update_take_posted(accept, 1'b1);
  endfunction

  // Colors whose offset is zero (R in bit 0)
  function automatic logic [2:0] bypassed_colors(bit bypass, logic [2:0] color_bypass);
    return bypass ? 3'b111 : color_bypass;
  endfunction

  // A CTRL write that changes the bypass bits, LOW_BYPASS or ENABLE while pixels flow. A
  // pixel accepted after the write's address phase and up to its completion
  // may take the old or the new bits, so each such pixel gets an undecided
  // outcome of its own, which its output settles; the run then checks where
  // they switched. A write that sets ENABLE changes no pixel at once, so the
  // reference sets it in the cycle that the access timing gives, from which
  // group starts make take events.
  bit          switch_active = 1'b0;
  longint      switch_first = 0;
  longint      switch_last = NEVER;
  longint      switch_seen = NEVER;
  logic [5:0]  switch_control = '0;
  logic [2:0]  switch_old = '0;
  logic [2:0]  switch_new = '0;
  bit          switch_old_low = 1'b0;
  bit          switch_new_low = 1'b0;
  bit          switch_disable = 1'b0;
  bit          switch_enable = 1'b0;
  longint      switch_accept [$];
  int          switch_choice [$];

  function automatic void switch_begin(logic [5:0] control, longint first, longint seen);
    switch_active = 1'b1;
    switch_first = first;
    switch_last = NEVER;
    switch_seen = seen;
    switch_control = control;
    switch_old = bypassed_colors(reg_bypass, reg_color_bypass);
    switch_new = bypassed_colors(control[1], control[4:2]);
    switch_old_low = reg_low_bypass;
    switch_new_low = control[5];
    switch_disable = reg_enable && !control[0];
    switch_enable = !reg_enable && control[0];
    switch_accept.delete();
    switch_choice.delete();
  endfunction

  // Corrected pixels that the bypass bits held before a CTRL write would have
  // given differently, counted while a run watches
  bit          bits_watch = 1'b0;
  logic [2:0]  bits_watch_old = '0;
  int          bits_watch_shown = 0;

  // Corrected pixels that LOW_BYPASS changes, counted in every run
  int          low_shown = 0;

  function automatic void switch_end();
    if (switch_active && switch_last == NEVER)
      fail("bench: a CTRL write in flight never completed");
    switch_active = 1'b0;
  endfunction

  // One accepted pixel
  function automatic void model_pixel(longint accept, bit sol, bit sof, logic [29:0] data);
    expected_pixel_t entry;
    bit              marker_error;
    bit              in_panel;
    bit              in_switch;
    int              issue;
    int              group;
    int              key;
    int              choice;
    logic [2:0]      bypassed;
    bit              low;
    logic [29:0]     alternative;
    band_set_t       set_used;
    marker_error = 1'b0;
    if (switch_active && switch_enable && !reg_enable && accept >= switch_seen) begin
      reg_enable = 1'b1;
      engine_enabled();
    end
    if (sof) begin
      if (position_known && !(position_line == LINES - 1 && position_column == COLUMNS - 1))
        marker_error = 1'b1;
      position_known = 1'b1;
      position_line = 0;
      position_column = 0;
      frame_start(accept);
    end else if (sol) begin
      if (position_known) begin
        if (!(position_column == COLUMNS - 1 && position_line != LINES - 1))
          marker_error = 1'b1;
        if (position_line < 4 * LINES)
          position_line++;
        position_column = 0;
      end
    end else if (position_known && position_column < 4 * COLUMNS) begin
      position_column++;
    end
    if (position_known && (position_column == COLUMNS || (position_column == 0 && position_line == LINES)))
      marker_error = 1'b1;
    if (marker_error)
      flag_event(SYNC_ERROR, accept, accept + FLAG_DELAY, 1'b1);

    in_panel = position_known && position_line < LINES && position_column < COLUMNS;
    if (in_panel && position_column % 8 == 0) begin
      group = position_column / 8;
      group_ok = reg_enable && staged_valid && staged_line == position_line && staged_group == group;
      group_issue = staged_issue;
      group_job = staged_job;
      group_ambiguity = staged_ambiguity;
      if (reg_enable)
        prefetch(accept, position_line, group);
      else
        staged_valid = 1'b0;
    end

    entry.accept = accept;
    entry.sol = sol;
    entry.sof = sof;
    entry.input_data = data;
    entry.expect_a = data;
    entry.expect_b = data;
    entry.ambiguity = 0;
    entry.line = position_line;
    entry.column = position_column;
    entry.known = position_known;
    entry.corrected = 1'b0;
    entry.stripe = position_line / 4;
    entry.frame = frame_count;
    bypassed = bypassed_colors(reg_bypass, reg_color_bypass);
    low = reg_low_bypass;
    in_switch = switch_active && accept > switch_first && accept <= switch_last;
    if (in_switch) begin
      bypassed = switch_old;
      low = switch_old_low;
    end
    issue = 0;
    if (in_panel && reg_enable && group_ok) begin
      issue = group_issue;
      if (issue == 2 && settled[group_ambiguity] != 0)
        issue = (settled[group_ambiguity] == 1) ? 1 : 0;
    end
    set_used = active_set;
    if (set_ambiguity != 0 && settled[set_ambiguity] == 2)
      set_used = previous_set;
    if (issue == 1 && bypassed != 3'b111) begin
      entry.corrected = 1'b1;
      entry.expect_a = correct_pixel(data, jobs[group_job].body, set_used, position_line, position_column, bypassed,
                                     low);
      entry.expect_b = entry.expect_a;
      if (set_ambiguity != 0 && settled[set_ambiguity] == 0) begin
        entry.expect_b = correct_pixel(data, jobs[group_job].body, previous_set, position_line, position_column, bypassed,
                                       low);
        entry.ambiguity = set_ambiguity;
      end
      if (low && entry.ambiguity == 0 &&
          entry.expect_a != correct_pixel(data, jobs[group_job].body, set_used, position_line, position_column, bypassed))
        low_shown++;
    end else if (issue == 2 && bypassed != 3'b111) begin
      if (set_ambiguity != 0)
        fail("bench: an undecided take meets an undecided band set");
      entry.expect_a = correct_pixel(data, jobs[group_job].body, active_set, position_line, position_column, bypassed,
                                     low);
      entry.expect_b = data;
      entry.ambiguity = group_ambiguity;
    end

    // the same pixel with the bits of the CTRL write in flight, uncorrected if it clears ENABLE
    if (in_switch) begin
      choice = -1;
      alternative = data;
      if (issue == 1 && !switch_disable && switch_new != 3'b111)
        alternative = correct_pixel(data, jobs[group_job].body, set_used, position_line, position_column, switch_new,
                                    switch_new_low);
      if ((issue == 2 && (bypassed != 3'b111 || switch_new != 3'b111)) || entry.ambiguity != 0) begin
        fail("bench: a pixel accepted while a CTRL write lands meets another undecided outcome");
      end else if (alternative != entry.expect_a) begin
        choice = new_ambiguity("pixel accepted while a CTRL write landed");
        entry.ambiguity = choice;
        entry.expect_b = alternative;
      end
      switch_accept.push_back(accept);
      switch_choice.push_back(choice);
    end
    if (bits_watch && issue == 1 && !in_switch) begin
      alternative = data;
      if (bits_watch_old != 3'b111)
        alternative = correct_pixel(data, jobs[group_job].body, set_used, position_line, position_column, bits_watch_old,
                                    low);
      if (alternative != entry.expect_a)
        bits_watch_shown++;
    end
    if (entry.corrected)
      corrected_pixels++;
    if (in_panel && stripe_stats) begin
      key = pixel_key(frame_count, entry.stripe);
      if (!stripe_pixels.exists(key)) begin
        stripe_pixels[key] = 0;
        stripe_corrected[key] = 0;
        stripe_changed[key] = 0;
      end
      stripe_pixels[key]++;
      stripe_corrected[key] += entry.corrected;
      stripe_changed[key] += (entry.expect_a != data);
    end
    if (frame_count == watch_frame && in_panel && position_line == 0 && position_column < 32) begin
      watch_pixels++;
      watch_corrected += entry.corrected;
      watch_changed += (entry.expect_a != data);
    end
    last_pixel_accept = accept;
    expected_q.push_back(entry);
  endfunction

  // ENABLE changes, performed somewhere between cycles first and last
  function automatic void engine_disabled(longint first, longint last);
    job_t job;
    for (int i = 0; i < jobs.size(); i++) begin
      job = jobs[i];
      if (!job.started || job.aborted || !job.good || job.ready_high < first)
        continue;
      if (job.ready_low <= last + 1)
        history_unknown = 1'b1;
      job.aborted = 1'b1;
      job.ready_low = NEVER;
      job.ready_high = NEVER;
      jobs[i] = job;
    end
    job_next = jobs.size();
    decoder_wake = 0;
    decoder_low = first;
    decoder_high = last + 2;
    for (int h = 0; h < 2; h++) begin
      half_state[h] = HALF_FREE;
      half_free_low[h] = first;
      half_free_high[h] = last + 2;
    end
    current_valid = 1'b0;
    holding = 0;
    staged_valid = 1'b0;
  endfunction

  // Arms the band-set load before the UPDATE write is posted, so that a frame
  // start during the write is seen as undecided
  function automatic void arm_update_early(longint first);
    if (update_state == 2 && settled[set_ambiguity] == 1) begin
      update_state = 0;
      set_ambiguity = 0;
    end
    if (update_state != 0) begin
      fail("bench: UPDATE armed twice");
      return;
    end
    armed_set = staged_set;
    update_state = 1;
    update_low = first;
    update_high = NEVER;
    update_early = 1'b1;
  endfunction

  function automatic void engine_enabled();
    enable_epoch++;
    epoch_first_job = jobs.size();
  endfunction

  // Register reads. A rebuild stopped while its half was being freed may or
  // may not have finished.
  function automatic bit finished_before(job_t job, longint first);
    return job.good && job.started && !job.aborted && !job.finish_open && job.ready_high < first;
  endfunction

  function automatic bit may_finish_by(job_t job, longint last);
    return job.good && job.started && !job.aborted && job.ready_low <= last;
  endfunction

  function automatic void check_stripe_register(logic [31:0] value, longint first, longint last);
    int   sure_index;
    bit   allowed;
    job_t job;
    // While ENABLE is 0 no rebuild has finished since it was set
    if (!reg_enable) begin
      if (value[16])
        fail($sformatf("STRIPE reads %h, finished flag set while ENABLE is 0", value));
      return;
    end
    if (history_unknown) begin
      note("STRIPE not checked after an interrupted rebuild");
      return;
    end
    if (value[31:17] != 0 || value[15:9] != 0) begin
      fail($sformatf("STRIPE reads %h, unused bits set", value));
      return;
    end
    sure_index = -1;
    for (int i = epoch_first_job; i < jobs.size(); i++) begin
      job = jobs[i];
      if (finished_before(job, first))
        sure_index = i;
    end
    allowed = 1'b0;
    if (value[16] == 1'b0)
      allowed = sure_index < 0;
    for (int i = (sure_index < 0) ? epoch_first_job : sure_index; i < jobs.size(); i++) begin
      job = jobs[i];
      if (value[16] && may_finish_by(job, last) && job.stripe == int'(value[8:0]))
        allowed = 1'b1;
    end
    if (!allowed)
      fail($sformatf("STRIPE reads %h (finished flag %0d, stripe %0d), not the last finished rebuild", value, value[16], value[8:0]));
  endfunction

  function automatic void check_rebuild_register(logic [31:0] value, longint first, longint last);
    int   least;
    bit   allowed;
    job_t job;
    if (history_unknown) begin
      note("REBUILD_MAX not checked after an interrupted rebuild");
      return;
    end
    least = 0;
    foreach (jobs[i]) begin
      job = jobs[i];
      if (finished_before(job, first) && job.ready_low > rebuild_clear_high + 1 && job.rows > least)
        least = job.rows;
    end
    allowed = (int'(value) == least);
    foreach (jobs[i]) begin
      job = jobs[i];
      if (may_finish_by(job, last) && job.ready_high >= rebuild_clear_low && job.rows > least && int'(value) == job.rows)
        allowed = 1'b1;
    end
    if (!allowed)
      fail($sformatf("REBUILD_MAX reads %0d, expected %0d", value, least));
  endfunction

  function automatic int update_expect(longint first, longint last, longint performed);
    if (performed >= 0)
      return update_seen(performed);
    if (update_state == 1)
      return (first > update_high) ? 1 : 2;
    if (update_state == 2) begin
      if (settled[set_ambiguity] == 1)
        return 0;
      if (settled[set_ambiguity] == 2)
        return 1;
      return 2;
    end
    return (first > update_high + 2) ? 0 : 2;
  endfunction

  function automatic void check_read(logic [11:0] address, logic [31:0] value, longint first, longint last,
                                    longint performed = -1);
    logic [31:0] expected;
    int          flag;
    int          outcome;
    expected = 'x;
    if (address == A_CTRL) begin
      expected = {26'd0, reg_low_bypass, reg_color_bypass, reg_bypass, reg_enable};
    end else if (address == A_UPDATE) begin
      outcome = update_expect(first, last, performed);
      if (value[31:1] != 0 || (outcome != 2 && int'(value[0]) != outcome))
        fail($sformatf("UPDATE reads %h, expected %s", value, (outcome == 2) ? "0 or 1" : $sformatf("%0d", outcome)));
      return;
    end else if (address == A_STATUS) begin
      if (value[31:3] != 0)
        fail($sformatf("STATUS reads %h, unused bits set", value));
      for (flag = 0; flag < 3; flag++) begin
        outcome = flag_expect(flag, first, last);
        if (outcome == 1 && value[flag])
          flag_seen_set[flag]++;
        if (outcome == 0 && !value[flag])
          flag_seen_clear++;
        if (outcome != 2 && int'(value[flag]) != outcome)
          fail($sformatf("STATUS reads %h, bit %0d (%s) should be %0d", value, flag,
                         (flag == 0) ? "UNDERRUN" : (flag == 1) ? "MALFORMED" : "SYNC_ERROR", outcome));
      end
      return;
    end else if (address == A_STRIPE) begin
      check_stripe_register(value, first, last);
      return;
    end else if (address == A_REBUILD_MAX) begin
      check_rebuild_register(value, first, last);
      return;
    end else if (address == A_LEVEL0) begin
      expected = {22'd0, staged_set.l0};
    end else if (address == A_LEVEL1) begin
      expected = {22'd0, staged_set.l1};
    end else if (address == A_LEVEL2) begin
      expected = {22'd0, staged_set.l2};
    end else if (address == A_RECIP0) begin
      expected = {16'd0, staged_set.r0};
    end else if (address == A_RECIP1) begin
      expected = {16'd0, staged_set.r1};
    end else if (address >= A_QTABLE && address < A_QTABLE + 12'h060) begin
      expected = reg_qtable[(address - A_QTABLE) / 4];
    end else begin
      fail($sformatf("bench: read check of unmapped address %h", address));
      return;
    end
    if (value !== expected)
      fail($sformatf("register %h reads %h, expected %h", address, value, expected));
  endfunction

  // Register writes: the expected response (0 OKAY, 1 ERROR, 2 either)
  function automatic int write_expect(logic [11:0] address, logic [2:0] size, longint performed = -1);
    if (size != 3'd2 || address[1:0] != 2'd0)
      return 1;
    if (address == A_CTRL || address == A_UPDATE || address == A_STATUS || address == A_REBUILD_MAX)
      return 0;
    if (address >= A_LEVEL0 && address <= A_RECIP1) begin
      if (performed >= 0)
        return update_seen(performed);
      if (update_state == 1)
        return 1;
      if (update_state == 2)
        return (settled[set_ambiguity] == 1) ? 0 : (settled[set_ambiguity] == 2) ? 1 : 2;
      return 0;
    end
    if (address >= A_QTABLE && address < A_QTABLE + 12'h060)
      return reg_enable ? 1 : 0;
    return 1;
  endfunction

  function automatic void apply_write(logic [11:0] address, logic [31:0] data, longint first, longint last,
                                     longint performed = -1);
    int taken;
    int posted;
    if (address == A_CTRL) begin
      // Only the planned write in flight may change the bits among accepted pixels
      if (switch_active && switch_last == NEVER && first == switch_first && data[5:0] == switch_control)
        switch_last = last;
      else if (last_pixel_accept >= first - 1 && data[5:0] != {reg_low_bypass, reg_color_bypass, reg_bypass, reg_enable})
        fail("bench: a CTRL write overlapped accepted pixels");
      if (reg_enable && !data[0])
        engine_disabled(first, last);
      if (!reg_enable && data[0])
        engine_enabled();
      reg_enable = data[0];
      reg_bypass = data[1];
      reg_color_bypass = data[4:2];
      reg_low_bypass = data[5];
    end else if (address == A_UPDATE) begin
      if (data[0] && performed >= 0) begin
        update_change(performed, performed, 1'b1, 0);
        taken = -1;
        posted = -1;
        foreach (update_taken[i])
          if (update_taken[i] == performed)
            taken = i;
        foreach (update_posted[i])
          if (update_posted[i] == performed)
            posted = i;
        if (posted >= 0)
          update_posted.delete(posted);
        if (taken >= 0)
          update_taken.delete(taken);
        else if (update_early && update_state == 1)
          update_high = last;
        else if (!update_early)
          update_arm(performed, performed);
      end else if (data[0]) begin
        update_change(first, last, 1'b1, 0);
        if (update_early && update_state == 1)
          update_high = last;
        else if (!update_early)
          update_arm(first, last);
      end
      update_early = 1'b0;
    end else if (address == A_STATUS) begin
      for (int flag = 0; flag < 3; flag++)
        if (data[flag])
          flag_clear(flag, first, last);
    end else if (address == A_REBUILD_MAX) begin
      rebuild_clear_low = first;
      rebuild_clear_high = last;
      history_unknown = 1'b0;
    end else if (address == A_LEVEL0) begin
      staged_set.l0 = data[9:0];
    end else if (address == A_LEVEL1) begin
      staged_set.l1 = data[9:0];
    end else if (address == A_LEVEL2) begin
      staged_set.l2 = data[9:0];
    end else if (address == A_RECIP0) begin
      staged_set.r0 = data[15:0];
    end else if (address == A_RECIP1) begin
      staged_set.r1 = data[15:0];
    end else if (address >= A_QTABLE && address < A_QTABLE + 12'h060) begin
      reg_qtable[(address - A_QTABLE) / 4] = data;
    end
  endfunction
