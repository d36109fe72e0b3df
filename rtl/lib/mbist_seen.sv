// ============================================================================
// mbist_seen.sv : flag for assertions, set by MBIST until the next reset
// ============================================================================

// MBIST overwrites the macros, and both resets must follow it, so the checks
// of functional traffic rest from the first cycle of MBIST until that core
// reset. Only assertions read the flag, so synthesis removes it.
module mbist_seen (
  input  logic clk,
  input  logic rst_n,
  input  logic mbist_run,
  output logic seen
);

  logic seen_q = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_q <= 1'b0;
    end else if (mbist_run) begin
      seen_q <= 1'b1;
    end
  end

  assign seen = seen_q || mbist_run;

endmodule
