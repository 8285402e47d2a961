module dcu_channel #(
  parameter int FIFO_DEPTH = 24
) (
  input  logic        cap_clk,
  input  logic        cap_rst_n,
  input  logic        cap_valid,
  input  logic [63:0] cap_data,
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        exp_req,
  input  logic        exp_valid,
  input  logic [63:0] exp_data,
  input  logic        ctl_arm,
  input  logic        ctl_start,
  input  logic        ctl_abort,
  output logic        sts_ready,
  output logic        sts_done,
  output logic        sts_fail,
  input  logic        rdo_cmd_valid,
  input  logic [1:0]  rdo_cmd_kind,
  output logic        rdo_cmd_ready,
  output logic        rdo_valid,
  output logic [63:0] rdo_data,
  output logic        rdo_last,
  input  logic        rdo_ready,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  logic                core_reset;
  logic                cap_reset;
  logic                ring_reset;
  logic                capture_running;
  logic                capture_reset;
  logic                read_hold;
  logic                read_held;
  logic                run_mark;
  logic                run_end;

  logic                write;
  logic [63:0]         write_data;
  logic                write_mark;
  logic                write_stale;
  logic                full;
  logic                overflow_toggle;

  logic                available;
  logic                take;
  logic                take_keep;
  logic                take_last;
  logic                word_valid;
  logic [63:0]         word;
  logic                word_last;

  logic                entry_valid;
  logic [63:0]         entries;
  logic [2:0]          tail_samples;
  logic                requests_done;

  logic [3:0]          lane_valid;
  logic [3:0][7:0]     lane_sample;
  logic [29:0]         lane_group;
  logic                first_group;

  logic [3:0]          compare_valid;
  logic [3:0]          compare_fail;
  logic [3:0][7:0]     compare_sample;
  logic [3:0][15:0]    compare_entry;
  logic [29:0]         compare_group;

  logic                clearing;
  logic [6:0]          clear_address;
  logic                run_start;
  logic                running;
  logic                stop;
  logic                busy;
  logic [31:0]         sample_count;
  logic [31:0]         fail_count;
  logic [31:0]         samples_compared;
  logic [31:0]         compare_cycles;
  logic [31:0]         status;

  logic                hist_read;
  logic                capture_read;
  logic [7:0]          read_address;
  logic [3:0][63:0]    hist_data;
  logic [63:0]         capture_data;
  logic [3:0]          log_index;
  logic [63:0]         log_word;

  logic                reg_req;
  logic                reg_write;
  logic [5:0]          reg_addr;
  logic [31:0]         reg_wdata;
  logic [31:0]         reg_rdata;
  logic                reg_error;

  // chains are stitched after synthesis
  assign scan_out = '0;

  // resets
  dcu_reset_sync u_core_reset (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .seen  (1'b1),
    .reset (core_reset)
  );

  // The capture side is held in reset while its core side is, and leaves a
  // reset only once the core side shows that it has emptied the FIFO
  // (read_held), also when core_clk was stopped through the whole reset. The
  // three release stages let the capture side's copy of the read pointer
  // settle before the first write.
  dcu_reset_sync #(
    .STAGES    (3),
    .HANDSHAKE (1'b1)
  ) u_cap_reset (
    .clk   (cap_clk),
    .rst_n (cap_rst_n && !core_reset),
    .seen  (read_held),
    .reset (cap_reset)
  );

  dcu_reset_sync u_ring_reset (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .seen  (1'b1),
    .reset (ring_reset)
  );

  dcu_sync u_capture_sync (
    .clk (core_clk),
    .d   (!cap_reset),
    .q   (capture_running)
  );

  assign capture_reset = !capture_running;
  assign read_hold = core_reset || capture_reset;

  // set at the edge that clears the read side's pointers
  always_ff @(posedge core_clk) begin
    read_held <= read_hold;
  end

  // capture side
  dcu_cap_input u_cap_input (
    .cap_clk         (cap_clk),
    .cap_reset       (cap_reset),
    .cap_valid       (cap_valid),
    .cap_data        (cap_data),
    .run_mark        (run_mark),
    .run_end         (run_end),
    .full            (full),
    .write           (write),
    .write_data      (write_data),
    .write_mark      (write_mark),
    .write_stale     (write_stale),
    .overflow_toggle (overflow_toggle)
  );

  dcu_cross_fifo #(
    .DEPTH (FIFO_DEPTH)
  ) u_fifo (
    .scan_en    (scan_en),
    .cap_clk    (cap_clk),
    .cap_reset  (cap_reset),
    .write      (write),
    .write_data (write_data),
    .write_mark  (write_mark),
    .write_stale (write_stale),
    .full       (full),
    .core_clk   (core_clk),
    .read_hold  (read_hold),
    .run_mark   (run_mark),
    .available  (available),
    .take       (take),
    .take_keep  (take_keep),
    .take_last  (take_last),
    .read_valid (word_valid),
    .read_data  (word),
    .read_last  (word_last)
  );

  // expected entries and samples
  dcu_exp_port u_exp_port (
    .clk           (core_clk),
    .reset         (core_reset),
    .run_start     (run_start),
    .running       (running),
    .stop          (stop),
    .sample_count  (sample_count),
    .available     (available),
    .take          (take),
    .take_keep     (take_keep),
    .take_last     (take_last),
    .exp_req       (exp_req),
    .exp_valid     (exp_valid),
    .exp_data      (exp_data),
    .entry_valid   (entry_valid),
    .entries       (entries),
    .tail_samples  (tail_samples),
    .requests_done (requests_done)
  );

  dcu_regroup u_regroup (
    .clk          (core_clk),
    .reset        (core_reset),
    .run_start    (run_start),
    .word_valid   (word_valid),
    .word         (word),
    .word_last    (word_last),
    .tail_samples (tail_samples),
    .lane_valid   (lane_valid),
    .lane_sample  (lane_sample),
    .lane_group   (lane_group),
    .first_group  (first_group)
  );

  dcu_compare u_compare (
    .clk            (core_clk),
    .reset          (core_reset),
    .lane_valid     (lane_valid),
    .lane_sample    (lane_sample),
    .lane_group     (lane_group),
    .entry_valid    (entry_valid),
    .entries        (entries),
    .compare_valid  (compare_valid),
    .compare_fail   (compare_fail),
    .compare_sample (compare_sample),
    .compare_entry  (compare_entry),
    .compare_group  (compare_group)
  );

  // results
  dcu_fail_log u_fail_log (
    .clk            (core_clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .clear          (clearing),
    .compare_valid  (compare_valid),
    .compare_fail   (compare_fail),
    .compare_sample (compare_sample),
    .compare_entry  (compare_entry),
    .compare_group  (compare_group),
    .fail_count     (fail_count),
    .read_index     (log_index),
    .read_word      (log_word)
  );

  for (genvar k = 0; k < 4; k++) begin : g_lane
    dcu_hist_lane u_hist_lane (
      .clk           (core_clk),
      .reset         (core_reset),
      .clear         (clearing),
      .clear_address (clear_address),
      .sample_valid  (compare_valid[k]),
      .sample        (compare_sample[k]),
      .read_enable   (hist_read),
      .read_address  (read_address[6:0]),
      .read_data     (hist_data[k])
    );
  end

  dcu_cap_store u_cap_store (
    .clk          (core_clk),
    .reset        (core_reset),
    .run_start    (run_start),
    .word_valid   (word_valid),
    .word         (word),
    .read_enable  (capture_read),
    .read_address (read_address),
    .read_data    (capture_data)
  );

  dcu_readout u_readout (
    .clk              (core_clk),
    .reset            (core_reset),
    .busy             (busy),
    .rdo_cmd_valid    (rdo_cmd_valid),
    .rdo_cmd_kind     (rdo_cmd_kind),
    .rdo_cmd_ready    (rdo_cmd_ready),
    .rdo_valid        (rdo_valid),
    .rdo_data         (rdo_data),
    .rdo_last         (rdo_last),
    .rdo_ready        (rdo_ready),
    .hist_read        (hist_read),
    .capture_read     (capture_read),
    .read_address     (read_address),
    .hist_data        (hist_data),
    .capture_data     (capture_data),
    .log_index        (log_index),
    .log_word         (log_word),
    .fail_count       (fail_count),
    .samples_compared (samples_compared),
    .compare_cycles   (compare_cycles),
    .status           (status)
  );

  // registers
  dcu_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_reset     (ring_reset),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_error      (reg_error)
  );

  dcu_csr u_csr (
    .clk              (core_clk),
    .reset            (core_reset),
    .ctl_arm          (ctl_arm),
    .ctl_start        (ctl_start),
    .ctl_abort        (ctl_abort),
    .sts_ready        (sts_ready),
    .sts_done         (sts_done),
    .sts_fail         (sts_fail),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .reg_error        (reg_error),
    .capture_reset    (capture_reset),
    .overflow_toggle  (overflow_toggle),
    .clearing         (clearing),
    .clear_address    (clear_address),
    .run_start        (run_start),
    .run_mark         (run_mark),
    .run_end          (run_end),
    .running          (running),
    .stop             (stop),
    .busy             (busy),
    .sample_count     (sample_count),
    .requests_done    (requests_done),
    .compare_valid    (compare_valid),
    .fail_count       (fail_count),
    .samples_compared (samples_compared),
    .compare_cycles   (compare_cycles),
    .status           (status)
  );

  // The store is read at edge r + 2 for a request registered at edge r. Group
  // A is compared at r + 5 and group B at r + 6; an age above four fails. The
  // check waits for the first reset, because the state before it is arbitrary,
  // so reset_seen starts at 0 in simulation. Synthesis removes all of this.
  logic       reset_seen;
  logic       request_seen;
  logic       second_compare;
  logic       read_slot;
  logic       compare_slot;
  logic [2:0] store_age [2];

  initial reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      reset_seen <= 1'b1;
    end
    request_seen <= exp_req;
    second_compare <= first_group;
    for (int i = 0; i < 2; i++) begin
      if (store_age[i] != 3'd7) begin
        store_age[i] <= store_age[i] + 3'd1;
      end
    end
    if (request_seen) begin
      store_age[read_slot] <= 3'd1;
      read_slot <= !read_slot;
    end
    if (second_compare && !core_reset) begin
      if (reset_seen) begin
        assert (store_age[compare_slot] <= 3'd4);
      end
      compare_slot <= !compare_slot;
    end
    if (core_reset || run_start) begin
      request_seen <= 1'b0;
      second_compare <= 1'b0;
      read_slot <= 1'b0;
      compare_slot <= 1'b0;
      store_age[0] <= 3'd7;
      store_age[1] <= 3'd7;
    end
  end

endmodule
