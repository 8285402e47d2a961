module dcu_upload (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         host_up_valid,
  input  logic [63:0]  host_up_data,
  output logic         host_up_ready,
  input  logic         running,
  input  logic         download_idle,
  output logic         busy,
  output logic         arm,
  output logic         abort,
  output logic         readout_start,
  output logic [1:0]   readout_channel,
  output logic [1:0]   readout_kind,
  output logic         dropped,
  output logic [3:0]   write_enable,
  output logic [7:0]   write_addr,
  output logic [127:0] write_data
);

  localparam logic [7:0] OPCODE_STORE = 8'h01;
  localparam logic [7:0] OPCODE_READOUT = 8'h02;
  localparam logic [7:0] OPCODE_ARM = 8'h03;
  localparam logic [7:0] OPCODE_ABORT = 8'h04;

  logic        head_valid;
  logic [63:0] head_data;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        store_active;
  logic        store_discard;
  logic        store_high;
  logic [1:0]  store_channel;
  logic [7:0]  store_addr;
  logic [7:0]  store_remaining;

  // head word decode
  logic [7:0] opcode;
  logic       command;
  logic       waiting;
  logic       consume;
  logic       head_free;
  logic       arrive;
  logic       skid_next;

  assign opcode = head_data[63:56];
  assign command = head_valid && !store_active;
  assign waiting = command
                && !running
                && ((opcode == OPCODE_READOUT) || (opcode == OPCODE_ARM))
                && !download_idle;
  assign consume = head_valid && !waiting;
  assign head_free = !head_valid || consume;
  assign arrive = host_up_valid && host_up_ready;
  assign skid_next = (skid_valid && !head_free) || (arrive && !head_free);

  assign busy = store_active
             || (command
                 && !running
                 && ((opcode == OPCODE_STORE) || (opcode == OPCODE_READOUT) || (opcode == OPCODE_ARM)));
  assign arm = consume && command && !running && (opcode == OPCODE_ARM);
  assign abort = consume && command && running && (opcode == OPCODE_ABORT);
  assign readout_start = consume && command && !running && (opcode == OPCODE_READOUT);
  assign readout_channel = head_data[49:48];
  assign readout_kind = head_data[41:40];

  // input register and skid slot
  // host_up_ready is registered and falls only once the skid slot is taken,
  // so a waiting READOUT or ARM and the word behind it are both held
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      host_up_ready <= 1'b0;
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      host_up_ready <= !skid_next;
      skid_valid <= skid_next;
      if (head_free) begin
        head_valid <= skid_valid || arrive;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (head_free && skid_valid) begin
      head_data <= skid_data;
    end else if (head_free) begin
      head_data <= host_up_data;
    end
    if (arrive && !head_free) begin
      skid_data <= host_up_data;
    end
  end

  // store command
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      store_active <= 1'b0;
      store_high <= 1'b0;
    end else if (consume && command && (opcode == OPCODE_STORE)) begin
      store_active <= 1'b1;
      store_high <= 1'b0;
    end else if (consume && store_active && !store_high) begin
      store_high <= 1'b1;
    end else if (consume && store_active) begin
      store_high <= 1'b0;
      store_active <= (store_remaining != 8'd0);
    end
  end

  always_ff @(posedge core_clk) begin
    if (consume && command) begin
      store_discard <= running;
      store_channel <= head_data[49:48];
      store_addr <= head_data[7:0];
      store_remaining <= head_data[15:8];
    end else if (consume && store_active && store_high) begin
      store_addr <= store_addr + 8'd1;
      store_remaining <= store_remaining - 8'd1;
    end
  end

  // store write, one 128-bit word after its high half
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      write_enable <= 4'd0;
    end else if (consume && store_active && store_high && !store_discard) begin
      write_enable <= 4'd1 << store_channel;
    end else begin
      write_enable <= 4'd0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (consume && store_active && !store_high) begin
      write_data[63:0] <= head_data;
    end
    if (consume && store_active && store_high) begin
      write_data[127:64] <= head_data;
      write_addr <= store_addr;
    end
  end

  // discarded commands
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      dropped <= 1'b0;
    end else if (consume && command && running) begin
      dropped <= (opcode != OPCODE_ABORT);
    end else if (consume && command) begin
      dropped <= (opcode != OPCODE_STORE)
              && (opcode != OPCODE_READOUT)
              && (opcode != OPCODE_ARM)
              && (opcode != OPCODE_ABORT);
    end else begin
      dropped <= 1'b0;
    end
  end

endmodule
