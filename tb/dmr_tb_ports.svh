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

  // A smooth picture with some texture, or directed or random values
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
  } ahb_result_t;

  function automatic longint pix_cycle_at(real when);
    return longint'($ceil((when - pix_period / 2.0) / pix_period)) + 1;
  endfunction

  ahb_request_t ahb_q[$];
  ahb_result_t  ahb_results [int];
  int           ahb_next_id = 1;
  event         ahb_event;
  bit           ahb_idle_select = 1'b0;
  int           ahb_okay_waits [8] = '{default: 0};
  int           ahb_back_to_back = 0;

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
      next_rise = $realtime + 10.0;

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
          error_first = 1'b1;
        end else if (ready === 1'b1) begin
          if (response === 1'b1 && !error_first)
            fail("ERROR response without its first cycle");
          if (response === 1'b0 && error_first)
            fail("two-cycle ERROR response ends with OKAY");

          // The access length holds for the specification's pixel clock only
          if (response === 1'b0 && pix_period == 10.0 && (waits < 5 || waits > 7))
            fail($sformatf("access to %h (HWRITE %b) ended with OKAY after %0d cycles with HREADYOUT low, not 5 to 7",
                           data_phase.address, data_phase.write, waits));
          if (response === 1'b0)
            ahb_okay_waits[(waits < 7) ? waits : 7]++;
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
          ahb_results[address_phase.id] = result;
        end else begin
          ahb_finish(address_phase, 1'b0, 1'b0, '0, next_rise);
          ->ahb_event;
        end
        address_valid = 1'b0;
      end
    end
  end


  // Resets
  function automatic void pix_reset_assert();
    pix_rst_n = 1'b0;
    pix_reset_fall = $realtime;
    model_reset();
    coef_flush = 1'b1;
  endfunction

  function automatic void pix_reset_release();
    pix_rst_n = 1'b1;
    pix_reset_rise = $realtime;
    pixel_blackout_until = cycle + 6;
  endfunction

  function automatic void ahb_reset_assert();
    ahb_rst_n = 1'b0;
    ahb_reset_fall = $realtime;
  endfunction

  function automatic void ahb_reset_release();
    ahb_rst_n = 1'b1;
    ahb_reset_rise = $realtime;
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
