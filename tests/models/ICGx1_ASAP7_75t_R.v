// ============================================================================
// ICGx1_ASAP7_75t_R.v : behavioural model of the kit clock gate
// ============================================================================

module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  // latch is transparent while the clock is low
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

  // phase check of the top's bench (mdet_fault_pkg)
  string instance_name;

  initial instance_name = mdet_fault_pkg::plain($sformatf("%m"));

  always @(posedge GCLK) begin
    mdet_fault_pkg::gated_clock_rose(instance_name);
  end

endmodule
