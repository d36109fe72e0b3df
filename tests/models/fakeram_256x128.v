// ============================================================================
// fakeram_256x128.v : behavioural model of the kit macro fakeram_256x128
// ============================================================================

module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [127:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [127:0] mem [0:255];

  // The bench can make one cell of this instance read as stuck (mdet_fault_pkg).
  string instance_name;

  initial instance_name = mdet_fault_pkg::plain($sformatf("%m"));

  // A write replaces the word, and the read port returns the old word.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      if (mdet_fault_pkg::armed) begin
        rd_out <= 128'(mdet_fault_pkg::faulty_read(instance_name, int'(addr_in), 256'(mem[addr_in])));
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
