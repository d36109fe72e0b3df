// ============================================================================
// reset_seen.sv : flag for assertions, set by the first reset
// ============================================================================

// Only assertions read the flag, so synthesis removes it. It starts at 0
// from its declaration, because a random start can show a released reset
// before the first one has arrived, and it is set on a clock edge, as the
// blocks' own synchronous resets act only there.
module reset_seen (
  input  logic clk,
  input  logic rst_n,
  output logic seen
);

  logic seen_q = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_q <= 1'b1;
    end
  end

  assign seen = seen_q;

endmodule
