// ============================================================================
// sram_256x64.sv : delay buffer macro, 256 words of 64 bits
// ============================================================================

module sram_256x64 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [63:0]  wdata,
  output logic [63:0]  rdata
);

  // The macro's clock runs only in cycles that access it, since the macro
  // draws a whole access's energy on every clock edge. The gate opens on
  // this macro's own chip enable, which comes after the MBIST multiplexer, so
  // estimate writes, delay-buffer writes and MBIST reach the macro in any
  // cycle. Scan opens it in every cycle.
  logic macro_clk;

  clock_gate u_macro_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

  // Only assertions read these flags, so synthesis removes them. They start
  // at 0 from their declaration, so a random start shows no edge before the
  // first one.
  //
  // The gate latches its enable while the clock is low, and scan_en may
  // change at the very edge that the clock multiplexer makes when scan mode
  // starts or ends. Both checks therefore take the enable as it stood before
  // that edge as well ($past, scan_en_q).
  logic edge_seen = 1'b0;
  logic enabled   = 1'b0;
  logic scan_en_q = 1'b0;

  always_ff @(posedge clk) begin
    edge_seen <= 1'b1;
    enabled   <= ce || scan_en;
    scan_en_q <= scan_en;
  end

  // An access whose clock edge the gate held back would be lost.
  access_passed : assert property (@(negedge clk) edge_seen && enabled && $past(ce || scan_en) |-> macro_clk)
    else $error("sram_256x64: the gate held back the clock of an access");

  // A clock edge in a cycle without an access is the power that the gate saves.
  idle_held : assert property (@(posedge macro_clk) ce !== 1'b0 || scan_en !== 1'b0 || scan_en_q !== 1'b0)
    else $error("sram_256x64: the gate passed a clock edge in an idle cycle");

endmodule
