// ============================================================================
// reset_sync.sv : asynchronous assert, synchronous release reset
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic meta;
  logic stage;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta <= 1'b0;
      stage <= 1'b0;
    end else begin
      meta <= 1'b1;
      stage <= meta;
    end
  end

  // scan and MBIST test modes take the pin directly, so the reset stays controllable
  assign rst_out_n = test_mode ? rst_in_n : stage;

endmodule
