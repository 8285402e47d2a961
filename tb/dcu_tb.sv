`timescale 1ns/1ps

module dcu_tb;
  import dcu_tb_pkg::*;

  localparam int RING_REPLY_LIMIT = 18;
  localparam int FIFO_DEPTH = 24;
  localparam int RESULT_COMPLETE = 0;
  localparam int RESULT_PARTIAL = 1;
  localparam int RESULT_INCOMPLETE = 2;
  localparam int RESULT_OVERFLOW = 3;
  localparam int TRIGGER_IGNORED = 0;
  localparam int TRIGGER_ACCEPTED = 1;
  localparam int TRIGGER_OPEN = 2;
  localparam int MODE_RANDOM = 0;
  localparam int MODE_RAMP = 1;
  localparam int MODE_SWEEP = 2;
  localparam int MODE_CONSTANT = 3;
  localparam int MODE_LANES = 4;
  localparam int MODE_REPEAT = 5;
  localparam int MODE_MIX = 6;

  // design ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic [3:0] cap_clk = 4'h0;
  logic [3:0] cap_rst_n = 4'hF;
  logic [3:0] cap_valid = 4'h0;
  logic [63:0] cap_data [4] = '{default: 64'h0};
  logic host_up_valid = 1'b0;
  logic [63:0] host_up_data = 64'h0;
  logic host_up_ready;
  logic host_dn_valid;
  logic [63:0] host_dn_data;
  logic host_dn_ready = 1'b0;
  logic seq_trigger = 1'b0;
  logic seq_done;
  logic seq_fail;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = 16'h0;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [6:0] scan_in = 7'h0;
  logic [6:0] scan_out;

  dcu_top dut (
    .cap_clk0      (cap_clk[0]),
    .cap_rst_n0    (cap_rst_n[0]),
    .cap_valid0    (cap_valid[0]),
    .cap_data0     (cap_data[0]),
    .cap_clk1      (cap_clk[1]),
    .cap_rst_n1    (cap_rst_n[1]),
    .cap_valid1    (cap_valid[1]),
    .cap_data1     (cap_data[1]),
    .cap_clk2      (cap_clk[2]),
    .cap_rst_n2    (cap_rst_n[2]),
    .cap_valid2    (cap_valid[2]),
    .cap_data2     (cap_data[2]),
    .cap_clk3      (cap_clk[3]),
    .cap_rst_n3    (cap_rst_n[3]),
    .cap_valid3    (cap_valid[3]),
    .cap_data3     (cap_data[3]),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .host_up_valid (host_up_valid),
    .host_up_data  (host_up_data),
    .host_up_ready (host_up_ready),
    .host_dn_valid (host_dn_valid),
    .host_dn_data  (host_dn_data),
    .host_dn_ready (host_dn_ready),
    .seq_trigger   (seq_trigger),
    .seq_done      (seq_done),
    .seq_fail      (seq_fail),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // verdict
  string test_name = "workload";
  string stage = "start";
  int errors = 0;
  string first_error = "";
  bit finished = 1'b0;

  int repeats [string];

  // every error counts; a message already printed three times is not printed again
  function automatic void fail(string message);
    if (finished) return;
    errors++;
    if (errors == 1) begin
      first_error = $sformatf("%s: %s", stage, message);
    end
    if (!repeats.exists(message)) repeats[message] = 0;
    repeats[message]++;
    if (repeats[message] <= 3 && repeats.num() <= 60) begin
      $display("ERROR at %0.3f ns [%s] %s", $realtime, stage, message);
    end
  endfunction

  function automatic void note(string message);
    $display("%0.1f ns [%s] %s", $realtime, stage, message);
  endfunction

  task automatic finish_bench();
    if (!finished) begin
      finished = 1'b1;
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %s: %0d errors, first: %s", test_name, errors, first_error);
      end
      $finish;
    end
  endtask

  task automatic abandon(string message);
    fail(message);
    finish_bench();
  endtask

  // inputs change this long after the edge that launches them, because flops behind the
  // design's clock gates are clocked a delta cycle late and would take a value driven at the edge
  localparam real DRIVE_DELAY = 0.1;

  // clocks
  realtime core_period = 0.8889;
  realtime ring_period = 10.0;
  realtime cap_period [4] = '{default: 1.8182};
  realtime cap_phase [4] = '{0.11, 0.53, 0.97, 1.41};
  realtime cap_extra [4] = '{default: 0.0};
  bit cap_running [4] = '{default: 1'b1};
  int cap_jitter_ps = 0;

  bit core_running = 1'b1;

  initial begin
    #0.2;
    forever begin
      if (!core_running) wait (core_running);
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #0.2;
    forever begin
      #(ring_period / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  function automatic realtime cap_half(int c);
    realtime half = cap_period[c] / 2.0;
    if (cap_jitter_ps > 0) begin
      half = half + (real'($urandom_range(2 * cap_jitter_ps)) - real'(cap_jitter_ps)) / 1000.0;
    end
    return half;
  endfunction

  for (genvar c = 0; c < 4; c++) begin : capture_clock
    initial begin
      #0.2;
      #(cap_phase[c]);
      forever begin
        if (!cap_running[c]) begin
          wait (cap_running[c]);
        end
        cap_clk[c] = 1'b1;
        #(cap_half(c));
        cap_clk[c] = 1'b0;
        #(cap_half(c) + cap_extra[c]);
        cap_extra[c] = 0.0;
      end
    end
  end

  // capture streams and the log of accepted words
  bit random_inputs = 1'b0;
  bit checks_on = 1'b1;
  int cap_mode [4] = '{default: MODE_RANDOM};
  int segment_mode [4] = '{default: MODE_RANDOM};
  int segment_left [4] = '{default: 0};
  int unsigned cap_index [4] = '{default: 0};
  int cap_valid_percent [4] = '{default: 100};
  bit cap_gap [4] = '{default: 1'b0};
  bit gate_armed = 1'b0;
  realtime gate_after = 0.0;
  int run_resume [4] = '{default: 0};
  bit [7:0] cap_constant [4] = '{default: 8'h40};
  bit [7:0] lane_base [4][4] = '{default: '{default: 8'h20}};
  int lane_kind [4][4] = '{default: '{default: 0}};
  bit [7:0] repeat_code [4][4] = '{default: '{default: 8'h00}};
  int repeat_left [4][4] = '{default: '{default: 0}};
  int sweep_shift [4] = '{default: 0};
  int unsigned ramp_length = 2048;
  realtime doubt_until [4] = '{default: 0.0};

  bit [63:0] log_data [4][$];
  realtime log_time [4][$];
  bit log_doubt [4][$];

  function automatic bit [7:0] lane_sample(int c, int mode, int unsigned index);
    int lane = int'(index % 4);
    int unsigned step = index / 4;
    bit [7:0] code;
    case (mode)
      MODE_RAMP: begin
        return ramp_code(index % ramp_length) ^ (ramp_fault(index) ? 8'h5A : 8'h00);
      end
      MODE_SWEEP: begin
        return 8'(index / 64 + sweep_shift[c]);
      end
      MODE_CONSTANT: begin
        return cap_constant[c];
      end
      MODE_LANES: begin
        case (lane_kind[c][lane])
          0: return lane_base[c][lane] + ((step % 3 == 1) ? 8'd1 : 8'd0);
          1: return lane_base[c][lane] + ((step % 2 == 0) ? 8'd1 : 8'd0);
          2: return lane_base[c][lane];
          default: return lane_base[c][lane] + ((step % 6 == 1 || step % 6 >= 4) ? 8'd1 : 8'd0);
        endcase
      end
      MODE_REPEAT: begin
        if (repeat_left[c][lane] == 0) begin
          int pick = $urandom_range(99);
          if (pick < 30) begin
            code = repeat_code[c][lane] ^ 8'h01;
          end else if (pick < 50) begin
            code = repeat_code[c][(lane + 1) % 4];
          end else begin
            code = 8'($urandom);
          end
          repeat_code[c][lane] = code;
          repeat_left[c][lane] = $urandom_range(40, 1);
        end
        repeat_left[c][lane]--;
        return repeat_code[c][lane];
      end
      default: begin
        return 8'($urandom);
      end
    endcase
  endfunction

  function automatic void next_segment(int c);
    case (segment_mode[c])
      MODE_RANDOM: begin
        segment_mode[c] = MODE_REPEAT;
        segment_left[c] = $urandom_range(1200, 600);
      end
      MODE_REPEAT: begin
        segment_mode[c] = MODE_CONSTANT;
        cap_constant[c] = 8'($urandom);
        segment_left[c] = $urandom_range(600, 300);
      end
      MODE_CONSTANT: begin
        segment_mode[c] = MODE_LANES;
        for (int lane = 0; lane < 4; lane++) begin
          lane_base[c][lane] = 8'($urandom) & 8'hFE;
          lane_kind[c][lane] = $urandom_range(3);
        end
        segment_left[c] = $urandom_range(500, 300);
      end
      default: begin
        segment_mode[c] = MODE_RANDOM;
        segment_left[c] = $urandom_range(400, 200);
      end
    endcase
  endfunction

  function automatic bit [63:0] pattern_word(int c);
    bit [63:0] word;
    int mode = cap_mode[c];
    if (mode == MODE_MIX) begin
      if (segment_left[c] == 0) begin
        next_segment(c);
      end
      segment_left[c]--;
      mode = segment_mode[c];
    end
    for (int k = 0; k < 8; k++) begin
      word[8*k +: 8] = lane_sample(c, mode, cap_index[c] + k);
    end
    cap_index[c] += 8;
    return word;
  endfunction

  for (genvar c = 0; c < 4; c++) begin : capture_stream
    always @(posedge cap_clk[c]) begin
      bit valid;
      if (cap_valid[c]) begin
        log_data[c].push_back(cap_data[c]);
        log_time[c].push_back($realtime);
        log_doubt[c].push_back(random_inputs || !cap_rst_n[c] || !core_rst_n || $realtime < doubt_until[c]);
      end
      if (random_inputs) begin
        valid = 1'($urandom);
      end else if (cap_gap[c]) begin
        valid = gate_armed && $realtime > gate_after;
        if (valid) begin
          cap_gap[c] = 1'b0;
          cap_index[c] = 0;
          run_resume[c] = log_data[c].size();
        end
      end else begin
        valid = cap_valid_percent[c] >= 100 || $urandom_range(99) < cap_valid_percent[c];
      end
      cap_valid[c] <= #(DRIVE_DELAY) valid;
      cap_data[c] <= #(DRIVE_DELAY) (valid && !random_inputs) ? pattern_word(c) : {$urandom, $urandom};
    end
  end

  // core side: upload, download, trigger and sequencer outputs
  longint cycle = 0;
  event core_tick;
  realtime core_edge_time = 0.0;
  realtime core_cycle_time = 0.8889;
  int core_low_edges = 0;
  int core_high_edges = 100;

  bit [63:0] up_queue [$];
  bit up_holding = 1'b0;
  bit [63:0] up_word = 64'h0;
  bit up_abandon = 1'b0;
  bit up_paused = 1'b0;
  int up_gap_percent = 0;
  longint up_moved = 0;
  int lost_words = 0;
  int store_words_left = 0;
  longint arm_edge = -1000;
  int arm_slack = 3;
  int arm_waited = 0;
  longint done_fall_edge = -1;
  longint held_low_cycles = 0;
  longint abort_edge = -1;
  realtime abort_time = 0.0;
  int arm_count = 0;
  int abort_count = 0;
  bit running = 1'b0;
  bit run_pending = 1'b0;
  int expected_dropped = 0;
  int expected_ignored = 0;

  bit [63:0] dn_words [$];
  bit [63:0] readout_queue [$];
  bit [63:0] held_words [$];
  bit held_waiting [$];
  int held_commands = 0;
  longint held_full_edge = -100;
  int dn_left = 0;
  bit dn_waiting = 1'b0;
  bit [63:0] dn_last_data = 64'h0;
  int dn_ready_percent = 100;
  longint dn_hold_until = 0;
  longint readout_idle_edge = 0;

  longint trigger_at = -1;
  bit trigger_level = 1'b0;
  int trigger_hold = 1;
  int trigger_mode = TRIGGER_ACCEPTED;
  longint trigger_edge = -1;
  int start_count = 0;
  realtime start_time = 0.0;

  bit last_done = 1'b0;
  longint done_edge = -1;
  bit done_fail = 1'b0;
  int done_count = 0;
  longint ready_rise_edge = -1;
  bit last_up_ready = 1'b0;

  function automatic bit core_quiet();
    return (!core_rst_n && core_low_edges >= 2) || (core_rst_n && core_high_edges <= 2);
  endfunction

  function automatic bit core_settled();
    return core_rst_n && core_high_edges > 6;
  endfunction

  function automatic void core_reset_seen();
    readout_queue.delete();
    held_words.delete();
    held_waiting.delete();
    held_commands = 0;
    dn_words.delete();
    dn_left = 0;
    dn_waiting = 1'b0;
    store_words_left = 0;
    running = 1'b0;
    run_pending = 1'b0;
    last_done = 1'b0;
    expected_dropped = 0;
    expected_ignored = 0;
    capture_forget_all();
  endfunction

  // a READOUT or ARM waits while an earlier readout is unsent, and every word after it waits in order
  function automatic void command_carried_out(bit [63:0] word, longint carried, int slack);
    if (word[63:56] == OP_READOUT) begin
      readout_queue.push_back(word);
    end else begin
      arm_edge = carried;
      arm_slack = slack;
      arm_count++;
      if (slack > 3) arm_waited++;
    end
  endfunction

  function automatic void hold_word(bit [63:0] word, bit waiting);
    held_words.push_back(word);
    held_waiting.push_back(waiting);
    if (waiting) held_commands++;
  endfunction

  // held commands go once the readout ahead of them has been sent; the design may act one edge later
  function automatic void release_held();
    while (held_words.size() != 0) begin
      if (held_waiting[0]) begin
        if (readout_queue.size() != 0) break;
        command_carried_out(held_words[0], cycle, 4);
        held_commands--;
      end
      void'(held_words.pop_front());
      void'(held_waiting.pop_front());
    end
    if (held_words.size() >= 2) held_full_edge = cycle;
  endfunction

  function automatic void upload_moved(bit [63:0] word);
    bit [7:0] opcode = word[63:56];
    bit behind = held_words.size() != 0;
    up_moved++;
    if (held_commands >= 2) begin
      fail($sformatf("word %h moved while two READOUT or ARM commands were held; it must wait with host_up_ready low", word));
    end
    if (store_words_left > 0) begin
      store_words_left--;
      if (behind) hold_word(word, 1'b0);
      return;
    end
    if (running && opcode != OP_ABORT) begin
      expected_dropped++;
      if (opcode == OP_STORE) begin
        store_words_left = 2 * (int'(word[15:8]) + 1);
      end
      return;
    end
    case (opcode)
      OP_STORE: begin
        store_words_left = 2 * (int'(word[15:8]) + 1);
        if (behind) hold_word(word, 1'b0);
      end
      OP_READOUT, OP_ARM: begin
        if (behind || readout_queue.size() != 0) hold_word(word, 1'b1);
        else command_carried_out(word, cycle, 3);
      end
      OP_ABORT: begin
        if (running) begin
          abort_edge = cycle;
          abort_time = $realtime;
          abort_count++;
        end
      end
      default: begin
        expected_dropped++;
        if (behind) hold_word(word, 1'b0);
      end
    endcase
  endfunction

  function automatic void download_moved(bit [63:0] word);
    dn_words.push_back(word);
    if (dn_left == 0) begin
      if (readout_queue.size() == 0) begin
        fail($sformatf("download word %h arrived with no readout commanded", word));
        return;
      end
      if (word != readout_header(readout_queue[0])) begin
        fail($sformatf("readout header %h, expected %h", word, readout_header(readout_queue[0])));
      end
      dn_left = readout_length(int'(readout_queue[0][41:40]));
    end else begin
      dn_left--;
      if (dn_left == 0) begin
        void'(readout_queue.pop_front());
        readout_idle_edge = cycle;
      end
    end
  endfunction

  always @(posedge core_clk) begin
    bit moved;
    cycle++;
    core_cycle_time = $realtime - core_edge_time;
    core_edge_time = $realtime;
    if (!core_rst_n) begin
      if (core_low_edges == 0 && checks_on && !random_inputs) begin
        core_reset_seen();
        if (host_up_valid && host_up_ready) lost_words++;
      end
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_low_edges = 0;
      core_high_edges++;
    end

    if (random_inputs) begin
      host_up_valid <= #(DRIVE_DELAY) 1'($urandom);
      host_up_data <= #(DRIVE_DELAY) {$urandom, $urandom};
      host_dn_ready <= #(DRIVE_DELAY) 1'($urandom);
      seq_trigger <= #(DRIVE_DELAY) 1'($urandom);
      up_holding = 1'b0;
    end else if (checks_on) begin
      // outputs while the core side is in reset
      if (core_quiet()) begin
        if (host_up_ready) fail("host_up_ready high in core reset");
        if (host_dn_valid) fail("host_dn_valid high in core reset");
        if (seq_done) fail("seq_done high in core reset");
        if (seq_fail) fail("seq_fail high in core reset");
      end
      if (core_rst_n && host_up_ready && !last_up_ready) begin
        ready_rise_edge = cycle;
      end
      last_up_ready = host_up_ready;

      // upload rules for the presented word
      if (core_settled() && host_up_valid && !host_up_ready) begin
        if (running) begin
          fail("host_up_ready low in RUNNING");
        end else if (cycle > held_full_edge + 4) begin
          fail($sformatf("host_up_ready low for %h with %0d words held behind a waiting READOUT or ARM", up_word, held_words.size()));
        end else begin
          held_low_cycles++;
        end
      end

      // upload handshake
      moved = host_up_valid && host_up_ready && core_rst_n;
      if (moved) begin
        upload_moved(up_word);
        up_holding = 1'b0;
      end
      if (up_abandon) begin
        up_holding = 1'b0;
        up_queue.delete();
        up_abandon = 1'b0;
      end
      if (!up_holding && up_queue.size() > 0 && !up_paused && (up_gap_percent == 0 || $urandom_range(99) >= up_gap_percent)) begin
        up_word = up_queue.pop_front();
        up_holding = 1'b1;
      end
      host_up_valid <= #(DRIVE_DELAY) up_holding;
      host_up_data <= #(DRIVE_DELAY) up_holding ? up_word : {$urandom, $urandom};

      // download handshake
      if (core_settled() && dn_waiting && (!host_dn_valid || host_dn_data != dn_last_data)) begin
        fail("a download word was withdrawn or changed before it moved");
      end
      if (host_dn_valid && host_dn_ready && core_rst_n) begin
        download_moved(host_dn_data);
      end
      release_held();
      dn_waiting = host_dn_valid && !host_dn_ready && core_rst_n;
      dn_last_data = host_dn_data;
      host_dn_ready <= #(DRIVE_DELAY) (cycle < dn_hold_until) ? 1'b0 : (dn_ready_percent >= 100 || $urandom_range(99) < dn_ready_percent);

      // sequencer outputs
      if (core_settled()) begin
        if (seq_fail && !seq_done) fail("seq_fail high while seq_done is low");
        if (seq_done && !last_done) begin
          done_edge = cycle;
          done_fail = seq_fail;
          done_count++;
          if (!running && !run_pending) fail("seq_done rose with no run started");
          running = 1'b0;
          run_pending = 1'b0;
        end
        if (!seq_done && last_done) done_fall_edge = cycle - 1;
        if (!seq_done && last_done && (cycle < arm_edge + 2 || cycle > arm_edge + arm_slack)) begin
          fail($sformatf("seq_done fell at edge %0d, not within two cycles after an ARM was carried out (edge %0d)", cycle - 1, arm_edge));
        end
        if ((seq_done || seq_fail) && cycle == arm_edge + arm_slack) fail("seq_done or seq_fail still high two cycles after an ARM was carried out");
      end
      last_done = seq_done && core_rst_n;
    end

    // trigger pulse
    if (trigger_at >= 0 && !random_inputs) begin
      if (cycle == trigger_at - 1) seq_trigger <= #(DRIVE_DELAY) 1'b1;
      if (cycle == trigger_at - 1 + trigger_hold) seq_trigger <= #(DRIVE_DELAY) 1'b0;
      if (cycle == trigger_at) begin
        trigger_edge = cycle;
        if (trigger_mode != TRIGGER_IGNORED) capture_run_started();
        if (trigger_mode == TRIGGER_ACCEPTED) running = 1'b1;
        if (trigger_mode == TRIGGER_OPEN) run_pending = 1'b1;
        if (trigger_mode == TRIGGER_IGNORED) expected_ignored++;
      end
      if (cycle == trigger_at + 3) begin
        start_time = $realtime;
        gate_after = $realtime;
        gate_armed = 1'b1;
        start_count++;
      end
      if (cycle >= trigger_at + 3 && cycle >= trigger_at - 1 + trigger_hold) trigger_at = -1;
    end else if (!random_inputs && checks_on) begin
      seq_trigger <= #(DRIVE_DELAY) trigger_level;
    end
    -> core_tick;
  end

  // ring: output frames and single requests
  longint ring_cycle = 0;
  event ring_tick;
  realtime ring_tick_time = -1.0;
  int ring_low_edges = 0;
  int ring_high_edges = 100;
  bit [15:0] ring_flits [$];
  longint ring_flit_edge = 0;
  bit [47:0] ring_frames [$];
  longint ring_frame_edge [$];
  bit ring_busy = 1'b0;
  int ring_worst_latency = 0;

  always @(posedge ring_clk) begin
    bit quiet;
    bit settled;
    ring_cycle++;
    if (!ring_rst_n) begin
      ring_low_edges++;
      ring_high_edges = 0;
    end else begin
      ring_low_edges = 0;
      ring_high_edges++;
    end
    quiet = (!ring_rst_n && ring_low_edges >= 2) || (ring_rst_n && ring_high_edges <= 2);
    settled = ring_rst_n && ring_high_edges > 2;
    if (random_inputs) begin
      ring_in_valid <= #(DRIVE_DELAY) 1'($urandom);
      ring_in_data <= #(DRIVE_DELAY) 16'($urandom);
    end else if (checks_on) begin
      if (quiet && ring_out_valid) fail("ring_out_valid high in ring reset");
      if (!settled) begin
        ring_flits.delete();
      end else if (ring_out_valid) begin
        if (ring_flits.size() == 0) ring_flit_edge = ring_cycle;
        ring_flits.push_back(ring_out_data);
        if (ring_flits.size() == 3) begin
          ring_frames.push_back({ring_flits[2], ring_flits[1], ring_flits[0]});
          ring_frame_edge.push_back(ring_flit_edge);
          ring_flits.delete();
        end
      end else if (ring_flits.size() != 0) begin
        fail($sformatf("ring frame of %0d flits at ring_out", ring_flits.size()));
        ring_flits.delete();
      end
    end
    ring_tick_time = $realtime;
    -> ring_tick;
  end

  // flits change just after a ring_clk edge; a request right after a reply takes the next edge
  task automatic ring_drive(input bit [15:0] header, input bit [31:0] value, output longint sent);
    if ($realtime != ring_tick_time) @(ring_tick);
    ring_frames.delete();
    ring_frame_edge.delete();
    #0.1;
    ring_in_valid = 1'b1;
    ring_in_data = header;
    @(ring_tick);
    #0.1;
    ring_in_data = value[15:0];
    @(ring_tick);
    #0.1;
    ring_in_data = value[31:16];
    @(ring_tick);
    sent = ring_cycle;
    #0.1;
    ring_in_valid = 1'b0;
    ring_in_data = 16'h0;
  endtask

  // ring server: the only place that drives ring_in and judges replies
  bit [1:0] ring_request_kind = RING_READ;
  int ring_request_hop = 0;
  bit [5:0] ring_request_address = 6'h0;
  bit [31:0] ring_request_value = 32'h0;
  bit ring_request_reply = 1'b1;
  bit ring_result_replied = 1'b0;
  bit ring_result_error = 1'b0;
  bit [31:0] ring_result_data = 32'h0;
  longint ring_result_sent = 0;

  initial begin : ring_server
    bit [15:0] header;
    bit [15:0] reply;
    bit [47:0] frame;
    longint sent;
    int latency;
    forever begin
      wait (ring_busy);
      header = ring_header(ring_request_kind, ring_request_hop, 1'b0, ring_request_address);
      ring_drive(header, ring_request_value, sent);
      ring_result_sent = sent;
      ring_result_replied = 1'b0;
      ring_result_error = 1'b0;
      ring_result_data = 32'h0;
      if (ring_request_reply) begin
        while (ring_frames.size() == 0 && ring_cycle < sent + 60) @(ring_tick);
        ring_result_replied = ring_frames.size() != 0;
      end
      if (ring_result_replied) begin
        frame = ring_frames.pop_front();
        latency = int'(ring_frame_edge.pop_front() - sent);
        reply = frame[15:0];
        ring_result_data = frame[47:16];
        if (ring_request_hop >= 5) begin
          if (reply != ring_header(ring_request_kind, ring_request_hop - 5, 1'b0, ring_request_address) || ring_result_data != ring_request_value) begin
            fail($sformatf("hop %0d request came back as %h %h", ring_request_hop, reply, ring_result_data));
          end
        end else begin
          ring_result_error = reply[10];
          if (reply[15:14] != RING_REPLY || reply[13:11] != 3'd0 || reply[9:6] != 4'd0 || reply[5:0] != ring_request_address) begin
            fail($sformatf("reply header %h to request %h", reply, header));
          end
          if (ring_request_kind == RING_WRITE && !ring_result_error && ring_result_data != 32'h0) begin
            fail($sformatf("write reply carries data %h", ring_result_data));
          end
          if (latency > ring_worst_latency) ring_worst_latency = latency;
          if (latency > RING_REPLY_LIMIT && ring_rst_n) begin
            fail($sformatf("reply to hop %0d left ring_out %0d ring cycles after the request's last flit", ring_request_hop, latency));
          end
        end
      end
      ring_busy = 1'b0;
    end
  end

  task automatic ring_access(input bit [1:0] kind, input int hop, input bit [5:0] address, input bit [31:0] value,
                             output bit replied, output bit error, output bit [31:0] data);
    while (ring_busy) @(ring_tick);
    ring_request_kind = kind;
    ring_request_hop = hop;
    ring_request_address = address;
    ring_request_value = value;
    ring_request_reply = 1'b1;
    ring_busy = 1'b1;
    wait (!ring_busy);
    replied = ring_result_replied;
    error = ring_result_error;
    data = ring_result_data;
  endtask

  // a request whose reply a reset may cut; the caller waits for what follows
  task automatic ring_send(input bit [1:0] kind, input int hop, input bit [5:0] address, input bit [31:0] value, output longint sent);
    while (ring_busy) @(ring_tick);
    ring_request_kind = kind;
    ring_request_hop = hop;
    ring_request_address = address;
    ring_request_value = value;
    ring_request_reply = 1'b0;
    ring_busy = 1'b1;
    wait (!ring_busy);
    sent = ring_result_sent;
  endtask

  task automatic ring_read(input int hop, input bit [5:0] address, output bit [31:0] data);
    bit replied;
    bit error;
    ring_access(RING_READ, hop, address, 32'h0, replied, error, data);
    if (!replied) fail($sformatf("no reply to a read of hop %0d address %h", hop, address));
    else if (error) fail($sformatf("error reply to a read of hop %0d address %h", hop, address));
  endtask

  task automatic ring_write(input int hop, input bit [5:0] address, input bit [31:0] value);
    bit replied;
    bit error;
    bit [31:0] data;
    ring_access(RING_WRITE, hop, address, value, replied, error, data);
    if (!replied) fail($sformatf("no reply to a write of hop %0d address %h", hop, address));
    else if (error) fail($sformatf("error reply to a write of hop %0d address %h", hop, address));
  endtask

  task automatic ring_expect(input int hop, input bit [5:0] address, input bit [31:0] expected, input string name);
    bit [31:0] data;
    ring_read(hop, address, data);
    if (data != expected) fail($sformatf("%s reads %h, expected %h", name, data, expected));
  endtask

  task automatic ring_expect_error(input bit [1:0] kind, input int hop, input bit [5:0] address, input string why);
    bit replied;
    bit error;
    bit [31:0] data;
    ring_access(kind, hop, address, 32'h1234_5678, replied, error, data);
    if (!replied) fail($sformatf("no reply to hop %0d address %h (%s)", hop, address, why));
    else if (!error) fail($sformatf("no error in the reply to hop %0d address %h (%s)", hop, address, why));
  endtask

  // register model
  bit [31:0] model_sample_count [4] = '{default: 32'h0};
  bit [31:0] model_pattern_length [4] = '{default: 32'h800};
  bit [15:0] store_model [4][2048];

  task automatic set_sample_count(int c, bit [31:0] value);
    ring_write(c + 1, CHANNEL_SAMPLE_COUNT, value);
    model_sample_count[c] = value;
  endtask

  task automatic set_sample_counts(bit [31:0] c0, bit [31:0] c1, bit [31:0] c2, bit [31:0] c3);
    set_sample_count(0, c0);
    set_sample_count(1, c1);
    set_sample_count(2, c2);
    set_sample_count(3, c3);
  endtask

  task automatic set_pattern_length(int c, bit [31:0] value);
    ring_write(0, TOP_PATTERN_LENGTH + 6'(c), value);
    model_pattern_length[c] = pattern_readback(value);
  endtask

  // upload tasks
  function automatic bit [63:0] filler();
    return {$urandom, $urandom};
  endfunction

  function automatic void up_push(bit [63:0] word);
    up_queue.push_back(word);
  endfunction

  task automatic wait_cycles(longint n);
    repeat (n) @(core_tick);
  endtask

  task automatic upload_drain(longint limit = 20000);
    longint deadline = cycle + limit;
    while ((up_queue.size() != 0 || up_holding) && cycle < deadline) @(core_tick);
    if (up_queue.size() != 0 || up_holding) abandon("the upload stream stopped taking words");
  endtask

  function automatic bit [63:0] store_half(int c, int address, int half);
    bit [63:0] word;
    for (int k = 0; k < 4; k++) begin
      word[16*k +: 16] = store_model[c][8 * address + 4 * half + k];
    end
    return word;
  endfunction

  // STORE of store words first .. first + words - 1 from the model
  function automatic void store_upload(int c, int first, int words);
    up_push(store_command(c, words, first, filler()));
    for (int w = 0; w < words; w++) begin
      up_push(store_half(c, (first + w) % 256, 0));
      up_push(store_half(c, (first + w) % 256, 1));
    end
  endfunction

  // a STORE that must be discarded; its data words look like commands
  function automatic void store_discarded(int c, int words);
    up_push(store_command(c, words, $urandom_range(255), filler()));
    for (int w = 0; w < 2 * words; w++) begin
      up_push({8'(1 + w % 4), 56'({$urandom, $urandom})});
    end
  endfunction

  function automatic void store_fill_random(int c, int tight);
    for (int e = 0; e < 2048; e++) begin
      bit [7:0] code = 8'($urandom);
      bit [3:0] low = (tight != 0) ? 4'($urandom_range(3)) : 4'($urandom);
      bit [3:0] high = (tight != 0) ? 4'($urandom_range(3)) : 4'($urandom);
      store_model[c][e] = make_entry(code, low, high);
    end
  endfunction

  task automatic store_all_random();
    for (int c = 0; c < 4; c++) begin
      store_fill_random(c, c % 2);
      store_upload(c, 0, 256);
    end
    upload_drain();
  endtask

  // readouts
  bit [63:0] got [4][4][256];

  function automatic void readout_send(int c, int kind);
    up_push(readout_command(c, kind, filler()));
  endfunction

  task automatic readout_take(int c, int kind);
    check_request(CHECK_TAKE, 1 << c, 1 << kind);
  endtask

  task automatic fetch(int channels, int kinds);
    check_request(CHECK_FETCH, channels, kinds);
  endtask

  // runs
  bit [15:0] run_store [4][2048];
  int unsigned run_length [4] = '{default: 2048};
  int unsigned run_count [4] = '{default: 0};
  int run_result [4] = '{default: RESULT_COMPLETE};
  bit run_gated = 1'b0;
  int sample_zero_index [4] = '{default: -1};
  realtime run_start_time = 0.0;
  longint run_trigger_edge = 0;
  int done_before = 0;

  task automatic arm();
    int previous = arm_count;
    longint deadline = cycle + 40000;
    up_push(plain_command(OP_ARM, filler()));
    while (arm_count == previous && cycle < deadline) @(core_tick);
    if (arm_count == previous) abandon("the ARM command was not taken");
  endtask

  task automatic wait_ready();
    bit [31:0] status;
    wait_cycles(140);
    for (int poll = 0; poll < 12; poll++) begin
      ring_read(0, TOP_STATUS, status);
      if (status[2:0] == 3'(STATE_READY)) begin
        if (status[31:3] != 0) fail($sformatf("top STATUS %h in READY", status));
        return;
      end
      wait_cycles(100);
    end
    abandon($sformatf("the sequencer did not reach READY after ARM (STATUS %h)", status));
  endtask

  task automatic wait_upload_idle();
    longint deadline = cycle + 40000;
    while ((up_queue.size() != 0 || up_holding || store_words_left != 0 || readout_queue.size() != 0 || held_words.size() != 0) && cycle < deadline) @(core_tick);
    if (cycle >= deadline) abandon("the upload or download stream did not become idle");
  endtask

  function automatic realtime slowest_capture();
    realtime slowest = cap_period[0];
    for (int c = 1; c < 4; c++) begin
      if (cap_period[c] > slowest) slowest = cap_period[c];
    end
    return slowest;
  endfunction

  // trigger a run, expected to be accepted; a gated start holds every capture stream idle around the start
  task automatic start_run(bit gated, int parity = -1);
    int previous = start_count;
    run_store = store_model;
    for (int c = 0; c < 4; c++) begin
      run_length[c] = pattern_entries(model_pattern_length[c]);
      run_count[c] = model_sample_count[c];
      run_result[c] = RESULT_COMPLETE;
      sample_zero_index[c] = -1;
    end
    run_gated = gated;
    wait_upload_idle();
    if (gated) begin
      gate_armed = 1'b0;
      for (int c = 0; c < 4; c++) cap_gap[c] = 1'b1;
      #(2.0 * slowest_capture() + 3.0 * core_period + 4.0);
      @(core_tick);
    end
    done_before = done_count;
    trigger_mode = TRIGGER_ACCEPTED;
    trigger_hold = 1;
    trigger_at = cycle + 2;
    if (parity >= 0 && trigger_at % 2 != parity) trigger_at++;
    while (start_count == previous) @(core_tick);
    run_start_time = start_time;
    run_trigger_edge = trigger_edge;
  endtask

  task automatic pulse_trigger(int mode, int hold = 1);
    int previous = start_count;
    trigger_mode = mode;
    trigger_hold = hold;
    trigger_at = cycle + 2;
    while (start_count == previous || trigger_at >= 0) @(core_tick);
  endtask

  task automatic wait_done(longint limit);
    longint deadline = cycle + limit;
    while (done_count == done_before && cycle < deadline) @(core_tick);
    if (done_count == done_before) abandon($sformatf("seq_done did not rise within %0d cycles", limit));
  endtask

  function automatic longint run_cycles_estimate();
    longint most = 0;
    for (int c = 0; c < 4; c++) begin
      longint words = (longint'(run_count[c]) + 7) / 8;
      longint needed = longint'(real'(words) * cap_period[c] / core_period) + 2 * words;
      if (needed > most) most = needed;
    end
    return most + 3000;
  endfunction

  // reference model of one channel's run
  int unsigned model_hist [256];
  int unsigned model_fail_count;
  bit [63:0] model_fail_log [16];

  // log index of each compared word when words were dropped; empty when they follow on from the first
  int word_map [$];

  function automatic void model_channel(int c, int first, int unsigned samples);
    for (int b = 0; b < 256; b++) model_hist[b] = 0;
    model_fail_count = 0;
    model_fail_log = '{default: 64'h0};
    for (int unsigned i = 0; i < samples; i++) begin
      bit [63:0] word;
      bit [7:0] sample;
      bit [15:0] entry;
      int index;
      index = (word_map.size() != 0) ? word_map[i / 8] : first + int'(i / 8);
      word = log_data[c][index];
      sample = word[8 * (i % 8) +: 8];
      entry = run_store[c][i % run_length[c]];
      model_hist[sample]++;
      if (!sample_passes(sample, entry)) begin
        if (model_fail_count < 16) model_fail_log[model_fail_count] = fail_log_word(i, sample, entry);
        model_fail_count++;
      end
    end
  endfunction

  // mismatches between the fetched results and the model for sample 0 at log index first
  function automatic int compare_channel(int c, int first, int unsigned samples, int kinds, bit report);
    int mismatches = 0;
    int words = int'((samples + 7) / 8);
    if (words > 256) words = 256;
    if (first + int'((samples + 7) / 8) > log_data[c].size()) begin
      if (report) fail($sformatf("channel %0d compared %0d samples but only %0d words follow sample 0", c, samples, log_data[c].size() - first));
      return 1;
    end
    model_channel(c, first, samples);
    if (kinds[KIND_CAPTURE]) begin
      for (int w = 0; w < words; w++) begin
        if (got[c][KIND_CAPTURE][w] != log_data[c][first + w]) begin
          mismatches++;
          if (report && mismatches <= 3) fail($sformatf("channel %0d capture word %0d is %h, expected %h", c, w, got[c][KIND_CAPTURE][w], log_data[c][first + w]));
        end
      end
    end
    if (got[c][KIND_COUNTERS][0] != 64'(model_fail_count)) begin
      mismatches++;
      if (report) fail($sformatf("channel %0d FAIL_COUNT %0d, expected %0d", c, got[c][KIND_COUNTERS][0], model_fail_count));
    end
    if (kinds[KIND_FAIL_LOG]) begin
      for (int j = 0; j < 16; j++) begin
        if (got[c][KIND_FAIL_LOG][j] != model_fail_log[j]) begin
          mismatches++;
          if (report && mismatches <= 6) fail($sformatf("channel %0d fail log entry %0d is %h, expected %h", c, j, got[c][KIND_FAIL_LOG][j], model_fail_log[j]));
        end
      end
    end
    if (kinds[KIND_HISTOGRAM]) begin
      for (int w = 0; w < 128; w++) begin
        bit [63:0] expected = {model_hist[2 * w + 1], model_hist[2 * w]};
        if (got[c][KIND_HISTOGRAM][w] != expected) begin
          mismatches++;
          if (report && mismatches <= 9) fail($sformatf("channel %0d histogram word %0d (bins %0d, %0d) is %h, expected %h", c, w, 2 * w, 2 * w + 1, got[c][KIND_HISTOGRAM][w], expected));
        end
      end
    end
    return mismatches;
  endfunction

  function automatic int first_index_from(int c, realtime when);
    int k = log_time[c].size();
    while (k > 0 && log_time[c][k - 1] >= when) k--;
    return k;
  endfunction

  // capture store as far as it is known; a run rewrites only its own words
  bit [63:0] capture_model [4][256];
  bit capture_known [4][256];
  bit [63:0] capture_prior [4][256];
  bit capture_prior_known [4][256];

  // loops over the words, since whole-array copies are unrolled by the compiler
  function automatic void capture_forget_all();
    for (int c = 0; c < 4; c++) begin
      for (int w = 0; w < 256; w++) begin
        capture_known[c][w] = 1'b0;
        capture_prior_known[c][w] = 1'b0;
      end
    end
  endfunction

  function automatic void capture_run_started();
    for (int c = 0; c < 4; c++) begin
      longint words = (longint'(run_count[c]) + 7) / 8;
      for (int w = 0; w < 256; w++) begin
        capture_prior[c][w] = capture_model[c][w];
        capture_prior_known[c][w] = capture_known[c][w];
        if (w < words) capture_known[c][w] = 1'b0;
      end
    end
  endfunction

  // words from written on keep their earlier contents; the run's own words are known when sample 0 is sure
  function automatic void capture_settle(int c, int written, int first, int kinds);
    if (kinds[KIND_CAPTURE]) begin
      for (int w = written; w < 256; w++) begin
        if (capture_prior_known[c][w] && got[c][KIND_CAPTURE][w] != capture_prior[c][w]) begin
          fail($sformatf("channel %0d capture word %0d is %h, beyond the run's %0d words it must keep %h", c, w, got[c][KIND_CAPTURE][w], written, capture_prior[c][w]));
        end
      end
    end
    for (int w = 0; w < 256; w++) begin
      capture_model[c][w] = capture_prior[c][w];
      capture_known[c][w] = capture_prior_known[c][w];
      if (w < written) begin
        capture_known[c][w] = first >= 0 && (kinds[KIND_CAPTURE] || run_gated) && first + w < log_data[c].size();
        if (capture_known[c][w]) capture_model[c][w] = log_data[c][first + w];
      end
    end
  endfunction

  // words of the start window that can be sample 0, narrowed by capture word 0 when it was read
  function automatic bit sample_zero_candidates(int c, int kinds, ref int candidates [$]);
    int low_index;
    int high_index;
    low_index = first_index_from(c, run_start_time - 2.0 * cap_period[c] - 3.0 * core_period);
    high_index = first_index_from(c, run_start_time + 0.0001);
    if (sample_zero_index[c] >= 0) begin
      candidates.push_back(sample_zero_index[c]);
    end else if (run_gated) begin
      candidates.push_back(run_resume[c]);
    end else begin
      for (int k = low_index; k <= high_index && k < log_data[c].size(); k++) begin
        if (!log_doubt[c][k]) candidates.push_back(k);
      end
    end
    if (kinds[KIND_CAPTURE]) begin
      int matching [$];
      foreach (candidates[i]) begin
        if (candidates[i] < log_data[c].size() && log_data[c][candidates[i]] == got[c][KIND_CAPTURE][0]) matching.push_back(candidates[i]);
      end
      if (matching.size() == 0) begin
        int seen = -1;
        for (int k = 0; k < log_data[c].size(); k++) begin
          if (log_data[c][k] == got[c][KIND_CAPTURE][0]) seen = k;
        end
        if (seen >= 0) begin
          fail($sformatf("channel %0d sample 0 was accepted at %0.3f ns, outside the start window %0.3f to %0.3f ns", c, log_time[c][seen],
                         run_start_time - 2.0 * cap_period[c] - 3.0 * core_period, run_start_time));
        end else begin
          fail($sformatf("channel %0d capture store word 0 %h is no captured word", c, got[c][KIND_CAPTURE][0]));
        end
        return 1'b0;
      end
      candidates = matching;
    end
    if (candidates.size() == 0) begin
      fail($sformatf("channel %0d: no word was accepted in the start window", c));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // words taken well before the ABORT reached the channel are compared, and none accepted well after it
  function automatic void check_aborted_words(int c, bit [31:0] compared);
    int low_index = first_index_from(c, run_start_time - 2.0 * cap_period[c] - 3.0 * core_period);
    int high_index = first_index_from(c, run_start_time + 0.0001);
    int least_words = first_index_from(c, abort_time - 40.0 * core_period) - high_index;
    int most_words = first_index_from(c, abort_time + 20.0 * core_period) - low_index;
    if (int'(compared / 8) < least_words || int'(compared / 8) > most_words) begin
      fail($sformatf("channel %0d compared %0d words of an aborted run; %0d were accepted well before the ABORT and %0d up to shortly after it", c, compared / 8, least_words, most_words));
    end
  endfunction

  // a word dropped while the FIFO is full is never compared, so the capture store holds the compared words in order
  function automatic bit overflow_word_map(int c, int kinds, bit [31:0] compared);
    int candidates [$];
    int words = int'((compared + 7) / 8);
    int next;
    if (!sample_zero_candidates(c, kinds, candidates)) return 1'b0;
    next = candidates[0];
    word_map.delete();
    for (int w = 0; w < words; w++) begin
      while (next < log_data[c].size() && log_data[c][next] != got[c][KIND_CAPTURE][w]) next++;
      if (next >= log_data[c].size()) begin
        fail($sformatf("channel %0d capture word %0d %h of an overflowed run is no later accepted word", c, w, got[c][KIND_CAPTURE][w]));
        word_map.delete();
        return 1'b0;
      end
      word_map.push_back(next);
      next++;
    end

    // the first drop needs a full FIFO: an entry is occupied until the capture side sees it read, three
    // capture periods after the read, and reads come at most every two core cycles from the start
    for (int w = 1; w < words; w++) begin
      if (word_map[w] != word_map[w - 1] + 1) begin
        int dropped = word_map[w - 1] + 1;
        realtime seen = log_time[c][dropped] - 3.0 * cap_period[c];
        real reads = (seen > run_start_time) ? $floor((seen - run_start_time) / (2.0 * core_period)) + 1.0 : 0.0;
        real occupied = real'(dropped - word_map[0]) - reads;
        if (occupied < real'(FIFO_DEPTH - 3)) begin
          fail($sformatf("channel %0d dropped the word accepted at %0.3f ns while at most %0.1f of its %0d FIFO entries were occupied", c, log_time[c][dropped], occupied, FIFO_DEPTH));
        end
        break;
      end
    end
    return 1'b1;
  endfunction

  // check one channel of the last run against the model, then take its capture words into the store model
  function automatic void check_channel_now(int c, int kinds);
    int written = 256;
    int chosen = -1;
    check_channel_results(c, kinds, written, chosen);
    capture_settle(c, written, chosen, kinds);
  endfunction

  function automatic void check_channel_results(int c, int kinds, output int written, output int chosen);
    bit [31:0] fail_count = got[c][KIND_COUNTERS][0][31:0];
    bit [31:0] compared = got[c][KIND_COUNTERS][1][31:0];
    bit [31:0] cycles = got[c][KIND_COUNTERS][2][31:0];
    bit [31:0] status = got[c][KIND_COUNTERS][3][31:0];
    bit [31:0] expected_status;
    int candidates [$];
    int compared_kinds;
    for (int j = 0; j < 4; j++) begin
      if (got[c][KIND_COUNTERS][j][63:32] != 0) fail($sformatf("channel %0d counter word %0d is %h", c, j, got[c][KIND_COUNTERS][j]));
    end
    expected_status = 32'(STATE_DONE) | ((fail_count != 0) ? 32'h10 : 32'h0);
    if (run_result[c] == RESULT_INCOMPLETE || run_result[c] == RESULT_OVERFLOW) expected_status |= 32'h20;
    if (run_result[c] == RESULT_OVERFLOW) expected_status |= 32'h40;
    if (status != expected_status) fail($sformatf("channel %0d STATUS %h, expected %h", c, status, expected_status));
    written = 256;
    chosen = -1;
    if (run_result[c] == RESULT_INCOMPLETE) return;
    if (run_result[c] == RESULT_PARTIAL) begin
      if (compared > run_count[c] || (compared % 8 != 0 && compared != run_count[c])) fail($sformatf("channel %0d compared %0d samples in an aborted run of %0d", c, compared, run_count[c]));
      if (cap_running[c] && compared < run_count[c]) check_aborted_words(c, compared);
    end else if (compared != run_count[c]) begin
      fail($sformatf("channel %0d SAMPLES_COMPARED %0d, expected %0d", c, compared, run_count[c]));
    end
    written = (compared > 2048) ? 256 : int'((compared + 7) / 8);
    if (run_result[c] == RESULT_OVERFLOW) begin
      if (!kinds[KIND_CAPTURE] || compared > 2048 || !overflow_word_map(c, kinds, compared)) return;
      candidates.push_back(0);
      compared_kinds = kinds & ~(1 << KIND_CAPTURE);
    end else if (compared == 0) begin
      if (cycles != 0) fail($sformatf("channel %0d COMPARE_CYCLES %0d with no sample compared", c, cycles));
      candidates.push_back(0);
      compared_kinds = kinds & ~(1 << KIND_CAPTURE);
    end else begin
      compared_kinds = kinds;
      if (!sample_zero_candidates(c, kinds, candidates)) return;
    end

    // the first candidate whose results all match is sample 0; failing that, the first one is reported
    for (int i = 0; i <= candidates.size() && chosen < 0; i++) begin
      bit last_try = i == candidates.size();
      int k = last_try ? candidates[0] : candidates[i];
      if (compare_channel(c, k, compared, compared_kinds, last_try) == 0 || last_try) chosen = k;
    end
    word_map.delete();
    if (compared == 0 || run_result[c] == RESULT_OVERFLOW) begin
      chosen = -1;
      return;
    end

    // COMPARE_CYCLES against the arrival of the compared words
    begin
      int last = chosen + int'((compared - 1) / 8);
      realtime first_time = log_time[c][chosen];
      real span = (log_time[c][last] - first_time) / core_cycle_time;
      real steady = (log_time[c][last] - ((first_time > run_start_time) ? first_time : run_start_time)) / core_cycle_time;
      real least = real'((compared + 3) / 4);
      real most = ((span > least) ? span : least) + 8.0;
      if (real'(cycles) < least || real'(cycles) < steady - 6.0 || real'(cycles) > most) begin
        fail($sformatf("channel %0d COMPARE_CYCLES %0d for %0d samples whose words arrived over %0.1f cycles", c, cycles, compared, span));
      end
    end
  endfunction

  // check server: the only place that takes readouts and judges results
  localparam int CHECK_IDLE = 0;
  localparam int CHECK_TAKE = 1;
  localparam int CHECK_FETCH = 2;
  localparam int CHECK_RUN = 3;
  localparam int CHECK_CHANNEL = 4;
  int check_op = CHECK_IDLE;
  int check_channels = 0;
  int check_kinds = 0;

  initial begin : check_server
    forever begin
      wait (check_op != CHECK_IDLE);
      if (check_op == CHECK_FETCH || check_op == CHECK_RUN) begin
        for (int c = 0; c < 4; c++) begin
          for (int kind = 0; kind < 4; kind++) begin
            if (check_channels[c] && check_kinds[kind]) readout_send(c, kind);
          end
        end
      end
      if (check_op != CHECK_CHANNEL) begin
        for (int c = 0; c < 4; c++) begin
          for (int kind = 0; kind < 4; kind++) begin
            if (check_channels[c] && check_kinds[kind]) begin
              int words;
              longint deadline;
              bit [63:0] header;
              words = readout_length(kind);
              deadline = cycle + 40 * words + 4000;
              while (dn_words.size() < words + 1 && cycle < deadline) @(core_tick);
              if (dn_words.size() < words + 1) begin
                abandon($sformatf("readout of channel %0d kind %0d: %0d of %0d words arrived", c, kind, dn_words.size(), words + 1));
              end
              header = dn_words.pop_front();
              if (header[63:56] != OP_READOUT || header[49:48] != 2'(c) || header[41:40] != 2'(kind)) begin
                fail($sformatf("readout header %h where channel %0d kind %0d was due", header, c, kind));
              end
              for (int w = 0; w < words; w++) got[c][kind][w] = dn_words.pop_front();
            end
          end
        end
      end
      if (check_op == CHECK_RUN || check_op == CHECK_CHANNEL) begin
        bit any_fail;
        any_fail = 1'b0;
        for (int c = 0; c < 4; c++) begin
          if (check_channels[c]) check_channel_now(c, check_kinds);
          if (got[c][KIND_COUNTERS][0][31:0] != 0 || got[c][KIND_COUNTERS][3][5]) any_fail = 1'b1;
        end
        if (check_op == CHECK_RUN) begin
          if (done_fail != any_fail) fail($sformatf("seq_fail was %0d at seq_done, the channels' results say %0d", done_fail, any_fail));
          if (seq_done != 1'b1 || seq_fail != any_fail) fail($sformatf("seq_done %0d seq_fail %0d after the readouts", seq_done, seq_fail));
        end
      end
      check_op = CHECK_IDLE;
    end
  end

  task automatic check_request(int op, int channels, int kinds);
    wait (check_op == CHECK_IDLE);
    check_channels = channels;
    check_kinds = kinds;
    check_op = op;
    wait (check_op == CHECK_IDLE);
  endtask

  // fetch and check every channel; seq_fail must match the counters
  // a gated start fixes sample 0, so the capture store is read only when asked for
  task automatic check_run(int kinds = -1);
    if (kinds < 0) kinds = run_gated ? 4'b1101 : 4'hF;
    check_request(CHECK_RUN, 4'hF, kinds | (1 << KIND_COUNTERS));
  endtask

  task automatic check_channel(int c, int kinds);
    check_request(CHECK_CHANNEL, 1 << c, kinds | (1 << KIND_COUNTERS));
  endtask

  task automatic run_and_check(bit gated, int kinds = -1);
    arm();
    wait_ready();
    start_run(gated);
    wait_done(run_cycles_estimate());
    check_run(kinds);
  endtask

  task automatic expect_counters(bit [31:0] ignored, bit [31:0] dropped);
    ring_expect(0, TOP_IGNORED_TRIGGERS, ignored, "IGNORED_TRIGGERS");
    ring_expect(0, TOP_DROPPED_COMMANDS, dropped, "DROPPED_COMMANDS");
  endtask

  // resets
  function automatic void model_core_reset();
    for (int c = 0; c < 4; c++) begin
      model_sample_count[c] = 32'h0;
      model_pattern_length[c] = 32'h800;
    end
  endfunction

  task automatic core_reset(realtime length);
    #0.013;
    core_rst_n = 1'b0;
    model_core_reset();
    #(length);
    core_rst_n = 1'b1;
    for (int c = 0; c < 4; c++) doubt_until[c] = $realtime + 3.0 * cap_period[c] + 4.0 * core_period;
  endtask

  task automatic cap_reset(int c, realtime length);
    #0.013;
    cap_rst_n[c] = 1'b0;
    #(length);
    cap_rst_n[c] = 1'b1;
    doubt_until[c] = $realtime + 3.0 * cap_period[c];
  endtask

  task automatic ring_reset(realtime length);
    #0.013;
    ring_rst_n = 1'b0;
    #(length);
    ring_rst_n = 1'b1;
  endtask

  task automatic expect_ready_after_reset();
    longint deadline = cycle + 8;
    while (!host_up_ready && cycle < deadline) @(core_tick);
    if (!host_up_ready) fail("host_up_ready did not rise within 8 cycles of the core reset's end");
  endtask

  // the pins fall before the first clock edge, so that every domain sees its reset latched
  task automatic power_on();
    #0.1;
    core_rst_n = 1'b0;
    cap_rst_n = 4'h0;
    ring_rst_n = 1'b0;
    #(30.0);
    ring_rst_n = 1'b1;
    cap_rst_n = 4'hF;
    #(3.3);
    core_rst_n = 1'b1;
    expect_ready_after_reset();
    wait_cycles(4);
  endtask

  `include "dcu_tb_tests.svh"

  // main
  initial begin
    real period;
    int seed = 1;
    realtime watchdog = 200000.0;
    if ($value$plusargs("test=%s", test_name)) begin end
    if ($value$plusargs("seed=%d", seed)) begin end
    if ($value$plusargs("period_ns=%f", period)) core_period = period;
    void'($urandom(seed));
    for (int c = 0; c < 4; c++) begin
      for (int e = 0; e < 2048; e++) store_model[c][e] = 16'h0;
    end
    capture_forget_all();
    fork
      begin
        #(watchdog);
        abandon($sformatf("watchdog: the test did not end within %0.0f ns", watchdog));
      end
    join_none
    case (test_name)
      "workload", "peak", "resets", "crossings", "compare", "phase", "histogram", "trigger", "abort", "readout", "ring", "stopped": test_go = 1'b1;
      default: abandon($sformatf("unknown test %s", test_name));
    endcase
  end

  // each test runs in a process of its own, which keeps every compiled coroutine small
  bit test_go = 1'b0;
  initial begin wait (test_go); if (test_name == "workload") begin test_workload(); finish_bench(); end end
  initial begin wait (test_go); if (test_name == "peak") begin test_peak(); finish_bench(); end end
  initial begin wait (test_go); if (test_name == "resets") begin test_resets(); finish_bench(); end end
  initial begin wait (test_go); if (test_name == "crossings") begin test_crossings(); finish_bench(); end end
  initial begin wait (test_go); if (test_name == "compare") begin test_compare(); finish_bench(); end end
  initial begin wait (test_go); if (test_name == "phase") begin test_phase(); finish_bench(); end end
  initial begin wait (test_go); if (test_name == "histogram") begin test_histogram(); finish_bench(); end end
  initial begin wait (test_go); if (test_name == "trigger") begin test_trigger(); finish_bench(); end end
  initial begin wait (test_go); if (test_name == "abort") begin test_abort(); finish_bench(); end end
  initial begin wait (test_go); if (test_name == "readout") begin test_readout(); finish_bench(); end end
  initial begin wait (test_go); if (test_name == "ring") begin test_ring(); finish_bench(); end end
  initial begin wait (test_go); if (test_name == "stopped") begin test_stopped(); finish_bench(); end end

endmodule
