module dcu_csr (
  input  logic        clk,
  input  logic        reset,

  input  logic        ctl_arm,
  input  logic        ctl_start,
  input  logic        ctl_abort,
  output logic        sts_ready,
  output logic        sts_done,
  output logic        sts_fail,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_error,

  input  logic        capture_reset,
  input  logic        overflow_toggle,

  output logic        clearing,
  output logic [6:0]  clear_address,
  output logic        run_start,
  output logic        run_mark,
  output logic        run_end,
  output logic        running,
  output logic        stop,
  output logic        busy,
  output logic [31:0] sample_count,
  input  logic        requests_done,

  input  logic [3:0]  compare_valid,
  input  logic [31:0] fail_count,
  output logic [31:0] samples_compared,
  output logic [31:0] compare_cycles,
  output logic [31:0] status
);

  localparam logic [31:0] CHANNEL_ID = 32'h4443_5502;

  typedef enum logic [2:0] {
    IDLE  = 3'd0,
    CLEAR = 3'd1,
    ARMED = 3'd2,
    RUN   = 3'd3,
    DONE  = 3'd4
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        arm_pending;
  logic        start_pending;
  logic        abort_pending;
  logic        arm;
  logic        stopped;
  logic        overflow_sync;
  logic        overflow_seen;
  logic        overflow_event;
  logic        overflow;
  logic        incomplete;
  logic [2:0]  compare_number;
  logic        compare_started;
  logic [31:0] compare_elapsed;

  // run control inputs
  always_ff @(posedge clk) begin
    if (reset) begin
      arm_pending <= 1'b0;
      start_pending <= 1'b0;
      abort_pending <= 1'b0;
    end else begin
      arm_pending <= ctl_arm;
      start_pending <= ctl_start;
      abort_pending <= ctl_abort;
    end
  end

  assign arm = arm_pending && state != RUN;
  assign run_start = start_pending && state == ARMED;

  // The run mark changes at the edge that samples a ctl_start which starts a
  // run, one edge ahead of run_start, so that every word captured after the
  // start carries the new mark despite the crossing's delay.
  always_ff @(posedge clk) begin
    if (reset) begin
      run_mark <= 1'b0;
    end else if (ctl_start && state_next == ARMED) begin
      run_mark <= !run_mark;
    end
  end

  // a pulse as the run ends, which marks every word then held on the capture
  // side as stale, however many runs pass before it reaches the FIFO
  always_ff @(posedge clk) begin
    run_end <= !reset && state == RUN && state_next != RUN;
  end
  assign clearing = state == CLEAR;
  assign running = state == RUN;
  assign busy = clearing || running || arm_pending || start_pending;

  // channel state
  always_comb begin
    state_next = state;
    if (arm) begin
      state_next = CLEAR;
    end else begin
      case (state)
        CLEAR: begin
          if (clear_address == 7'd127) begin
            state_next = ARMED;
          end
        end
        ARMED: begin
          if (run_start) begin
            state_next = RUN;
          end
        end
        RUN: begin
          if (requests_done) begin
            state_next = DONE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || arm) begin
      clear_address <= '0;
    end else if (clearing) begin
      clear_address <= clear_address + 7'd1;
    end
  end

  // end of requests
  always_ff @(posedge clk) begin
    if (reset || run_start) begin
      stopped <= 1'b0;
    end else if (running && (abort_pending || capture_reset)) begin
      stopped <= 1'b1;
    end
  end

  assign stop = stopped || abort_pending || capture_reset;

  // capture overflow
  dcu_sync u_overflow_sync (
    .clk (clk),
    .d   (overflow_toggle),
    .q   (overflow_sync)
  );

  always_ff @(posedge clk) begin
    overflow_seen <= overflow_sync;
  end

  assign overflow_event = overflow_sync != overflow_seen && !capture_reset;

  // flags
  always_ff @(posedge clk) begin
    if (reset || arm) begin
      overflow <= 1'b0;
      incomplete <= 1'b0;
    end else begin
      if (overflow_event) begin
        overflow <= 1'b1;
      end
      if (running && (overflow_event || capture_reset)) begin
        incomplete <= 1'b1;
      end
    end
  end

  // performance counters
  always_ff @(posedge clk) begin
    if (reset || arm) begin
      compare_number <= '0;
      compare_started <= 1'b0;
      compare_elapsed <= '0;
      samples_compared <= '0;
      compare_cycles <= '0;
    end else begin
      compare_number <= 3'(compare_valid[0]) + 3'(compare_valid[1]) + 3'(compare_valid[2])
                        + 3'(compare_valid[3]);
      samples_compared <= samples_compared + 32'(compare_number);
      if (compare_number != '0) begin
        compare_started <= 1'b1;
        compare_cycles <= compare_elapsed + 32'd1;
      end
      if (running && (compare_started || compare_number != '0)) begin
        compare_elapsed <= compare_elapsed + 32'd1;
      end
    end
  end

  // status outputs
  always_ff @(posedge clk) begin
    if (reset) begin
      sts_ready <= 1'b0;
      sts_done <= 1'b0;
      sts_fail <= 1'b0;
    end else begin
      sts_ready <= state_next == ARMED && !capture_reset;
      sts_done <= state_next == DONE;
      sts_fail <= fail_count != '0 || incomplete;
    end
  end

  assign status = {24'd0, capture_reset, overflow, incomplete, fail_count != '0, sts_ready, state};

  // registers
  always_ff @(posedge clk) begin
    if (reset) begin
      sample_count <= '0;
    end else if (reg_req && reg_write && reg_addr == 6'h02) begin
      sample_count <= reg_wdata;
    end
  end

  always_comb begin
    reg_error = 1'b0;
    case (reg_addr)
      6'h00: reg_rdata = CHANNEL_ID;
      6'h01: reg_rdata = status;
      6'h02: reg_rdata = sample_count;
      6'h03: reg_rdata = fail_count;
      6'h04: reg_rdata = samples_compared;
      6'h05: reg_rdata = compare_cycles;
      default: begin
        reg_rdata = '0;
        reg_error = 1'b1;
      end
    endcase
  end

endmodule
