// ============================================================================
// reset_seen.sv : flag for assertions, set by the first reset
// ============================================================================

// Only assertions read the flag, so synthesis removes it. It starts at 0
// from its declaration, because a random start can show a released reset
// before the first one has arrived. It is set on the second clock edge in a
// row with the reset low: the blocks' resets are synchronous, and a random
// start can also show a reset low for one edge only, which clears no
// pipeline behind it.
module reset_seen (
  input  logic clk,
  input  logic rst_n,
  output logic seen
);

  logic low_q  = 1'b0;
  logic seen_q = 1'b0;

  always_ff @(posedge clk) begin
    low_q <= !rst_n;
    if (!rst_n && low_q) begin
      seen_q <= 1'b1;
    end
  end

  assign seen = seen_q;

endmodule
