// ============================================================================
// lane_sequence.sv : twelve strobes four cycles apart
// ============================================================================

module lane_sequence #(
  parameter int SNAPSHOT_BITS = 1
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     start,
  input  logic [SNAPSHOT_BITS-1:0] start_snapshot,
  output logic                     strobe,
  output logic [3:0]               index,
  output logic [SNAPSHOT_BITS-1:0] snapshot
);

  localparam int COUNT   = 12;
  localparam int SPACING = 4;

  logic       active;
  logic [1:0] step;

  // A start while active restarts the sequence, which the schedule never does.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      step   <= '0;
      index  <= '0;
    end else if (start) begin
      active <= 1'b1;
      step   <= '0;
      index  <= '0;
    end else if (active) begin
      step <= step + 2'd1;
      if (step == 2'(SPACING - 1)) begin
        index  <= index + 4'd1;
        active <= index != 4'(COUNT - 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      snapshot <= start_snapshot;
    end
  end

  assign strobe = active && step == 2'd0;

endmodule
