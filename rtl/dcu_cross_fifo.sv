module dcu_cross_fifo #(
  parameter int DEPTH = 16
) (
  input  logic        scan_en,

  input  logic        cap_clk,
  input  logic        cap_reset,
  input  logic        write,
  input  logic [63:0] write_data,
  input  logic        write_mark,
  input  logic        write_stale,
  output logic        full,

  input  logic        core_clk,
  input  logic        read_hold,
  input  logic        run_mark,
  output logic        available,
  input  logic        take,
  input  logic        take_keep,
  input  logic        take_last,
  output logic        read_valid,
  output logic [63:0] read_data,
  output logic        read_last
);

  localparam int INDEX_WIDTH = $clog2(2 * DEPTH);
  localparam int ENTRY_WIDTH = $clog2(DEPTH);
  localparam int BIAS = 2 ** (INDEX_WIDTH - 1) - DEPTH;

  // Pointers count 0 to 2 * DEPTH - 1. Their code is the reflected Gray code of
  // the index plus BIAS, the part of the sequence centred on its midpoint, so
  // that the wrap changes one bit at any depth.
  function automatic logic [INDEX_WIDTH-1:0] gray_encode(input logic [INDEX_WIDTH-1:0] index);
    logic [INDEX_WIDTH-1:0] biased;
    biased = index + INDEX_WIDTH'(BIAS);
    return biased ^ (biased >> 1);
  endfunction

  function automatic logic [INDEX_WIDTH-1:0] gray_decode(input logic [INDEX_WIDTH-1:0] code);
    logic [INDEX_WIDTH-1:0] biased;
    biased[INDEX_WIDTH-1] = code[INDEX_WIDTH-1];
    for (int b = INDEX_WIDTH - 2; b >= 0; b--) begin
      biased[b] = biased[b+1] ^ code[b];
    end
    return biased - INDEX_WIDTH'(BIAS);
  endfunction

  function automatic logic [INDEX_WIDTH-1:0] next_index(input logic [INDEX_WIDTH-1:0] index);
    return (index == INDEX_WIDTH'(2 * DEPTH - 1)) ? '0 : index + 1'b1;
  endfunction

  function automatic logic [ENTRY_WIDTH-1:0] next_entry(input logic [ENTRY_WIDTH-1:0] entry);
    return (entry == ENTRY_WIDTH'(DEPTH - 1)) ? '0 : entry + 1'b1;
  endfunction

  logic [ENTRY_WIDTH-1:0] write_entry;
  logic [INDEX_WIDTH-1:0] write_index;
  logic [INDEX_WIDTH-1:0] write_far;
  logic [INDEX_WIDTH-1:0] write_code;
  logic [INDEX_WIDTH-1:0] release_code_sync;
  logic [DEPTH-1:0]       entry_clock;
  logic [65:0]            entry_data [DEPTH];

  logic [INDEX_WIDTH-1:0] write_code_sync;
  logic [INDEX_WIDTH-1:0] take_index;
  logic [ENTRY_WIDTH-1:0] take_entry;
  logic                   filled;
  logic                   stale;
  logic                   advance;
  logic [2:0]             fetch;
  logic [2:0]             fetch_keep;
  logic [2:0]             fetch_last;
  logic [ENTRY_WIDTH-1:0] release_entry;
  logic [INDEX_WIDTH-1:0] release_index;
  logic [INDEX_WIDTH-1:0] release_code;

  // write side
  dcu_sync #(
    .WIDTH (INDEX_WIDTH)
  ) u_release_sync (
    .clk (cap_clk),
    .d   (release_code),
    .q   (release_code_sync)
  );

  // The released index equals write_far, the write index plus DEPTH, when full.
  assign full = gray_decode(release_code_sync) == write_far;

  always_ff @(posedge cap_clk) begin
    if (cap_reset) begin
      write_entry <= '0;
      write_index <= '0;
      write_far <= INDEX_WIDTH'(DEPTH);
      write_code <= gray_encode('0);
    end else if (write) begin
      write_entry <= next_entry(write_entry);
      write_index <= next_index(write_index);
      write_far <= next_index(write_far);
      write_code <= gray_encode(next_index(write_index));
    end
  end

  // entries, each behind its own clock gate
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [65:0] word;

    dcu_clock_gate u_gate (
      .clk     (cap_clk),
      .enable  (write && write_entry == ENTRY_WIDTH'(i)),
      .scan_en (scan_en),
      .gclk    (entry_clock[i])
    );

    always_ff @(posedge entry_clock[i]) begin
      word <= {write_stale, write_mark, write_data};
    end

    assign entry_data[i] = word;
  end

  // read side
  dcu_sync #(
    .WIDTH (INDEX_WIDTH)
  ) u_write_sync (
    .clk (core_clk),
    .d   (write_code),
    .q   (write_code_sync)
  );

  // A word written as stale, or whose mark is not the current run's, was
  // captured before the run started, and is dropped here without being offered.
  assign filled = gray_decode(write_code_sync) != take_index;
  assign stale = entry_data[take_entry][65] || entry_data[take_entry][64] != run_mark;
  assign available = !read_hold && filled && !stale;
  assign advance = take || (!read_hold && filled && stale);

  // A word taken at edge r is read in the cycle after r + 2 and reaches
  // read_data at r + 3, when its entry is released to the write side.
  always_ff @(posedge core_clk) begin
    if (read_hold) begin
      take_index <= '0;
      take_entry <= '0;
      fetch <= '0;
      fetch_keep <= '0;
      release_entry <= '0;
      release_index <= '0;
      release_code <= gray_encode('0);
      read_valid <= 1'b0;
    end else begin
      if (advance) begin
        take_index <= next_index(take_index);
        take_entry <= next_entry(take_entry);
      end
      fetch <= {fetch[1:0], advance};
      fetch_keep <= {fetch_keep[1:0], take && take_keep};
      read_valid <= fetch_keep[2];
      if (fetch[2]) begin
        release_entry <= next_entry(release_entry);
        release_index <= next_index(release_index);
        release_code <= gray_encode(next_index(release_index));
      end
    end
    fetch_last <= {fetch_last[1:0], take_last};
  end

  always_ff @(posedge core_clk) begin
    if (fetch_keep[2]) begin
      read_data <= entry_data[release_entry][63:0];
      read_last <= fetch_last[2];
    end
  end

  always_ff @(posedge cap_clk) begin
    if (!cap_reset) begin
      assert (!(write && full));
    end
  end

  always_ff @(posedge core_clk) begin
    if (!read_hold) begin
      assert (!(take && !available));
    end
  end

endmodule
