`timescale 1ns/1ps

module dcu_xprop_tb;

  localparam real CORE_PERIOD = 0.8889;
  localparam real RING_PERIOD = 10.0;
  localparam real CHECK_FROM = 200.0;
  localparam real CHECK_UNTIL = 3000.0;

  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic [3:0]  cap_clk = 4'b0;
  logic        core_rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [3:0]  cap_rst_n = 4'b0;

  logic        host_up_ready;
  logic        host_dn_valid;
  logic [63:0] host_dn_data;
  logic        seq_done;
  logic        seq_fail;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic [6:0]  scan_out;

  integer start_seed = 1;
  integer seed;
  real capture_period [4];
  real phase [6];
  logic phases_drawn = 1'b0;

  // clocks from random phases, the capture clocks across 250 to 550 MHz
  initial begin
    void'($value$plusargs("seed=%d", start_seed));
    seed = start_seed;
    capture_period[0] = 1.8182;
    capture_period[1] = 2.5;
    capture_period[2] = 3.3333;
    capture_period[3] = 4.0;
    for (int index = 0; index < 6; index++) begin
      phase[index] = ($unsigned($random(seed)) % 1000) / 1000.0;
    end
    phases_drawn = 1'b1;
  end

  initial begin
    wait (phases_drawn);
    #(phase[4] * CORE_PERIOD);
    forever #(CORE_PERIOD / 2) core_clk = !core_clk;
  end

  initial begin
    wait (phases_drawn);
    #(phase[5] * RING_PERIOD);
    forever #(RING_PERIOD / 2) ring_clk = !ring_clk;
  end

  for (genvar channel = 0; channel < 4; channel++) begin : g_capture_clock
    initial begin
      wait (phases_drawn);
      #(phase[channel] * capture_period[channel]);
      forever #(capture_period[channel] / 2) cap_clk[channel] = !cap_clk[channel];
    end
  end

  // Each reset is held for its minimum length and then released at a random
  // time within the following 10 ns, in no fixed order.
  initial begin
    wait (phases_drawn);
    fork
      begin
        #(20.0 + ($unsigned($random(seed)) % 10000) / 1000.0);
        core_rst_n = 1'b1;
      end
      begin
        #(40.0 + ($unsigned($random(seed)) % 10000) / 1000.0);
        ring_rst_n = 1'b1;
      end
      begin
        #(20.0 + ($unsigned($random(seed)) % 10000) / 1000.0);
        cap_rst_n = 4'hf;
      end
    join
  end

  // inputs idle
  dcu_top dut (
    .cap_clk0       (cap_clk[0]),
    .cap_rst_n0     (cap_rst_n[0]),
    .cap_valid0     (1'b0),
    .cap_data0      (64'd0),
    .cap_clk1       (cap_clk[1]),
    .cap_rst_n1     (cap_rst_n[1]),
    .cap_valid1     (1'b0),
    .cap_data1      (64'd0),
    .cap_clk2       (cap_clk[2]),
    .cap_rst_n2     (cap_rst_n[2]),
    .cap_valid2     (1'b0),
    .cap_data2      (64'd0),
    .cap_clk3       (cap_clk[3]),
    .cap_rst_n3     (cap_rst_n[3]),
    .cap_valid3     (1'b0),
    .cap_data3      (64'd0),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .host_up_valid  (1'b0),
    .host_up_data   (64'd0),
    .host_up_ready  (host_up_ready),
    .host_dn_valid  (host_dn_valid),
    .host_dn_data   (host_dn_data),
    .host_dn_ready  (1'b1),
    .seq_trigger    (1'b0),
    .seq_done       (seq_done),
    .seq_fail       (seq_fail),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_data   (16'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (7'd0),
    .scan_out       (scan_out)
  );

  // control outputs of the top and of each partition, sampled mid-cycle
  logic [28:0] control;
  logic [28:0] reported = '0;
  integer samples = 0;
  integer unknown = 0;
  string names [29] = '{
    "host_up_ready", "host_dn_valid", "seq_done", "seq_fail", "ring_out_valid",
    "u_channel0.sts_ready", "u_channel0.sts_done", "u_channel0.sts_fail", "u_channel0.rdo_valid", "u_channel0.rdo_cmd_ready", "u_channel0.exp_req",
    "u_channel1.sts_ready", "u_channel1.sts_done", "u_channel1.sts_fail", "u_channel1.rdo_valid", "u_channel1.rdo_cmd_ready", "u_channel1.exp_req",
    "u_channel2.sts_ready", "u_channel2.sts_done", "u_channel2.sts_fail", "u_channel2.rdo_valid", "u_channel2.rdo_cmd_ready", "u_channel2.exp_req",
    "u_channel3.sts_ready", "u_channel3.sts_done", "u_channel3.sts_fail", "u_channel3.rdo_valid", "u_channel3.rdo_cmd_ready", "u_channel3.exp_req"
  };

  assign control = {
    dut.u_channel3.exp_req, dut.u_channel3.rdo_cmd_ready, dut.u_channel3.rdo_valid, dut.u_channel3.sts_fail, dut.u_channel3.sts_done, dut.u_channel3.sts_ready,
    dut.u_channel2.exp_req, dut.u_channel2.rdo_cmd_ready, dut.u_channel2.rdo_valid, dut.u_channel2.sts_fail, dut.u_channel2.sts_done, dut.u_channel2.sts_ready,
    dut.u_channel1.exp_req, dut.u_channel1.rdo_cmd_ready, dut.u_channel1.rdo_valid, dut.u_channel1.sts_fail, dut.u_channel1.sts_done, dut.u_channel1.sts_ready,
    dut.u_channel0.exp_req, dut.u_channel0.rdo_cmd_ready, dut.u_channel0.rdo_valid, dut.u_channel0.sts_fail, dut.u_channel0.sts_done, dut.u_channel0.sts_ready,
    ring_out_valid, seq_fail, seq_done, host_dn_valid, host_up_ready
  };

  always @(negedge core_clk) begin
    if ($realtime >= CHECK_FROM) begin
      samples = samples + 1;
      for (int bit_index = 0; bit_index < 29; bit_index++) begin
        if ($isunknown(control[bit_index]) && !reported[bit_index]) begin
          reported[bit_index] = 1'b1;
          unknown = unknown + 1;
          $display("XPROP UNKNOWN %s at %0.3f ns", names[bit_index], $realtime);
        end
      end
    end
  end

  initial begin
    #(CHECK_UNTIL);
    $display("XPROP DONE seed %0d samples %0d unknown %0d", start_seed, samples, unknown);
    $finish;
  end

endmodule
