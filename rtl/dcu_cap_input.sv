module dcu_cap_input (
  input  logic        cap_clk,
  input  logic        cap_reset,
  input  logic        cap_valid,
  input  logic [63:0] cap_data,
  input  logic        run_mark,
  input  logic        run_end,
  input  logic        full,
  output logic        write,
  output logic [63:0] write_data,
  output logic        write_mark,
  output logic        write_stale,
  output logic        overflow_toggle
);

  logic valid;
  logic accepting;
  logic offered;
  logic fresh;

  // port registers
  always_ff @(posedge cap_clk) begin
    valid <= cap_valid;
    write_data <= cap_data;
  end

  // A word held here by a stopped clock is written to the FIFO only when the
  // clock runs again, maybe runs later. It keeps the run mark sampled,
  // unsynchronized, at its own capture edge, and the core side drops it in any
  // later run. fresh falls at the core side's pulse as a run ends and rises at
  // the next edge, so a word held over the end of its run is written as stale,
  // which the mark alone would not show after an even number of starts. Both
  // bits settle for a capture period before the FIFO entry takes them, and
  // either value is right for a word at their change.
  always_ff @(posedge cap_clk) begin
    write_mark <= run_mark;
  end

  always_ff @(posedge cap_clk or posedge run_end) begin
    if (run_end) begin
      fresh <= 1'b0;
    end else begin
      fresh <= 1'b1;
    end
  end

  assign write_stale = !fresh;

  // A word sampled at an edge that still saw the reset is dropped, so the port
  // registers need no reset of their own.
  always_ff @(posedge cap_clk) begin
    accepting <= !cap_reset;
  end

  assign offered = valid && accepting && !cap_reset;
  assign write = offered && !full;

  // overflow, reported by a toggle
  always_ff @(posedge cap_clk) begin
    if (cap_reset) begin
      overflow_toggle <= 1'b0;
    end else if (offered && full) begin
      overflow_toggle <= !overflow_toggle;
    end
  end

endmodule
