`timescale 1ns/1ps

module falcon_sbc_tb;
  import falcon_sbc_tb_pkg::*;

  // RUN SETTINGS
  string  test_name = "";
  int     seed = 1;
  real    clk_period = 0.8888;
  real    ring_period = 4.0;
  real    ring_phase = 1.237;
  longint cycle_limit = 200000;
  logic   settings_ready = 1'b0;
  longint cycle = 0;                 // clk rising edges so far
  longint ring_cycle = 0;            // ring_clk rising edges so far

  // DUT
  logic         clk = 1'b0;
  logic         mem_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b1;
  logic         job_valid = 1'b0;
  logic [4:0]   job_ray = '0;
  logic [5:0]   job_slot = '0;
  logic [27:0]  job_ref = '0;
  logic [255:0] job_coef = '0;
  logic [31:0]  job_tmin = '0;
  logic [31:0]  job_tmax = '0;
  logic         fill_valid = 1'b0;
  logic [5:0]   fill_slot = '0;
  logic [2:0]   fill_plane = '0;
  logic [255:0] fill_data = '0;
  logic         pop_valid = 1'b0;
  logic [4:0]   pop_ray = '0;
  logic         ring_in = 1'b0;
  logic         ring_in_frame = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;

  wire          job_ready;
  wire          job_credit_valid;
  wire [4:0]    job_credit_ray;
  wire          fill_ready;
  wire          pop_ready;
  wire          pop_rsp_valid;
  wire          pop_rsp_hit;
  wire [4:0]    pop_rsp_count;
  wire [27:0]   pop_rsp_ref;
  wire [255:0]  pop_rsp_record;
  wire [31:0]   pop_avail;
  wire          ring_out;
  wire          ring_out_frame;
  wire [15:0]   scan_out;
  wire          scan_mem_out;
  wire          scan_ring_out;

  falcon_sbc dut (
    .clk              (clk),
    .mem_clk          (mem_clk),
    .rst_n            (rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .job_valid        (job_valid),
    .job_ready        (job_ready),
    .job_ray          (job_ray),
    .job_slot         (job_slot),
    .job_ref          (job_ref),
    .job_coef         (job_coef),
    .job_tmin         (job_tmin),
    .job_tmax         (job_tmax),
    .job_credit_valid (job_credit_valid),
    .job_credit_ray   (job_credit_ray),
    .fill_valid       (fill_valid),
    .fill_ready       (fill_ready),
    .fill_slot        (fill_slot),
    .fill_plane       (fill_plane),
    .fill_data        (fill_data),
    .pop_valid        (pop_valid),
    .pop_ready        (pop_ready),
    .pop_ray          (pop_ray),
    .pop_rsp_valid    (pop_rsp_valid),
    .pop_rsp_hit      (pop_rsp_hit),
    .pop_rsp_count    (pop_rsp_count),
    .pop_rsp_ref      (pop_rsp_ref),
    .pop_rsp_record   (pop_rsp_record),
    .pop_avail        (pop_avail),
    .ring_in          (ring_in),
    .ring_in_frame    (ring_in_frame),
    .ring_out         (ring_out),
    .ring_out_frame   (ring_out_frame),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (16'd0),
    .scan_out         (scan_out),
    .scan_mem_in      (1'b0),
    .scan_mem_out     (scan_mem_out),
    .scan_ring_in     (1'b0),
    .scan_ring_out    (scan_ring_out)
  );

  // RESULT REPORTING
  int    error_count = 0;
  string first_error = "";
  logic  finishing = 1'b0;
  logic  debug_ring = 1'b0;

  function automatic string now_text();
    return $sformatf("%0.3f ns, clk edge %0d", $realtime, cycle);
  endfunction

  task automatic fail(input string message);
    error_count++;
    if (error_count == 1)
      first_error = message;
    if (error_count <= 20)
      $display("BENCH FAIL at %s: %s", now_text(), message);
    if (error_count == 20 && !finishing)
      finish_bench();
  endtask

  // Check counts printed at the end, and used by each test to prove its cases happened.
  int checked_records = 0;
  int checked_empty_pops = 0;
  int checked_credits = 0;
  int checked_avail = 0;
  int checked_ready = 0;
  int checked_frames = 0;
  int checked_ring_bits = 0;
  int checked_snapshots = 0;
  int jobs_total = 0;
  int fills_total = 0;
  int drops_total = 0;
  int survivors_total = 0;
  int core_resets = 0;
  int ring_resets = 0;
  int first_jobs_after_reset = 0;
  int first_pops_after_reset = 0;
  int first_fills_after_reset = 0;
  int first_frames_after_reset = 0;
  int seen_pop_at_write = 0;
  int seen_push_and_pop = 0;
  int seen_inflight_pop = 0;
  int seen_full_ray_pop = 0;
  int seen_late_pop = 0;
  int seen_version_choice = 0;

  task automatic finish_bench();
    finishing = 1'b1;
    $display("SUMMARY test=%s jobs=%0d records=%0d empty_pops=%0d credits=%0d fills=%0d drops=%0d survivors=%0d",
             test_name, jobs_total, checked_records, checked_empty_pops, checked_credits, fills_total, drops_total,
             survivors_total);
    $display("SUMMARY ready_checks=%0d avail_checks=%0d ring_frames=%0d ring_bits=%0d snapshots=%0d core_resets=%0d ring_resets=%0d",
             checked_ready, checked_avail, checked_frames, checked_ring_bits, checked_snapshots, core_resets, ring_resets);
    $display("FIGURE cycles %0d", cycle);
    if (error_count != 0)
      $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  // CLOCKS
  initial begin : core_clock
    real next_edge;
    wait (settings_ready);
    next_edge = clk_period;
    forever begin
      #(next_edge - $realtime);
      cycle = cycle + 1;
      clk = 1'b1;
      if (cycle % 8 == 0)
        mem_clk = 1'b1;
      if (cycle % 8 == 4)
        mem_clk = 1'b0;
      #(clk_period / 2.0);
      clk = 1'b0;
      next_edge = next_edge + clk_period;
      if (cycle == cycle_limit && !finishing) begin
        fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle_limit));
        finish_bench();
      end
    end
  end

  initial begin : ring_clock
    wait (settings_ready);
    #(ring_phase);
    forever begin
      ring_cycle = ring_cycle + 1;
      ring_clk = 1'b1;
      #(ring_period / 2.0);
      ring_clk = 1'b0;
      #(ring_period / 2.0);
    end
  end

  function automatic realtime clk_edge_time(input longint index);
    return index * clk_period;
  endfunction

  function automatic realtime ring_edge_time(input longint index);
    return ring_phase + (index - 1) * ring_period;
  endfunction

  // SETTINGS VERSIONS
  // Every value set that the core may hold: a ring write, the reset values after a reset, the ring's values
  // sent again after a core reset. A job may use any version between the newest one whose deadline has passed
  // and the newest one that exists.
  version_t versions [$];
  logic [1:0]  ring_control = 2'b11;
  logic [15:0] ring_tile_enable = 16'hFFFF;
  logic [4:0]  ring_limit = 5'd16;
  realtime     last_settings_write = -1.0e9;

  function automatic version_t make_version(input logic [1:0] control, input logic [15:0] tile_enable,
                                            input logic [4:0] limit, input realtime created, input realtime deadline,
                                            input logic optional);
    version_t version;
    version.job_enable = control[0];
    version.fill_enable = control[1];
    version.tile_enable = tile_enable;
    version.limit = limit;
    version.created = created;
    version.deadline = deadline;
    version.optional = optional;
    return version;
  endfunction

  function automatic int version_floor(input realtime t);
    for (int v = versions.size() - 1; v > 0; v--)
      if (!versions[v].optional && versions[v].deadline < t)
        return v;
    return 0;
  endfunction

  function automatic int version_ceiling(input realtime t);
    for (int v = versions.size() - 1; v > 0; v--)
      if (versions[v].created <= t)
        return v;
    return 0;
  endfunction

  // Returns bit 0 set when some allowed version has the enable at 0 and bit 1 when some has it at 1.
  function automatic logic [1:0] enable_choices(input realtime floor_time, input realtime t, input logic fill);
    logic [1:0] choices;
    int first;
    int last;
    choices = 2'b00;
    first = version_floor(floor_time);
    last = version_ceiling(t);
    if (last < first)
      last = first;
    for (int v = first; v <= last; v++) begin
      if ((fill ? versions[v].fill_enable : versions[v].job_enable) == 1'b1)
        choices[1] = 1'b1;
      else
        choices[0] = 1'b1;
    end
    return choices;
  endfunction

  // STAGING MODEL
  logic [255:0] stage_value [PLANES][SLOTS];
  logic         stage_filled [PLANES][SLOTS];
  logic         register_valid = 1'b0;    // staging output register holds a slot
  logic [5:0]   register_slot = '0;
  logic         register_dirty = 1'b0;
  logic         read_next = 1'b0;         // the job at the last edge reads at this one

  // last fill of planes 0 to 4
  logic         fill_active = 1'b0;
  longint       fill_accepted = 0;
  logic [5:0]   fill_word_slot = '0;
  logic [2:0]   fill_word_plane = '0;
  logic [255:0] fill_word = '0;
  logic         fill_written = 1'b0;
  longint       fill_write_edge = 0;
  longint       last_fill_write_edge = 0;

  // accepted fills, for tests that read them back
  logic          fill_log_on = 1'b0;
  fill_request_t fill_log [$];

  // STACK MODEL
  job_t      inflight [$];
  int        inflight_rays [RAYS];
  job_t      ray_fifo [RAYS][$];
  response_t responses [$];
  credit_t   credits [$];
  longint    taken_pops [RAYS][$];    // accept edges of recent pops that took a record

  // COUNTER MODEL
  logic [31:0] count_jobs = '0;
  logic [31:0] count_survivors_low = '0;
  logic [31:0] count_survivors_high = '0;
  logic [31:0] count_pops = '0;
  logic [31:0] count_dropped = '0;
  logic [31:0] count_fills = '0;
  write_event_t write_events [$];
  logic        history_on = 1'b0;
  counters_t   history [$];

  // CORE RESET TRACKING
  logic    core_started = 1'b0;      // rst_n has fallen once
  logic    core_fall_handled = 1'b0;
  logic    core_rise_seen = 1'b0;
  longint  core_fall_edge = 0;       // last clk edge before rst_n fell
  longint  core_rise_edge = 0;
  realtime core_rise_time = -1.0e9;
  logic    job_open = 1'b0;
  logic    pop_open = 1'b0;
  logic    fill_open = 1'b0;
  logic    checks_armed = 1'b0;
  longint  job_open_edge = 0;
  longint  pop_open_edge = 0;
  longint  fill_open_edge = 0;

  always @(negedge rst_n) begin
    core_fall_edge = cycle;
    core_rise_seen = 1'b0;
    core_fall_handled = 1'b0;
    core_started = 1'b1;
    foreach (versions[v])
      versions[v].optional = 1'b1;
    versions.push_back(make_version(2'b11, 16'hFFFF, 5'd16, $realtime, $realtime, 1'b0));
  end

  always @(posedge rst_n) begin
    if (core_started) begin
      core_rise_time = $realtime;
      core_rise_edge = cycle;
      core_rise_seen = 1'b1;
      versions.push_back(make_version(ring_control, ring_tile_enable, ring_limit, $realtime,
                                      $realtime + 16.0 * ring_period, 1'b0));
    end
  end

  function automatic logic core_in_reset();
    return core_started && (!core_rise_seen || rst_n == 1'b0);
  endfunction

  // SAMPLES FROM THE LAST NEGATIVE EDGE
  logic previous_job_ready = 1'b0;
  logic previous_pop_ready = 1'b0;
  logic previous_fill_ready = 1'b0;
  logic expect_job_ready = 1'b1;
  logic expect_job_either = 1'b1;

  // transfers seen at the last edge, for the drivers
  logic job_fired = 1'b0;
  logic pop_fired = 1'b0;
  logic fill_fired_unseen = 1'b0;

  // latency and throughput
  int     latency_samples = 0;
  int     latency_max = 0;
  int     latency_min = 1000;
  longint window_start = -1;
  longint window_end = -1;
  int     window_jobs = 0;
  int     next_serial = 0;

  // CORE MODEL STEP
  task automatic core_reset_model();
    inflight.delete();
    foreach (ray_fifo[r]) begin
      ray_fifo[r].delete();
      taken_pops[r].delete();
      inflight_rays[r] = 0;
    end
    responses.delete();
    credits.delete();
    count_jobs = '0;
    count_survivors_low = '0;
    count_survivors_high = '0;
    count_pops = '0;
    count_dropped = '0;
    count_fills = '0;
    write_events.delete();
    register_valid = 1'b0;
    register_dirty = 1'b0;
    read_next = 1'b0;
    job_open = 1'b0;
    pop_open = 1'b0;
    fill_open = 1'b0;
    checks_armed = 1'b1;
    core_resets++;
    sender_reset();

    // The fill in transit is still written. FILLS does not show it, because the reset clears the counters after it.
    if (fill_active && !fill_written) begin
      stage_value[fill_word_plane][fill_word_slot] = fill_word;
      stage_filled[fill_word_plane][fill_word_slot] = 1'b1;
    end
    fill_active = 1'b0;
  endtask

  task automatic accept_job(input longint k);
    job_t        job;
    logic [1279:0] planes;
    logic [260:0] sorted;
    int          count;
    logic        enabled;

    job.serial = next_serial++;
    job.accept = k;
    job.ray = job_ray;
    job.slot = job_slot;
    job.reference = job_ref;
    job.loaded = 0;

    for (int p = 0; p < PLANES; p++) begin
      if (!stage_filled[p][job_slot]) begin
        fail($sformatf("stimulus: job on slot %0d whose plane %0d was never filled", job_slot, p));
        stage_value[p][job_slot] = '0;
      end
      planes[256*p +: 256] = stage_value[p][job_slot];
    end
    job.result = job_eval(planes, job_coef, job_tmin, job_tmax);

    job.version_first = version_floor(clk_edge_time(k));
    job.version_last = version_ceiling(clk_edge_time(k));
    if (job.version_last < job.version_first)
      job.version_last = job.version_first;
    job.count_low = 16;
    job.count_high = 0;
    enabled = 1'b0;
    for (int v = job.version_first; v <= job.version_last; v++) begin
      if (versions[v].job_enable) begin
        enabled = 1'b1;
        sorted = sort_record(job.result[207:192], job.result[191:0], versions[v].tile_enable, versions[v].limit);
        count = int'(sorted[260:256]);
        if (count < job.count_low)
          job.count_low = count;
        if (count > job.count_high)
          job.count_high = count;
      end
    end
    if (!enabled) begin
      fail($sformatf("job accepted at edge %0d while every job enable in force is 0", k));
      job.count_low = 0;
    end

    job.uncontended = ray_fifo[job_ray].size() == 0 && inflight_rays[job_ray] == 0;
    inflight_rays[job_ray]++;
    inflight.push_back(job);
    count_jobs++;
    jobs_total++;
    if (window_start >= 0 && k >= window_start && (window_end < 0 || k < window_end))
      window_jobs++;
  endtask

  // Version ranges of checked records whose settings were ambiguous, for the order check.
  longint ambiguous_accept [$];
  int     ambiguous_low [$];
  int     ambiguous_high [$];

  task automatic check_record(input job_t job);
    logic [260:0] sorted;
    logic         matched;
    int           low;
    int           high;
    logic [260:0] first_expected;
    logic         have_expected;

    matched = 1'b0;
    low = 1 << 30;
    high = -1;
    first_expected = '0;
    have_expected = 1'b0;
    for (int v = job.version_first; v <= job.version_last; v++) begin
      if (!versions[v].job_enable)
        continue;
      sorted = sort_record(job.result[207:192], job.result[191:0], versions[v].tile_enable, versions[v].limit);
      if (!have_expected)
        first_expected = sorted;
      have_expected = 1'b1;
      if (sorted == {pop_rsp_count, pop_rsp_record}) begin
        matched = 1'b1;
        if (v < low)
          low = v;
        if (v > high)
          high = v;
      end
    end

    if (pop_rsp_ref !== job.reference)
      fail($sformatf("pop response of ray %0d: reference %h, expected %h (job accepted at edge %0d)", job.ray,
                     pop_rsp_ref, job.reference, job.accept));
    else if (!matched)
      fail($sformatf("pop response of ray %0d, job accepted at edge %0d slot %0d: count %0d record %h, expected count %0d record %h",
                     job.ray, job.accept, job.slot, pop_rsp_count, pop_rsp_record, first_expected[260:256],
                     first_expected[255:0]));
    else begin
      checked_records++;
      survivors_total += int'(pop_rsp_count);
      if (job.version_first != job.version_last) begin
        seen_version_choice++;
        for (int i = 0; i < ambiguous_accept.size(); i++) begin
          if ((ambiguous_accept[i] < job.accept && ambiguous_low[i] > high) ||
              (ambiguous_accept[i] > job.accept && ambiguous_high[i] < low))
            fail($sformatf("settings went backwards: job at edge %0d used version %0d..%0d, job at edge %0d used %0d..%0d",
                           ambiguous_accept[i], ambiguous_low[i], ambiguous_high[i], job.accept, low, high));
        end
        ambiguous_accept.push_back(job.accept);
        ambiguous_low.push_back(low);
        ambiguous_high.push_back(high);
        if (ambiguous_accept.size() > 256) begin
          void'(ambiguous_accept.pop_front());
          void'(ambiguous_low.pop_front());
          void'(ambiguous_high.pop_front());
        end
      end
    end
  endtask

  task automatic core_step();
    longint  k;
    longint  after_fall;
    longint  mem_after_fall;
    longint  mem_after_rise;
    logic    mem_edge;
    logic    job_fire;
    logic    pop_fire;
    logic    fill_fire;
    logic    reuse;
    logic    read_now;
    logic    bubble;
    logic    took;
    logic    discard;
    int      not_freed;
    longint  write_edge;
    write_event_t write_event;
    logic    have_record;
    job_t    record_job;
    job_t    popped;
    int      size_before;
    logic [1:0] choices;
    logic [31:0] expected_avail;
    logic    quiet_window;
    counters_t entry;
    response_t response;
    credit_t credit;

    k = cycle;
    mem_edge = (k % 8 == 0);
    job_fired = 1'b0;
    pop_fired = 1'b0;
    fill_fire = 1'b0;

    if (!core_started) begin
      previous_job_ready = job_ready;
      previous_pop_ready = pop_ready;
      previous_fill_ready = fill_ready;
      return;
    end

    after_fall = k - core_fall_edge;
    if (!core_fall_handled && after_fall >= 1) begin
      core_reset_model();
      core_fall_handled = 1'b1;
    end

    // counter events of the record written at this edge
    while (write_events.size() > 0 && write_events[0].edge_index <= k) begin
      write_event_t written;
      written = write_events.pop_front();
      count_survivors_low += written.survivors_low;
      count_survivors_high += written.survivors_high;
      count_dropped += written.dropped;
    end

    // JOB PORT READY
    if (!job_open && core_fall_handled) begin
      if (previous_job_ready) begin
        if (core_rise_seen && k > core_rise_edge) begin
          job_open = 1'b1;
          job_open_edge = k;
        end
        else if (after_fall >= 4)
          fail($sformatf("job_ready is 1 at edge %0d after rst_n fell", after_fall));
      end else if (core_rise_seen && k - core_rise_edge >= 13 &&
                   enable_choices(clk_edge_time(k), clk_edge_time(k), 1'b0) == 2'b10)
        fail("job_ready still 0 at the 13th edge after rst_n rose");
    end
    if (job_open && !expect_job_either) begin
      checked_ready++;
      if (previous_job_ready !== expect_job_ready)
        fail($sformatf("job_ready is %b, expected %b", previous_job_ready, expect_job_ready));
    end

    // POP PORT READY
    if (!pop_open && core_fall_handled) begin
      if (previous_pop_ready) begin
        if (core_rise_seen && k > core_rise_edge) begin
          pop_open = 1'b1;
          pop_open_edge = k;
        end
        else if (after_fall >= 4)
          fail($sformatf("pop_ready is 1 at edge %0d after rst_n fell", after_fall));
      end else if (core_rise_seen && k - core_rise_edge >= 13)
        fail("pop_ready still 0 at the 13th edge after rst_n rose");
    end else if (pop_open && previous_pop_ready !== 1'b1)
      fail("pop_ready fell while the core is out of reset");

    // FILL PORT READY
    if (mem_edge && core_fall_handled) begin
      mem_after_fall = k / 8 - core_fall_edge / 8;
      mem_after_rise = core_rise_seen ? k / 8 - core_rise_edge / 8 : -1;
      choices = enable_choices(clk_edge_time(k) - 16.0 * clk_period, clk_edge_time(k), 1'b1);
      if (!fill_open) begin
        if (previous_fill_ready) begin
          if (core_rise_seen && k > core_rise_edge) begin
            fill_open = 1'b1;
            fill_open_edge = k;
          end
          else if (mem_after_fall >= 3)
            fail($sformatf("fill_ready is 1 at mem_clk edge %0d after rst_n fell", mem_after_fall));
          // Accepted while the core enters reset, written before the core leaves it and never counted.
          else if (fill_valid) begin
            fill_fired_unseen = 1'b1;
            fills_total++;
            if (fill_log_on)
              fill_log.push_back('{edge_index: k, slot: fill_slot, plane: fill_plane, data: fill_data});
            if (fill_plane < 5) begin
              stage_value[fill_plane][fill_slot] = fill_data;
              stage_filled[fill_plane][fill_slot] = 1'b1;
            end
          end
        end else if (mem_after_rise >= 5 && choices == 2'b10)
          fail("fill_ready still 0 at the 5th mem_clk edge after rst_n rose");
      end else begin
        checked_ready++;
        if (choices == 2'b10 && previous_fill_ready !== 1'b1)
          fail("fill_ready is 0 with the fill enable in force at 1");
        if (choices == 2'b01 && previous_fill_ready !== 1'b0)
          fail("fill_ready is 1 with the fill enable in force at 0");
      end
    end

    // TRANSFERS AT THIS EDGE
    job_fire = job_open && job_valid && previous_job_ready;
    pop_fire = pop_open && pop_valid && previous_pop_ready;
    fill_fire = mem_edge && fill_open && fill_valid && previous_fill_ready;
    job_fired = job_fire;
    pop_fired = pop_fire;
    if (fill_fire)
      fill_fired_unseen = 1'b1;

    // accesses at the first edge with ready high after a reset
    if (job_fire && k == job_open_edge)
      first_jobs_after_reset++;
    if (pop_fire && k == pop_open_edge)
      first_pops_after_reset++;
    if (fill_fire && k == fill_open_edge)
      first_fills_after_reset++;

    // FILL ACCEPT AND WRITE
    if (fill_fire) begin
      fills_total++;
      if (fill_log_on)
        fill_log.push_back('{edge_index: k, slot: fill_slot, plane: fill_plane, data: fill_data});
      if (fill_plane < 5) begin
        if (fill_active && !fill_written)
          fail("stimulus: fill accepted while the previous one is still pending");
        fill_active = 1'b1;
        fill_accepted = k;
        fill_word_slot = fill_slot;
        fill_word_plane = fill_plane;
        fill_word = fill_data;
        fill_written = 1'b0;
      end
    end
    if (fill_active && !fill_written && k >= fill_accepted + 2 && (!read_next || k >= fill_accepted + 7)) begin
      stage_value[fill_word_plane][fill_word_slot] = fill_word;
      stage_filled[fill_word_plane][fill_word_slot] = 1'b1;
      fill_written = 1'b1;
      fill_write_edge = k;
      last_fill_write_edge = k;
      count_fills++;
      if (register_valid && register_slot == fill_word_slot)
        register_dirty = 1'b1;
    end

    // JOB ACCEPT
    read_now = 1'b0;
    if (job_fire) begin
      reuse = register_valid && job_slot == register_slot && !register_dirty;
      if (!reuse) begin
        register_valid = 1'b1;
        register_slot = job_slot;
        register_dirty = 1'b0;
        read_now = 1'b1;
      end
      accept_job(k);
    end
    read_next = read_now;

    bubble = fill_active && !fill_written && k == fill_accepted + 5 && read_now;
    choices = enable_choices(clk_edge_time(k + 1), clk_edge_time(k + 1), 1'b0);
    expect_job_ready = !bubble && choices[1];
    expect_job_either = choices == 2'b11 && !bubble;

    // POP AND RECORD
    took = 1'b0;
    have_record = inflight.size() > 0 && inflight[0].accept == k - RECORD_EDGE;
    if (have_record)
      record_job = inflight.pop_front();
    if (pop_fire) begin
      size_before = ray_fifo[pop_ray].size();
      took = size_before > 0;
      if (took) begin
        popped = ray_fifo[pop_ray].pop_front();
        if (size_before == 4)
          seen_full_ray_pop++;
        if (k == popped.loaded + WRITE_EDGE - RECORD_EDGE)
          seen_pop_at_write++;
        if (k > popped.loaded + 500)
          seen_late_pop++;
        foreach (ray_fifo[pop_ray][i])
          if (ray_fifo[pop_ray][i].loaded == k - (WRITE_EDGE - RECORD_EDGE))
            seen_push_and_pop++;
        taken_pops[pop_ray].push_back(k);
        response.edge_index = k + RESPONSE_DELAY;
        response.hit = 1'b1;
        response.job = popped;
        responses.push_back(response);
        credit.edge_index = k + CREDIT_DELAY;
        credit.ray = pop_ray;
        credits.push_back(credit);
        count_pops++;

        // pop_avail is 1 from the load edge on, so the earliest pop is one edge later
        if (popped.uncontended && k == popped.loaded + 1) begin
          latency_samples++;
          if (k + RESPONSE_DELAY - popped.accept > latency_max)
            latency_max = int'(k + RESPONSE_DELAY - popped.accept);
          if (k + RESPONSE_DELAY - popped.accept < latency_min)
            latency_min = int'(k + RESPONSE_DELAY - popped.accept);
        end
      end else begin
        if (inflight_rays[pop_ray] > 0 || (have_record && record_job.ray == pop_ray))
          seen_inflight_pop++;
        response.edge_index = k + RESPONSE_DELAY;
        response.hit = 1'b0;
        response.job = record_job;
        responses.push_back(response);
      end
    end
    // A record is discarded when its ray holds four records at the write edge. Pops accepted later than
    // FREE_DELAY edges before that edge have left ray_fifo but still hold their entries.
    if (have_record) begin
      inflight_rays[record_job.ray]--;
      write_edge = k + WRITE_EDGE - RECORD_EDGE;
      while (taken_pops[record_job.ray].size() > 0 && taken_pops[record_job.ray][0] <= write_edge - FREE_DELAY)
        void'(taken_pops[record_job.ray].pop_front());
      not_freed = taken_pops[record_job.ray].size();
      discard = ray_fifo[record_job.ray].size() + not_freed >= ENTRIES;
      write_event.edge_index = write_edge;
      write_event.survivors_low = 0;
      write_event.survivors_high = 0;
      write_event.dropped = 0;
      if (discard) begin
        write_event.dropped = 1;
        drops_total++;
      end else begin
        if (ray_fifo[record_job.ray].size() != 0)
          record_job.uncontended = 1'b0;
        record_job.loaded = k;
        ray_fifo[record_job.ray].push_back(record_job);
        write_event.survivors_low = record_job.count_low;
        write_event.survivors_high = record_job.count_high;
      end
      write_events.push_back(write_event);
    end

    // OUTPUTS AFTER THIS EDGE
    quiet_window = core_fall_handled && after_fall >= 1 && after_fall <= 3;
    if (checks_armed && !quiet_window) begin
      expected_avail = '0;
      foreach (ray_fifo[r])
        expected_avail[r] = ray_fifo[r].size() > 0;
      checked_avail++;
      if (pop_avail !== expected_avail)
        fail($sformatf("pop_avail is %h, expected %h", pop_avail, expected_avail));

      if (responses.size() > 0 && responses[0].edge_index == k) begin
        response_t expected;
        expected = responses.pop_front();
        if (pop_rsp_valid !== 1'b1)
          fail($sformatf("pop_rsp_valid is %b, expected a response of ray %0d", pop_rsp_valid,
                         expected.hit ? expected.job.ray : 5'd0));
        else if (expected.hit) begin
          if (pop_rsp_hit !== 1'b1)
            fail($sformatf("pop response of ray %0d has hit %b, expected 1", expected.job.ray, pop_rsp_hit));
          else
            check_record(expected.job);
        end else begin
          if (pop_rsp_hit !== 1'b0 || pop_rsp_count !== '0 || pop_rsp_ref !== '0 || pop_rsp_record !== '0)
            fail($sformatf("empty pop response is hit %b count %0d ref %h record %h, expected all 0", pop_rsp_hit,
                           pop_rsp_count, pop_rsp_ref, pop_rsp_record));
          else
            checked_empty_pops++;
        end
      end else if (pop_rsp_valid !== 1'b0)
        fail($sformatf("pop_rsp_valid is 1 with no pop accepted %0d edges before", RESPONSE_DELAY));

      if (credits.size() > 0 && credits[0].edge_index == k) begin
        credit_t expected_credit;
        expected_credit = credits.pop_front();
        if (job_credit_valid !== 1'b1 || job_credit_ray !== expected_credit.ray)
          fail($sformatf("job_credit_valid %b ray %0d, expected a credit for ray %0d", job_credit_valid,
                         job_credit_ray, expected_credit.ray));
        else
          checked_credits++;
      end else if (job_credit_valid !== 1'b0)
        fail($sformatf("job_credit_valid is 1 with no pop that took a record %0d edges before", CREDIT_DELAY));
    end

    // counter history for snapshots
    if (history_on) begin
      entry.time_stamp = clk_edge_time(k);
      entry.valid = !(core_fall_handled && after_fall >= 1 && after_fall <= 5);
      entry.jobs = count_jobs;
      entry.survivors_low = count_survivors_low;
      entry.survivors_high = count_survivors_high;
      entry.pops = count_pops;
      entry.dropped = count_dropped;
      entry.fills = count_fills;
      history.push_back(entry);
    end

    previous_job_ready = job_ready;
    previous_pop_ready = pop_ready;
    previous_fill_ready = fill_ready;
  endtask

  // SENDER, INTERSECTOR AND FILL SOURCE
  typedef enum {JOBS_OFF, JOBS_SUSTAINED, JOBS_NEWSLOT, JOBS_RANDOM} job_mode_t;
  typedef enum {POPS_OFF, POPS_FLAGGED, POPS_RANDOM} pop_mode_t;
  typedef enum {FILLS_OFF, FILLS_FULL, FILLS_RANDOM} fill_mode_t;

  job_mode_t    job_mode = JOBS_OFF;
  pop_mode_t    pop_mode = POPS_OFF;
  fill_mode_t   fill_mode = FILLS_OFF;
  int           job_rate = 100;          // percent of cycles with a new job offered
  int           pop_rate = 100;
  int           fill_rate = 100;
  logic         hold_valids = 1'b0;      // every valid high whatever the credits
  int           slot_first = 0;
  int           slot_count = 16;
  int           credits_out [RAYS];
  int           ray_pointer = 0;
  int           pop_pointer = 0;
  logic [319:0] coef_pool [16];

  job_request_t  job_queue [$];
  pop_request_t  pop_queue [$];
  fill_request_t fill_queue [$];
  logic          job_presented = 1'b0;
  logic          job_from_queue = 1'b0;
  logic          pop_from_queue = 1'b0;
  logic          fill_presented = 1'b0;
  logic          fill_from_queue = 1'b0;
  logic [5:0]    last_job_slot = '0;

  task automatic sender_reset();
    foreach (credits_out[r])
      credits_out[r] = 0;
  endtask

  function automatic int pick_ray();
    int r;
    for (int i = 0; i < RAYS; i++) begin
      r = (ray_pointer + i) % RAYS;
      if (credits_out[r] < 4) begin
        ray_pointer = (r + 1) % RAYS;
        return r;
      end
    end
    return -1;
  endfunction

  function automatic logic slot_filled(input int slot);
    for (int p = 0; p < PLANES; p++)
      if (!stage_filled[p][slot])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic logic [255:0] random_word(input int plane);
    logic [255:0] word;
    for (int i = 0; i < TILES; i++) begin
      case (plane)
        0: word[16*i +: 16] = 16'($urandom_range(2048, 0) - 2048);
        1: word[16*i +: 16] = 16'($urandom_range(2047, 0));
        default: word[16*i +: 16] = 16'($urandom_range(4095, 0) - 2048);
      endcase
    end
    return word;
  endfunction

  function automatic logic [319:0] random_coefficients();
    logic [255:0] coef;
    logic [31:0]  tmin;
    logic [31:0]  tmax;
    logic         sign;
    coef[31:0] = fp_make($urandom_range(1, 0), -9 + $urandom_range(2, 0), 23'($urandom));
    coef[63:32] = fp_make($urandom_range(1, 0), $urandom_range(2, 0), 23'($urandom));
    for (int e = 0; e < 3; e++) begin
      sign = $urandom_range(1, 0);
      coef[64 + 64*e +: 32] = fp_make(sign, -10 + $urandom_range(2, 0), 23'($urandom));
      if (sign)
        coef[96 + 64*e +: 32] = fp_make($urandom_range(1, 0), -1 + $urandom_range(2, 0), 23'($urandom));
      else
        coef[96 + 64*e +: 32] = fp_make(1'b0, 1 + $urandom_range(2, 0), 23'($urandom));
    end
    tmin = $urandom_range(1, 0) ? FP_POS_ZERO : fp_make(1'b0, -3 + $urandom_range(3, 0), 23'($urandom));
    tmax = fp_make(1'b0, 2 + $urandom_range(2, 0), 23'($urandom));
    return {tmax, tmin, coef};
  endfunction

  function automatic int random_slot();
    int slot;
    for (int tries = 0; tries < 64; tries++) begin
      slot = slot_first + $urandom_range(slot_count - 1, 0);
      if (slot_filled(slot))
        return slot;
    end
    return -1;
  endfunction

  task automatic present_job(input job_request_t request);
    job_valid = 1'b1;
    job_ray = 5'(request.ray);
    job_slot = request.slot;
    job_ref = request.reference;
    job_coef = request.coef;
    job_tmin = request.tmin;
    job_tmax = request.tmax;
  endtask

  task automatic drive_jobs();
    job_request_t request;
    int           ray;
    int           slot;
    logic [319:0] coefficients;

    if (job_fired) begin
      credits_out[job_ray]++;
      last_job_slot = job_slot;
      job_presented = 1'b0;
      if (job_from_queue)
        void'(job_queue.pop_front());
      job_from_queue = 1'b0;
    end
    if (job_presented)
      return;

    if (job_queue.size() > 0 && (job_queue[0].edge_index == 0 || job_queue[0].edge_index <= cycle + 1)) begin
      request = job_queue[0];
      if (request.ray < 0) begin
        request.ray = pick_ray();
        if (request.ray < 0) begin
          job_valid = 1'b0;
          return;
        end
        job_queue[0].ray = request.ray;
      end
      present_job(request);
      job_presented = 1'b1;
      job_from_queue = 1'b1;
      return;
    end

    job_valid = 1'b0;
    if (job_mode == JOBS_OFF || job_queue.size() > 0)
      return;
    if ($urandom_range(99, 0) >= job_rate && !hold_valids)
      return;

    ray = pick_ray();
    if (ray < 0 && hold_valids)
      ray = $urandom_range(RAYS - 1, 0);
    if (ray < 0)
      return;
    case (job_mode)
      JOBS_SUSTAINED: begin
        if ((cycle + 1) % 8 == 3)
          slot = last_job_slot;
        else
          slot = slot_first + (int'(last_job_slot) - slot_first + 1 + $urandom_range(slot_count - 2, 0)) % slot_count;
      end
      JOBS_NEWSLOT: slot = slot_first + (int'(last_job_slot) - slot_first + 1 + $urandom_range(slot_count - 2, 0)) % slot_count;
      default: slot = $urandom_range(3, 0) == 0 && slot_filled(last_job_slot) ? int'(last_job_slot) : random_slot();
    endcase
    if (slot < 0 || !slot_filled(slot))
      return;
    coefficients = coef_pool[$urandom_range(15, 0)];
    request.edge_index = 0;
    request.ray = ray;
    request.slot = 6'(slot);
    request.reference = 28'($urandom);
    request.coef = coefficients[255:0];
    request.tmin = coefficients[287:256];
    request.tmax = coefficients[319:288];
    present_job(request);
    job_presented = 1'b1;
  endtask

  task automatic drive_pops();
    int ray;
    if (pop_fired && pop_from_queue)
      void'(pop_queue.pop_front());
    pop_from_queue = 1'b0;
    if (job_credit_valid && credits_out[job_credit_ray] > 0)
      credits_out[job_credit_ray]--;

    if (pop_queue.size() > 0 && pop_queue[0].edge_index <= cycle + 1) begin
      pop_valid = 1'b1;
      pop_ray = pop_queue[0].ray;
      pop_from_queue = 1'b1;
      return;
    end
    pop_valid = 1'b0;
    if (pop_mode == POPS_OFF || pop_queue.size() > 0)
      return;
    if ($urandom_range(99, 0) >= pop_rate && !hold_valids)
      return;

    ray = -1;
    for (int i = 0; i < RAYS; i++) begin
      if (pop_avail[(pop_pointer + i) % RAYS] === 1'b1) begin
        ray = (pop_pointer + i) % RAYS;
        break;
      end
    end
    if (ray >= 0)
      pop_pointer = (ray + 1) % RAYS;
    if (pop_mode == POPS_RANDOM && (ray < 0 || $urandom_range(3, 0) == 0))
      ray = $urandom_range(RAYS - 1, 0);
    if (ray < 0 && hold_valids)
      ray = $urandom_range(RAYS - 1, 0);
    if (ray < 0)
      return;
    pop_valid = 1'b1;
    pop_ray = 5'(ray);
  endtask

  // Runs at the negative edge before each mem_clk edge.
  task automatic drive_fills();
    int slot;
    int plane;
    if (fill_fired_unseen) begin
      fill_presented = 1'b0;
      if (fill_from_queue)
        void'(fill_queue.pop_front());
      fill_from_queue = 1'b0;
      fill_fired_unseen = 1'b0;
    end
    if (fill_presented)
      return;

    if (fill_queue.size() > 0 && (fill_queue[0].edge_index == 0 || fill_queue[0].edge_index <= cycle + 1)) begin
      fill_valid = 1'b1;
      fill_slot = fill_queue[0].slot;
      fill_plane = fill_queue[0].plane;
      fill_data = fill_queue[0].data;
      fill_presented = 1'b1;
      fill_from_queue = 1'b1;
      return;
    end
    fill_valid = 1'b0;
    if (fill_mode == FILLS_OFF || fill_queue.size() > 0)
      return;
    if ($urandom_range(99, 0) >= fill_rate && !hold_valids)
      return;

    slot = slot_first + $urandom_range(slot_count - 1, 0);
    plane = (fill_mode == FILLS_RANDOM && $urandom_range(9, 0) == 0) ? $urandom_range(7, 5) :
            $urandom_range(PLANES - 1, 0);
    fill_valid = 1'b1;
    fill_slot = 6'(slot);
    fill_plane = 3'(plane);
    fill_data = random_word(plane);
    fill_presented = 1'b1;
  endtask

  always @(negedge clk) begin
    if (settings_ready && !finishing) begin
      core_step();
      drive_jobs();
      drive_pops();
      if ((cycle + 1) % 8 == 0)
        drive_fills();
    end
  end

  // RING RESET TRACKING
  logic    ring_started = 1'b0;
  logic    ring_fall_handled = 1'b0;
  logic    ring_rise_seen = 1'b0;
  longint  ring_fall_edge = 0;
  longint  ring_rise_edge = 0;
  realtime ring_rise_time = -1.0e9;

  always @(negedge ring_rst_n) begin
    if (debug_ring)
      $display("RING reset falls after ring edge %0d at %0.3f ns", ring_cycle, $realtime);
    ring_fall_edge = ring_cycle;
    ring_rise_seen = 1'b0;
    ring_fall_handled = 1'b0;
    ring_started = 1'b1;
    ring_control = 2'b11;
    ring_tile_enable = 16'hFFFF;
    ring_limit = 5'd16;
    foreach (versions[v])
      if (versions[v].deadline > $realtime)
        versions[v].optional = 1'b1;
  end

  always @(posedge ring_rst_n) begin
    if (ring_started) begin
      if (debug_ring)
        $display("RING reset rises after ring edge %0d at %0.3f ns", ring_cycle, $realtime);
      ring_rise_edge = ring_cycle;
      ring_rise_seen = 1'b1;
      ring_rise_time = $realtime;
      versions.push_back(make_version(2'b11, 16'hFFFF, 5'd16, $realtime, $realtime + 16.0 * ring_period,
                                      core_in_reset()));
    end
  end

  // RING MODEL
  logic [1:0]   in_history [256];      // {frame, bit} sampled at each ring edge
  int           in_tag [256];
  logic [1:0]   predicted [256];       // {frame, bit} after each ring edge
  logic         predicted_care [256];
  logic         predicted_bit_care [256];   // 0 for read data that only the snapshot check judges
  logic         observed_bit [256];
  int           run_length = 0;
  logic         run_valid = 1'b0;         // the frame being received began at a live edge
  logic [47:0]  frame_bits = '0;
  frame_track_t frame_tracks [$];
  logic [47:0]  ring_results [int];
  int           next_tag = 1;

  // snapshot state as far as the bench knows it
  logic         snapshot_busy = 1'b0;
  logic         snapshot_ready = 1'b0;
  realtime      snapshot_start = 0.0;
  realtime      snapshot_done = 0.0;
  logic [31:0]  held_value [5];
  logic [4:0]   held_seen = '0;
  logic [31:0]  held_reference [5];     // values of the last checked snapshot
  logic         held_known = 1'b0;
  int           checked_held_reads = 0;

  task automatic ring_reset_model();
    run_length = 0;
    run_valid = 1'b0;
    frame_tracks.delete();
    snapshot_busy = 1'b0;
    snapshot_ready = 1'b0;
    held_seen = '0;
    held_known = 1'b0;
    history_on = 1'b0;
    history.delete();
    ring_resets++;
  endtask

  task automatic ring_register_write(input logic [6:0] address, input logic [31:0] data, input realtime t);
    logic changed;
    changed = 1'b1;
    case (address)
      7'h00: ring_control = data[1:0];
      7'h01: ring_tile_enable = data[15:0];
      7'h02: ring_limit = data[4:0];
      7'h03: begin
        changed = 1'b0;
        if (!snapshot_busy) begin
          snapshot_busy = 1'b1;
          snapshot_ready = 1'b0;
          snapshot_start = t;
          held_seen = '0;
          held_known = 1'b0;
          history.delete();
          history_on = 1'b1;
        end
      end
      default: changed = 1'b0;
    endcase
    if (changed) begin
      versions.push_back(make_version(ring_control, ring_tile_enable, ring_limit, t, t + 8.0 * ring_period,
                                      core_in_reset()));
      last_settings_write = t;
    end
  endtask

  task automatic check_snapshot();
    int match_count;
    int valid_entries;
    match_count = 0;
    valid_entries = 0;
    foreach (history[i]) begin
      if (history[i].time_stamp < snapshot_start - 2.0 * clk_period || history[i].time_stamp > snapshot_done)
        continue;
      if (!history[i].valid)
        continue;
      valid_entries++;
      if (history[i].jobs == held_value[0] && history[i].pops == held_value[2] && history[i].dropped == held_value[3] &&
          history[i].fills == held_value[4] && held_value[1] >= history[i].survivors_low &&
          held_value[1] <= history[i].survivors_high)
        match_count++;
    end
    if (valid_entries == 0)
      fail("snapshot check has no counter history in its window");
    else if (match_count == 0) begin
      fail($sformatf("snapshot JOBS %0d SURVIVORS %0d POPS %0d DROPPED %0d FILLS %0d match no edge between the request and ready",
                     held_value[0], held_value[1], held_value[2], held_value[3], held_value[4]));
      foreach (history[i])
        if (history[i].time_stamp >= snapshot_start - 2.0 * clk_period && history[i].time_stamp <= snapshot_done &&
            (history[i].jobs + 3 >= held_value[0] && history[i].jobs <= held_value[0] + 3))
          $display("  model at %0.3f ns: JOBS %0d SURVIVORS %0d..%0d POPS %0d DROPPED %0d FILLS %0d valid %b",
                   history[i].time_stamp, history[i].jobs, history[i].survivors_low, history[i].survivors_high,
                   history[i].pops, history[i].dropped, history[i].fills, history[i].valid);
    end else begin
      checked_snapshots++;
      held_reference = held_value;
      held_known = 1'b1;
    end
    history_on = 1'b0;
    history.delete();
    held_seen = '0;
  endtask

  // Checks the data field of a finished read of SNAPSHOT or a counter.
  task automatic check_read(input frame_track_t track, input logic [31:0] value);
    logic pending_known;
    if (track.address == 7'h03) begin
      if (value[31:2] != 0)
        fail($sformatf("SNAPSHOT reads %h, unused bits not 0", value));
      if (snapshot_busy) begin
        if (value[0]) begin
          snapshot_busy = 1'b0;
          snapshot_ready = 1'b1;
          snapshot_done = track.access_time;
        end
      end else if (value[0] !== snapshot_ready)
        fail($sformatf("SNAPSHOT ready reads %b, expected %b", value[0], snapshot_ready));
      pending_known = track.access_time > last_settings_write + 16.0 * ring_period &&
                      track.access_time > core_rise_time + 16.0 * ring_period && !core_in_reset() &&
                      track.access_time > ring_rise_time + 16.0 * ring_period;
      if (pending_known && value[1] !== 1'b0)
        fail("SNAPSHOT update pending reads 1 long after the last write");
    end else begin
      if (snapshot_busy && value != 0) begin
        snapshot_busy = 1'b0;
        snapshot_ready = 1'b1;
        snapshot_done = track.access_time;
      end
      // Held values stay fixed until the next snapshot, whatever the core counts meanwhile.
      if (snapshot_ready && held_known) begin
        checked_held_reads++;
        if (value !== held_reference[track.address - 4])
          fail($sformatf("counter 0x%0h reads %0d, but its snapshot held %0d", track.address, value,
                         held_reference[track.address - 4]));
      end else if (snapshot_ready) begin
        held_value[track.address - 4] = value;
        held_seen[track.address - 4] = 1'b1;
        if (held_seen == 5'b11111 && history_on)
          check_snapshot();
      end else if (!snapshot_busy && value != 0)
        fail($sformatf("counter 0x%0h reads %h before any snapshot was ready, expected 0", track.address, value));
    end
  endtask

  task automatic ring_step();
    longint     j;
    longint     source;
    logic [1:0] sample;
    logic       live;
    logic       lost;
    logic [47:0] out_frame;
    logic [47:0] care_mask;
    logic [7:0] hop;
    logic       write;
    logic [6:0] address;
    logic [31:0] data;
    logic [31:0] value;
    logic [1:0] expected;
    logic       care;
    logic       bit_care;
    frame_track_t track;

    j = ring_cycle;
    if (!ring_started)
      return;
    if (!ring_fall_handled && j > ring_fall_edge) begin
      ring_reset_model();
      ring_fall_handled = 1'b1;
    end

    // input sampled at edge j
    sample = {ring_in_frame, ring_in};
    in_history[j % 256] = sample;
    lost = j > ring_fall_edge && (!ring_rise_seen || j <= ring_rise_edge);
    live = !(j > ring_fall_edge && (!ring_rise_seen || j <= ring_rise_edge + 4));
    predicted[(j + 47) % 256] = lost ? 2'b00 : sample;
    predicted_care[(j + 47) % 256] = live || lost;
    predicted_bit_care[(j + 47) % 256] = 1'b1;
    // A frame counts from its first bit, so one that began before the node came out of reset is only a remainder.
    if (!live) begin
      run_length = 0;
      run_valid = 1'b0;
    end else if (!sample[1])
      run_length = 0;
    else begin
      if (run_length == 0) begin
        run_valid = !in_history[(j - 1) % 256][1];
        if (run_valid && ring_rise_seen && j == ring_rise_edge + 5)
          first_frames_after_reset++;
      end
      run_length++;
      if (run_length <= 48)
        frame_bits[run_length - 1] = sample[0];
      if (run_valid && run_length == 48) begin
        hop = frame_bits[7:0];
        write = frame_bits[8];
        address = frame_bits[15:9];
        data = frame_bits[47:16];
        out_frame = frame_bits;
        out_frame[7:0] = hop - 8'd1;
        care_mask = '1;
        if (hop == 8'd0) begin
          if (write)
            ring_register_write(address, data, ring_edge_time(j));
          else begin
            case (address)
              7'h00: out_frame[47:16] = {30'd0, ring_control};
              7'h01: out_frame[47:16] = {16'd0, ring_tile_enable};
              7'h02: out_frame[47:16] = {27'd0, ring_limit};
              7'h03: begin
                out_frame[47:16] = '0;
                care_mask[17:16] = 2'b00;
              end
              7'h04, 7'h05, 7'h06, 7'h07, 7'h08: care_mask[47:16] = '0;
              default: out_frame[47:16] = '0;
            endcase
          end
        end
        for (int i = 0; i < 48; i++) begin
          predicted[(j + i) % 256] = {1'b1, out_frame[i]};
          predicted_care[(j + i) % 256] = 1'b1;
          predicted_bit_care[(j + i) % 256] = care_mask[i];
        end
        track.complete = j;
        track.tag = in_tag[j % 256];
        track.address = address;
        track.access = hop == 8'd0;
        track.write = write;
        track.access_time = ring_edge_time(j);
        frame_tracks.push_back(track);
      end
    end

    // output after edge j
    observed_bit[j % 256] = ring_out;
    source = j - 47;
    bit_care = 1'b1;
    expected = 2'b00;
    if (j > ring_fall_edge && j <= ring_fall_edge + 2)
      care = 1'b0;
    else if (j > ring_fall_edge + 2 && source <= (ring_rise_seen ? ring_rise_edge : j))
      care = 1'b1;
    else begin
      care = predicted_care[j % 256];
      bit_care = predicted_bit_care[j % 256];
      expected = predicted[j % 256];
    end
    if (care) begin
      checked_ring_bits++;
      if (ring_out_frame !== expected[1])
        fail($sformatf("ring_out_frame is %b after ring edge %0d, expected %b", ring_out_frame, j, expected[1]));
      else if (expected[1] && bit_care && ring_out !== expected[0])
        fail($sformatf("ring_out is %b after ring edge %0d, expected %b", ring_out, j, expected[0]));
    end

    // finished frames
    if (frame_tracks.size() > 0 && frame_tracks[0].complete + 47 == j) begin
      track = frame_tracks.pop_front();
      for (int i = 0; i < 48; i++)
        out_frame[i] = observed_bit[(track.complete + i) % 256];
      checked_frames++;
      if (debug_ring)
        $display("RING frame tag %0d complete %0d address %h access %b write %b out %h in %h", track.tag, track.complete,
                 track.address, track.access, track.write, out_frame, frame_bits);
      if (track.access && !track.write && track.address >= 7'h03 && track.address <= 7'h08)
        check_read(track, out_frame[47:16]);
      if (track.tag != 0)
        ring_results[track.tag] = out_frame;
    end
  endtask

  // RING DRIVER
  frame_request_t ring_queue [$];
  logic           ring_sending = 1'b0;
  int             ring_bit = 0;
  frame_request_t ring_frame_now;
  logic           ring_gap = 1'b1;
  logic           ring_noise = 1'b1;       // random ring_in between frames
  logic           ring_manual = 1'b0;      // the test drives ring_in itself

  task automatic drive_ring();
    if (ring_manual) begin
      in_tag[(ring_cycle + 1) % 256] = 0;
      return;
    end
    if (ring_sending) begin
      ring_bit++;
      if (ring_bit >= ring_frame_now.length) begin
        ring_sending = 1'b0;
        ring_gap = 1'b1;
      end
    end
    if (!ring_sending && !ring_gap && ring_queue.size() > 0 && ring_rst_n &&
        (!ring_rise_seen || ring_cycle + 1 >= ring_rise_edge + 5)) begin
      ring_frame_now = ring_queue.pop_front();
      ring_sending = 1'b1;
      ring_bit = 0;
    end
    ring_gap = 1'b0;
    if (ring_sending) begin
      ring_in_frame = 1'b1;
      ring_in = ring_frame_now.bits[ring_bit];
      in_tag[(ring_cycle + 1) % 256] = ring_bit == 47 ? ring_frame_now.tag : 0;
    end else begin
      ring_in_frame = 1'b0;
      ring_in = ring_noise ? 1'($urandom_range(1, 0)) : 1'b0;
      in_tag[(ring_cycle + 1) % 256] = 0;
    end
  endtask

  always @(negedge ring_clk) begin
    if (settings_ready && !finishing) begin
      ring_step();
      drive_ring();
    end
  end

  // TEST PROCEDURES
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
    #(clk_period / 8.0);
  endtask

  task automatic wait_ring_cycles(input int count);
    repeat (count) @(negedge ring_clk);
    #(clk_period / 8.0);
  endtask

  function automatic int ring_send(input logic [63:0] bits, input int length);
    frame_request_t request;
    request.bits = bits;
    request.length = length;
    request.tag = next_tag++;
    ring_queue.push_back(request);
    return request.tag;
  endfunction

  function automatic int ring_access(input logic [7:0] hop, input logic write, input logic [6:0] address,
                                     input logic [31:0] data);
    return ring_send({16'd0, data, address, write, hop}, 48);
  endfunction

  task automatic ring_wait(input int tag, output logic [47:0] result);
    int waited;
    waited = 0;
    while (!ring_results.exists(tag) && waited < 4000) begin
      wait_ring_cycles(1);
      waited++;
    end
    if (!ring_results.exists(tag)) begin
      fail($sformatf("ring frame %0d never came back", tag));
      result = '0;
    end else begin
      result = ring_results[tag];
      ring_results.delete(tag);
    end
  endtask

  task automatic ring_read(input logic [6:0] address, output logic [31:0] value);
    logic [47:0] result;
    ring_wait(ring_access(8'd0, 1'b0, address, 32'd0), result);
    value = result[47:16];
  endtask

  task automatic ring_write(input logic [6:0] address, input logic [31:0] value);
    logic [47:0] result;
    ring_wait(ring_access(8'd0, 1'b1, address, value), result);
  endtask

  task automatic ring_drain();
    int waited;
    waited = 0;
    while ((ring_queue.size() > 0 || ring_sending || frame_tracks.size() > 0) && waited < 20000) begin
      wait_ring_cycles(1);
      waited++;
    end
    wait_ring_cycles(2);
    ring_results.delete();
  endtask

  // Takes a snapshot and reads all five counters; the ring model compares them with the counter history.
  task automatic snapshot_and_check();
    logic [31:0] value;
    int snapshots_before;
    int tries;
    snapshots_before = checked_snapshots;
    void'(ring_access(8'd0, 1'b1, 7'h03, 32'd1));
    tries = 0;
    do begin
      ring_read(7'h03, value);
      tries++;
    end while (!value[0] && tries < 8);
    if (!value[0])
      fail("snapshot never became ready");
    for (int a = 4; a <= 8; a++)
      void'(ring_access(8'd0, 1'b0, 7'(a), 32'd0));
    ring_drain();
    if (checked_snapshots != snapshots_before + 1)
      fail("snapshot counters were not compared");
  endtask

  task automatic wait_until_open();
    int waited;
    waited = 0;
    while (!(job_open && pop_open && fill_open) && waited < 400) begin
      wait_cycles(1);
      waited++;
    end
    if (!(job_open && pop_open && fill_open))
      fail($sformatf("ports not open after reset: job %b pop %b fill %b", job_open, pop_open, fill_open));
  endtask

  task automatic fill_slots(input int first, input int count);
    fill_request_t request;
    for (int s = first; s < first + count; s++)
      for (int p = 0; p < PLANES; p++) begin
        request.edge_index = 0;
        request.slot = 6'(s);
        request.plane = 3'(p);
        request.data = random_word(p);
        fill_queue.push_back(request);
      end
    wait_fills();
  endtask

  task automatic wait_fills();
    int waited;
    waited = 0;
    while ((fill_queue.size() > 0 || (fill_active && !fill_written)) && waited < 40000) begin
      wait_cycles(1);
      waited++;
    end
    wait_cycles(8);
  endtask

  task automatic wait_jobs_sent();
    int waited;
    waited = 0;
    while ((job_queue.size() > 0 || job_presented) && waited < 100000) begin
      wait_cycles(1);
      waited++;
    end
    if (job_queue.size() > 0)
      fail("stimulus: queued jobs were never accepted");
  endtask

  // Stops new jobs and pops every record.
  task automatic drain();
    int waited;
    job_mode = JOBS_OFF;
    fill_mode = FILLS_OFF;
    hold_valids = 1'b0;
    wait_jobs_sent();
    pop_mode = POPS_FLAGGED;
    pop_rate = 100;
    waited = 0;
    while ((inflight.size() > 0 || pop_avail != 0 || responses.size() > 0 || pop_queue.size() > 0) && waited < 4000) begin
      wait_cycles(1);
      waited++;
    end
    wait_cycles(8);
    pop_mode = POPS_OFF;
    wait_cycles(4);
  endtask

  task automatic make_coefficient_pool();
    foreach (coef_pool[i])
      coef_pool[i] = random_coefficients();
  endtask

  // Starts every run: both resets from power-up, then the ports open.
  task automatic power_up(input logic minimum);
    #(clk_period * (0.3 + 0.4 * ($urandom_range(99, 0) / 100.0)));
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    if (minimum) begin
      #(32.0 * clk_period);
      rst_n = 1'b1;
      #(8.0 * ring_period - 32.0 * clk_period);
      avoid_edges(0.0);
      ring_rst_n = 1'b1;
    end else begin
      #(40.0 * clk_period);
      rst_n = 1'b1;
      #(3.7);
      avoid_edges(0.0);
      ring_rst_n = 1'b1;
    end
    wait_until_open();
    wait_ring_cycles(6);
  endtask

  // Reset edges are kept 50 ps away from every rising clock edge, so that the edge count at a reset is unambiguous.
  function automatic logic near_rising_edge(input realtime t);
    real clk_offset;
    real ring_offset;
    clk_offset = t - $floor(t / clk_period) * clk_period;
    ring_offset = t - ring_phase - $floor((t - ring_phase) / ring_period) * ring_period;
    return clk_offset < 0.05 || clk_offset > clk_period - 0.05 || ring_offset < 0.05 || ring_offset > ring_period - 0.05;
  endfunction

  task automatic avoid_edges(input realtime length);
    while (near_rising_edge($realtime) || near_rising_edge($realtime + length))
      #(0.013);
  endtask

  // Asserts rst_n starting a fraction into the clk cycle after an edge of the given phase.
  task automatic pulse_core_reset(input int phase, input int length);
    real fraction;
    do
      @(posedge clk);
    while (cycle % 8 != phase);
    fraction = $urandom_range(1, 0) ? 0.15 + 0.25 * ($urandom_range(99, 0) / 100.0) :
               0.6 + 0.25 * ($urandom_range(99, 0) / 100.0);
    #(fraction * clk_period);
    avoid_edges(length * clk_period);
    rst_n = 1'b0;
    #(length * clk_period);
    rst_n = 1'b1;
  endtask

  task automatic pulse_ring_reset(input int length);
    #(0.9);
    avoid_edges(length * ring_period);
    ring_rst_n = 1'b0;
    #(length * ring_period);
    ring_rst_n = 1'b1;
  endtask

  // Waits until the frame has been handled by the node (its 48th bit sampled).
  task automatic wait_access(input int tag);
    int waited;
    logic found;
    waited = 0;
    found = 1'b0;
    while (!found && waited < 2000) begin
      foreach (frame_tracks[i])
        if (frame_tracks[i].tag == tag)
          found = 1'b1;
      if (ring_results.exists(tag))
        found = 1'b1;
      if (!found) begin
        @(negedge ring_clk);
        #(0.01);
        waited++;
      end
    end
    if (!found)
      fail($sformatf("ring frame %0d was never handled", tag));
  endtask

  function automatic logic [319:0] neutral_coefficients();
    logic [255:0] coef;
    coef[31:0] = FP_POS_ZERO;
    coef[63:32] = FP_QNAN;
    for (int e = 0; e < 3; e++) begin
      coef[64 + 64*e +: 32] = FP_POS_ZERO;
      coef[96 + 64*e +: 32] = FP_POS_INF;
    end
    return {FP_POS_INF, FP_POS_ZERO, coef};
  endfunction

  function automatic job_request_t make_job(input longint at, input int ray, input int slot, input logic [319:0] coefficients);
    job_request_t request;
    request.edge_index = at;
    request.ray = ray;
    request.slot = 6'(slot);
    request.reference = 28'($urandom);
    request.coef = coefficients[255:0];
    request.tmin = coefficients[287:256];
    request.tmax = coefficients[319:288];
    return request;
  endfunction

  task automatic queue_pop(input longint at, input int ray);
    pop_request_t request;
    request.edge_index = at;
    request.ray = 5'(ray);
    pop_queue.push_back(request);
  endtask

  task automatic print_rate(input string name, input longint first, input longint last);
    real rate;
    rate = 16.0 * window_jobs / real'(last - first);
    $display("FIGURE %s %0.3f", name, rate);
  endtask

  // TESTS
  task automatic test_sustained();
    longint first;
    power_up(1'b0);
    make_coefficient_pool();
    slot_first = 0;
    slot_count = 16;
    fill_slots(0, 16);

    job_mode = JOBS_SUSTAINED;
    pop_mode = POPS_FLAGGED;
    fill_mode = FILLS_FULL;
    wait_cycles(120);
    first = cycle + 8 - cycle % 8;
    window_jobs = 0;
    window_start = first;
    window_end = first + 4000;
    wait_cycles(int'(first - cycle) + 1200);
    snapshot_and_check();
    wait_cycles(int'(window_end - cycle) + 2);
    $display("FIGURE window_start_ns %0.1f", clk_edge_time(window_start));
    $display("FIGURE window_end_ns %0.1f", clk_edge_time(window_end));
    print_rate("tests_per_cycle", window_start, window_end);
    if (16 * window_jobs != 16 * (window_end - window_start))
      fail($sformatf("sustained run accepted %0d jobs in %0d cycles, expected one every cycle", window_jobs,
                     window_end - window_start));
    if (latency_samples == 0)
      fail("no uncontended job was popped at its earliest edge, latency not measured");
    else begin
      $display("FIGURE latency_cycles %0d", latency_max);
      if (latency_max > LATENCY_LIMIT)
        fail($sformatf("latency %0d cycles exceeds %0d", latency_max, LATENCY_LIMIT));
      if (latency_min != latency_max)
        fail($sformatf("latency varies from %0d to %0d cycles on uncontended jobs", latency_min, latency_max));
      if (latency_max != LATENCY)
        fail($sformatf("latency %0d cycles, expected %0d", latency_max, LATENCY));
    end
    drain();
    snapshot_and_check();
  endtask

  task automatic test_newslot();
    longint first;
    power_up(1'b0);
    make_coefficient_pool();
    slot_first = 0;
    slot_count = 16;
    fill_slots(0, 16);

    job_mode = JOBS_NEWSLOT;
    pop_mode = POPS_FLAGGED;
    fill_mode = FILLS_FULL;
    wait_cycles(120);
    first = cycle + 8 - cycle % 8;
    window_jobs = 0;
    window_start = first;
    window_end = first + 2400;
    wait_cycles(int'(window_end - cycle) + 2);
    print_rate("newslot_tests_per_cycle", window_start, window_end);
    if (8 * window_jobs != 7 * (window_end - window_start))
      fail($sformatf("new-slot run accepted %0d jobs in %0d cycles, expected 7 in 8", window_jobs,
                     window_end - window_start));
    drain();
    snapshot_and_check();
  endtask

  task automatic test_idle();
    power_up(1'b0);
    wait_cycles(200);
    window_start = cycle;
    wait_cycles(3000);
    window_end = cycle;
    $display("FIGURE window_start_ns %0.1f", clk_edge_time(window_start));
    $display("FIGURE window_end_ns %0.1f", clk_edge_time(window_end));
    if (checked_avail < 3000)
      fail("idle outputs were not checked");
    if (ring_out_frame !== 1'b0 || pop_avail !== '0 || job_ready !== 1'b1 || pop_ready !== 1'b1 || fill_ready !== 1'b1)
      fail("idle block not quiet or not ready");
  endtask

  // One staging word whose probe entries are 16 distinct keys, either all in [16, 31] or all even in [32, 62].
  function automatic logic [255:0] probe_word(input int plane, input logic high);
    logic [255:0] word;
    int order [16];
    int target;
    int pick;
    int swap;
    foreach (order[i])
      order[i] = i;
    for (int i = 15; i > 0; i--) begin
      pick = $urandom_range(i, 0);
      swap = order[i];
      order[i] = order[pick];
      order[pick] = swap;
    end
    for (int i = 0; i < TILES; i++) begin
      target = high ? 32 + 2 * order[i] : 16 + order[i];
      word[16*i +: 16] = plane == 0 ? 16'(target) : 16'(1024 - target);
    end
    return word;
  endfunction

  // Coefficients under which every position hits and its key is the probe entry of the plane.
  function automatic logic [319:0] probe_coefficients(input int plane);
    logic [319:0] coefficients;
    coefficients = neutral_coefficients();
    case (plane)
      0: begin
        coefficients[31:0] = FP_ONE;
        coefficients[63:32] = FP_POS_ZERO;
      end
      1: begin
        coefficients[31:0] = 32'hBF80_0000;
        coefficients[63:32] = 32'h4480_0000;
      end
      default: begin
        coefficients[64 + 64*(plane - 2) +: 32] = 32'hBF80_0000;
        coefficients[96 + 64*(plane - 2) +: 32] = 32'h4480_0000;
      end
    endcase
    return coefficients;
  endfunction

  task automatic test_fill_phase();
    localparam int PROBE = 10;
    localparam int OTHER = 11;
    logic         high [PLANES];
    longint       m;
    fill_request_t request;
    logic [319:0] probe;
    logic [319:0] other;
    int           write_at;
    int           cases;
    logic [207:0] old_result;
    logic [207:0] new_result;
    logic [255:0] word;
    logic [1279:0] planes;

    power_up(1'b0);
    make_coefficient_pool();
    slot_first = 10;
    slot_count = 4;
    fill_slots(10, 4);
    for (int p = 0; p < PLANES; p++) begin
      high[p] = 1'b0;
      request.edge_index = 0;
      request.slot = 6'(PROBE);
      request.plane = 3'(p);
      request.data = probe_word(p, 1'b0);
      fill_queue.push_back(request);
    end
    wait_fills();
    other = coef_pool[0];
    cases = 0;
    pop_mode = POPS_FLAGGED;

    for (int p = 0; p < PLANES; p++) begin
      probe = probe_coefficients(p);
      for (int w = 2; w <= 8; w++) begin
        for (int mechanism = 0; mechanism < 2; mechanism++) begin
          if (w >= 7 && mechanism == 1)
            continue;
          wait_cycles(24);
          m = cycle + 24 - cycle % 8;
          high[p] = !high[p];
          word = probe_word(p, high[p]);

          // The probe must see every position change between the old and the new word.
          for (int q = 0; q < PLANES; q++)
            planes[256*q +: 256] = stage_value[q][PROBE];
          old_result = job_eval(planes, probe[255:0], probe[287:256], probe[319:288]);
          planes[256*p +: 256] = word;
          new_result = job_eval(planes, probe[255:0], probe[287:256], probe[319:288]);
          if (old_result[207:192] != 16'hFFFF || new_result[207:192] != 16'hFFFF)
            fail($sformatf("stimulus: probe of plane %0d does not hit every position", p));
          for (int i = 0; i < TILES; i++)
            if (old_result[12*i +: 12] == new_result[12*i +: 12])
              fail($sformatf("stimulus: probe of plane %0d cannot tell position %0d old from new", p, i));

          // w = 8 sends a fill of plane 5 to 7, which must take no job cycle.
          request.edge_index = m;
          request.slot = 6'(PROBE);
          request.plane = w == 8 ? 3'($urandom_range(7, 5)) : 3'(p);
          request.data = w == 8 ? ~word : word;
          fill_queue.push_back(request);
          if (w == 8)
            high[p] = !high[p];

          // Jobs alternate between the slots so that each one reads, and the one at M+w-2 reads the probe slot.
          // The edge M+w-1 then has no job or a job that reuses the register, so M+w is the first free edge.
          // w = 7 keeps every edge busy, so that the block must hold off the job at M+6.
          for (longint e = m - 3; e <= m + 10; e++) begin
            if (w <= 6 && e == m + w - 1) begin
              if (mechanism == 1)
                job_queue.push_back(make_job(e, -1, PROBE, probe));
            end else if (w <= 7 && e >= m + w && e <= m + w + 1)
              job_queue.push_back(make_job(e, -1, PROBE, probe));
            else if (((m + w - 2 - e) % 2 + 2) % 2 == 0)
              job_queue.push_back(make_job(e, -1, PROBE, probe));
            else
              job_queue.push_back(make_job(e, -1, OTHER, other));
          end
          wait_jobs_sent();
          wait_cycles(4);
          if (w <= 7) begin
            write_at = int'(fill_write_edge - fill_accepted);
            if (fill_accepted != m)
              fail($sformatf("stimulus: fill accepted at %0d, intended %0d", fill_accepted, m));
            else if (write_at != w)
              fail($sformatf("stimulus: fill written at M+%0d, intended M+%0d", write_at, w));
            else
              cases++;
          end else
            cases++;
        end
      end
    end
    pop_mode = POPS_FLAGGED;
    drain();
    if (cases != PLANES * 12)
      fail($sformatf("fill phase covered %0d of %0d cases", cases, PLANES * 12));
    snapshot_and_check();
  endtask

  task automatic test_stack();
    longint      e;
    logic [319:0] c;
    int          drops_before;

    power_up(1'b0);
    make_coefficient_pool();
    slot_first = 0;
    slot_count = 4;
    fill_slots(0, 4);
    c = coef_pool[1];

    // earliest pop, with an empty pop while the record is in flight
    e = cycle + 12;
    job_queue.push_back(make_job(e, 5, 0, c));
    queue_pop(e + 6, 5);
    queue_pop(e + RECORD_EDGE, 5);
    queue_pop(e + RECORD_EDGE + 1, 5);
    queue_pop(e + RECORD_EDGE + 2, 5);
    wait_cycles(40);

    // back-to-back jobs on one ray, then pops in order while later records are written
    e = cycle + 12;
    for (int i = 0; i < 4; i++)
      job_queue.push_back(make_job(e + i, 9, i % 4, coef_pool[2 + i]));
    for (int i = 0; i < 4; i++)
      queue_pop(e + RECORD_EDGE + 1 + i, 9);
    wait_cycles(40);

    e = cycle + 12;
    for (int i = 0; i < 4; i++)
      job_queue.push_back(make_job(e + i, 7, 1, coef_pool[i]));
    for (int i = 0; i < 5; i++)
      queue_pop(e + RECORD_EDGE + 2 + i, 7);
    wait_cycles(40);

    // empty pops of rays that never had a record
    e = cycle + 4;
    for (int i = 0; i < 6; i++)
      queue_pop(e + i, 20 + i);
    wait_cycles(20);

    // a fifth record with no pop is dropped and returns no credit
    drops_before = drops_total;
    e = cycle + 12;
    for (int i = 0; i < 5; i++)
      job_queue.push_back(make_job(e + i, 11, i % 4, coef_pool[i]));
    wait_cycles(60);
    for (int i = 0; i < 5; i++)
      queue_pop(cycle + 4 + i, 11);
    wait_cycles(30);
    if (drops_total != drops_before + 1)
      fail($sformatf("stimulus: fifth record case dropped %0d records, intended 1", drops_total - drops_before));

    // a pop two edges before the write frees the entry, a pop one edge before does not
    drops_before = drops_total;
    e = cycle + 12;
    for (int i = 0; i < 4; i++)
      job_queue.push_back(make_job(e + i, 12, i, c));
    for (int i = 0; i < 4; i++)
      job_queue.push_back(make_job(e + 20 + i, 13, i, c));
    job_queue.push_back(make_job(e + 40, 12, 0, c));
    job_queue.push_back(make_job(e + 41, 13, 0, c));
    queue_pop(e + 40 + WRITE_EDGE - FREE_DELAY, 12);
    queue_pop(e + 41 + WRITE_EDGE - FREE_DELAY + 1, 13);
    wait_cycles(80);
    if (drops_total != drops_before + 1)
      fail($sformatf("stimulus: pop-before-write case dropped %0d records, intended 1", drops_total - drops_before));
    for (int i = 0; i < 4; i++) begin
      queue_pop(cycle + 4 + 2 * i, 12);
      queue_pop(cycle + 5 + 2 * i, 13);
    end
    wait_cycles(30);

    // records popped long after the last job
    e = cycle + 12;
    job_queue.push_back(make_job(e, 14, 2, c));
    job_queue.push_back(make_job(e + 1, 14, 3, coef_pool[5]));
    wait_cycles(620);
    queue_pop(cycle + 4, 14);
    queue_pop(cycle + 5, 14);
    queue_pop(cycle + 6, 14);
    wait_cycles(20);

    // every ray at once, popped by the intersector
    for (int r = 0; r < RAYS; r++)
      job_queue.push_back(make_job(0, r, r % 4, coef_pool[r % 16]));
    wait_jobs_sent();
    pop_mode = POPS_FLAGGED;
    drain();

    if (seen_pop_at_write == 0 || seen_push_and_pop == 0 || seen_inflight_pop == 0 || seen_full_ray_pop == 0 ||
        seen_late_pop == 0 || checked_empty_pops < 8)
      fail($sformatf("stack cases missed: pop at write %0d, push and pop %0d, in-flight pop %0d, full ray %0d, late %0d, empty %0d",
                     seen_pop_at_write, seen_push_and_pop, seen_inflight_pop, seen_full_ray_pop, seen_late_pop,
                     checked_empty_pops));
    snapshot_and_check();
    held_counters();
  endtask

  // Counts events of every kind after a snapshot, reads the held values again, then takes a new snapshot.
  task automatic held_counters();
    logic [31:0] earlier [5];
    int          reads_before;
    int          drops_before;

    earlier = held_reference;
    drops_before = drops_total;
    for (int i = 0; i < 5; i++)
      job_queue.push_back(make_job(0, 16, i % 4, coef_pool[i]));
    fill_slots(2, 1);
    wait_jobs_sent();
    wait_cycles(30);
    for (int i = 0; i < 4; i++)
      queue_pop(cycle + 4 + i, 16);
    wait_cycles(20);
    if (drops_total != drops_before + 1)
      fail($sformatf("stimulus: held counter case dropped %0d records, intended 1", drops_total - drops_before));

    reads_before = checked_held_reads;
    for (int a = 4; a <= 8; a++)
      void'(ring_access(8'd0, 1'b0, 7'(a), 32'd0));
    ring_drain();
    if (checked_held_reads != reads_before + 5)
      fail($sformatf("%0d held counters read again after the events, intended 5", checked_held_reads - reads_before));

    snapshot_and_check();
    for (int i = 0; i < 5; i++)
      if (held_reference[i] == earlier[i])
        fail($sformatf("held counter 0x%0h did not move between snapshots (%0d)", i + 4, earlier[i]));
  endtask

  task automatic traffic_on(input logic all_valids);
    job_mode = JOBS_RANDOM;
    pop_mode = POPS_RANDOM;
    fill_mode = FILLS_RANDOM;
    job_rate = 90;
    pop_rate = 90;
    fill_rate = 80;
    hold_valids = all_valids;
  endtask

  task automatic test_reset_core();
    int resets_before;
    power_up(1'b0);
    make_coefficient_pool();
    slot_first = 0;
    slot_count = 12;
    fill_slots(0, 12);
    ring_write(7'h01, 32'h0000_F7BD);
    ring_write(7'h02, 32'd9);
    traffic_on(1'b1);
    resets_before = core_resets;
    for (int phase = 0; phase < 8; phase++) begin
      wait_cycles(150 + $urandom_range(60, 0));
      if (phase % 3 == 1)
        void'(ring_access(8'd0, 1'b0, 7'h01, 32'd0));
      pulse_core_reset(phase, 32);
      wait_cycles(40);
    end
    wait_cycles(200);
    drain();
    ring_drain();
    if (core_resets != resets_before + 8)
      fail($sformatf("core resets seen %0d, intended 8", core_resets - resets_before));
    if (first_jobs_after_reset < 8 || first_pops_after_reset < 8 || first_fills_after_reset < 8)
      fail($sformatf("first accesses after reset: jobs %0d pops %0d fills %0d, intended 8 each",
                     first_jobs_after_reset, first_pops_after_reset, first_fills_after_reset));
    if (seen_version_choice == 0)
      fail("no record was checked against both the reset and the ring settings");
    core_bypass();
    snapshot_and_check();
  endtask

  // FILLS ACROSS A CORE RESET
  // Every plane of slots 0 to 4 holds a probe word, and each new fill of a word switches its probe family, so a
  // probe job that reads a word left over from before a lost fill gets a wrong key at every position.
  task automatic test_reset_fill();
    localparam int FILL_SLOTS = 5;
    logic          high [FILL_SLOTS][PLANES];
    logic [255:0]  current [FILL_SLOTS][PLANES];
    logic [255:0]  older [FILL_SLOTS][PLANES];
    logic          wanted [FILL_SLOTS][PLANES];
    fill_request_t request;
    int            stream;
    int            slot;
    int            plane;
    longint        fall;
    longint        after;
    int            in_reset;
    int            in_reset_total;
    int            jobs_queued;
    int            records_before;
    int            job_rise_latest;
    int            pop_rise_latest;
    string         accepted_text;
    logic [319:0]  probe;
    logic [1279:0] planes;
    logic [207:0]  expected;
    logic [207:0]  stale;

    power_up(1'b0);
    slot_first = 0;
    slot_count = FILL_SLOTS;
    for (int s = 0; s < FILL_SLOTS; s++)
      for (int p = 0; p < PLANES; p++) begin
        high[s][p] = 1'($urandom_range(1, 0));
        current[s][p] = probe_word(p, high[s][p]);
        request.edge_index = 0;
        request.slot = 6'(s);
        request.plane = 3'(p);
        request.data = current[s][p];
        fill_queue.push_back(request);
      end
    wait_fills();

    stream = 0;
    in_reset_total = 0;
    jobs_queued = 0;
    job_rise_latest = 0;
    pop_rise_latest = 0;
    records_before = checked_records;
    for (int phase = 0; phase < 8; phase++) begin

      // fill stream across the reset
      fill_log.delete();
      fill_log_on = 1'b1;
      for (int n = 0; n < 8; n++) begin
        slot = stream % FILL_SLOTS;
        plane = (stream / FILL_SLOTS) % PLANES;
        stream++;
        high[slot][plane] = !high[slot][plane];
        older[slot][plane] = current[slot][plane];
        current[slot][plane] = probe_word(plane, high[slot][plane]);
        request.edge_index = 0;
        request.slot = 6'(slot);
        request.plane = 3'(plane);
        request.data = current[slot][plane];
        fill_queue.push_back(request);
      end
      wait_cycles(20);
      pulse_core_reset(phase, 32);
      fall = core_fall_edge;
      wait_until_open();
      wait_fills();
      fill_log_on = 1'b0;
      if (fall % 8 != phase)
        fail($sformatf("stimulus: rst_n fell after clk edge %0d, intended phase %0d", fall, phase));
      if (job_open_edge - core_rise_edge > job_rise_latest)
        job_rise_latest = int'(job_open_edge - core_rise_edge);
      if (pop_open_edge - core_rise_edge > pop_rise_latest)
        pop_rise_latest = int'(pop_open_edge - core_rise_edge);

      // words to read back
      foreach (wanted[s, p])
        wanted[s][p] = 1'b0;
      in_reset = 0;
      accepted_text = "";
      foreach (fill_log[i]) begin
        after = fill_log[i].edge_index - fall;
        if (fill_log[i].edge_index < fall - fall % 8 || fill_log[i].edge_index > core_rise_edge)
          continue;
        wanted[fill_log[i].slot][fill_log[i].plane] = 1'b1;
        accepted_text = {accepted_text, after < 0 ? $sformatf(" %0d", after) : $sformatf(" +%0d", after)};
        if (after >= 3) begin
          in_reset++;
          if (fill_log[i].data != current[fill_log[i].slot][fill_log[i].plane])
            fail($sformatf("stimulus: slot %0d plane %0d was filled again after the reset", fill_log[i].slot,
                           fill_log[i].plane));
        end
      end
      $display("reset_fill phase %0d: rst_n fell after clk edge %0d, fills accepted at edges%s after it, %0d from the third",
               phase, fall, accepted_text, in_reset);
      if (in_reset == 0)
        fail($sformatf("phase %0d: no fill was accepted at or after the third clk edge after rst_n fell", phase));
      in_reset_total += in_reset;

      // one probe job for each word
      foreach (wanted[s, p]) begin
        if (!wanted[s][p])
          continue;
        if (stage_value[p][s] != current[s][p])
          fail($sformatf("stimulus: bench model holds another word for slot %0d plane %0d", s, p));
        probe = probe_coefficients(p);
        for (int q = 0; q < PLANES; q++)
          planes[256*q +: 256] = current[s][q];
        expected = job_eval(planes, probe[255:0], probe[287:256], probe[319:288]);
        planes[256*p +: 256] = older[s][p];
        stale = job_eval(planes, probe[255:0], probe[287:256], probe[319:288]);
        if (expected[207:192] != 16'hFFFF)
          fail($sformatf("stimulus: probe of slot %0d plane %0d does not hit every position", s, p));
        for (int i = 0; i < TILES; i++)
          if (expected[12*i +: 12] == stale[12*i +: 12])
            fail($sformatf("stimulus: probe of slot %0d plane %0d cannot tell position %0d old from new", s, p, i));
        job_queue.push_back(make_job(0, -1, s, probe));
        jobs_queued++;
      end
      drain();
    end

    $display("reset_fill: %0d fills accepted from the third clk edge after rst_n fell, %0d words read back, %0d records checked",
             in_reset_total, jobs_queued, checked_records - records_before);
    $display("rst_n release: job_ready at clk edge %0d and pop_ready at clk edge %0d after the rise, at the latest",
             job_rise_latest, pop_rise_latest);
    if (in_reset_total < 8 || jobs_queued < in_reset_total)
      fail($sformatf("%0d fills accepted in reset and %0d words read back, intended one or more in each of 8 phases",
                     in_reset_total, jobs_queued));
    if (checked_records - records_before != jobs_queued)
      fail($sformatf("%0d read-back records checked of %0d jobs", checked_records - records_before, jobs_queued));
    snapshot_and_check();
  endtask

  // TEST MODE RESET BYPASS
  // The same quiet rst_n pulse with test_mode at 0 and at 1 (scan_en 0). The bypass removes the two clearing
  // flops, so job_ready must rise exactly two clk edges earlier. fill_ready is only reported.
  task automatic core_release(input logic bypass, output int job_edges, output int fill_edges);
    test_mode = bypass;
    wait_cycles(4);
    pulse_core_reset(3, 32);
    wait_until_open();
    job_edges = int'(job_open_edge - core_rise_edge);
    fill_edges = int'(fill_open_edge / 8 - core_rise_edge / 8);
    wait_cycles(8);
    test_mode = 1'b0;
    $display("rst_n release with test_mode %b: job_ready after %0d clk edges, fill_ready after %0d mem_clk edges",
             bypass, job_edges, fill_edges);
  endtask

  task automatic core_bypass();
    int job_plain;
    int fill_plain;
    int job_bypass;
    int fill_bypass;
    job_mode = JOBS_OFF;
    pop_mode = POPS_OFF;
    fill_mode = FILLS_OFF;
    hold_valids = 1'b0;
    wait_cycles(40);
    core_release(1'b0, job_plain, fill_plain);
    core_release(1'b1, job_bypass, fill_bypass);
    if (job_plain - job_bypass != 2)
      fail($sformatf("test_mode moves the rise of job_ready by %0d clk edges, expected 2", job_plain - job_bypass));
  endtask

  // The ring model expects the reset values, snapshot not ready and counters reading 0.
  task automatic check_ring_reset_values();
    int checked;
    checked = checked_frames;
    for (int a = 0; a <= 4; a++)
      void'(ring_access(8'd0, 1'b0, 7'(a), 32'd0));
    ring_drain();
    if (checked_frames < checked + 5)
      fail("register reads after a ring reset did not all come back");
  endtask

  task automatic test_reset_ring();
    int tag;
    power_up(1'b0);
    make_coefficient_pool();
    slot_first = 0;
    slot_count = 12;
    fill_slots(0, 12);
    traffic_on(1'b1);
    ring_write(7'h01, 32'h0000_5A5A);
    ring_write(7'h02, 32'd5);
    wait_cycles(200);

    // frame cut in the middle of its input
    tag = ring_access(8'd0, 1'b1, 7'h02, 32'd3);
    while (!ring_sending)
      wait_ring_cycles(1);
    wait_ring_cycles(24);
    pulse_ring_reset(8);
    ring_drain();
    check_ring_reset_values();

    // during the settings handshake
    tag = ring_access(8'd0, 1'b1, 7'h01, 32'h0000_00FF);
    wait_access(tag);
    wait_ring_cycles(1);
    pulse_ring_reset(8);
    ring_drain();
    check_ring_reset_values();
    wait_cycles(100);

    // during the snapshot handshake
    ring_write(7'h02, 32'd2);
    tag = ring_access(8'd0, 1'b1, 7'h03, 32'd1);
    wait_access(tag);
    wait_ring_cycles(2);
    pulse_ring_reset(8);
    ring_drain();
    check_ring_reset_values();

    // with a read result on its way out
    ring_write(7'h01, 32'h0000_0F0F);
    tag = ring_access(8'd0, 1'b0, 7'h01, 32'd0);
    wait_access(tag);
    wait_ring_cycles(10);
    pulse_ring_reset(8);
    ring_drain();
    check_ring_reset_values();
    wait_cycles(300);

    ring_bypass();
    drain();
    snapshot_and_check();
    if (ring_resets != 7)
      fail($sformatf("ring resets seen %0d, intended 7", ring_resets));
    // The frame cut in the first case still has its remainder to send, so three resets end with a new frame.
    if (first_frames_after_reset < 3)
      fail($sformatf("%0d frames started at the first edge after a ring reset, intended 3", first_frames_after_reset));
  endtask

  // ring_in_frame is held at 1 across the release, so the first bit that comes out 47 edges after it was sampled
  // marks the first edge at which the node left reset.
  task automatic ring_release(input logic bypass, output int first_edge);
    longint seen;
    ring_drain();
    ring_manual = 1'b1;
    test_mode = bypass;
    ring_in = 1'b0;
    ring_in_frame = 1'b1;
    pulse_ring_reset(8);
    seen = -1;
    for (int i = 0; i < 80 && seen < 0; i++) begin
      wait_ring_cycles(1);
      if (i == 24)
        ring_in_frame = 1'b0;
      if (ring_out_frame === 1'b1)
        seen = ring_cycle;
    end
    ring_in_frame = 1'b0;
    ring_manual = 1'b0;
    first_edge = seen < 0 ? -1000 : int'(seen - 47 - ring_rise_edge);
    wait_ring_cycles(60);
    test_mode = 1'b0;
    $display("ring_rst_n release with test_mode %b: first bit sampled at ring edge %0d after the release", bypass,
             first_edge);
  endtask

  task automatic ring_bypass();
    int plain;
    int bypassed;
    ring_release(1'b0, plain);
    ring_release(1'b1, bypassed);
    if (plain < 0 || bypassed < 0)
      fail("ring node passed no bit after its reset");
    else if (plain - bypassed != 2)
      fail($sformatf("test_mode moves the ring node's release by %0d ring_clk edges, expected 2", plain - bypassed));
    ring_drain();
    check_ring_reset_values();
  endtask

  task automatic test_reset_both();
    real release_gap;
    power_up(1'b1);
    make_coefficient_pool();
    slot_first = 0;
    slot_count = 12;
    fill_slots(0, 12);
    traffic_on(1'b1);
    for (int round = 0; round < 4; round++) begin
      wait_cycles(150 + $urandom_range(80, 0));
      void'(ring_access(8'd0, 1'b1, 7'h01, 32'($urandom)));
      void'(ring_access(8'd0, 1'b0, 7'h01, 32'd0));
      wait_ring_cycles($urandom_range(60, 20));
      #(clk_period * (0.2 + 0.5 * ($urandom_range(99, 0) / 100.0)));
      avoid_edges(32.0 * clk_period);
      while (near_rising_edge($realtime + 8.0 * ring_period))
        #(0.013);
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
      if (round % 2 == 0) begin
        #(32.0 * clk_period);
        rst_n = 1'b1;
        #(8.0 * ring_period - 32.0 * clk_period);
        ring_rst_n = 1'b1;
      end else begin
        #(8.0 * ring_period);
        ring_rst_n = 1'b1;
        release_gap = 2.0 + $urandom_range(30, 0) / 10.0;
        #(release_gap);
        avoid_edges(0.0);
        rst_n = 1'b1;
      end
      wait_cycles(60);
      ring_drain();
      check_ring_reset_values();
    end
    wait_cycles(200);
    drain();
    snapshot_and_check();
  endtask

  task automatic test_ring();
    logic [31:0] value;
    logic [47:0] result;
    int tag;

    power_up(1'b0);
    make_coefficient_pool();
    slot_first = 0;
    slot_count = 12;
    fill_slots(0, 12);

    // reset values and unknown addresses
    for (int a = 0; a <= 9; a++)
      void'(ring_access(8'd0, 1'b0, 7'(a), 32'hFFFF_FFFF));
    void'(ring_access(8'd0, 1'b0, 7'h7F, 32'h1234_5678));
    ring_drain();

    // settings written while jobs are in flight
    traffic_on(1'b0);
    for (int i = 0; i < 6; i++) begin
      void'(ring_access(8'd0, 1'b1, 7'h01, 32'($urandom)));
      void'(ring_access(8'd0, 1'b1, 7'h02, i == 0 ? 32'd0 : i == 1 ? 32'd1 : i == 2 ? 32'd31 : 32'($urandom)));
      void'(ring_access(8'd0, 1'b0, 7'h01, 32'd0));
      void'(ring_access(8'd0, 1'b0, 7'h02, 32'd0));
    end
    ring_drain();

    // hop counting, forwarded frames and frames of other lengths
    void'(ring_access(8'd3, 1'b1, 7'h01, 32'h0000_1111));
    void'(ring_access(8'd255, 1'b1, 7'h02, 32'd7));
    void'(ring_access(8'd1, 1'b0, 7'h01, 32'hDEAD_BEEF));
    void'(ring_send({16'd0, 32'h0000_2222, 7'h01, 1'b1, 8'd0}, 47));
    void'(ring_send({16'd0, 32'h0000_3333, 7'h01, 1'b1, 8'd0}, 20));
    void'(ring_send({16'hA5C3, 32'h0000_4444, 7'h01, 1'b1, 8'd0}, 60));
    void'(ring_access(8'd0, 1'b0, 7'h01, 32'd0));
    void'(ring_access(8'd0, 1'b1, 7'h04, 32'h0000_0055));
    void'(ring_access(8'd0, 1'b1, 7'h45, 32'h0000_0055));
    void'(ring_access(8'd0, 1'b0, 7'h45, 32'd0));
    void'(ring_access(8'd0, 1'b1, 7'h00, 32'hFFFF_FFFF));
    void'(ring_access(8'd0, 1'b0, 7'h00, 32'd0));
    ring_drain();

    // job enable and fill enable
    hold_valids = 1'b1;
    ring_write(7'h00, 32'd2);
    wait_cycles(300);
    ring_write(7'h00, 32'd1);
    wait_cycles(300);
    ring_write(7'h00, 32'd3);
    wait_cycles(100);
    hold_valids = 1'b0;

    // snapshots while counting, one read while in progress, and a second request during the first
    snapshot_and_check();
    tag = ring_access(8'd0, 1'b1, 7'h03, 32'd1);
    tag = ring_access(8'd0, 1'b0, 7'h04, 32'd0);
    ring_drain();
    tag = ring_access(8'd0, 1'b1, 7'h03, 32'd1);
    tag = ring_access(8'd0, 1'b1, 7'h03, 32'd1);
    ring_drain();
    snapshot_and_check();

    drain();
    ring_write(7'h01, 32'h0000_FFFF);
    ring_write(7'h02, 32'd16);
    snapshot_and_check();
    if (checked_frames < 60)
      fail($sformatf("only %0d ring frames checked", checked_frames));
    count_past_bit_15();
  endtask

  // LONG COUNT
  // JOBS must carry into bit 15 before a snapshot reads it, so jobs run until the count since reset passes 33,000.
  // The tiles are switched off to keep this fast, and with no pops every record after the fourth of a ray is
  // dropped.
  task automatic count_past_bit_15();
    localparam logic [31:0] LONG_COUNT = 32'd33000;
    int waited;

    ring_write(7'h01, 32'h0000_0000);
    slot_first = 0;
    slot_count = 1;
    job_mode = JOBS_RANDOM;
    job_rate = 100;
    pop_mode = POPS_OFF;
    fill_mode = FILLS_OFF;
    hold_valids = 1'b1;
    waited = 0;
    while (count_jobs < LONG_COUNT && waited < 40000) begin
      wait_cycles(500);
      waited += 500;
    end
    job_mode = JOBS_OFF;
    hold_valids = 1'b0;
    wait_cycles(30);

    snapshot_and_check();
    if (held_reference[0] <= 32'h0000_8000)
      fail($sformatf("stimulus: snapshot JOBS %0d, intended above 32768", held_reference[0]));

    ring_write(7'h01, 32'h0000_FFFF);
    drain();
    snapshot_and_check();
  endtask

  // PLANE PROBES
  // A probe puts one plane evaluation r at the boundary of the ray limits while every other plane is neutral.
  // An entry (RD) must hit with tmax = r and miss with tmax one step below r, an exit (RU) must hit with tmin = r
  // and miss with tmin one step above, so the hit bit shows every bit of r. Evaluator 0 is the normal pair, with
  // the same offset in planes 0 and 1, and evaluators 1 to 3 are edges 0 to 2. An infinite r is checked at the
  // boundary only when a finite neighbour exists on the far side (RD giving -inf and RU giving +inf are not).
  int fp_jobs_planned = 0;
  int probe_counts [4];

  function automatic logic [319:0] probe_limits(input int evaluator, input logic [31:0] scale, input logic [31:0] bias);
    logic [319:0] coefficients;
    coefficients = neutral_coefficients();
    if (evaluator == 0) begin
      coefficients[31:0] = scale;
      coefficients[63:32] = bias;
    end else begin
      coefficients[64 + 64*(evaluator - 1) +: 32] = scale;
      coefficients[96 + 64*(evaluator - 1) +: 32] = bias;
    end
    return coefficients;
  endfunction

  task automatic queue_probe(input int slot, input int evaluator, input logic [15:0] offset, input logic [31:0] scale,
                             input logic [31:0] bias, input logic up);
    logic [319:0] c;
    logic [31:0]  result;
    result = plane_eval(offset, scale, bias, up);
    c = probe_limits(evaluator, scale, bias);
    probe_counts[evaluator]++;
    if (!up) begin
      c[287:256] = FP_NEG_INF;
      c[319:288] = result;
      job_queue.push_back(make_job(0, -1, slot, c));
      fp_jobs_planned++;
      if (result != FP_NEG_INF) begin
        c[319:288] = fp_next_down(result);
        job_queue.push_back(make_job(0, -1, slot, c));
        fp_jobs_planned++;
      end
    end else begin
      c[319:288] = FP_POS_INF;
      c[287:256] = result;
      job_queue.push_back(make_job(0, -1, slot, c));
      fp_jobs_planned++;
      if (result != FP_POS_INF) begin
        c[287:256] = fp_next_up(result);
        job_queue.push_back(make_job(0, -1, slot, c));
        fp_jobs_planned++;
      end
    end
  endtask

  // An edge rounds down when its scale is negative. Edge 1 holds the negated offsets, so it takes -s for the
  // same product and serves the lines whose scale sign suits neither edge 0 nor edge 2.
  function automatic logic edge_fits(input int evaluator, input logic [15:0] offset, input logic [31:0] scale,
                                     input logic up);
    if (evaluator == 2)
      return offset != 16'h8000 && scale[31] == up;
    return scale[31] == !up;
  endfunction

  task automatic queue_line(input int slot, input int evaluator, input logic [15:0] offset, input logic [31:0] scale,
                            input logic [31:0] bias, input logic up);
    if (evaluator == 2)
      queue_probe(slot, evaluator, -offset, {~scale[31], scale[30:0]}, bias, up);
    else
      queue_probe(slot, evaluator, offset, scale, bias, up);
  endtask

  task automatic fill_probe_word(input int slot, input logic [255:0] word);
    fill_request_t request;
    for (int p = 0; p < PLANES; p++) begin
      request.edge_index = 0;
      request.slot = 6'(slot);
      request.plane = 3'(p);
      request.data = word;
      if (p == 3)
        for (int i = 0; i < TILES; i++)
          request.data[16*i +: 16] = -word[16*i +: 16];
      fill_queue.push_back(request);
    end
  endtask

  // Offsets with many lines go into 16 words in which each takes every position once, and their lines walk
  // through those words, so that every tile sees the special operands. Other offsets are packed 16 to a word.
  task automatic run_plane_vectors();
    logic [115:0] vectors [8400];
    int           total;
    int           mismatches;
    int           line_count [logic [15:0]];
    logic [15:0]  heavy [$];
    int           heavy_index [logic [15:0]];
    int           heavy_turn [logic [15:0]];
    int           light_index [logic [15:0]];
    logic [15:0]  light [$];
    logic [15:0]  offset;
    logic [31:0]  scale;
    logic [31:0]  bias;
    logic         up;
    logic [255:0] word;
    int           words;
    int           word_index;
    int           position;
    int           options [$];
    int           turn;
    int           evaluator;

    // Unused bits [35:33] of a vector are 0, so all ones marks a line that was not read.
    foreach (vectors[i])
      vectors[i] = '1;
    $readmemh("tests/cases/plane_vectors.hex", vectors);
    total = 0;
    while (total < 8400 && vectors[total][35:33] == 3'b000)
      total++;
    if (total != 8362)
      fail($sformatf("plane vectors: read %0d lines, expected 8362", total));

    // the bench model against the vectors
    mismatches = 0;
    for (int i = 0; i < total; i++) begin
      if (plane_eval(vectors[i][115:100], vectors[i][99:68], vectors[i][67:36], vectors[i][32]) != vectors[i][31:0]) begin
        mismatches++;
        if (mismatches <= 3)
          fail($sformatf("bench model disagrees with plane vector %0d", i));
      end
      offset = vectors[i][115:100];
      if (!line_count.exists(offset))
        line_count[offset] = 0;
      line_count[offset]++;
    end

    // word layout
    for (int i = 0; i < total; i++) begin
      offset = vectors[i][115:100];
      if (line_count[offset] >= 64 && heavy.size() < TILES && !heavy_index.exists(offset)) begin
        heavy_index[offset] = heavy.size();
        heavy_turn[offset] = 0;
        heavy.push_back(offset);
      end
    end
    for (int i = 0; i < total; i++) begin
      offset = vectors[i][115:100];
      if (!heavy_index.exists(offset) && !light_index.exists(offset)) begin
        light_index[offset] = light.size();
        light.push_back(offset);
      end
    end
    if (heavy.size() < 6)
      fail($sformatf("plane vectors: %0d offsets with many lines, expected at least 6", heavy.size()));
    words = TILES + (light.size() + 15) / 16;

    turn = 0;
    for (int round = 0; round * 64 < words; round++) begin
      for (int w = round * 64; w < words && w < round * 64 + 64; w++) begin
        for (int i = 0; i < TILES; i++) begin
          if (w < TILES)
            word[16*i +: 16] = (i - w + TILES) % TILES < heavy.size() ? heavy[(i - w + TILES) % TILES] : 16'd0;
          else
            word[16*i +: 16] = 16 * (w - TILES) + i < light.size() ? light[16 * (w - TILES) + i] : 16'd0;
        end
        fill_probe_word(w % 64, word);
      end
      wait_fills();

      for (int i = 0; i < total; i++) begin
        offset = vectors[i][115:100];
        scale = vectors[i][99:68];
        bias = vectors[i][67:36];
        up = vectors[i][32];
        if (heavy_index.exists(offset)) begin
          word_index = heavy_turn[offset] % TILES;
          if (round == 0)
            heavy_turn[offset]++;
        end else
          word_index = TILES + light_index[offset] / 16;
        if (word_index / 64 != round)
          continue;
        options.delete();
        options.push_back(0);
        for (int e = 1; e <= 3; e++)
          if (edge_fits(e, offset, scale, up))
            options.push_back(e);
        evaluator = options[turn % options.size()];
        turn++;
        queue_line(word_index % 64, evaluator, offset, scale, bias, up);
      end
      wait_jobs_sent();
      wait_cycles(20);
    end
  endtask

  // Single-bit sums at every distance below the leading bit, through every evaluator of every tile. The bias
  // walks down under a product of 2^14, then the product walks down under a bias of 1, each with both signs,
  // so the sticky groups, the directed increments and the borrow of a cancellation all see each bit alone.
  task automatic run_plane_sweeps();
    logic [255:0] word;
    logic [31:0]  scale;
    logic [31:0]  bias;
    int           slot;

    for (int i = 0; i < TILES; i++)
      word[16*i +: 16] = 16'd16384;
    fill_probe_word(0, word);
    for (int i = 0; i < TILES; i++)
      word[16*i +: 16] = -16'd16384;
    fill_probe_word(1, word);
    wait_fills();

    for (int distance = 1; distance <= 52; distance++) begin
      for (int mode = 0; mode < 2; mode++) begin
        for (int signs = 0; signs < 4; signs++) begin
          if (mode == 0) begin
            scale = fp_make(signs[0], 0, 23'd0);
            bias = fp_make(signs[1], 14 - distance, 23'd0);
          end else begin
            scale = fp_make(signs[0], -14 - distance, 23'd0);
            bias = fp_make(signs[1], 0, 23'd0);
          end
          for (int direction = 0; direction < 2; direction++) begin
            queue_probe(0, 0, 16'd16384, scale, bias, direction[0]);
            for (int e = 1; e <= 3; e++) begin
              // slot 1 holds -16384 in every plane but edge 1, which then holds 16384
              slot = (e == 2) ? (scale[31] == direction[0] ? 0 : 1) : (scale[31] == !direction[0] ? 0 : 1);
              if (slot == 0)
                queue_probe(0, e, e == 2 ? -16'd16384 : 16'd16384, e == 2 ? {~scale[31], scale[30:0]} : scale, bias,
                            direction[0]);
              else
                queue_probe(1, e, e == 2 ? 16'd16384 : -16'd16384, e == 2 ? scale : {~scale[31], scale[30:0]}, bias,
                            direction[0]);
            end
          end
        end
      end
      if (distance % 8 == 0)
        wait_jobs_sent();
    end
    wait_jobs_sent();
    wait_cycles(20);
  endtask

  // ZEROS
  // Every plane gives a zero of either sign, or is neutral, and the limits are zeros too, so every position must
  // hit with key 0. A quarter of the jobs move one limit to the smallest denormal beyond zero, where a zero
  // bound must cull.
  task automatic run_zero_cases();
    fill_request_t request;
    logic [319:0] c;
    logic         neutral;

    for (int slot = 2; slot < 6; slot++)
      for (int p = 0; p < PLANES; p++) begin
        request.edge_index = 0;
        request.slot = 6'(slot);
        request.plane = 3'(p);
        for (int i = 0; i < TILES; i++)
          request.data[16*i +: 16] = $urandom_range(1, 0) ? 16'd1 : 16'hFFFF;
        fill_queue.push_back(request);
      end
    wait_fills();

    for (int n = 0; n < 256; n++) begin
      c = neutral_coefficients();
      if ($urandom_range(3, 0) != 0) begin
        c[31:0] = {1'($urandom_range(1, 0)), 31'd0};
        c[63:32] = {1'($urandom_range(1, 0)), 31'd0};
      end
      for (int e = 0; e < 3; e++) begin
        neutral = $urandom_range(3, 0) == 0;
        c[64 + 64*e +: 32] = {1'($urandom_range(1, 0)), 31'd0};
        c[96 + 64*e +: 32] = neutral ? FP_POS_INF : {1'($urandom_range(1, 0)), 31'd0};
        if (neutral)
          c[64 + 64*e +: 32] = FP_POS_ZERO;
      end
      c[287:256] = {1'($urandom_range(1, 0)), 31'd0};
      c[319:288] = {1'($urandom_range(1, 0)), 31'd0};
      case ($urandom_range(7, 0))
        0: c[287:256] = 32'h0000_0001;
        1: c[319:288] = 32'h8000_0001;
        default: ;
      endcase
      job_queue.push_back(make_job(0, -1, 2 + n % 4, c));
      fp_jobs_planned++;
    end
    wait_jobs_sent();
    wait_cycles(20);
  endtask

  // NEAR TIES
  // Entries and exits within a few thousand steps of one base value B, with the step a power of two times the
  // unit in the last place, so that the interval compares decide on low bits and carries, and keys can only be
  // told apart by which candidate was selected.
  task automatic run_cluster_cases();
    fill_request_t request;
    logic [319:0] c;
    logic [31:0]  base;
    int           power;
    int           role;

    for (int p = 0; p < PLANES; p++) begin
      request.edge_index = 0;
      request.slot = 6'd6;
      request.plane = 3'(p);
      for (int i = 0; i < TILES; i++)
        case (p)
          0: request.data[16*i +: 16] = 16'(-$urandom_range(48, 0));
          1: request.data[16*i +: 16] = 16'($urandom_range(48, 0));
          default: request.data[16*i +: 16] = 16'($urandom_range(96, 0) - 48);
        endcase
      fill_queue.push_back(request);
    end
    wait_fills();

    for (int n = 0; n < 400; n++) begin
      base = fp_make(1'b0, $urandom_range(40, 0) - 20, 23'(23'h20_0000 + $urandom_range(23'h3F_FFFF, 0)));
      power = $urandom_range(13, 0);
      c = neutral_coefficients();
      c[31:0] = fp_make($urandom_range(1, 0), int'(base[30:23]) - 127 - 23 + power, 23'd0);
      c[63:32] = base + 32'(($urandom_range(32, 0) - 16) << power);
      for (int e = 0; e < 3; e++) begin
        role = $urandom_range(3, 0);
        if (role == 0)
          continue;
        c[64 + 64*e +: 32] = fp_make(role == 1, int'(base[30:23]) - 127 - 23 + power, 23'd0);
        c[96 + 64*e +: 32] = base + 32'((role == 1 ? -$urandom_range(64, 0) : $urandom_range(64, 0)) << power);
      end
      c[287:256] = $urandom_range(5, 0) == 0 ? FP_NEG_INF : base + 32'(($urandom_range(96, 0) - 80) << power);
      c[319:288] = $urandom_range(5, 0) == 0 ? FP_POS_INF : base + 32'(($urandom_range(96, 0) - 16) << power);
      job_queue.push_back(make_job(0, -1, 6, c));
      fp_jobs_planned++;
    end
    wait_jobs_sent();
    wait_cycles(20);
  endtask

  // INVERTED NORMAL SLABS
  // The normal offsets of position i are o1 = 2i and o0 = 2i + (i % 3) - 1, and the scale is 2^j units in the last
  // place of the bias B, so both planes are exact. For either scale sign the normal entry then lies 2^j units
  // above the normal exit where i % 3 is 2, which must cull, and at or below it elsewhere.
  task automatic run_inverted_slabs();
    fill_request_t request;
    logic [319:0] c;
    logic [31:0]  base;
    logic [1279:0] planes;
    logic [207:0] evaluated;
    logic [15:0]  intended;

    intended = '0;
    for (int p = 0; p < PLANES; p++) begin
      request.edge_index = 0;
      request.slot = 6'd9;
      request.plane = 3'(p);
      for (int i = 0; i < TILES; i++) begin
        case (p)
          0: request.data[16*i +: 16] = 16'(2 * i + i % 3 - 1);
          1: request.data[16*i +: 16] = 16'(2 * i);
          default: request.data[16*i +: 16] = 16'd0;
        endcase
        intended[i] = i % 3 != 2;
      end
      fill_queue.push_back(request);
      planes[256*p +: 256] = request.data;
    end
    wait_fills();

    for (int n = 0; n < 120; n++) begin
      base = fp_make($urandom_range(1, 0), $urandom_range(40, 0) - 20, 23'(23'h10_0000 + $urandom_range(23'h5F_FFFF, 0)));
      c = neutral_coefficients();
      c[31:0] = fp_make($urandom_range(1, 0), int'(base[30:23]) - 127 - 23 + $urandom_range(6, 0), 23'd0);
      c[63:32] = base;
      c[287:256] = FP_NEG_INF;
      evaluated = job_eval(planes, c[255:0], c[287:256], c[319:288]);
      if (evaluated[207:192] != intended)
        fail($sformatf("stimulus: inverted slab job gives hits %h, intended %h", evaluated[207:192], intended));
      job_queue.push_back(make_job(0, -1, 9, c));
      fp_jobs_planned++;
    end
    wait_jobs_sent();
    wait_cycles(20);
  endtask

  // LONE JOBS
  // Jobs one to three idle cycles apart, each doubling or halving every entry of the one before, so that every
  // position's key changes from job to job and a stage that keeps an old job shows in the record.
  task automatic run_lone_jobs();
    fill_request_t request;
    logic [319:0] c;
    longint       e;

    for (int p = 0; p < PLANES; p++) begin
      request.edge_index = 0;
      request.slot = 6'd7;
      request.plane = 3'(p);
      request.data = p < 2 ? probe_word(p, 1'b0) : '0;
      fill_queue.push_back(request);
    end
    wait_fills();

    c = probe_coefficients(0);
    e = cycle + 12;
    for (int n = 0; n < 60; n++) begin
      c[31:0] = n % 2 == 0 ? FP_ONE : 32'h4000_0000;
      job_queue.push_back(make_job(e, -1, 7, c));
      fp_jobs_planned++;
      e = e + 2 + n % 3;
    end
    wait_jobs_sent();
    wait_cycles(20);
  endtask

  task automatic run_job_vectors();
    logic [2095:0] vectors [300];
    logic [1279:0] planes;
    logic [207:0]  evaluated;
    logic [260:0]  sorted;
    fill_request_t request;
    logic [319:0]  c;
    int            mismatches;

    foreach (vectors[i])
      vectors[i] = '1;
    $readmemh("tests/cases/job_vectors.hex", vectors);
    if (vectors[299][479:477] != 3'b000)
      fail("job vectors: fewer than 300 lines read");

    // the bench model against the vectors, including their own enables and limits
    mismatches = 0;
    for (int i = 0; i < 300; i++) begin
      planes = {vectors[i][751:496], vectors[i][1007:752], vectors[i][1263:1008], vectors[i][1519:1264],
                vectors[i][1775:1520]};
      evaluated = job_eval(planes, vectors[i][2095:1840], vectors[i][1839:1808], vectors[i][1807:1776]);
      sorted = sort_record(evaluated[207:192], evaluated[191:0], vectors[i][495:480], vectors[i][476:472]);
      if (evaluated != vectors[i][207:0] || sorted != {vectors[i][468:464], vectors[i][463:208]}) begin
        mismatches++;
        if (mismatches <= 3)
          fail($sformatf("bench model disagrees with job vector %0d", i));
      end
    end

    // Jobs run with every tile enabled and limit 16, so that each record shows every raw hit and key.
    for (int batch = 0; batch * 64 < 300; batch++) begin
      for (int i = batch * 64; i < 300 && i < batch * 64 + 64; i++)
        for (int p = 0; p < PLANES; p++) begin
          request.edge_index = 0;
          request.slot = 6'(i % 64);
          request.plane = 3'(p);
          request.data = vectors[i][1775 - 256*p -: 256];
          fill_queue.push_back(request);
        end
      wait_fills();
      for (int i = batch * 64; i < 300 && i < batch * 64 + 64; i++) begin
        c = {vectors[i][1807:1776], vectors[i][1839:1808], vectors[i][2095:1840]};
        job_queue.push_back(make_job(0, -1, i % 64, c));
        fp_jobs_planned++;
      end
      wait_jobs_sent();
      wait_cycles(20);
    end
  endtask

  task automatic test_fp();
    int records_before;
    power_up(1'b0);
    slot_first = 0;
    slot_count = 64;
    pop_mode = POPS_FLAGGED;
    records_before = checked_records;
    run_job_vectors();
    run_plane_vectors();
    run_plane_sweeps();
    run_zero_cases();
    run_cluster_cases();
    run_lone_jobs();
    run_inverted_slabs();
    drain();
    $display("FP probes: normal %0d, edge 0 %0d, edge 1 %0d, edge 2 %0d", probe_counts[0], probe_counts[1],
             probe_counts[2], probe_counts[3]);
    foreach (probe_counts[e])
      if (probe_counts[e] < 2000)
        fail($sformatf("only %0d probes through evaluator %0d", probe_counts[e], e));
    if (checked_records - records_before != fp_jobs_planned || fp_jobs_planned < 15000)
      fail($sformatf("%0d FP records checked of %0d jobs", checked_records - records_before, fp_jobs_planned));
    snapshot_and_check();
  endtask

  task automatic test_random();
    int choice;
    logic [31:0] value;
    power_up(1'b0);
    make_coefficient_pool();
    slot_first = 0;
    slot_count = 20;
    fill_slots(0, 20);
    for (int phase = 0; phase < 24; phase++) begin
      traffic_on($urandom_range(3, 0) == 0);
      job_rate = $urandom_range(100, 20);
      pop_rate = $urandom_range(100, 30);
      fill_rate = $urandom_range(100, 0);
      choice = $urandom_range(9, 0);
      case (choice)
        0: pulse_core_reset($urandom_range(7, 0), 32 + $urandom_range(8, 0));
        1: pulse_ring_reset(8 + $urandom_range(4, 0));
        2: begin
          #(clk_period * (0.2 + 0.5 * ($urandom_range(99, 0) / 100.0)));
          avoid_edges(8.0 * ring_period);
          rst_n = 1'b0;
          ring_rst_n = 1'b0;
          #(8.0 * ring_period);
          if ($urandom_range(1, 0)) begin
            rst_n = 1'b1;
            #(1.3);
            avoid_edges(0.0);
            ring_rst_n = 1'b1;
          end else begin
            ring_rst_n = 1'b1;
            #(1.3);
            avoid_edges(0.0);
            rst_n = 1'b1;
          end
        end
        3: begin
          void'(ring_access(8'd0, 1'b1, 7'h01, 32'($urandom)));
          void'(ring_access(8'd0, 1'b1, 7'h02, 32'($urandom_range(31, 0))));
        end
        4: begin
          void'(ring_access(8'd0, 1'b1, 7'h00, 32'($urandom_range(3, 0))));
          void'(ring_access(8'd0, 1'b0, 7'h03, 32'd0));
          void'(ring_access(8'd0, 1'b1, 7'h00, 32'd3));
        end
        5: snapshot_and_check();
        6: void'(ring_access(8'($urandom_range(3, 0)), 1'($urandom_range(1, 0)), 7'($urandom_range(9, 0)),
                             32'($urandom)));
        default: ;
      endcase
      wait_cycles(250 + $urandom_range(300, 0));
    end
    ring_write(7'h00, 32'd3);
    drain();
    ring_drain();
    snapshot_and_check();
    if (checked_records < 500)
      fail($sformatf("only %0d records checked", checked_records));
  endtask

  // MAIN
  initial begin : main
    foreach (stage_filled[p, s])
      stage_filled[p][s] = 1'b0;
    foreach (credits_out[r])
      credits_out[r] = 0;
    foreach (inflight_rays[r])
      inflight_rays[r] = 0;
    foreach (predicted[i]) begin
      predicted[i] = 2'b00;
      predicted_care[i] = 1'b0;
      predicted_bit_care[i] = 1'b1;
      observed_bit[i] = 1'b0;
      in_history[i] = 2'b00;
      in_tag[i] = 0;
    end
    foreach (held_value[i])
      held_value[i] = '0;
    versions.push_back(make_version(2'b11, 16'hFFFF, 5'd16, 0.0, 0.0, 1'b0));

    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    void'($value$plusargs("seed=%d", seed));
    debug_ring = $test$plusargs("debug_ring");
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($urandom(seed));
    if (test_name == "random")
      ring_period = 4.0 + 0.011 * (seed % 8);
    ring_noise = test_name != "idle" && test_name != "sustained" && test_name != "newslot";
    case (test_name)
      "fp": cycle_limit = 120000;
      "random": cycle_limit = 60000;
      "ring": cycle_limit = 60000;
      default: cycle_limit = 40000;
    endcase
    settings_ready = 1'b1;

    case (test_name)
      "sustained": test_sustained();
      "newslot": test_newslot();
      "idle": test_idle();
      "fill_phase": test_fill_phase();
      "stack": test_stack();
      "reset_core": begin
        test_reset_core();
        test_reset_fill();
      end
      "reset_ring": test_reset_ring();
      "reset_both": test_reset_both();
      "ring": test_ring();
      "fp": test_fp();
      "random": test_random();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    wait_cycles(20);
    finish_bench();
  end

endmodule
