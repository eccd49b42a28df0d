// Test sequences of the testbench

  // Register access
  longint ctrl_done = 0;
  int     ctrl_writes = 0;
  bit     pollers_stop = 1'b0;

  // Pollers and feeders that a test forks and that may still be running
  int     helpers_running = 0;

  always @(posedge pix_clk)
    coef_ready_sure_low <= !reg_enable && !ctrl_busy && cycle > ctrl_done + 4 && pix_rst_n === 1'b1;

  task automatic ahb_transfer(bit write, logic [11:0] address, logic [31:0] data, output ahb_result_t result,
                              input logic [2:0] size = 3'd2);
    int id;
    id = ahb_post(write, address, data, size);
    ahb_wait(id, result);
  endtask

  // Checked register accesses go through one agent, which keeps the checks in
  // one place and every caller small
  localparam int REG_WRITE = 0;
  localparam int REG_READ = 1;

  typedef struct {
    int          operation;
    logic [11:0] address;
    logic [31:0] data;
    logic [2:0]  size;
    bit          chained;
    bit          late;
    int          id;
  } reg_request_t;

  reg_request_t reg_q[$];
  int           reg_issued = 0;
  int           reg_finished = 0;
  logic [31:0]  reg_values [int];
  ahb_result_t  reg_last_result;
  event         reg_posted;
  event         reg_completed;

  task automatic reg_access(int operation, logic [11:0] address, logic [31:0] data, logic [2:0] size,
                            output logic [31:0] value);
    reg_request_t request;
    request.operation = operation;
    request.address = address;
    request.data = data;
    request.size = size;
    request.chained = 1'b0;
    request.late = 1'b0;
    request.id = ++reg_issued;
    reg_q.push_back(request);
    ->reg_posted;
    while (reg_finished < request.id)
      @(reg_completed);
    value = reg_values[request.id];
    reg_values.delete(request.id);
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data, input logic [2:0] size = 3'd2);
    logic [31:0] value;
    reg_access(REG_WRITE, address, data, size, value);
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] value);
    reg_access(REG_READ, address, 32'h0, 3'd2, value);
  endtask

  task automatic reg_check(logic [11:0] address);
    logic [31:0] value;
    reg_access(REG_READ, address, 32'h0, 3'd2, value);
  endtask

  // STRIPE reads while a run measures stripe margins, each with the cycle in
  // which the pixel domain performed it (p3 of the access timing)
  bit          stripe_sampling = 1'b0;
  longint      stripe_sample_cycle [$];
  logic [31:0] stripe_sample_value [$];
  int          stripe_samples_untimed = 0;

  function automatic void stripe_sample(ahb_result_t result);
    if (!result.timing_known) begin
      stripe_samples_untimed++;
      return;
    end
    if (stripe_sample_cycle.size() > 0 && result.seen_cycle - 1 <= stripe_sample_cycle[$])
      fail("bench: STRIPE reads performed out of order");
    stripe_sample_cycle.push_back(result.seen_cycle - 1);
    stripe_sample_value.push_back(result.data);
  endfunction

  // The expected response of a write is taken as its address phase is driven
  function automatic int reg_write_expect(reg_request_t request);
    if (request.operation != REG_WRITE)
      return 0;
    return write_expect(request.address, request.size);
  endfunction

  task automatic reg_finish(reg_request_t request, ahb_result_t result, int expected);
    longint performed;
    performed = result.timing_known ? result.seen_cycle - 1 : -1;

    // a band-setting write is judged by UPDATE at the edge that performs it
    if (request.operation == REG_WRITE && performed >= 0 && request.address >= A_LEVEL0 && request.address <= A_RECIP1)
      expected = write_expect(request.address, request.size, performed);
    if (request.operation == REG_WRITE) begin
      if (result.aborted)
        fail($sformatf("write of %h to %h was aborted", request.data, request.address));
      else if (expected != 2 && int'(result.error) != expected)
        fail($sformatf("write of %h to %h (size %0d): response %s, expected %s", request.data, request.address,
                       request.size, result.error ? "ERROR" : "OKAY", expected ? "ERROR" : "OKAY"));
      if (!result.aborted && !result.error && request.size == 3'd2 && request.address[1:0] == 2'd0)
        apply_write(request.address, request.data, result.address_cycle, result.done_cycle, performed);
      if (request.address == A_CTRL) begin
        ctrl_writes--;
        ctrl_busy = ctrl_writes > 0;
        ctrl_done = cycle;
      end
    end else begin
      if (result.aborted || result.error)
        fail($sformatf("read of %h: %s", request.address, result.aborted ? "aborted" : "ERROR response"));
      else
        check_read(request.address, result.data, result.address_cycle, result.done_cycle, performed);
      if (stripe_sampling && request.address == A_STRIPE && !result.aborted && !result.error)
        stripe_sample(result);
    end
    reg_values[request.id] = result.data;
    reg_last_result = result;
    reg_finished = request.id;
    ->reg_completed;
  endtask

  // A request and the chained ones behind it are posted together, so that
  // every chained address phase meets the last data-phase cycle before it
  initial begin : register_agent
    reg_request_t group[$];
    int           ids[$];
    ahb_result_t  result;
    int           expected;
    forever begin
      while (reg_q.size() == 0)
        @(reg_posted);
      group.delete();
      ids.delete();
      group.push_back(reg_q.pop_front());
      while (reg_q.size() > 0 && reg_q[0].chained)
        group.push_back(reg_q.pop_front());

      expected = reg_write_expect(group[0]);
      foreach (group[i]) begin
        if (group[i].operation == REG_WRITE && group[i].address == A_CTRL) begin
          ctrl_writes++;
          ctrl_busy = 1'b1;
        end
        ids.push_back(ahb_post(group[i].operation == REG_WRITE, group[i].address, group[i].data, group[i].size,
                               2'b10, group[i].late));
      end

      foreach (group[i]) begin
        if (i > 0)
          expected = reg_write_expect(group[i]);
        ahb_wait(ids[i], result);
        if (i > 0 && !result.aborted && !result.back_to_back)
          fail($sformatf("bench: chained access to %h did not follow the one before back to back", group[i].address));
        reg_finish(group[i], result, expected);
      end
    end
  end

  // Back-to-back accesses, checked like every other
  reg_request_t chain_steps[$];

  function automatic void chain_add(int operation, logic [11:0] address, logic [31:0] data);
    reg_request_t request;
    request.operation = operation;
    request.address = address;
    request.data = data;
    request.size = 3'd2;
    request.chained = chain_steps.size() > 0;
    request.late = random32() % 2 == 0;
    request.id = 0;
    chain_steps.push_back(request);
  endfunction

  function automatic void chain_write(logic [11:0] address, logic [31:0] data);
    chain_add(REG_WRITE, address, data);
  endfunction

  function automatic void chain_read(logic [11:0] address);
    chain_add(REG_READ, address, 32'h0);
  endfunction

  task automatic chain_run();
    int first;
    int last;
    first = reg_issued + 1;
    foreach (chain_steps[i]) begin
      chain_steps[i].id = ++reg_issued;
      reg_q.push_back(chain_steps[i]);
    end
    last = reg_issued;
    chain_steps.delete();
    ->reg_posted;
    while (reg_finished < last)
      @(reg_completed);
    for (int id = first; id <= last; id++)
      reg_values.delete(id);
  endtask

  // A write value whose register bits differ from what the register holds
  function automatic logic [31:0] fresh_value(logic [11:0] address);
    logic [31:0] held;
    logic [31:0] mask;
    logic [31:0] value;
    held = '0;
    mask = 32'hFFFF_FFFF;
    case (address)
      A_LEVEL0: held = {22'd0, staged_set.l0};
      A_LEVEL1: held = {22'd0, staged_set.l1};
      A_LEVEL2: held = {22'd0, staged_set.l2};
      A_RECIP0: held = {16'd0, staged_set.r0};
      A_RECIP1: held = {16'd0, staged_set.r1};
      default:  held = reg_qtable[(address - A_QTABLE) / 4];
    endcase
    if (address >= A_LEVEL0 && address <= A_LEVEL2)
      mask = 32'h3FF;
    else if (address == A_RECIP0 || address == A_RECIP1)
      mask = 32'hFFFF;
    value = random32();
    if ((value & mask) == held)
      value ^= 32'h1;
    return value;
  endfunction

  // Random data for CTRL bits 31 to 6, with LOW_BYPASS (bit 5) left to the
  // caller. The random word is drawn as for the 27 bits above bit 4 before
  // release 2.3, so the runs keep their random sequence.
  function automatic logic [25:0] ctrl_reserved();
    logic [26:0] random;
    random = 27'(random32());
    return random[26:1];
  endfunction

  // Back-to-back sequences on an idle pixel path with the band settings
  // unarmed. The tables are rewritten while ENABLE is 0.
  task automatic back_to_back_accesses(int rounds);
    logic [11:0] address;
    logic [31:0] control;
    for (int round = 0; round < rounds; round++) begin
      // each band register written and read back at once, then read in turn
      for (int i = 0; i < 5; i++) begin
        address = A_LEVEL0 + 12'(4 * i);
        chain_write(address, fresh_value(address));
        chain_read(address);
      end
      for (int i = 4; i >= 0; i--)
        chain_read(A_LEVEL0 + 12'(4 * ((i + round) % 5)));
      chain_read(A_QTABLE + 12'(4 * random_range(0, 11)));
      chain_read(A_QTABLE + 12'(4 * random_range(12, 23)));
      chain_run();

      // CTRL rewritten with its value, then STRIPE and STATUS at once
      control = {ctrl_reserved(), reg_low_bypass, reg_color_bypass, reg_bypass, reg_enable};
      chain_write(A_STATUS, 32'h7);
      chain_write(A_CTRL, control);
      chain_read(A_STRIPE);
      chain_write(A_CTRL, control);
      chain_read(A_STATUS);
      chain_read(A_REBUILD_MAX);
      chain_read(A_CTRL);
      chain_run();
    end

    // ENABLE cleared and set again, a table word written while it is 0 and refused while it is 1
    address = A_QTABLE + 12'(4 * random_range(0, 23));
    chain_write(A_CTRL, {ctrl_reserved(), 6'b000000});
    chain_read(A_STRIPE);
    chain_read(A_STATUS);
    chain_write(address, fresh_value(address));
    chain_read(address);
    chain_write(A_CTRL, {ctrl_reserved(), 6'b000001});
    chain_read(A_STRIPE);
    chain_write(address, ~reg_qtable[(address - A_QTABLE) / 4]);
    chain_read(address);
    chain_read(A_CTRL);
    chain_run();
  endtask

  // Reads of different registers back to back, in a random order
  task automatic poll_back_to_back(int interval);
    logic [11:0] addresses[6] = '{A_STATUS, A_STRIPE, A_REBUILD_MAX, A_UPDATE, A_CTRL, A_LEVEL1};
    logic [11:0] swap;
    int          pick;
    helpers_running++;
    while (!pollers_stop) begin
      wait_cycles(interval + random_range(0, interval / 4));
      if (pollers_stop)
        break;
      for (int i = 5; i > 0; i--) begin
        pick = random_range(0, i);
        swap = addresses[i];
        addresses[i] = addresses[pick];
        addresses[pick] = swap;
      end
      foreach (addresses[i])
        chain_read(addresses[i]);
      chain_run();
    end
    helpers_running--;
  endtask

  // STRIPE alone, 16 reads back to back at a time
  task automatic poll_stripe();
    helpers_running++;
    while (!pollers_stop) begin
      for (int i = 0; i < 16; i++)
        chain_read(A_STRIPE);
      chain_run();
    end
    helpers_running--;
  endtask

  task automatic check_register_file();
    reg_check(A_CTRL);
    reg_check(A_UPDATE);
    reg_check(A_STATUS);
    reg_check(A_STRIPE);
    reg_check(A_REBUILD_MAX);
    for (int i = 0; i < 5; i++)
      reg_check(A_LEVEL0 + 12'(4 * i));
    for (int i = 0; i < 24; i++)
      reg_check(A_QTABLE + 12'(4 * i));
  endtask

  // Engine set-up
  task automatic write_band_set(band_set_t set);
    reg_write(A_LEVEL0, {22'(random32()), set.l0});
    reg_write(A_LEVEL1, {22'(random32()), set.l1});
    reg_write(A_LEVEL2, {22'(random32()), set.l2});
    reg_write(A_RECIP0, {16'(random32()), set.r0});
    reg_write(A_RECIP1, {16'(random32()), set.r1});
  endtask

  task automatic configure(band_set_t set);
    for (int i = 0; i < 24; i++)
      reg_write(A_QTABLE + 12'(4 * i), qtable_words[i]);
    write_band_set(set);
    reg_write(A_UPDATE, 32'h1);
  endtask

  task automatic set_ctrl(bit enable, bit bypass = 1'b0);
    reg_write(A_CTRL, {ctrl_reserved(), 4'b0000, bypass, enable});
  endtask

  // Planned writes. The master drives an address phase at the AHB falling
  // edge before the rising edge that samples it.
  task automatic wait_to_post(real edge_time);
    wait_until(edge_time - AHB_PERIOD / 2.0 - 0.25);
  endtask

  // The first pixel to see a write whose address phase comes at an AHB edge,
  // with no access in between
  function automatic longint seen_after(real edge_time);
    return first_seeing(request_rise(edge_time, ahb_request_fall));
  endfunction

  // The first AHB edge whose write the pixel domain sees in cycle earliest or later
  function automatic real write_edge_from(longint earliest, output longint seen);
    real edge_time;
    edge_time = ahb_rise_after(pix_rise_time(earliest - 4) - 3.0 * AHB_PERIOD);
    seen = seen_after(edge_time);
    while (seen < earliest) begin
      edge_time += AHB_PERIOD;
      seen = seen_after(edge_time);
    end
    return edge_time;
  endfunction

  // The AHB edge whose write the pixel domain sees first in cycle wanted, or
  // in the nearest cycle that an edge gives (the earlier of two), which the
  // log then names
  function automatic real write_edge_near(string what, longint wanted, longint line_start, output longint seen);
    real    after_time;
    longint after_seen;
    real    before_time;
    longint before_seen;
    after_time = write_edge_from(wanted, after_seen);
    before_time = after_time - AHB_PERIOD;
    before_seen = seen_after(before_time);
    if (after_seen == wanted || after_seen - wanted < wanted - before_seen) begin
      seen = after_seen;
    end else begin
      seen = before_seen;
      after_time = before_time;
    end
    if (seen != wanted)
      $display("%s: no write is seen first in cycle %0d (column %0d), moved to cycle %0d (column %0d)", what, wanted,
               wanted - line_start, seen, seen - line_start);
    return after_time;
  endfunction

  // A planned write must come at its edge and with the timing that the plan took
  function automatic void check_planned(string what, ahb_result_t result, real edge_time, longint seen);
    if (!edges_meet(result.address_time, edge_time))
      fail($sformatf("bench: %s: the address phase came at %0.2f ns, planned %0.2f ns", what, result.address_time,
                     edge_time));
    else if (!result.timing_known || result.seen_cycle != seen)
      fail($sformatf("bench: %s: the write's access timing is not the planned one", what));
  endfunction

  // Resets of both domains together; the AHB reset is released just after a rising edge
  task automatic reset_all(real length);
    pix_reset_assert();
    ahb_reset_assert();
    #(length);
    wait_until(ahb_rise_after($realtime) + 0.5);
    ahb_reset_release();
    pix_reset_release();
    monitor_on = 1'b1;
    wait_cycles(10);
  endtask

  // Lines of a frame
  int     fixed_period = 0;
  longint planned [int];
  longint planned_end [int];

  function automatic int period_of(int line);
    if (fixed_period > 0)
      return fixed_period;
    return panel_line_clocks(line);
  endfunction

  function automatic longint push_frame_line(int frame, int line, bit sof, int pattern, int gap_percent = 0,
                                             int marker_percent = 0, int pixels = COLUMNS);
    line_t  entry;
    longint start;
    entry = make_line(pixels, period_of(line), 1'b1, sof, frame, line, pattern);
    entry.gap_percent = gap_percent;
    entry.marker_percent = marker_percent;
    start = push_line(entry);
    planned[frame * 4096 + line] = start;
    planned_end[frame * 4096 + line] = start + ((gap_percent > 0) ? later(pixels, entry.period - BLANKING_KEPT) : pixels);
    return start;
  endfunction

  function automatic void push_frame(int frame, int first, int count, bit sof, int pattern, int gap_percent = 0,
                                     int marker_percent = 0);
    for (int line = first; line < first + count; line++)
      void'(push_frame_line(frame, line, sof && line == first, pattern, gap_percent, marker_percent));
  endfunction

  function automatic longint start_of(int frame, int line);
    if (!planned.exists(frame * 4096 + line)) begin
      fail($sformatf("bench: line %0d of frame %0d was never planned", line, frame));
      return cycle;
    end
    return planned[frame * 4096 + line];
  endfunction

  // Waits for the horizontal blanking after a line
  task automatic at_blanking(int frame, int line);
    longint target;
    target = start_of(frame, line);
    target = planned_end[frame * 4096 + line] + 12;
    if (cycle > target + 40)
      fail($sformatf("bench: blanking after line %0d of frame %0d already passed", line, frame));
    wait_cycle(target);
  endtask

  // The first blanking after a line whose end is still ahead
  task automatic next_blanking(int frame, inout int line);
    while (planned.exists(frame * 4096 + line) && planned_end[frame * 4096 + line] + 12 < cycle + 2)
      line++;
    at_blanking(frame, line);
  endtask

  task automatic wait_lines_done();
    wait_cycle(line_tail + 24);
  endtask

  // Waits until the model is sure that the record of a stripe is rebuilt, or
  // that it was a bad record. Records accepted before job index first are
  // skipped, so that an earlier record of the same stripe does not count.
  task automatic wait_rebuilt(int stripe, int first = 0);
    int found;
    found = -1;
    while (found < 0) begin
      for (int i = jobs.size() - 1; i >= later(first, epoch_first_job); i--)
        if (jobs[i].stripe == stripe && jobs[i].started && !jobs[i].aborted) begin
          found = i;
          break;
        end
      if (found < 0)
        wait_cycles(16);
    end
    if (jobs[found].good)
      wait_cycle(jobs[found].ready_high + 2);
    else
      wait_cycle(jobs[found].start_high + 2);
  endtask

  task automatic poll_registers(int interval);
    helpers_running++;
    while (!pollers_stop) begin
      wait_cycles(interval + random_range(0, interval / 4));
      if (pollers_stop)
        break;
      reg_check(A_STATUS);
      reg_check(A_STRIPE);
      reg_check(A_REBUILD_MAX);
      reg_check(A_UPDATE);
    end
    helpers_running--;
  endtask

  // Take outcome of a stripe: 1 taken, 0 underrun, 2 still open
  function automatic int take_outcome(int stripe);
    int value;
    if (!take_result.exists(stripe))
      return 0;
    value = take_result[stripe];
    if (value >= 0)
      return value;
    if (settled[-value] == 0)
      return 2;
    return (settled[-value] == 1) ? 1 : 0;
  endfunction

  // Access lengths seen, 4 to 7 cycles always and any other that came
  function automatic void print_lengths();
    string text;
    text = "";
    foreach (ahb_okay_waits[waits])
      if ((waits >= 4 && waits <= 7) || ahb_okay_waits[waits] > 0) begin
        if (text != "")
          text = {text, ", "};
        text = {text, $sformatf("%0d", ahb_okay_waits[waits])};
        if (waits == 15)
          text = {text, " after 15 or more"};
        else
          text = {text, $sformatf(" after %0d", waits)};
      end
    $display("AHB accesses with OKAY by cycles of HREADYOUT low, %0d to %0d allowed: %s; back to back %0d",
             length_least(), length_most(), text, ahb_back_to_back);
    $display("AHB access lengths as the access timing gives them: %0d OKAY and %0d ERROR checked, %0d OKAY left to the range after a reset",
             ahb_exact_lengths, ahb_exact_errors, ahb_open_lengths);
  endfunction

  // Pixels still in flight, then the counts and the latency of the test that ends
  task automatic test_summary();
    int limit;
    limit = 0;
    while (expected_q.size() > 0 && limit < 100) begin
      wait_cycles(1);
      limit++;
    end
    if (expected_q.size() > 0)
      fail($sformatf("%0d accepted pixels never came out", expected_q.size()));
    $display("pixels in %0d, out %0d, corrected %0d, takes %0d, underruns %0d, records %0d, stream stalls %0d",
             pixels_in, pixels_out, corrected_pixels, takes, underruns, coef_records_done, coef_stalls);
    print_lengths();
    $display("STATUS bits seen set when required: UNDERRUN %0d, MALFORMED %0d, SYNC_ERROR %0d; clear when required %0d",
             flag_seen_set[0], flag_seen_set[1], flag_seen_set[2], flag_seen_clear);
    if (latency < 0)
      fail("no pixel came out, so the latency was not measured");
    else
      $display("FIGURE pixel_latency %0d", latency);
    if (latency >= 0 && latency != SPEC_LATENCY)
      fail($sformatf("pixel latency %0d differs from the specification's %0d", latency, SPEC_LATENCY));
    $display("test %s: %0d errors, %0.0f ns simulated", test_name, errors - earlier_errors, $realtime - test_start);
  endtask

  int tests_in_run = 1;

  task automatic end_run();
    test_summary();
    if (tests_in_run > 1)
      $display("tests %s: %0d errors", test_list, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish(0);
  endtask

  `include "dmr_tb_runs.svh"

  task automatic run_test();
    case (test_name)
      "workload":      test_workload();
      "deadline":      test_deadline();
      "update":        test_update();
      "levels":        test_levels();
      "records":       test_records();
      "traffic":       test_traffic();
      "sync":          test_sync();
      "reset_sweep":   test_reset_sweep();
      "reset_traffic": test_reset_traffic();
      "late_record":   test_late_record();
      "late_sync":     test_late_sync();
      "color_bypass":  test_color_bypass();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  function automatic bit known_test(string name);
    case (name)
      "workload", "deadline", "update", "levels", "records", "traffic", "sync", "reset_sweep", "reset_traffic",
      "late_record", "late_sync", "color_bypass":
        return 1'b1;
      default:
        return 1'b0;
    endcase
  endfunction

  // The names of a +test list, empty ones included so that they fail
  typedef string string_queue_t[$];

  function automatic string_queue_t split_tests(string list);
    string_queue_t names;
    int            first;
    first = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        names.push_back(list.substr(first, i - 1));
        first = i + 1;
      end
    return names;
  endfunction

  // Tests of one run

  // Every variable of the bench back to its value at time 0. The vectors, the
  // run options, the cycle count and the errors stay.
  function automatic void bench_restart();
    // reference model
    expected_q.delete();
    ambiguities = 0;
    for (int i = 0; i < AMBIGUITIES_MAX; i++) begin
      settled[i] = 0;
      ambiguity_text[i] = "";
    end
    for (int flag = 0; flag < 3; flag++) begin
      flag_events[flag].delete();
      flag_seen_set[flag] = 0;
    end
    flag_seen_clear = 0;
    jobs.delete();
    job_next = 0;
    decoder_low = 0;
    decoder_high = 0;
    decoder_wake = 0;
    for (int h = 0; h < 2; h++) begin
      half_state[h] = HALF_FREE;
      half_job[h] = 0;
      half_free_low[h] = 0;
      half_free_high[h] = 0;
      half_ambiguity[h] = 0;
      half_take[h] = 0;
    end
    position_known = 1'b0;
    position_line = 0;
    position_column = 0;
    frame_count = 0;
    current_valid = 1'b0;
    current_stripe = 0;
    holding = 0;
    holding_ambiguity = 0;
    staged_valid = 1'b0;
    staged_line = 0;
    staged_group = 0;
    staged_issue = 0;
    staged_job = 0;
    staged_ambiguity = 0;
    group_ok = 1'b0;
    group_issue = 0;
    group_job = 0;
    group_ambiguity = 0;
    last_pixel_accept = -100;
    takes = 0;
    underruns = 0;
    take_result.delete();
    stripe_stats = 1'b0;
    take_log_stripe.delete();
    take_log_frame.delete();
    take_log_result.delete();
    take_log_cycle.delete();
    stripe_pixels.delete();
    stripe_corrected.delete();
    stripe_changed.delete();
    stripe_wrong.delete();
    stripe_raw.delete();
    watch_frame = -1;
    watch_pixels = 0;
    watch_corrected = 0;
    watch_changed = 0;
    corrected_pixels = 0;
    reg_enable = 1'b0;
    reg_bypass = 1'b0;
    reg_color_bypass = '0;
    reg_low_bypass = 1'b0;
    staged_set = '0;
    active_set = '0;
    previous_set = '0;
    armed_set = '0;
    set_ambiguity = 0;
    update_state = 0;
    update_low = 0;
    update_high = 0;
    update_early = 1'b0;
    update_last_start = -1;
    update_changes.delete();
    update_posted.delete();
    update_taken.delete();
    for (int i = 0; i < 24; i++)
      reg_qtable[i] = 'x;
    enable_epoch = 0;
    epoch_first_job = 0;
    rebuild_clear_low = 0;
    rebuild_clear_high = 0;
    history_unknown = 1'b0;
    switch_active = 1'b0;
    switch_first = 0;
    switch_last = NEVER;
    switch_seen = NEVER;
    switch_control = '0;
    switch_old = '0;
    switch_new = '0;
    switch_old_low = 1'b0;
    switch_new_low = 1'b0;
    switch_disable = 1'b0;
    switch_enable = 1'b0;
    switch_accept.delete();
    switch_choice.delete();
    bits_watch = 1'b0;
    bits_watch_old = '0;
    bits_watch_shown = 0;
    low_shown = 0;

    // ports
    pix_reset_fall = -1.0e9;
    pix_reset_rise = -1.0e9;
    ahb_reset_fall = -1.0e9;
    ahb_reset_rise = -1.0e9;
    line_q.delete();
    line_active = 1'b0;
    line_pixel = 0;
    line_cycle = 0;
    line_tail = 0;
    pixel_blackout_until = 0;
    directed_values.delete();
    monitor_on = 1'b0;
    latency = -1;
    pixels_in = 0;
    pixels_out = 0;
    switch_set = '0;
    switch_body = 0;
    switch_bodies.delete();
    low_sets.delete();
    coef_q.delete();
    coef_active = 1'b0;
    coef_index = 0;
    coef_flush = 1'b0;
    coef_last_accept = 0;
    coef_first_accept = 0;
    coef_records_done = 0;
    coef_stalls = 0;
    ctrl_busy = 1'b0;
    ahb_q.delete();
    ahb_results.delete();
    ahb_next_id = 1;
    ahb_idle_select = 1'b0;
    for (int i = 0; i < 16; i++)
      ahb_okay_waits[i] = 0;
    ahb_back_to_back = 0;
    ahb_request_fall = -1.0;
    ahb_timing_from = TIME_NEVER;
    ahb_exact_lengths = 0;
    ahb_open_lengths = 0;
    ahb_exact_errors = 0;

    // sequences and runs
    ctrl_done = 0;
    ctrl_writes = 0;
    pollers_stop = 1'b0;
    reg_q.delete();
    reg_issued = 0;
    reg_finished = 0;
    reg_values.delete();
    chain_steps.delete();
    stripe_sampling = 1'b0;
    stripe_sample_cycle.delete();
    stripe_sample_value.delete();
    stripe_samples_untimed = 0;
    fixed_period = 0;
    planned.delete();
    planned_end.delete();
    cut_watch = 1'b0;
    cut_seen = 0;
    cut_accept.delete();
    cut_choice.delete();
    first_cycle_hits = 0;
    first_cycle_trials = 0;
    for (int kind = 0; kind < 4; kind++)
      first_cycle_kind[kind] = 0;
    feeder_stop = 1'b0;
    feeder_done = 1'b0;
    ctrl_upper = '0;
    switch_trials.delete();
    low_errors = 0;
  endfunction

  // The records whose words the SRAMs may still hold for the next test: the
  // last two streamed and one streamed in part, and for each half the last
  // finished rebuild with every one that may have written after it
  function automatic void keep_carried();
    job_t job;
    carried_from = test_name;
    carried_records.delete();
    for (int i = later(0, jobs.size() - 2); i < jobs.size(); i++)
      carried_records.push_back(jobs[i].body);
    if (coef_active && coef_index > 0)
      carried_records.push_back(coef_now.body);
    carried_records_open = 2;
    for (int h = 0; h < 2; h++) begin
      carried_half[h].delete();
      carried_half_open[h] = 1'b1;
    end
    foreach (jobs[i]) begin
      job = jobs[i];
      if (!job.good || !job.started || job.dropped)
        continue;
      if (!job.aborted && !job.finish_open && job.ready_high < cycle)
        carried_half[job.stripe % 2].delete();
      carried_half[job.stripe % 2].push_back(job.body);
    end
  endfunction

  // The first clock edge after which both clocks repeat their phase at time 0
  function automatic real clocks_aligned_after(real from);
    real period;
    real ratio;
    period = -1.0;
    for (int count = 1; count <= 100000 && period < 0.0; count++) begin
      ratio = real'(count) * pix_period / AHB_PERIOD;
      if (ratio - $floor(ratio + 0.5) < 1.0e-6 && $floor(ratio + 0.5) - ratio < 1.0e-6)
        period = real'(count) * pix_period;
    end
    if (period < 0.0) begin
      fail($sformatf("bench: a %0.3f ns pixel clock never meets the AHB clock's phase again, so tests cannot share a run",
                     pix_period));
      return from;
    end
    return period * $ceil(from / period + 1.0e-9);
  endfunction

  // Ends a test that another follows. The test's pollers and feeders stop,
  // its accesses and lines finish and are checked, and its counts are
  // printed. Both resets are then asserted, the bench is brought back to time
  // 0, and the next test starts just after a falling pixel-clock edge at
  // which both clocks are in the phase of time 0, so that its stimulus,
  // random numbers included, comes in the same cycles as when it runs alone.
  task automatic next_test();
    pollers_stop = 1'b1;
    feeder_stop = 1'b1;
    while (helpers_running > 0 || reg_finished < reg_issued || reg_q.size() > 0 || ahb_q.size() > 0)
      wait_cycles(16);
    wait_lines_done();
    test_summary();
    keep_carried();
    pix_reset_assert();
    ahb_reset_assert();
    bench_restart();
    wait_until(clocks_aligned_after($realtime + pix_period) + 0.001);
  endtask
