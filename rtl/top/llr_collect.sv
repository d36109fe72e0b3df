// ============================================================================
// llr_collect.sv : partition LLR outputs and error pulses
// ============================================================================

module llr_collect (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [3:0]        part_valid,
  input  logic [3:0][95:0]  part_data,
  input  logic [3:0][8:0]   part_seq,
  input  logic [3:0]        part_real,
  input  logic [3:0]        part_last,
  input  logic [3:0]        part_unloaded,
  input  logic [3:0]        part_chest_partial,

  output logic [3:0]        llr_valid,
  output logic [3:0][95:0]  llr_data,
  output logic [3:0][8:0]   llr_seq,
  output logic [3:0]        llr_last,

  output logic              unloaded_error,
  output logic              chest_partial_error
);

  // ==========================================================================
  // Result registers
  // ==========================================================================

  // Padded subcarriers stop here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      llr_valid <= '0;
    end else begin
      llr_valid <= part_valid & part_real;
    end
  end

  always_ff @(posedge clk) begin
    llr_data <= part_data;
    llr_seq  <= part_seq;
    llr_last <= part_last;
  end

  // ==========================================================================
  // Sticky errors
  // ==========================================================================

  logic [3:0] unloaded_q;
  logic [3:0] chest_partial_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unloaded_q          <= '0;
      chest_partial_q     <= '0;
      unloaded_error      <= 1'b0;
      chest_partial_error <= 1'b0;
    end else begin
      unloaded_q      <= part_unloaded;
      chest_partial_q <= part_chest_partial;
      if (|unloaded_q) begin
        unloaded_error <= 1'b1;
      end
      if (|chest_partial_q) begin
        chest_partial_error <= 1'b1;
      end
    end
  end

endmodule
