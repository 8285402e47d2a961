  // shared steps of the tests

  function automatic void set_modes(int mode);
    for (int c = 0; c < 4; c++) cap_mode[c] = mode;
  endfunction

  function automatic void snapshot_run(bit gated);
    run_store = store_model;
    for (int c = 0; c < 4; c++) begin
      run_length[c] = pattern_entries(model_pattern_length[c]);
      run_count[c] = model_sample_count[c];
      run_result[c] = RESULT_COMPLETE;
      sample_zero_index[c] = -1;
    end
    run_gated = gated;
  endfunction

  task automatic wait_abort_taken();
    int previous = abort_count;
    longint deadline = cycle + 20000;
    up_push(plain_command(OP_ABORT, filler()));
    while (abort_count == previous && cycle < deadline) @(core_tick);
    if (abort_count == previous) abandon("the ABORT command was not taken");
  endtask

  task automatic expect_top_state(int state, string why);
    bit [31:0] status;
    ring_read(0, TOP_STATUS, status);
    if (status[2:0] != 3'(state)) fail($sformatf("top STATUS %h, state %0d expected %s", status, state, why));
  endtask

  task automatic ring_wait_frame(longint sent, int limit, output bit replied, output bit [47:0] frame);
    while (ring_frames.size() == 0 && ring_cycle < sent + limit) @(ring_tick);
    replied = ring_frames.size() != 0;
    frame = replied ? ring_frames.pop_front() : 48'h0;
    if (replied) void'(ring_frame_edge.pop_front());
  endtask

  // a run of words accepted before a stopped clock: the words still in the capture path may stay there
  function automatic void check_stopped_channel(int c, realtime stop_time, bit [31:0] compared);
    int low = first_index_from(c, run_start_time - 2.0 * cap_period[c] - 3.0 * core_period);
    int high = first_index_from(c, run_start_time + 0.0001);
    int stopped = first_index_from(c, stop_time);
    int words = int'(compared / 8);
    if (words > stopped - low || words < stopped - high - 2) begin
      fail($sformatf("channel %0d compared %0d words, while %0d to %0d were accepted from the start to the clock's stop", c, words, stopped - high, stopped - low));
    end
  endfunction

  // workload: sustained compare against four 550 MHz streams, then a second run from a streaming start
  task automatic test_workload();
    bit [31:0] value;
    bit [31:0] compared;
    bit [31:0] cycles;
    real least = 100.0;
    stage = "workload setup";
    power_on();
    store_all_random();
    set_pattern_length(1, 1000);
    set_pattern_length(2, 8);
    set_pattern_length(3, 0);
    set_sample_counts(40000, 40008, 39999, 40003);
    dn_ready_percent = 80;
    arm();
    wait_ready();

    stage = "workload run 1";
    start_run(1'b0);
    set_modes(MODE_MIX);
    ring_read(0, TOP_STATUS, value);
    if (value != 32'(STATE_RUNNING)) fail($sformatf("top STATUS %h in a run", value));
    ring_read(2, CHANNEL_STATUS, value);
    if (value[3:0] != 4'(STATE_RUNNING) || value[31:5] != 0) fail($sformatf("channel 1 STATUS %h in a run", value));
    ring_read(3, CHANNEL_SAMPLES_COMPARED, value);
    if (value == 0 || value >= run_count[2]) fail($sformatf("channel 2 SAMPLES_COMPARED %0d in the middle of a run of %0d", value, run_count[2]));
    set_sample_count(0, 8000);
    set_pattern_length(1, 32'h400);
    wait_done(run_cycles_estimate());
    check_run();
    for (int c = 0; c < 4; c++) begin
      ring_read(c + 1, CHANNEL_SAMPLES_COMPARED, compared);
      ring_read(c + 1, CHANNEL_COMPARE_CYCLES, cycles);
      if (compared != got[c][KIND_COUNTERS][1][31:0] || cycles != got[c][KIND_COUNTERS][2][31:0]) begin
        fail($sformatf("channel %0d ring counters %0d, %0d differ from the readout", c, compared, cycles));
      end
      if (cycles == 0) begin
        fail($sformatf("channel %0d COMPARE_CYCLES is 0", c));
      end else if (real'(compared) / real'(cycles) < least) begin
        least = real'(compared) / real'(cycles);
      end
      note($sformatf("channel %0d: %0d samples in %0d compare cycles", c, compared, cycles));
    end
    $display("FIGURE samples_per_cycle %0.4f", least);
    ring_expect(0, TOP_STATUS, 32'(STATE_DONE) | 32'h8 | (done_fail ? 32'h10 : 32'h0), "top STATUS after the run");

    stage = "workload run 2";
    set_modes(MODE_RANDOM);
    set_sample_count(1, 8003);
    set_sample_count(2, 8000);
    set_sample_count(3, 7992);
    arm();
    wait_ready();
    start_run(1'b0);
    set_modes(MODE_MIX);
    wait_done(run_cycles_estimate());
    check_run();
    expect_counters(0, 0);
  endtask

  // peak: exactly four samples per core cycle offered, two run lengths, then an overflowing stream
  task automatic test_peak();
    longint short_cycles;
    longint long_cycles;
    bit [31:0] value;
    real figure;
    core_period = 1.0;
    cap_period = '{default: 2.0};
    cap_phase = '{0.13, 0.37, 0.61, 0.83};
    stage = "peak setup";
    power_on();
    store_all_random();
    set_sample_counts(2048, 2048, 2048, 2048);
    arm();
    wait_ready();

    stage = "peak short run";
    start_run(1'b0, 0);
    set_modes(MODE_MIX);
    wait_done(run_cycles_estimate());
    short_cycles = done_edge - run_trigger_edge;
    check_run();

    stage = "peak long run";
    set_sample_counts(18432, 18432, 18432, 18432);
    set_modes(MODE_RANDOM);
    arm();
    wait_ready();
    start_run(1'b0, 0);
    set_modes(MODE_MIX);
    for (int c = 0; c < 4; c++) begin
      ring_read(c + 1, CHANNEL_STATUS, value);
      if (value[6:5] != 0) fail($sformatf("channel %0d STATUS %h: overflow or incomplete at four samples per cycle", c, value));
    end
    wait_done(run_cycles_estimate());
    long_cycles = done_edge - run_trigger_edge;
    check_run();
    note($sformatf("trigger to seq_done: %0d cycles for 2048 samples, %0d for 18432", short_cycles, long_cycles));
    if (long_cycles <= short_cycles) begin
      fail("the long run did not take longer than the short one");
    end else begin
      figure = real'(18432 - 2048) / real'(long_cycles - short_cycles);
      $display("FIGURE peak_samples_per_cycle %0.4f", figure);
    end

    // 550 MHz against a 1.0 GHz core offers 4.4 samples per cycle, so channel 1 must overflow
    stage = "peak overflow";
    cap_period[1] = 1.8182;
    set_sample_counts(16384, 16384, 16384, 16384);
    set_modes(MODE_RANDOM);
    arm();
    wait_ready();
    start_run(1'b0);
    run_result[1] = RESULT_OVERFLOW;
    wait_done(run_cycles_estimate());
    check_run();
    cap_period[1] = 2.0;
    arm();
    wait_ready();
    ring_read(2, CHANNEL_STATUS, value);
    if (value != 32'h0000_000A) fail($sformatf("channel 1 STATUS %h after ARM, expected 0000000a", value));

    // 550 MHz against an 800 MHz core overflows within the first 2,048 samples, so the capture store
    // shows which words were compared, and the other results are checked against those words
    stage = "overflow within the capture store";
    core_period = 1.25;
    cap_period = '{default: 1.8182};
    set_sample_counts(2048, 2048, 2048, 1000);
    arm();
    wait_ready();
    start_run(1'b0);
    run_result = '{default: RESULT_OVERFLOW};
    wait_done(run_cycles_estimate());
    check_run(4'hF);
  endtask

  // DR-1: rail codes 0, 1, 254 and 255 with limits 0 and 15 on every lane, every sample value
  task automatic test_compare();
    bit [7:0] rails [4] = '{8'd0, 8'd1, 8'd254, 8'd255};
    bit [7:0] near [8] = '{8'd0, 8'd1, 8'd2, 8'd3, 8'd252, 8'd253, 8'd254, 8'd255};
    bit [15:0] review [16] = '{16'h0130, 16'hF808, 16'h00FF, 16'hFFFF, 16'h0780, 16'hFA06, 16'h0100, 16'hFE00,
                               16'h00F0, 16'hFF0F, 16'h010F, 16'hFEF0, 16'h80FF, 16'h0F0F, 16'hF0F0, 16'h0000};
    stage = "compare rule";
    if (!sample_passes(8'd1, 16'h0130)) fail("model: code 1, low 3 must pass sample 1");
    if (!sample_passes(8'd248, 16'hF808)) fail("model: code 248, high 8 must pass sample 248");
    if (!sample_passes(8'd255, 16'hFF0F) || !sample_passes(8'd0, 16'h00F0)) fail("model: the band must clip at the rails");
    if (sample_passes(8'd16, 16'h000F) || !sample_passes(8'd15, 16'h000F)) fail("model: code 0, high 15 passes 0 to 15");
    if (sample_passes(8'd239, 16'hFFF0) || !sample_passes(8'd240, 16'hFFF0)) fail("model: code 255, low 15 passes 240 to 255");
    if (sample_passes(8'd2, 16'h0100) || sample_passes(8'd0, 16'h0100)) fail("model: code 1 with no band passes only 1");

    power_on();
    for (int e = 0; e < 64; e++) begin
      int combo = e / 4;
      store_model[0][e] = make_entry(rails[combo % 4], (combo & 4) != 0 ? 4'd15 : 4'd0, (combo & 8) != 0 ? 4'd15 : 4'd0);
      store_model[1][e] = make_entry(near[combo % 8], combo >= 8 ? 4'd15 : 4'd0, combo >= 8 ? 4'd0 : 4'd15);
      store_model[3][e] = review[combo];
    end
    store_fill_random(2, 0);
    up_gap_percent = 40;
    store_upload(0, 0, 8);
    store_upload(1, 0, 8);
    store_upload(2, 0, 256);
    store_upload(3, 0, 8);
    upload_drain();
    up_gap_percent = 0;
    set_pattern_length(0, 64);
    set_pattern_length(1, 64);
    set_pattern_length(3, 64);
    set_sample_counts(16384, 16384, 16384, 16384);
    cap_mode = '{MODE_SWEEP, MODE_SWEEP, MODE_RANDOM, MODE_SWEEP};
    sweep_shift = '{0, 0, 0, 128};

    stage = "compare sweep";
    run_and_check(1'b1, 4'hF);

    stage = "compare short counts";
    set_modes(MODE_RANDOM);
    set_sample_counts(0, 13, 4, 1);
    run_and_check(1'b1, 4'hF);
    set_sample_counts(7, 8, 9, 2049);
    run_and_check(1'b0);
  endtask

  // DR-2: ramp scoreboard over capture phases, with jitter and with a core slower than the stream
  task automatic test_phase();
    stage = "phase setup";
    power_on();
    for (int c = 0; c < 4; c++) begin
      for (int e = 0; e < 2048; e++) store_model[c][e] = make_entry(ramp_code(e), 4'd0, 4'd0);
      store_upload(c, 0, 256);
    end
    upload_drain();
    ramp_length = 2048;
    set_sample_counts(2048, 2056, 2048, 2045);
    set_modes(MODE_RAMP);
    for (int step = 0; step < 4; step++) begin
      stage = $sformatf("phase step %0d", step);
      for (int c = 0; c < 4; c++) cap_extra[c] = 0.137 * real'(step + 1) + 0.29 * real'(c);
      run_and_check(1'b1);
    end

    stage = "phase with gaps";
    cap_valid_percent = '{85, 90, 95, 70};
    run_and_check(1'b1);
    cap_valid_percent = '{default: 100};

    stage = "phase with jitter";
    cap_jitter_ps = 150;
    run_and_check(1'b1);
    cap_jitter_ps = 0;

    // pointer updates one cycle apart: 4.4 samples offered per cycle, short enough not to overflow
    stage = "phase at 1.0 GHz";
    core_period = 1.0;
    set_sample_counts(512, 512, 504, 512);
    run_and_check(1'b1);
  endtask

  // DR-5: same-word histogram sequences on every lane, and a constant code for a whole run
  task automatic test_histogram();
    bit [7:0] bases [4][4] = '{'{8'h40, 8'h00, 8'hFE, 8'h80}, '{8'h10, 8'h12, 8'h00, 8'hFE},
                               '{8'h40, 8'h40, 8'h00, 8'hFE}, '{8'h20, 8'h7E, 8'hFE, 8'h00}};
    stage = "histogram setup";
    power_on();
    store_all_random();
    for (int w = 0; w < 10; w++) begin
      for (int k = 0; k < 8; k++) store_model[3][8 * ((250 + w) % 256) + k] = make_entry(8'($urandom), 4'($urandom), 4'($urandom));
    end
    store_upload(3, 250, 10);
    upload_drain();
    set_sample_counts(8192, 8192, 8192, 8188);

    stage = "histogram lane patterns";
    for (int c = 0; c < 4; c++) begin
      for (int lane = 0; lane < 4; lane++) begin
        lane_base[c][lane] = bases[c][lane];
        lane_kind[c][lane] = (c == 2) ? ((lane % 2 == 0) ? 2 : 1) : c;
      end
    end
    set_modes(MODE_LANES);
    run_and_check(1'b1);

    stage = "histogram constant codes";
    cap_constant = '{8'h40, 8'h00, 8'hFF, 8'h81};
    for (int c = 0; c < 4; c++) begin
      for (int e = 0; e < 8; e++) store_model[c][e] = make_entry(cap_constant[c], 4'($urandom), 4'($urandom));
      store_upload(c, 0, 1);
      set_pattern_length(c, 32'd8);
    end
    set_modes(MODE_CONSTANT);
    set_sample_counts(16384, 16384, 16384, 16384);
    run_and_check(1'b1);
    if (done_fail || seq_fail) fail("seq_fail high after a run in which every sample passed");
    for (int c = 0; c < 4; c++) set_pattern_length(c, 32'h0);

    stage = "histogram repeated codes";
    set_modes(MODE_REPEAT);
    set_sample_counts(8192, 8192, 8192, 8192);
    run_and_check(1'b1);
  endtask

  // DR-7: triggers around the end of the clear, in a run, in DONE, during a STORE and a busy download
  task automatic test_trigger();
    int first_accepted = -1;
    bit [63:0] pending [$];
    bit [31:0] value;
    stage = "trigger setup";
    power_on();
    store_all_random();
    set_sample_counts(64, 64, 64, 64);
    set_modes(MODE_RANDOM);

    stage = "trigger in IDLE";
    pulse_trigger(TRIGGER_IGNORED);
    wait_cycles(20);

    for (int delay = 124; delay <= 200; delay++) begin
      bit accepted;
      stage = $sformatf("trigger %0d cycles after ARM", delay);
      arm();
      snapshot_run(1'b0);
      done_before = done_count;
      trigger_mode = TRIGGER_OPEN;
      trigger_hold = 1;
      trigger_at = arm_edge + delay;
      while (trigger_at >= 0) @(core_tick);
      run_start_time = start_time;
      run_trigger_edge = trigger_edge;
      wait_cycles(300);
      accepted = done_count != done_before;
      run_pending = 1'b0;
      if (!accepted) expected_ignored++;
      if (accepted && delay <= 128) fail($sformatf("a trigger %0d cycles after ARM was accepted before the 128-cycle clear ended", delay));
      if (!accepted && first_accepted >= 0) fail($sformatf("a trigger %0d cycles after ARM was ignored, one at %0d was accepted", delay, first_accepted));
      if (accepted && first_accepted < 0) first_accepted = delay;
      if (accepted) check_run(4'b0101);
      if (first_accepted >= 0 && delay >= first_accepted + 2) break;
    end
    if (first_accepted < 0) fail("no trigger was accepted up to 200 cycles after ARM");
    note($sformatf("the first trigger accepted came %0d cycles after ARM", first_accepted));
    expect_counters(expected_ignored, expected_dropped);

    // a trigger that the first clear would have let through must wait for the second
    stage = "ARM while ARMING";
    arm();
    wait_cycles(90);
    arm();
    trigger_mode = TRIGGER_IGNORED;
    trigger_hold = 1;
    trigger_at = arm_edge + first_accepted - 2;
    while (trigger_at >= 0) @(core_tick);
    start_run(1'b0);
    wait_done(run_cycles_estimate());
    check_run(4'b0101);

    stage = "trigger in a run";
    set_sample_counts(6144, 6144, 6144, 6144);
    arm();
    wait_ready();
    start_run(1'b0);
    wait_cycles(200);
    for (int i = 0; i < 4; i++) begin
      pulse_trigger(TRIGGER_IGNORED);
      wait_cycles(150);
    end
    pulse_trigger(TRIGGER_IGNORED, 60);
    wait_done(run_cycles_estimate());
    check_run();

    stage = "trigger in DONE";
    up_push(plain_command(8'hFF, filler()));
    upload_drain();
    pulse_trigger(TRIGGER_IGNORED);
    wait_cycles(20);
    expect_top_state(STATE_DONE, "after a trigger in DONE");
    expect_counters(expected_ignored, expected_dropped);

    stage = "trigger during a STORE";
    arm();
    wait_ready();
    up_push(plain_command(8'h7E, filler()));
    store_fill_random(1, 0);
    up_push(store_command(1, 256, 0, filler()));
    for (int w = 0; w < 256; w++) begin
      pending.push_back(store_half(1, w, 0));
      pending.push_back(store_half(1, w, 1));
    end
    for (int w = 0; w < 100; w++) up_push(pending.pop_front());
    upload_drain();
    pulse_trigger(TRIGGER_IGNORED);
    wait_cycles(20);
    while (pending.size() != 0) up_push(pending.pop_front());
    upload_drain();
    expect_top_state(STATE_READY, "after a trigger during a STORE");
    start_run(1'b0);
    wait_done(run_cycles_estimate());
    check_run();

    stage = "trigger with a busy download";
    arm();
    wait_ready();
    dn_hold_until = cycle + 3000;
    readout_send(2, KIND_HISTOGRAM);
    readout_send(3, KIND_FAIL_LOG);
    wait_cycles(100);
    pulse_trigger(TRIGGER_IGNORED);
    dn_hold_until = 0;
    readout_take(2, KIND_HISTOGRAM);
    readout_take(3, KIND_FAIL_LOG);
    for (int w = 0; w < 128; w++) begin
      if (got[2][KIND_HISTOGRAM][w] != 64'h0) fail($sformatf("channel 2 histogram word %0d is %h after ARM", w, got[2][KIND_HISTOGRAM][w]));
    end
    for (int w = 0; w < 16; w++) begin
      if (got[3][KIND_FAIL_LOG][w] != 64'h0) fail($sformatf("channel 3 fail log entry %0d is %h after ARM", w, got[3][KIND_FAIL_LOG][w]));
    end
    expect_top_state(STATE_READY, "after a trigger with a busy download");
    start_run(1'b0);
    wait_done(run_cycles_estimate());
    check_run();
    expect_counters(expected_ignored, expected_dropped);

    // READY falls back to ARMING while a capture side is in reset, and returns without a new ARM
    stage = "capture reset in READY";
    arm();
    wait_ready();
    cap_running[1] = 1'b0;
    #(20.0);
    cap_reset(1, 20.0);
    #(30.0);
    expect_top_state(STATE_ARMING, "while channel 1's capture side is in reset");
    pulse_trigger(TRIGGER_IGNORED);
    cap_running[1] = 1'b1;
    doubt_until[1] = $realtime + 5.0 * cap_period[1];
    wait_ready();
    start_run(1'b1);
    wait_done(run_cycles_estimate());
    check_run();
    expect_counters(expected_ignored, expected_dropped);

    // a level held high through a core reset is no trigger
    stage = "trigger held through a core reset";
    trigger_level = 1'b1;
    wait_cycles(10);
    core_reset(20.0);
    expect_ready_after_reset();
    set_sample_counts(64, 64, 64, 64);
    arm();
    wait_ready();
    wait_cycles(20);
    expect_top_state(STATE_READY, "with seq_trigger high since before the core reset");
    expect_counters(0, 0);
    trigger_level = 1'b0;
    wait_cycles(4);
    start_run(1'b0);
    wait_done(run_cycles_estimate());
    check_run(4'b0101);
    expect_counters(0, 0);
  endtask

  // DR-8 and commands in a run: stopped clock and ABORT, capture reset, discarded commands
  task automatic test_abort();
    realtime stopped_at;
    longint taken;
    stage = "abort setup";
    power_on();
    store_all_random();

    // counts of 2^k + 300 words end early if a high bit of a word counter is lost, long before the ABORT
    stage = "abort with a stopped capture clock";
    set_sample_counts(8 * ((1 << 28) + 300) + 5, 200000, 8 * ((1 << 20) + 300), 8 * ((1 << 16) + 300));
    arm();
    wait_ready();
    start_run(1'b0);
    set_modes(MODE_MIX);
    wait_cycles(800);
    cap_running[1] = 1'b0;
    stopped_at = $realtime;
    wait_cycles(300);
    wait_abort_taken();
    taken = abort_edge;
    wait_done(400);
    note($sformatf("seq_done rose %0d cycles after the ABORT was taken", done_edge - taken));
    run_result = '{default: RESULT_PARTIAL};
    check_run();
    check_stopped_channel(1, stopped_at, got[1][KIND_COUNTERS][1][31:0]);
    cap_running[1] = 1'b1;
    doubt_until[1] = $realtime + 5.0 * cap_period[1];

    stage = "abort after one channel finished";
    set_modes(MODE_RANDOM);
    set_sample_counts(2048, 8 * ((1 << 18) + 300), 8 * ((1 << 23) + 300), 200000);
    arm();
    wait_ready();
    start_run(1'b0);
    set_modes(MODE_MIX);
    wait_cycles(1500);
    cap_running[3] = 1'b0;
    stopped_at = $realtime;
    wait_cycles(200);
    wait_abort_taken();
    wait_done(400);
    run_result = '{RESULT_COMPLETE, RESULT_PARTIAL, RESULT_PARTIAL, RESULT_PARTIAL};
    check_run();
    check_stopped_channel(3, stopped_at, got[3][KIND_COUNTERS][1][31:0]);
    cap_running[3] = 1'b1;
    doubt_until[3] = $realtime + 5.0 * cap_period[3];

    stage = "capture reset in a run";
    set_modes(MODE_RANDOM);
    set_sample_counts(8192, 8192, 8192, 8192);
    arm();
    wait_ready();
    start_run(1'b0);
    set_modes(MODE_MIX);
    wait_cycles(600);
    cap_reset(2, 20.0);
    run_result[2] = RESULT_INCOMPLETE;
    wait_done(run_cycles_estimate());
    check_run();

    stage = "commands in a run";
    set_modes(MODE_RANDOM);
    set_sample_counts(20000, 20000, 20000, 20000);
    arm();
    wait_ready();
    start_run(1'b0);
    set_modes(MODE_MIX);
    wait_cycles(200);
    store_discarded(0, 256);
    readout_send(1, KIND_COUNTERS);
    up_push(plain_command(OP_ARM, filler()));
    up_push(plain_command(8'h00, filler()));
    up_push(plain_command(8'hA5, filler()));
    upload_drain();
    if (!running) fail("the run ended while commands were being discarded");
    wait_abort_taken();
    wait_done(400);
    run_result = '{default: RESULT_PARTIAL};
    check_run();
    up_push(plain_command(OP_ABORT, filler()));
    up_push(plain_command(8'h3C, filler()));
    upload_drain();
    if (expected_dropped != 6) fail($sformatf("bench count of discarded commands is %0d, not 6", expected_dropped));
    expect_counters(expected_ignored, expected_dropped);

    stage = "STORE across the end of a run";
    set_modes(MODE_RANDOM);
    set_sample_counts(4096, 4096, 4096, 4096);
    arm();
    wait_ready();
    start_run(1'b0);
    wait_cycles(850);
    store_discarded(2, 256);
    readout_send(2, KIND_COUNTERS);
    wait_done(run_cycles_estimate());
    if (store_words_left == 0) fail("the run ended after the whole STORE had arrived, so the case was not exercised");
    readout_take(2, KIND_COUNTERS);
    if (got[2][KIND_COUNTERS][1] != 64'd4096) fail($sformatf("channel 2 SAMPLES_COMPARED %0d after the run", got[2][KIND_COUNTERS][1]));
    check_run();
    expect_counters(expected_ignored, expected_dropped);

    stage = "run after discarded STOREs";
    set_sample_counts(4096, 4096, 4096, 4096);
    run_and_check(1'b1);
  endtask

  // readout order, formats and waits: a stalled download ahead of ARM
  task automatic test_readout();
    longint deadline;
    longint moved_before;

    stage = "readout setup";
    power_on();
    store_all_random();
    set_sample_counts(4096, 4093, 4096, 4100);
    arm();
    wait_ready();
    start_run(1'b0);
    set_modes(MODE_MIX);
    wait_done(run_cycles_estimate());

    stage = "readouts ahead of ARM";
    dn_ready_percent = 60;
    up_gap_percent = 30;
    for (int c = 0; c < 4; c++) begin
      for (int kind = 0; kind < 4; kind++) readout_send(c, kind);
    end
    up_push(plain_command(OP_ARM, filler()));
    while (dn_words.size() == 0) @(core_tick);
    dn_hold_until = cycle + longint'(1000.0 / core_period);
    for (int c = 0; c < 4; c++) begin
      for (int kind = 0; kind < 4; kind++) readout_take(c, kind);
    end
    for (int c = 0; c < 4; c++) check_channel(c, 4'hF);
    upload_drain();
    wait_cycles(6);
    if (arm_waited == 0) fail("the ARM was never held behind an unsent readout, so the case was not exercised");
    if (held_low_cycles == 0) fail("host_up_ready never waited behind two held commands, so the case was not exercised");
    note($sformatf("seq_done fell %0d cycles after the last readout ahead of the ARM; host_up_ready waited %0d cycles", done_fall_edge - arm_edge, held_low_cycles));

    stage = "readouts during the clear";
    readout_send(1, KIND_HISTOGRAM);
    readout_send(1, KIND_FAIL_LOG);
    readout_send(0, KIND_COUNTERS);
    readout_take(1, KIND_HISTOGRAM);
    readout_take(1, KIND_FAIL_LOG);
    readout_take(0, KIND_COUNTERS);
    for (int w = 0; w < 128; w++) begin
      if (got[1][KIND_HISTOGRAM][w] != 64'h0) fail($sformatf("channel 1 histogram word %0d is %h after ARM", w, got[1][KIND_HISTOGRAM][w]));
    end
    for (int w = 0; w < 16; w++) begin
      if (got[1][KIND_FAIL_LOG][w] != 64'h0) fail($sformatf("channel 1 fail log entry %0d is %h after ARM", w, got[1][KIND_FAIL_LOG][w]));
    end
    if (got[0][KIND_COUNTERS][0] != 0 || got[0][KIND_COUNTERS][1] != 0 || got[0][KIND_COUNTERS][2] != 0 || got[0][KIND_COUNTERS][3] != 64'h0A) begin
      fail($sformatf("channel 0 counters %h %h %h %h after ARM", got[0][KIND_COUNTERS][0], got[0][KIND_COUNTERS][1], got[0][KIND_COUNTERS][2], got[0][KIND_COUNTERS][3]));
    end

    stage = "READOUT presented behind a waiting one";
    wait_upload_idle();
    up_gap_percent = 0;
    dn_hold_until = cycle + 200;
    readout_send(2, KIND_HISTOGRAM);
    readout_send(2, KIND_COUNTERS);
    deadline = cycle + 40;
    while (held_commands == 0 && cycle < deadline) @(core_tick);
    if (held_commands != 1) abandon("the channel 2 counters READOUT was not held behind the histogram readout");
    wait_cycles(8);
    moved_before = up_moved;
    readout_send(3, KIND_COUNTERS);
    deadline = cycle + 5;
    while (up_moved == moved_before && cycle < deadline) @(core_tick);
    if (up_moved == moved_before) begin
      fail("READOUT presented behind one held READOUT did not move; up to two READOUT or ARM commands must be accepted and held while they wait");
    end
    readout_take(2, KIND_HISTOGRAM);
    readout_take(2, KIND_COUNTERS);
    readout_take(3, KIND_COUNTERS);
    for (int w = 0; w < 128; w++) begin
      if (got[2][KIND_HISTOGRAM][w] != 64'h0) fail($sformatf("channel 2 histogram word %0d is %h after ARM", w, got[2][KIND_HISTOGRAM][w]));
    end
    for (int c = 2; c < 4; c++) begin
      if (got[c][KIND_COUNTERS][0] != 0 || got[c][KIND_COUNTERS][1] != 0 || got[c][KIND_COUNTERS][2] != 0 || got[c][KIND_COUNTERS][3] != 64'h0A) begin
        fail($sformatf("channel %0d counters %h %h %h %h after ARM", c, got[c][KIND_COUNTERS][0], got[c][KIND_COUNTERS][1], got[c][KIND_COUNTERS][2], got[c][KIND_COUNTERS][3]));
      end
    end

    stage = "readout under heavy stalls";
    up_gap_percent = 0;
    set_modes(MODE_RANDOM);
    dn_ready_percent = 25;
    wait_ready();
    start_run(1'b0);
    set_modes(MODE_MIX);
    wait_done(run_cycles_estimate());
    check_run();
    dn_ready_percent = 100;
    expect_counters(expected_ignored, expected_dropped);
  endtask

  // register ring: map, fields, errors, pass-through, timing and the one-request rule
  task automatic test_ring();
    bit [31:0] value;
    bit [31:0] previous;
    bit replied;
    bit error;
    stage = "ring reset values";
    power_on();
    ring_expect(0, TOP_ID_REGISTER, TOP_ID, "top ID");
    for (int hop = 1; hop <= 4; hop++) ring_expect(hop, CHANNEL_ID_REGISTER, CHANNEL_ID, $sformatf("channel %0d ID", hop - 1));
    ring_expect(0, TOP_STATUS, 32'h0, "top STATUS");
    expect_counters(0, 0);
    for (int c = 0; c < 4; c++) begin
      ring_expect(0, TOP_PATTERN_LENGTH + 6'(c), 32'h800, $sformatf("PATTERN_LENGTH_%0d", c));
      ring_expect(c + 1, CHANNEL_STATUS, 32'h0, $sformatf("channel %0d STATUS", c));
      ring_expect(c + 1, CHANNEL_SAMPLE_COUNT, 32'h0, $sformatf("channel %0d SAMPLE_COUNT", c));
      ring_expect(c + 1, CHANNEL_FAIL_COUNT, 32'h0, $sformatf("channel %0d FAIL_COUNT", c));
      ring_expect(c + 1, CHANNEL_SAMPLES_COMPARED, 32'h0, $sformatf("channel %0d SAMPLES_COMPARED", c));
      ring_expect(c + 1, CHANNEL_COMPARE_CYCLES, 32'h0, $sformatf("channel %0d COMPARE_CYCLES", c));
    end

    stage = "ring errors";
    ring_expect_error(RING_READ, 0, 6'h08, "no such top register");
    ring_expect_error(RING_WRITE, 0, 6'h3F, "no such top register");
    ring_expect_error(RING_READ, 1, 6'h06, "no such channel register");
    ring_expect_error(RING_WRITE, 4, 6'h20, "no such channel register");
    ring_expect_error(RING_READ, 3, 6'h3F, "no such channel register");

    stage = "ring register fields";
    set_pattern_length(2, 32'hFFFF_FFFF);
    ring_expect(0, TOP_PATTERN_LENGTH + 6'd2, 32'hFF8, "PATTERN_LENGTH_2 after writing all ones");
    set_pattern_length(0, 32'h123);
    ring_expect(0, TOP_PATTERN_LENGTH, 32'h120, "PATTERN_LENGTH_0 after writing 123");
    set_pattern_length(3, 32'h0);
    ring_expect(0, TOP_PATTERN_LENGTH + 6'd3, 32'h0, "PATTERN_LENGTH_3 after writing 0");
    for (int c = 0; c < 4; c++) begin
      value = $urandom;
      set_sample_count(c, value);
      ring_expect(c + 1, CHANNEL_SAMPLE_COUNT, value, $sformatf("channel %0d SAMPLE_COUNT", c));
    end
    for (int a = 0; a < 4; a++) ring_write(0, 6'(a), 32'h0BAD_0BAD ^ 32'(a));
    ring_expect(0, TOP_ID_REGISTER, TOP_ID, "top ID after a write");
    ring_expect(0, TOP_STATUS, 32'h0, "top STATUS after a write");
    expect_counters(0, 0);
    for (int a = 0; a < 6; a++) begin
      if (6'(a) != CHANNEL_SAMPLE_COUNT) ring_write(1 + a % 4, 6'(a), 32'hFFFF_FFFF);
    end
    ring_expect(1, CHANNEL_ID_REGISTER, CHANNEL_ID, "channel 0 ID after a write");
    ring_expect(2, CHANNEL_STATUS, 32'h0, "channel 1 STATUS after a write");
    ring_expect(4, CHANNEL_FAIL_COUNT, 32'h0, "channel 3 FAIL_COUNT after a write");
    ring_expect(1, CHANNEL_SAMPLES_COMPARED, 32'h0, "channel 0 SAMPLES_COMPARED after a write");
    ring_expect(2, CHANNEL_COMPARE_CYCLES, 32'h0, "channel 1 COMPARE_CYCLES after a write");

    stage = "ring pass-through";
    for (int hop = 5; hop <= 7; hop++) begin
      bit [5:0] address = (hop == 5) ? CHANNEL_STATUS : (hop == 6) ? CHANNEL_SAMPLE_COUNT : TOP_PATTERN_LENGTH;
      ring_access((hop == 5) ? RING_READ : RING_WRITE, hop, address, 32'hC0DE_0000 + 32'(hop), replied, error, value);
      if (!replied) fail($sformatf("a request with hop count %0d did not come back", hop));
      repeat (40) @(ring_tick);
      if (ring_frames.size() != 0) fail($sformatf("a frame followed the returned hop %0d request", hop));
    end
    for (int c = 0; c < 4; c++) ring_expect(c + 1, CHANNEL_SAMPLE_COUNT, model_sample_count[c], "SAMPLE_COUNT after pass-through requests");
    ring_expect(0, TOP_PATTERN_LENGTH, model_pattern_length[0], "PATTERN_LENGTH_0 after pass-through requests");

    stage = "ring in a run";
    store_all_random();
    set_pattern_length(0, 32'h800);
    set_pattern_length(1, 32'hFFFF_F208);
    set_pattern_length(2, 32'h400);
    set_pattern_length(3, 32'h0000_0C08);
    ring_expect(0, TOP_PATTERN_LENGTH + 6'd1, 32'h208, "PATTERN_LENGTH_1 after writing fffff208");
    ring_expect(0, TOP_PATTERN_LENGTH + 6'd3, 32'hC08, "PATTERN_LENGTH_3 after writing c08");
    set_sample_counts(12000, 12000, 12000, 12000);
    arm();
    wait_ready();
    start_run(1'b0);
    set_modes(MODE_MIX);
    previous = 0;
    for (int i = 0; i < 6; i++) begin
      ring_read(1, CHANNEL_SAMPLES_COMPARED, value);
      if (value < previous || value > 12000) fail($sformatf("channel 0 SAMPLES_COMPARED read %0d after %0d", value, previous));
      previous = value;
      ring_read(4, CHANNEL_STATUS, value);
      if (value[2:0] != 3'(STATE_RUNNING) && value[2:0] != 3'(STATE_DONE)) fail($sformatf("channel 3 STATUS %h in a run", value));
    end
    wait_done(run_cycles_estimate());
    check_run();

    stage = "ring read then write";
    ring_expect(1, CHANNEL_FAIL_COUNT, got[0][KIND_COUNTERS][0][31:0], "channel 0 FAIL_COUNT");
    ring_write(4, CHANNEL_SAMPLE_COUNT, 32'h1357);
    model_sample_count[3] = 32'h1357;
    ring_expect(4, CHANNEL_SAMPLE_COUNT, 32'h1357, "channel 3 SAMPLE_COUNT");
    ring_expect(1, CHANNEL_SAMPLES_COMPARED, 32'd12000, "channel 0 SAMPLES_COMPARED");

    stage = "ring with a 100 MHz core clock";
    core_period = 10.0;
    wait_cycles(4);
    for (int hop = 0; hop <= 4; hop++) ring_expect(hop, 6'h0, hop == 0 ? TOP_ID : CHANNEL_ID, $sformatf("hop %0d ID", hop));
    ring_write(2, CHANNEL_SAMPLE_COUNT, 32'h2468);
    model_sample_count[1] = 32'h2468;
    ring_expect(2, CHANNEL_SAMPLE_COUNT, 32'h2468, "channel 1 SAMPLE_COUNT");

    // back-to-back accesses to one node, at several phases of the core clock against ring_clk
    for (int k = 0; k < 6; k++) begin
      int hop = (k % 3 == 0) ? 0 : (k % 3 == 1) ? 4 : 2;
      core_running = 1'b0;
      #(1.7 * real'(k + 1));
      core_running = 1'b1;
      if (hop == 0) begin
        set_pattern_length(3, 32'(8 * k + 16));
        ring_expect(0, TOP_PATTERN_LENGTH + 6'd3, model_pattern_length[3], "PATTERN_LENGTH_3 read straight after its write");
      end else begin
        set_sample_count(hop - 1, 32'(k + 100));
        ring_expect(hop, CHANNEL_SAMPLE_COUNT, 32'(k + 100), "SAMPLE_COUNT read straight after its write");
      end
      ring_expect(hop, 6'h0, hop == 0 ? TOP_ID : CHANNEL_ID, "ID read straight after a read");
    end
    core_period = 0.8889;
    wait_cycles(4);

    // a stopped core clock gives error replies and the write is not carried out
    stage = "ring with a stopped core clock";
    core_running = 1'b0;
    #(20.0);
    for (int hop = 0; hop <= 4; hop++) ring_expect_error(RING_READ, hop, 6'h0, "core clock stopped");
    ring_expect_error(RING_WRITE, 0, TOP_PATTERN_LENGTH + 6'd1, "core clock stopped");
    ring_expect_error(RING_WRITE, 3, CHANNEL_SAMPLE_COUNT, "core clock stopped");
    core_running = 1'b1;
    wait_cycles(20);
    ring_expect(0, TOP_PATTERN_LENGTH + 6'd1, model_pattern_length[1], "PATTERN_LENGTH_1 after a write met a stopped core clock");
    ring_expect(3, CHANNEL_SAMPLE_COUNT, model_sample_count[2], "channel 2 SAMPLE_COUNT after a write met a stopped core clock");
    for (int hop = 0; hop <= 4; hop++) ring_expect(hop, 6'h0, hop == 0 ? TOP_ID : CHANNEL_ID, "ID after the core clock ran again");

    // the clock starts again around the reply's time-out: an error reply means that the write was not carried
    // out, and the next access may meet the end of the abandoned handshake but the one after it is served
    stage = "ring as the core clock starts again";
    for (int k = 0; k < 20; k++) begin
      int hop = k % 5;
      bit [5:0] address = (hop == 0) ? TOP_PATTERN_LENGTH + 6'd2 : CHANNEL_SAMPLE_COUNT;
      bit [31:0] kept = (hop == 0) ? model_pattern_length[2] : model_sample_count[hop - 1];
      bit [31:0] written = 32'(8 * k + 200);
      bit [31:0] expected;
      bit write_error;
      core_running = 1'b0;
      fork
        ring_access(RING_WRITE, hop, address, written, replied, write_error, value);
        begin
          wait (ring_busy);
          repeat (3) @(ring_tick);
          #(10.0 * real'(hop + 3 + 2 * (k / 5)) + 1.3 * real'(k % 7));
          core_running = 1'b1;
        end
      join
      if (!replied) fail($sformatf("no reply to a write of hop %0d as the core clock started again", hop));
      expected = write_error ? kept : (hop == 0) ? pattern_readback(written) : written;
      ring_access(RING_READ, hop, address, 32'h0, replied, error, value);
      if (replied && !error && value != expected) begin
        fail($sformatf("hop %0d register %h reads %h straight after a write that replied with error bit %0d, expected %h", hop, address, value, write_error, expected));
      end
      ring_read(hop, address, value);
      if (value != expected) begin
        fail($sformatf("hop %0d register %h reads %h after a write that replied with error bit %0d, expected %h", hop, address, value, write_error, expected));
      end
      if (hop == 0) model_pattern_length[2] = value;
      else model_sample_count[hop - 1] = value;
    end

    stage = "ring in core reset";
    #(DRIVE_DELAY);
    core_rst_n = 1'b0;
    model_core_reset();
    #(60.0 - DRIVE_DELAY);
    for (int hop = 0; hop <= 4; hop++) ring_expect_error(RING_READ, hop, 6'h0, "core side in reset");
    ring_expect_error(RING_WRITE, 2, CHANNEL_SAMPLE_COUNT, "core side in reset");
    #(DRIVE_DELAY);
    core_rst_n = 1'b1;
    expect_ready_after_reset();
    ring_expect(0, TOP_ID_REGISTER, TOP_ID, "top ID after the core reset");
    ring_expect(2, CHANNEL_SAMPLE_COUNT, 32'h0, "channel 1 SAMPLE_COUNT after the core reset");
    ring_expect(0, TOP_PATTERN_LENGTH + 6'd2, 32'h800, "PATTERN_LENGTH_2 after the core reset");

    // A core reset that falls just before the node samples the request's last flit (one ring cycle later for each
    // hop) and ends well before the deadline: the core side never took the request before the reset, so it must
    // not take it afterwards either, and the reply carries the error bit with zero data and the write is dropped.
    stage = "ring request across a core reset";
    for (int k = 0; k < 10; k++) begin
      int hop = k % 5;
      bit write = k >= 5;
      bit [5:0] address = !write ? 6'h0 : (hop == 0) ? TOP_PATTERN_LENGTH + 6'd2 : CHANNEL_SAMPLE_COUNT;
      string access = write ? "write" : "read";
      bit [31:0] data;
      fork
        ring_access(write ? RING_WRITE : RING_READ, hop, address, 32'(8 * k + 328), replied, error, data);
        begin
          wait (ring_in_valid);
          repeat (2 + hop) @(ring_tick);
          #(1.0 + 1.7 * real'(hop));
          core_reset(25.0);
        end
      join
      if (!replied) begin
        fail($sformatf("no reply to a %s of hop %0d whose last flit met a core reset", access, hop));
      end else if (!error) begin
        fail($sformatf("reply without the error bit to a %s of hop %0d whose last flit met a core reset", access, hop));
      end else if (data != 32'h0) begin
        fail($sformatf("error reply with data %h to a %s of hop %0d", data, access, hop));
      end
      expect_ready_after_reset();
      if (write) begin
        ring_expect(hop, address, (hop == 0) ? model_pattern_length[2] : model_sample_count[hop - 1], "register after a write answered with the error bit");
      end
      ring_expect(hop, 6'h0, hop == 0 ? TOP_ID : CHANNEL_ID, "ID after a request that met a core reset");
    end

    // The core clock stops a few cycles after the core side has acknowledged a read, so its acknowledge stays
    // high after the reply. The next request to that node cannot be taken while the clock is stopped: it must
    // be answered with the error bit and zero data, and the write must not be carried out once the clock runs.
    stage = "ring request behind an acknowledge held by a stopped core clock";
    for (int k = 0; k < 10; k++) begin
      int hop = k % 5;
      bit write = k >= 5;
      bit [5:0] address = !write ? 6'h0 : (hop == 0) ? TOP_PATTERN_LENGTH + 6'd2 : CHANNEL_SAMPLE_COUNT;
      string access = write ? "write" : "read";
      bit [31:0] data;
      fork
        ring_access(RING_READ, hop, 6'h0, 32'h0, replied, error, data);
        begin
          wait (ring_in_valid);
          repeat (3 + hop) @(ring_tick);
          #(6.0 + 1.1 * real'(k % 3));
          core_running = 1'b0;
        end
      join
      if (!replied || error || data != (hop == 0 ? TOP_ID : CHANNEL_ID)) begin
        fail($sformatf("read of hop %0d acknowledged before the core clock stopped: replied %0d, error bit %0d, data %h", hop, replied, error, data));
      end
      ring_access(write ? RING_WRITE : RING_READ, hop, address, 32'(8 * k + 408), replied, error, data);
      if (!replied) begin
        fail($sformatf("no reply to a %s of hop %0d with its core clock stopped", access, hop));
      end else if (!error || data != 32'h0) begin
        fail($sformatf("%s of hop %0d with its core clock stopped was answered with error bit %0d and data %h", access, hop, error, data));
      end
      core_running = 1'b1;
      wait_cycles(20);
      if (write) begin
        ring_expect(hop, address, (hop == 0) ? model_pattern_length[2] : model_sample_count[hop - 1], "register after a write that met a stopped core clock");
      end
      ring_expect(hop, 6'h0, hop == 0 ? TOP_ID : CHANNEL_ID, "ID after the core clock ran again");
    end

    // The core clock stops just after the second to fifth core edge that follows the node's sample of the read's
    // last flit, so some stops fall just after the read was acknowledged. A read answered without the error bit
    // was finished before the stop, and the write that meets the stopped clock must then not be carried out
    // once the clock runs. A read answered with the error bit may leave its access pending, and the write's
    // outcome is then undefined.
    stage = "ring write behind an access acknowledged just before the core clock stopped";
    for (int k = 0; k < 20; k++) begin
      int hop = k % 5;
      int edges = 2 + k / 5;
      bit [5:0] address = (hop == 0) ? TOP_PATTERN_LENGTH + 6'd2 : CHANNEL_SAMPLE_COUNT;
      bit [31:0] kept = (hop == 0) ? model_pattern_length[2] : model_sample_count[hop - 1];
      bit [31:0] written = 32'(8 * k + 648);
      bit [31:0] data;
      bit read_error;
      fork
        ring_access(RING_READ, hop, 6'h0, 32'h0, replied, read_error, data);
        begin
          wait (ring_in_valid);
          repeat (3 + hop) @(ring_tick);
          repeat (edges) @(core_tick);
          #0.1;
          core_running = 1'b0;
        end
      join
      if (!replied) begin
        fail($sformatf("no reply to a read of hop %0d with the core clock stopped %0d edges after its last flit", hop, edges));
      end else if (read_error ? data != 32'h0 : data != (hop == 0 ? TOP_ID : CHANNEL_ID)) begin
        fail($sformatf("read of hop %0d answered with error bit %0d and data %h", hop, read_error, data));
      end
      ring_access(RING_WRITE, hop, address, written, replied, error, data);
      if (!replied) begin
        fail($sformatf("no reply to a write of hop %0d with its core clock stopped", hop));
      end else if (!error || data != 32'h0) begin
        fail($sformatf("write of hop %0d with its core clock stopped was answered with error bit %0d and data %h", hop, error, data));
      end
      core_running = 1'b1;
      wait_cycles(20);
      ring_read(hop, address, data);
      if (!read_error && data != kept) begin
        fail($sformatf("hop %0d register %h reads %h after a write that met the core clock stopped %0d edges after an acknowledged read, expected %h",
                       hop, address, data, edges, kept));
      end
      if (hop == 0) model_pattern_length[2] = data;
      else model_sample_count[hop - 1] = data;
      if (hop == 1) note($sformatf("core clock stopped %0d edges after the read's last flit: read error bit %0d, register %h", edges, read_error, data));
    end

    // the clock runs again while the node still waits for the old acknowledge to fall, so the write may still be
    // served; whether it was is what its reply says
    stage = "ring write as the core clock runs again";
    for (int k = 0; k < 5; k++) begin
      int hop = k;
      bit [5:0] address = (hop == 0) ? TOP_PATTERN_LENGTH + 6'd2 : CHANNEL_SAMPLE_COUNT;
      bit [31:0] kept = (hop == 0) ? model_pattern_length[2] : model_sample_count[hop - 1];
      bit [31:0] written = 32'(8 * k + 488);
      bit [31:0] data;
      bit write_error;
      fork
        ring_access(RING_READ, hop, 6'h0, 32'h0, replied, error, data);
        begin
          wait (ring_in_valid);
          repeat (3 + hop) @(ring_tick);
          #(6.0 + 1.1 * real'(k % 3));
          core_running = 1'b0;
        end
      join
      if (!replied || error || data != (hop == 0 ? TOP_ID : CHANNEL_ID)) begin
        fail($sformatf("read of hop %0d acknowledged before the core clock stopped: replied %0d, error bit %0d, data %h", hop, replied, error, data));
      end
      fork
        ring_access(RING_WRITE, hop, address, written, replied, write_error, data);
        begin
          wait (ring_in_valid);
          repeat (3 + hop) @(ring_tick);
          #(2.0 + 3.1 * real'(k));
          core_running = 1'b1;
        end
      join
      if (!replied) fail($sformatf("no reply to a write of hop %0d as the core clock ran again", hop));
      wait_cycles(20);
      ring_expect(hop, address, write_error ? kept : (hop == 0) ? pattern_readback(written) : written,
                  $sformatf("register after a write that replied with error bit %0d", write_error));
      if (hop == 0) model_pattern_length[2] = write_error ? kept : pattern_readback(written);
      else model_sample_count[hop - 1] = write_error ? kept : written;
      note($sformatf("hop %0d write with the core clock running again %0.1f ns after its last flit: error bit %0d", hop, 2.0 + 3.1 * real'(k), write_error));
    end
    note($sformatf("longest reply: %0d ring cycles after the request's last flit", ring_worst_latency));
  endtask

  // each reset alone and all together at their minimum lengths, from a random start
  task automatic test_resets();
    longint sent;
    realtime fell;
    bit [31:0] value;
    bit [63:0] word;

    stage = "random start";
    core_rst_n = 1'b1;
    cap_rst_n = 4'hF;
    ring_rst_n = 1'b1;
    checks_on = 1'b0;
    random_inputs = 1'b1;
    #(300.0);
    random_inputs = 1'b0;
    @(ring_tick);
    #0.1;
    ring_in_valid = 1'b0;
    ring_in_data = 16'h0;
    #(1.3);
    checks_on = 1'b1;
    fork
      core_reset(20.0);
      cap_reset(0, 20.0);
      cap_reset(1, 20.0);
      cap_reset(2, 20.0);
      cap_reset(3, 20.0);
      ring_reset(40.0);
    join
    expect_ready_after_reset();
    wait_cycles(20);
    ring_expect(0, TOP_ID_REGISTER, TOP_ID, "top ID after the random start");
    ring_expect(0, TOP_STATUS, 32'h0, "top STATUS after the random start");
    store_all_random();
    set_sample_counts(2048, 2048, 2048, 2048);
    run_and_check(1'b1);

    stage = "core reset in a run";
    set_pattern_length(1, 32'd512);
    set_sample_counts(20000, 20000, 20000, 20000);
    arm();
    wait_ready();
    start_run(1'b0);
    set_modes(MODE_MIX);
    wait_cycles(1500);

    // the reset falls while the frame passes the first nodes and ends before channel 2 takes the request,
    // so the read is served and sees the counter cleared
    fork
      begin
        bit replied;
        bit error;
        ring_access(RING_READ, 3, CHANNEL_SAMPLES_COMPARED, 32'h0, replied, error, value);
        if (!replied) fail("no reply to a ring read that a core reset met");
        else if (error || value != 32'h0) fail($sformatf("a ring read that reached channel 2 after a core reset had ended was answered with error bit %0d and %h", error, value));
      end
      begin
        #(25.0);
        fell = $realtime;
        core_rst_n = 1'b0;
        model_core_reset();
        up_abandon = 1'b1;
        @(core_tick);
        for (int e = 0; e < 256; e++) store_model[3][e] = make_entry(8'($urandom), 4'($urandom), 4'($urandom));
        store_upload(3, 0, 32);
        #(20.0 - ($realtime - fell));
        core_rst_n = 1'b1;
        for (int c = 0; c < 4; c++) doubt_until[c] = $realtime + 3.0 * cap_period[c] + 4.0 * core_period;
        expect_ready_after_reset();
      end
    join
    upload_drain();
    set_modes(MODE_RANDOM);
    ring_expect(0, TOP_STATUS, 32'h0, "top STATUS after a core reset");
    expect_counters(0, 0);
    ring_expect(0, TOP_PATTERN_LENGTH + 6'd1, 32'h800, "PATTERN_LENGTH_1 after a core reset");
    ring_expect(2, CHANNEL_SAMPLE_COUNT, 32'h0, "channel 1 SAMPLE_COUNT after a core reset");
    ring_expect(3, CHANNEL_STATUS, 32'h0, "channel 2 STATUS after a core reset");
    set_sample_counts(4096, 4096, 4096, 4096);
    run_and_check(1'b1);

    stage = "core reset in a readout";
    dn_ready_percent = 40;
    readout_send(1, KIND_CAPTURE);
    while (dn_words.size() < 60) @(core_tick);
    for (int e = 0; e < 512; e++) store_model[2][e] = make_entry(8'($urandom), 4'($urandom_range(2)), 4'($urandom_range(2)));
    store_upload(2, 0, 64);
    while (store_words_left == 0 || store_words_left > 88) @(core_tick);
    #(DRIVE_DELAY);
    fell = $realtime;
    core_rst_n = 1'b0;
    model_core_reset();
    up_abandon = 1'b1;
    @(core_tick);
    store_upload(2, 0, 64);
    #(20.0 - ($realtime - fell));
    core_rst_n = 1'b1;
    for (int c = 0; c < 4; c++) doubt_until[c] = $realtime + 3.0 * cap_period[c] + 4.0 * core_period;
    expect_ready_after_reset();
    dn_ready_percent = 100;
    upload_drain();
    wait_cycles(300);
    if (dn_words.size() != 0) fail($sformatf("%0d download words arrived after the core reset", dn_words.size()));
    set_sample_counts(2048, 2048, 2048, 2048);
    run_and_check(1'b1);

    set_sample_counts(3000, 3000, 3000, 3000);
    for (int c = 0; c < 4; c++) begin
      stage = $sformatf("capture reset %0d in a run", c);
      set_modes(MODE_RANDOM);
      arm();
      wait_ready();
      start_run(1'b0);
      set_modes(MODE_MIX);
      wait_cycles(300 + 30 * c);
      cap_reset(c, 20.0);
      run_result[c] = RESULT_INCOMPLETE;
      wait_done(run_cycles_estimate());
      check_run();
    end

    // every channel incomplete, so that the core reset has each flag to clear
    stage = "capture resets of every channel in one run";
    set_modes(MODE_RANDOM);
    arm();
    wait_ready();
    start_run(1'b0);
    wait_cycles(300);
    for (int c = 0; c < 4; c++) begin
      cap_reset(c, 20.0);
      run_result[c] = RESULT_INCOMPLETE;
    end
    wait_done(run_cycles_estimate());
    check_run(1 << KIND_FAIL_LOG);

    stage = "core reset after an incomplete run";
    core_reset(20.0);
    expect_ready_after_reset();
    for (int c = 0; c < 4; c++) begin
      ring_expect(c + 1, CHANNEL_STATUS, 32'h0, $sformatf("channel %0d STATUS after a core reset", c));
      ring_expect(c + 1, CHANNEL_FAIL_COUNT, 32'h0, $sformatf("channel %0d FAIL_COUNT after a core reset", c));
    end
    ring_expect(2, CHANNEL_SAMPLES_COMPARED, 32'h0, "channel 1 SAMPLES_COMPARED after a core reset");
    ring_expect(3, CHANNEL_COMPARE_CYCLES, 32'h0, "channel 2 COMPARE_CYCLES after a core reset");
    set_sample_counts(3000, 3000, 3000, 3000);

    stage = "capture resets between runs";
    cap_reset(1, 20.0);
    wait_cycles(30);
    cap_reset(3, 20.0);
    set_modes(MODE_RANDOM);
    run_and_check(1'b0);

    stage = "ring reset in an access";
    set_sample_counts(4096, 4096, 4096, 4096);
    arm();
    wait_ready();
    start_run(1'b0);
    fork
      ring_send(RING_WRITE, 2, CHANNEL_SAMPLE_COUNT, 32'h5555, sent);
      begin
        wait (ring_busy);
        repeat (7) @(ring_tick);
        #(3.0);
        ring_reset(40.0);
      end
    join
    @(ring_tick);
    @(ring_tick);
    ring_read(2, CHANNEL_SAMPLE_COUNT, value);
    if (value != 32'd4096 && value != 32'h5555) fail($sformatf("channel 1 SAMPLE_COUNT %h after a ring reset cut its write", value));
    model_sample_count[1] = value;
    ring_expect(1, CHANNEL_SAMPLE_COUNT, 32'd4096, "channel 0 SAMPLE_COUNT after a ring reset");
    ring_expect(0, TOP_PATTERN_LENGTH, model_pattern_length[0], "PATTERN_LENGTH_0 after a ring reset");
    wait_done(run_cycles_estimate());
    check_run();

    stage = "all resets in a run";
    set_sample_counts(4096, 4096, 4096, 4096);
    arm();
    wait_ready();
    start_run(1'b0);
    set_modes(MODE_MIX);
    wait_cycles(500);
    fork
      ring_send(RING_READ, 3, CHANNEL_SAMPLES_COMPARED, 32'h0, sent);
    join_none
    store_discarded(0, 16);
    #(14.0);
    up_abandon = 1'b1;
    fork
      core_reset(20.0);
      cap_reset(0, 20.0);
      cap_reset(1, 20.0);
      cap_reset(2, 20.0);
      cap_reset(3, 20.0);
      ring_reset(40.0);
    join
    expect_ready_after_reset();
    @(ring_tick);
    @(ring_tick);
    ring_expect(3, CHANNEL_SAMPLE_COUNT, 32'h0, "channel 2 SAMPLE_COUNT after all resets");
    set_modes(MODE_RANDOM);
    set_sample_counts(2048, 2048, 2048, 2048);
    run_and_check(1'b1);

    stage = "capture reset with a stopped clock";
    cap_running[2] = 1'b0;
    #(50.0);
    cap_reset(2, 20.0);
    #(30.0);
    ring_read(3, CHANNEL_STATUS, value);
    if (!value[7] || value[3]) fail($sformatf("channel 2 STATUS %h with its capture reset pending on a stopped clock", value));
    arm();
    wait_cycles(400);
    expect_top_state(STATE_ARMING, "while a stopped channel's capture reset is pending");
    ring_read(3, CHANNEL_STATUS, value);
    if (!value[7] || value[3]) fail($sformatf("channel 2 STATUS %h after ARM with its capture reset pending", value));
    pulse_trigger(TRIGGER_IGNORED);
    cap_running[2] = 1'b1;
    doubt_until[2] = $realtime + 5.0 * cap_period[2];
    wait_ready();
    start_run(1'b1);
    wait_done(run_cycles_estimate());
    check_run();
    expect_counters(expected_ignored, expected_dropped);
  endtask

  // resets swept over the cycles of a ring access and of a capture word's crossing
  task automatic test_crossings();
    longint sent;
    bit [31:0] value;
    bit [31:0] old_value;
    bit [31:0] new_value;
    bit replied;
    bit [47:0] frame;
    stage = "crossings setup";
    power_on();
    store_all_random();

    for (int k = 0; k < 16; k++) begin
      int hop = k % 5;
      bit [5:0] address = (hop == 0) ? TOP_PATTERN_LENGTH + 6'(k % 4) : CHANNEL_SAMPLE_COUNT;
      stage = $sformatf("ring reset %0d cycles into an access", k);
      old_value = (hop == 0) ? model_pattern_length[k % 4] : model_sample_count[hop - 1];
      new_value = (hop == 0) ? 32'(8 * k + 8) : 32'(1000 + k);
      fork
        ring_send((k % 3 == 2) ? RING_READ : RING_WRITE, hop, address, new_value, sent);
        begin
          wait (ring_busy);
          repeat (k + 1) @(ring_tick);
          #(3.0);
          ring_reset(40.0);
        end
      join
      @(ring_tick);
      @(ring_tick);
      ring_read(hop, address, value);
      if (k % 3 == 2) new_value = old_value;
      if (value != old_value && value != new_value) fail($sformatf("hop %0d register %h reads %h, neither %h nor %h", hop, address, value, old_value, new_value));
      if (hop == 0) model_pattern_length[k % 4] = value;
      else model_sample_count[hop - 1] = value;
    end

    for (int k = 0; k < 12; k++) begin
      int hop = k % 5;
      stage = $sformatf("core reset %0d cycles into a ring access", k);
      fork
        ring_send(RING_READ, hop, 6'h0, 32'h0, sent);
        begin
          wait (ring_busy);
          repeat (k + 1) @(ring_tick);
          #(1.1 + 3.1 * real'(k % 3));
          core_reset(20.0);
        end
      join
      ring_wait_frame(sent, 40, replied, frame);
      if (!replied) begin
        fail("no reply to a ring read that met a core reset");
      end else if (frame[15:14] != RING_REPLY || frame[13:11] != 0 || frame[5:0] != 0 || (!frame[10] && frame[47:16] != (hop == 0 ? TOP_ID : CHANNEL_ID))) begin
        fail($sformatf("reply %h to a ring read that met a core reset", frame));
      end
      expect_ready_after_reset();
      ring_expect(hop, 6'h0, hop == 0 ? TOP_ID : CHANNEL_ID, "ID after the core reset");
    end
    ring_expect(0, TOP_PATTERN_LENGTH, 32'h800, "PATTERN_LENGTH_0 after the core resets");

    // a word that moves at the reset's first edge is lost: no readout follows and no clear starts
    for (int k = 0; k < 2; k++) begin
      int previous = lost_words;
      stage = (k == 0) ? "READOUT at a core reset's first edge" : "ARM at a core reset's first edge";
      up_paused = 1'b1;
      up_push((k == 0) ? readout_command(0, KIND_COUNTERS, filler()) : plain_command(OP_ARM, filler()));
      @(core_tick);
      up_paused = 1'b0;
      @(core_tick);
      up_abandon = 1'b1;
      core_reset(20.0);
      if (lost_words == previous) fail("the command was not presented with host_up_ready high at the reset's first edge");
      expect_ready_after_reset();
      wait_cycles(300);
      expect_top_state(STATE_IDLE, "after a core reset that met a command");
    end

    set_sample_counts(1024, 1024, 1024, 1024);
    for (int t = 0; t < 14; t++) begin
      int c = t % 4;
      stage = $sformatf("capture reset %0.2f ns after a word on channel %0d", 0.45 * real'(t), c);
      arm();
      wait_ready();
      start_run(1'b1);
      set_modes(MODE_RANDOM);
      wait_cycles(60);
      @(posedge cap_clk[c]);
      #(0.45 * real'(t));
      cap_reset(c, 20.0);
      run_result[c] = RESULT_INCOMPLETE;
      wait_done(run_cycles_estimate());
      check_run(1 << KIND_FAIL_LOG);
    end
    set_sample_counts(2048, 2048, 2048, 2048);
    run_and_check(1'b1);

    for (int t = 0; t < 4; t++) begin
      stage = $sformatf("core reset %0.2f ns after a word on channel 0", 0.9 * real'(t));
      if (t % 2 == 1) begin
        arm();
        wait_ready();
        start_run(1'b0);
        wait_cycles(300);
      end
      @(posedge cap_clk[0]);
      #(0.9 * real'(t));
      core_reset(20.0);
      expect_ready_after_reset();
      set_sample_counts(1024, 1024, 1024, 1024);
      run_and_check(1'b1, 1 << KIND_FAIL_LOG);
    end
  endtask

  // stops cap_clkN low a fraction of a period after the next rising edge that accepts a word
  task automatic stop_capture_after_word(int c, real fraction, output int held);
    int seen;
    do begin
      seen = log_data[c].size();
      @(posedge cap_clk[c]);
      #0.01;
    end while (log_data[c].size() == seen);
    held = log_data[c].size() - 1;
    #(fraction * cap_period[c] - 0.01);
    cap_running[c] = 1'b0;
  endtask

  task automatic wait_words_after_start(int c, int words);
    int first = first_index_from(c, run_start_time);
    while (log_data[c].size() < first + words) begin
      @(posedge cap_clk[c]);
      #0.01;
    end
  endtask

  // runs cap_clkN again; its first rising edge comes at once and accepts the word returned
  function automatic int run_capture_clock(int c);
    int resumed = log_data[c].size();
    cap_running[c] = 1'b1;
    sample_zero_index[c] = resumed;
    return resumed;
  endfunction

  // a word held in the capture path by a stopped clock must not become sample 0 of a later run
  function automatic void check_resumed_word(int c, int held, int resumed, string when);
    bit [63:0] word = got[c][KIND_CAPTURE][0];
    if (word == log_data[c][held]) begin
      fail($sformatf("channel %0d capture word 0 is %h, the word accepted at %0.3f ns just before its clock stopped %s; due is %h, the first word accepted after the clock ran again at %0.3f ns",
                     c, word, log_time[c][held], when, log_data[c][resumed], log_time[c][resumed]));
    end else if (word != log_data[c][resumed]) begin
      fail($sformatf("channel %0d capture word 0 is %h; due is %h, the first word accepted after the clock ran again at %0.3f ns", c, word, log_data[c][resumed], log_time[c][resumed]));
    end
    if (word != log_data[c][resumed]) void'(compare_channel(c, resumed, run_count[c], 4'hF & ~(1 << KIND_CAPTURE), 1'b1));
  endfunction

  // a core reset whose edges the bench cannot see, because core_clk is stopped; the bench's own
  // reset steps are taken here, and its first three edges after the clock runs again are not judged
  task automatic core_reset_unclocked(realtime length);
    #0.013;
    core_rst_n = 1'b0;
    model_core_reset();
    core_reset_seen();
    #(length);
    core_rst_n = 1'b1;
    core_high_edges = 3;
  endtask

  task automatic run_core_clock();
    core_running = 1'b1;
    for (int c = 0; c < 4; c++) doubt_until[c] = $realtime + 3.0 * cap_period[c] + 6.0 * core_period;
  endtask

  task automatic reset_all_running();
    fork
      core_reset(20.0);
      cap_reset(0, 20.0);
      cap_reset(1, 20.0);
      cap_reset(2, 20.0);
      cap_reset(3, 20.0);
    join
    expect_ready_after_reset();
    wait_cycles(10);
  endtask

  task automatic expect_channels_idle(string why);
    for (int c = 0; c < 4; c++) ring_expect(c + 1, CHANNEL_STATUS, 32'h0, $sformatf("channel %0d STATUS %s", c, why));
    ring_expect(0, TOP_STATUS, 32'h0, $sformatf("top STATUS %s", why));
  endtask

  // resets met by a stopped core clock, and capture clocks that stop around and within runs
  task automatic test_stopped();
    bit [31:0] value;
    int held [4];
    int resumed [4];
    realtime stopped_at;

    // every pin is released before the first core_clk edge, with capture words at every capture edge
    stage = "core clock started after the resets";
    core_running = 1'b0;
    #0.1;
    core_rst_n = 1'b0;
    cap_rst_n = 4'h0;
    ring_rst_n = 1'b0;
    #(30.0);
    ring_rst_n = 1'b1;
    cap_rst_n = 4'hF;
    #(3.3);
    core_rst_n = 1'b1;
    core_high_edges = 3;
    #(250.0);
    run_core_clock();
    expect_ready_after_reset();
    wait_cycles(52);
    expect_channels_idle("60 cycles after the core clock started");
    store_all_random();
    set_sample_counts(1024, 1024, 1024, 1024);
    run_and_check(1'b0);

    // core reset with core_clk stopped: the words that arrive meanwhile are dropped and set no flag
    for (int k = 0; k < 2; k++) begin
      stage = $sformatf("core reset %0d with the core clock stopped", k);
      if (k == 1) cap_period = '{4.0, 2.5, 1.8182, 3.3};
      wait_cycles(20);
      core_running = 1'b0;
      #(5.0);
      core_reset_unclocked(30.0 + 20.0 * real'(k));
      #(200.0 + 200.0 * real'(k));
      run_core_clock();
      wait_cycles(60);
      if (!host_up_ready) fail("host_up_ready low 60 cycles after the core clock ran again");
      expect_channels_idle("60 cycles after the core clock ran again");
    end
    set_sample_counts(1024, 1024, 1024, 1024);
    run_and_check(1'b0);
    cap_period = '{default: 1.8182};

    // capture reset with core_clk stopped and a trigger in the first cycles after it runs again:
    // the trigger may be ignored or the run may end incomplete, but no word from before the reset is compared
    for (int k = 0; k < 5; k++) begin
      bit accepted;
      int n = k % 4;
      int edge_after = (k < 4) ? 1 + k / 2 : 6;
      stage = $sformatf("capture reset %0d with the core clock stopped, trigger at edge %0d", n, edge_after);
      reset_all_running();
      set_sample_counts(512, 512, 512, 512);
      arm();
      wait_ready();
      wait_cycles(10 + 13 * k);
      gate_armed = 1'b0;
      for (int c = 0; c < 4; c++) cap_gap[c] = 1'b1;
      wait_cycles(30);
      snapshot_run(1'b1);
      done_before = done_count;
      trigger_mode = TRIGGER_OPEN;
      trigger_hold = 1;
      trigger_at = cycle + 1 + edge_after;
      @(core_tick);
      core_running = 1'b0;
      #(3.0);
      cap_reset(n, 20.0 + 10.0 * real'(n));
      #(50.0 - 10.0 * real'(n));
      core_running = 1'b1;
      while (trigger_at >= 0) @(core_tick);
      run_start_time = start_time;
      run_trigger_edge = trigger_edge;
      wait_cycles(200);
      ring_read(0, TOP_STATUS, value);
      accepted = done_count != done_before || value[2:0] == 3'(STATE_RUNNING) || value[2:0] == 3'(STATE_DONE);
      if (accepted) note($sformatf("trigger at core edge %0d after the clock ran again was accepted", edge_after));
      else note($sformatf("trigger at core edge %0d after the clock ran again was ignored", edge_after));
      if (!accepted) begin
        run_pending = 1'b0;
        expected_ignored++;
        wait_ready();
        start_run(1'b1);
      end
      wait_done(run_cycles_estimate());
      if (accepted) begin
        ring_read(n + 1, CHANNEL_STATUS, value);
        if (value[5]) run_result[n] = RESULT_INCOMPLETE;
        note($sformatf("channel %0d STATUS %h after the run", n, value));
      end
      check_run(4'hF);
      expect_counters(expected_ignored, expected_dropped);
    end

    // a word accepted just before cap_clk1 stopped is held until it runs again in the next run
    stage = "capture clock stopped in a run";
    reset_all_running();
    cap_period = '{1.8182, 2.2, 4.0, 2.9};
    store_all_random();
    for (int c = 0; c < 4; c++) set_pattern_length(c, 32'h800);
    set_sample_counts(2048, 2048, 2048, 2048);
    arm();
    wait_ready();
    start_run(1'b0);
    wait_words_after_start(1, 30);
    stop_capture_after_word(1, 0.3, held[1]);
    stopped_at = $realtime;
    note($sformatf("cap_clk1 stopped after word %0d of the run, %h, accepted at %0.3f ns", held[1] - first_index_from(1, run_start_time) + 1, log_data[1][held[1]], log_time[1][held[1]]));
    wait_cycles(300);
    wait_abort_taken();
    wait_done(400);
    run_result = '{default: RESULT_PARTIAL};
    check_run();
    check_stopped_channel(1, stopped_at, got[1][KIND_COUNTERS][1][31:0]);

    // cap_clk1 runs again 100 cycles into the run, and cap_clk0 stops and runs again within it
    stage = "run after a capture clock stopped in the last run";
    arm();
    wait_ready();
    start_run(1'b0);
    fork
      begin
        wait_cycles(100);
        resumed[1] = run_capture_clock(1);
      end
      begin
        wait_words_after_start(0, 40);
        stop_capture_after_word(0, 0.2, held[0]);
        wait_cycles(150);
        cap_running[0] = 1'b1;
      end
    join
    wait_done(run_cycles_estimate() + 300);
    check_run(4'hF);
    check_resumed_word(1, held[1], resumed[1], "in the previous run");

    stage = "capture clock stopped in DONE";
    set_sample_counts(1024, 1024, 1024, 1024);
    stop_capture_after_word(2, 0.1, held[2]);
    wait_cycles(40);
    arm();
    wait_ready();
    start_run(1'b0);
    wait_cycles(100);
    resumed[2] = run_capture_clock(2);
    wait_done(run_cycles_estimate() + 300);
    check_run(4'hF);
    check_resumed_word(2, held[2], resumed[2], "after the previous run");

    // the held words must also stay out of a run that starts after a second run start
    stage = "capture clocks stopped across two run starts";
    set_sample_counts(512, 512, 512, 512);
    for (int c = 0; c < 4; c++) stop_capture_after_word(c, 0.15 + 0.1 * c, held[c]);
    arm();
    wait_ready();
    start_run(1'b0);
    wait_cycles(1500);
    wait_abort_taken();
    wait_done(400);
    run_result = '{default: RESULT_PARTIAL};
    check_run();
    for (int c = 0; c < 4; c++) begin
      if (got[c][KIND_COUNTERS][1] != 64'h0) fail($sformatf("channel %0d compared %0d samples in a run in which its clock never ran", c, got[c][KIND_COUNTERS][1]));
    end
    arm();
    wait_ready();
    start_run(1'b0);
    wait_cycles(100);
    for (int c = 0; c < 4; c++) resumed[c] = run_capture_clock(c);
    wait_done(run_cycles_estimate() + 300);
    check_run(4'hF);
    for (int c = 0; c < 4; c++) check_resumed_word(c, held[c], resumed[c], "two run starts earlier");
    cap_period = '{default: 1.8182};
    expect_counters(expected_ignored, expected_dropped);
  endtask
