// ============================================================================
// reset_sync.sv : asynchronous assert, synchronous release reset
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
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

  assign rst_out_n = stage;

endmodule
