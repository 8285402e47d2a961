module dcu_reset_sync #(
  parameter int STAGES = 2,
  parameter bit HANDSHAKE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic seen,
  output logic reset
);

  // asserts at once, so that a stopped clock still holds its domain in reset
  // until it has ticked STAGES times after the pin is released
  logic [STAGES-1:0] stage;
  logic              release_ok;

  // With HANDSHAKE, the release waits until the far side shows, through seen,
  // that it has taken the reset. The last stage then holds the release, so
  // that seen falling once this side has left reset starts no new reset.
  if (HANDSHAKE) begin : g_handshake
    logic [1:0] seen_stage;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        seen_stage <= '0;
      end else begin
        seen_stage <= {seen_stage[0], seen};
      end
    end

    assign release_ok = seen_stage[1] || stage[STAGES-1];
  end else begin : g_direct
    assign release_ok = 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[STAGES-2:0], release_ok};
    end
  end

  assign reset = ~stage[STAGES-1];

endmodule
