// Test sequences of the testbench

  // Register access
  longint ctrl_done = 0;
  int     ctrl_writes = 0;
  bit     pollers_stop = 1'b0;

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

  // The expected response of a write is taken as its address phase is driven
  function automatic int reg_write_expect(reg_request_t request);
    if (request.operation != REG_WRITE)
      return 0;
    return write_expect(request.address, request.size);
  endfunction

  task automatic reg_finish(reg_request_t request, ahb_result_t result, int expected);
    if (request.operation == REG_WRITE) begin
      if (result.aborted)
        fail($sformatf("write of %h to %h was aborted", request.data, request.address));
      else if (expected != 2 && int'(result.error) != expected)
        fail($sformatf("write of %h to %h (size %0d): response %s, expected %s", request.data, request.address,
                       request.size, result.error ? "ERROR" : "OKAY", expected ? "ERROR" : "OKAY"));
      if (!result.aborted && !result.error && request.size == 3'd2 && request.address[1:0] == 2'd0)
        apply_write(request.address, request.data, result.address_cycle, result.done_cycle);
      if (request.address == A_CTRL) begin
        ctrl_writes--;
        ctrl_busy = ctrl_writes > 0;
        ctrl_done = cycle;
      end
    end else begin
      if (result.aborted || result.error)
        fail($sformatf("read of %h: %s", request.address, result.aborted ? "aborted" : "ERROR response"));
      else
        check_read(request.address, result.data, result.address_cycle, result.done_cycle);
    end
    reg_values[request.id] = result.data;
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
      control = {30'(random32()), reg_bypass, reg_enable};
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
    chain_write(A_CTRL, {30'(random32()), 2'b00});
    chain_read(A_STRIPE);
    chain_read(A_STATUS);
    chain_write(address, fresh_value(address));
    chain_read(address);
    chain_write(A_CTRL, {30'(random32()), 2'b01});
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
    reg_write(A_CTRL, {30'(random32()), bypass, enable});
  endtask

  // Resets of both domains together; the AHB reset is released just after a rising edge
  // The AHB clock rises at ahb_phase + 10 ns and every 20 ns after
  function automatic real ahb_rise_after(real from);
    return ahb_phase + 10.0 + 20.0 * $ceil((from - ahb_phase - 10.0) / 20.0);
  endfunction

  function automatic real pix_rise_time(longint number);
    return real'(number - 1) * pix_period + pix_period / 2.0;
  endfunction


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
    return (line % 4 == 0) ? 841 : 842;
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
    while (!pollers_stop) begin
      wait_cycles(interval + random_range(0, interval / 4));
      if (pollers_stop)
        break;
      reg_check(A_STATUS);
      reg_check(A_STRIPE);
      reg_check(A_REBUILD_MAX);
      reg_check(A_UPDATE);
    end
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

  task automatic end_run();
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
    $display("AHB accesses with OKAY after 5, 6, 7 cycles of HREADYOUT low: %0d, %0d, %0d; back to back %0d",
             ahb_okay_waits[5], ahb_okay_waits[6], ahb_okay_waits[7], ahb_back_to_back);
    $display("STATUS bits seen set when required: UNDERRUN %0d, MALFORMED %0d, SYNC_ERROR %0d; clear when required %0d",
             flag_seen_set[0], flag_seen_set[1], flag_seen_set[2], flag_seen_clear);
    if (latency < 0)
      fail("no pixel came out, so the latency was not measured");
    else
      $display("FIGURE pixel_latency %0d", latency);
    if (latency >= 0 && latency != SPEC_LATENCY)
      fail($sformatf("pixel latency %0d differs from the specification's %0d", latency, SPEC_LATENCY));
    $display("test %s: %0d errors, %0.0f ns simulated", test_name, errors, $realtime);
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
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask
