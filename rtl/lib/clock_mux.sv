// ============================================================================
// clock_mux.sv : static clock selection for test modes
// ============================================================================

module clock_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic select,
  output logic clk_out
);

  // select is a static mode pin, changed only with both resets asserted
  assign clk_out = select ? clk_b : clk_a;

endmodule
