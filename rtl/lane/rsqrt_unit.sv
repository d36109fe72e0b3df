// ============================================================================
// rsqrt_unit.sv : column norm normalisation and reciprocal square root
// ============================================================================

module rsqrt_unit
  import mdet_tables_pkg::*;
(
  input  logic        clk,

  input  logic        norm_valid,
  input  logic [34:0] norm,

  output logic [16:0] scale_factor,
  output logic [1:0]  scale_shift
);

  localparam int NORM_BITS = 35;
  localparam int PAIRS     = 18;

  // ==========================================================================
  // Stage 1: leading bit pair
  // ==========================================================================

  logic [NORM_BITS:0] norm_padded;
  logic [4:0]         leading_pair;
  logic               norm_zero;

  assign norm_padded = {1'b0, norm};
  assign norm_zero   = (norm == '0);

  always_comb begin
    leading_pair = '0;
    for (int p = 0; p < PAIRS; p++) begin
      if (norm_padded[2*p +: 2] != 2'b00) begin
        leading_pair = 5'(p);
      end
    end
  end

  // The column is scaled by floor(v * table / 2^pair). The table value is
  // lifted by 0 to 5 bits so that the shift after the multiplier is a
  // multiple of 6 (0, 6, 12 or 18), which keeps that shifter to one 4:1 mux.
  logic [2:0] lift;
  logic [1:0] coarse_shift;

  always_comb begin
    if (leading_pair == 5'd0) begin
      coarse_shift = 2'd0;
    end else if (leading_pair <= 5'd6) begin
      coarse_shift = 2'd1;
    end else if (leading_pair <= 5'd12) begin
      coarse_shift = 2'd2;
    end else begin
      coarse_shift = 2'd3;
    end
    lift = 3'(6 * int'(coarse_shift) - int'(leading_pair));
  end

  logic [4:0] stage_pair;
  logic       stage_zero;
  logic [2:0] stage_lift;
  logic [1:0] stage_shift;

  always_ff @(posedge clk) begin
    if (norm_valid) begin
      stage_pair  <= leading_pair;
      stage_zero  <= norm_zero;
      stage_lift  <= lift;
      stage_shift <= coarse_shift;
    end
  end

  // ==========================================================================
  // Stage 2: table index, lookup and lift
  // ==========================================================================

  // The norm input must hold until the scale factor has been taken, because
  // the index is cut from it here rather than from a second copy.
  logic [71:0] norm_scaled;
  logic [7:0]  table_index;

  assign norm_scaled = 72'({norm, 6'b000000});
  assign table_index = norm_scaled[2*stage_pair +: 8];

  // Not registered here: the result is taken into the multiplier operand
  // registers in the cycle after norm_valid.
  assign scale_factor = stage_zero ? 17'd0 : (17'(rsqrt_lut(table_index)) << stage_lift);
  assign scale_shift  = stage_shift;

endmodule
