module dcu_top (
  input  logic         cap_clk0,
  input  logic         cap_rst_n0,
  input  logic         cap_valid0,
  input  logic [63:0]  cap_data0,
  input  logic         cap_clk1,
  input  logic         cap_rst_n1,
  input  logic         cap_valid1,
  input  logic [63:0]  cap_data1,
  input  logic         cap_clk2,
  input  logic         cap_rst_n2,
  input  logic         cap_valid2,
  input  logic [63:0]  cap_data2,
  input  logic         cap_clk3,
  input  logic         cap_rst_n3,
  input  logic         cap_valid3,
  input  logic [63:0]  cap_data3,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         host_up_valid,
  input  logic [63:0]  host_up_data,
  output logic         host_up_ready,
  output logic         host_dn_valid,
  output logic [63:0]  host_dn_data,
  input  logic         host_dn_ready,
  input  logic         seq_trigger,
  output logic         seq_done,
  output logic         seq_fail,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,
  input  logic         scan_en,
  input  logic [6:0]   scan_in,
  output logic [6:0]   scan_out
);

  logic             core_reset;
  logic             ring_reset;

  logic [3:0]       exp_req;
  logic [3:0]       exp_valid;
  logic [3:0][63:0] exp_data;
  logic             ctl_arm;
  logic             ctl_start;
  logic             ctl_abort;
  logic [3:0]       sts_ready;
  logic [3:0]       sts_done;
  logic [3:0]       sts_fail;
  logic [3:0]       rdo_cmd_valid;
  logic [1:0]       rdo_cmd_kind;
  logic [3:0]       rdo_cmd_ready;
  logic [3:0]       rdo_valid;
  logic [3:0][63:0] rdo_data;
  logic [3:0]       rdo_last;
  logic [3:0]       rdo_ready;

  logic             upload_busy;
  logic             arm;
  logic             abort;
  logic             readout_start;
  logic [1:0]       readout_channel;
  logic [1:0]       readout_kind;
  logic             dropped;
  logic [3:0]       write_enable;
  logic [7:0]       write_addr;
  logic [127:0]     write_data;
  logic             download_idle;
  logic [2:0]       state;
  logic             running;
  logic             ignored;
  logic [3:0][11:0] pattern_length;

  logic             node_out_valid;
  logic [15:0]      node_out_data;
  logic             reg_req;
  logic             reg_write;
  logic [5:0]       reg_addr;
  // the top registers take only bits 11:3 of a write
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]      reg_wdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0]      reg_rdata;
  logic             reg_error;
  logic [3:0]       ring_valid;
  logic [3:0][15:0] ring_data;
  logic [4:0]       chain_core0;
  logic [4:0]       chain_core1;
  logic [4:0]       chain_ring;

  // resets of the top's own logic
  dcu_reset_sync u_core_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .seen  (1'b1),
    .reset (core_reset)
  );

  dcu_reset_sync u_ring_reset_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .seen  (1'b1),
    .reset (ring_reset)
  );

  // host streams and run control
  dcu_upload u_upload (
    .core_clk        (core_clk),
    .core_reset      (core_reset),
    .host_up_valid   (host_up_valid),
    .host_up_data    (host_up_data),
    .host_up_ready   (host_up_ready),
    .running         (running),
    .download_idle   (download_idle),
    .busy            (upload_busy),
    .arm             (arm),
    .abort           (abort),
    .readout_start   (readout_start),
    .readout_channel (readout_channel),
    .readout_kind    (readout_kind),
    .dropped         (dropped),
    .write_enable    (write_enable),
    .write_addr      (write_addr),
    .write_data      (write_data)
  );

  dcu_download u_download (
    .core_clk        (core_clk),
    .core_reset      (core_reset),
    .readout_start   (readout_start),
    .readout_channel (readout_channel),
    .readout_kind    (readout_kind),
    .download_idle   (download_idle),
    .host_dn_valid   (host_dn_valid),
    .host_dn_data    (host_dn_data),
    .host_dn_ready   (host_dn_ready),
    .rdo_cmd_valid   (rdo_cmd_valid),
    .rdo_cmd_kind    (rdo_cmd_kind),
    .rdo_cmd_ready   (rdo_cmd_ready),
    .rdo_valid       (rdo_valid),
    .rdo_data        (rdo_data),
    .rdo_last        (rdo_last),
    .rdo_ready       (rdo_ready)
  );

  dcu_sequencer u_sequencer (
    .core_clk      (core_clk),
    .core_reset    (core_reset),
    .seq_trigger   (seq_trigger),
    .arm           (arm),
    .abort         (abort),
    .upload_busy   (upload_busy),
    .download_idle (download_idle),
    .sts_ready     (sts_ready),
    .sts_done      (sts_done),
    .sts_fail      (sts_fail),
    .ctl_arm       (ctl_arm),
    .ctl_start     (ctl_start),
    .ctl_abort     (ctl_abort),
    .state         (state),
    .running       (running),
    .seq_done      (seq_done),
    .seq_fail      (seq_fail),
    .ignored       (ignored)
  );

  // expected store
  dcu_exp_store u_exp_store (
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .run_start      (ctl_start),
    .pattern_length (pattern_length),
    .write_enable   (write_enable),
    .write_addr     (write_addr),
    .write_data     (write_data),
    .exp_req        (exp_req),
    .exp_valid      (exp_valid),
    .exp_data       (exp_data)
  );

  // ring head and top registers
  dcu_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_reset     (ring_reset),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (node_out_valid),
    .ring_out_data  (node_out_data),
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_error      (reg_error)
  );

  dcu_top_csr u_csr (
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata[11:3]),
    .reg_rdata      (reg_rdata),
    .reg_error      (reg_error),
    .state          (state),
    .seq_done       (seq_done),
    .seq_fail       (seq_fail),
    .ignored        (ignored),
    .dropped        (dropped),
    .pattern_length (pattern_length)
  );

  // channels, with the ring and the scan chains joined in order
  assign chain_core0[0] = scan_in[0];
  assign chain_core1[0] = scan_in[1];
  assign chain_ring[0] = scan_in[6];

  dcu_channel u_channel0 (
    .cap_clk        (cap_clk0),
    .cap_rst_n      (cap_rst_n0),
    .cap_valid      (cap_valid0),
    .cap_data       (cap_data0),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .exp_req        (exp_req[0]),
    .exp_valid      (exp_valid[0]),
    .exp_data       (exp_data[0]),
    .ctl_arm        (ctl_arm),
    .ctl_start      (ctl_start),
    .ctl_abort      (ctl_abort),
    .sts_ready      (sts_ready[0]),
    .sts_done       (sts_done[0]),
    .sts_fail       (sts_fail[0]),
    .rdo_cmd_valid  (rdo_cmd_valid[0]),
    .rdo_cmd_kind   (rdo_cmd_kind),
    .rdo_cmd_ready  (rdo_cmd_ready[0]),
    .rdo_valid      (rdo_valid[0]),
    .rdo_data       (rdo_data[0]),
    .rdo_last       (rdo_last[0]),
    .rdo_ready      (rdo_ready[0]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (node_out_valid),
    .ring_in_data   (node_out_data),
    .ring_out_valid (ring_valid[0]),
    .ring_out_data  (ring_data[0]),
    .scan_en        (scan_en),
    .scan_in        ({chain_ring[0], scan_in[2], chain_core1[0], chain_core0[0]}),
    .scan_out       ({chain_ring[1], scan_out[2], chain_core1[1], chain_core0[1]})
  );

  dcu_channel u_channel1 (
    .cap_clk        (cap_clk1),
    .cap_rst_n      (cap_rst_n1),
    .cap_valid      (cap_valid1),
    .cap_data       (cap_data1),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .exp_req        (exp_req[1]),
    .exp_valid      (exp_valid[1]),
    .exp_data       (exp_data[1]),
    .ctl_arm        (ctl_arm),
    .ctl_start      (ctl_start),
    .ctl_abort      (ctl_abort),
    .sts_ready      (sts_ready[1]),
    .sts_done       (sts_done[1]),
    .sts_fail       (sts_fail[1]),
    .rdo_cmd_valid  (rdo_cmd_valid[1]),
    .rdo_cmd_kind   (rdo_cmd_kind),
    .rdo_cmd_ready  (rdo_cmd_ready[1]),
    .rdo_valid      (rdo_valid[1]),
    .rdo_data       (rdo_data[1]),
    .rdo_last       (rdo_last[1]),
    .rdo_ready      (rdo_ready[1]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_data   (ring_data[0]),
    .ring_out_valid (ring_valid[1]),
    .ring_out_data  (ring_data[1]),
    .scan_en        (scan_en),
    .scan_in        ({chain_ring[1], scan_in[3], chain_core1[1], chain_core0[1]}),
    .scan_out       ({chain_ring[2], scan_out[3], chain_core1[2], chain_core0[2]})
  );

  dcu_channel u_channel2 (
    .cap_clk        (cap_clk2),
    .cap_rst_n      (cap_rst_n2),
    .cap_valid      (cap_valid2),
    .cap_data       (cap_data2),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .exp_req        (exp_req[2]),
    .exp_valid      (exp_valid[2]),
    .exp_data       (exp_data[2]),
    .ctl_arm        (ctl_arm),
    .ctl_start      (ctl_start),
    .ctl_abort      (ctl_abort),
    .sts_ready      (sts_ready[2]),
    .sts_done       (sts_done[2]),
    .sts_fail       (sts_fail[2]),
    .rdo_cmd_valid  (rdo_cmd_valid[2]),
    .rdo_cmd_kind   (rdo_cmd_kind),
    .rdo_cmd_ready  (rdo_cmd_ready[2]),
    .rdo_valid      (rdo_valid[2]),
    .rdo_data       (rdo_data[2]),
    .rdo_last       (rdo_last[2]),
    .rdo_ready      (rdo_ready[2]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_data   (ring_data[1]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_data  (ring_data[2]),
    .scan_en        (scan_en),
    .scan_in        ({chain_ring[2], scan_in[4], chain_core1[2], chain_core0[2]}),
    .scan_out       ({chain_ring[3], scan_out[4], chain_core1[3], chain_core0[3]})
  );

  dcu_channel u_channel3 (
    .cap_clk        (cap_clk3),
    .cap_rst_n      (cap_rst_n3),
    .cap_valid      (cap_valid3),
    .cap_data       (cap_data3),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .exp_req        (exp_req[3]),
    .exp_valid      (exp_valid[3]),
    .exp_data       (exp_data[3]),
    .ctl_arm        (ctl_arm),
    .ctl_start      (ctl_start),
    .ctl_abort      (ctl_abort),
    .sts_ready      (sts_ready[3]),
    .sts_done       (sts_done[3]),
    .sts_fail       (sts_fail[3]),
    .rdo_cmd_valid  (rdo_cmd_valid[3]),
    .rdo_cmd_kind   (rdo_cmd_kind),
    .rdo_cmd_ready  (rdo_cmd_ready[3]),
    .rdo_valid      (rdo_valid[3]),
    .rdo_data       (rdo_data[3]),
    .rdo_last       (rdo_last[3]),
    .rdo_ready      (rdo_ready[3]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_data   (ring_data[2]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_data  (ring_data[3]),
    .scan_en        (scan_en),
    .scan_in        ({chain_ring[3], scan_in[5], chain_core1[3], chain_core0[3]}),
    .scan_out       ({chain_ring[4], scan_out[5], chain_core1[4], chain_core0[4]})
  );

  assign scan_out[0] = chain_core0[4];
  assign scan_out[1] = chain_core1[4];
  assign scan_out[6] = chain_ring[4];
  assign ring_out_valid = ring_valid[3];
  assign ring_out_data = ring_data[3];

endmodule
