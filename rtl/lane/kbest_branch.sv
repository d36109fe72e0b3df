// ============================================================================
// kbest_branch.sv : slicing and candidate metrics of one survivor
// ============================================================================

module kbest_branch
  import mdet_tables_pkg::*;
(
  input  logic         clk,

  input  logic [23:0]  parent_metric,
  input  logic [15:0]  parent_symbols,
  input  logic [47:0]  parent_point,
  input  logic [79:0]  parent_cancel,

  input  logic [83:0]  diagonal,

  input  logic [1:0]   layer,
  input  logic [43:0]  point_early,
  input  logic [79:0]  first_re,
  input  logic [79:0]  first_im,
  input  logic [79:0]  second_re,
  input  logic [79:0]  second_im,

  output logic [99:0]  candidate_metric,
  output logic [15:0]  candidate_code,
  output logic [15:0]  survivor_symbols,
  output logic [47:0]  survivor_point
);

  localparam int POINT_BITS  = 24;
  localparam int MULT_BITS   = 20;
  localparam int DIAG_BITS   = 21;
  localparam int DIFF_BITS   = 18;
  localparam int SQUARE_BITS = 23;
  localparam int SUM_BITS    = 25;
  localparam int THRESHOLDS  = 9;

  // squares of the clipped differences +2047 and -2048
  localparam logic [SQUARE_BITS-1:0] SQUARE_HIGH = 23'd4190209;
  localparam logic [SQUARE_BITS-1:0] SQUARE_LOW  = 23'd4194304;

  typedef logic signed [POINT_BITS-1:0] point_t;

  // value times level l (-3, -1, +1, +3) from a table of four multiples
  function automatic point_t multiple(input logic [4*MULT_BITS-1:0] table_words, input logic [1:0] level);
    return point_t'($signed(table_words[MULT_BITS*level +: MULT_BITS]));
  endfunction

  // ==========================================================================
  // Stage 1: cancelled point against the nine thresholds
  // ==========================================================================

  // threshold[t + 4] = -t R_kk
  point_t threshold [THRESHOLDS];

  always_comb begin
    point_t plus1;
    point_t plus3;
    point_t minus1;
    point_t minus3;
    plus1  = point_t'($signed(diagonal[0 +: DIAG_BITS]));
    plus3  = point_t'($signed(diagonal[DIAG_BITS +: DIAG_BITS]));
    minus1 = point_t'($signed(diagonal[2*DIAG_BITS +: DIAG_BITS]));
    minus3 = point_t'($signed(diagonal[3*DIAG_BITS +: DIAG_BITS]));
    threshold[0] = plus1 <<< 2;
    threshold[1] = plus3;
    threshold[2] = plus1 <<< 1;
    threshold[3] = plus1;
    threshold[4] = '0;
    threshold[5] = minus1;
    threshold[6] = minus1 <<< 1;
    threshold[7] = minus3;
    threshold[8] = minus1 <<< 2;
  end

  // The point z = q - R x is not saturated to 22 bits. With |t R_kk| at
  // most 2^19, a point beyond +-2^21 lies above or below every threshold and
  // its differences clip at 12 bits, with or without the saturation. The
  // sums stay within 24 bits.
  logic [THRESHOLDS-1:0]  above [2];
  logic [4*DIFF_BITS-1:0] difference [2];

  always_comb begin
    for (int dim = 0; dim < 2; dim++) begin
      point_t q;
      point_t a;
      point_t b;
      point_t sum_bits;
      point_t carry_bits;
      point_t distance;
      q          = point_t'($signed(parent_point[POINT_BITS*dim +: POINT_BITS]));
      a          = point_t'($signed(parent_cancel[40*dim +: MULT_BITS]));
      b          = point_t'($signed(parent_cancel[40*dim + MULT_BITS +: MULT_BITS]));
      sum_bits   = q ^ a ^ b;
      carry_bits = ((q & a) | (q & b) | (a & b)) <<< 1;
      for (int t = 0; t < THRESHOLDS; t++) begin
        distance = sum_bits + carry_bits + threshold[t];
        above[dim][t] = !distance[POINT_BITS-1];
        if (t % 2 == 1) begin
          difference[dim][DIFF_BITS*(t/2) +: DIFF_BITS] = distance[POINT_BITS-1:6];
        end
      end
    end
  end

  // symbols of the layers above k + 1 that the next layer's point cancels
  logic [3:0] first_symbol;
  logic [3:0] second_symbol;

  always_comb begin
    case (layer)
      2'd2: begin
        first_symbol  = parent_symbols[12 +: 4];
        second_symbol = '0;
      end
      2'd1: begin
        first_symbol  = parent_symbols[8 +: 4];
        second_symbol = parent_symbols[12 +: 4];
      end
      default: begin
        first_symbol  = '0;
        second_symbol = '0;
      end
    endcase
  end

  logic [THRESHOLDS-1:0]  above_stage [2];
  logic [4*DIFF_BITS-1:0] difference_stage [2];
  logic [23:0]            metric_stage1;
  logic [15:0]            symbols_stage1;
  logic [3:0]             first_symbol_stage;
  logic [3:0]             second_symbol_stage;

  always_ff @(posedge clk) begin
    above_stage         <= above;
    difference_stage    <= difference;
    metric_stage1       <= parent_metric;
    symbols_stage1      <= parent_symbols;
    first_symbol_stage  <= first_symbol;
    second_symbol_stage <= second_symbol;
  end

  // ==========================================================================
  // Stage 2: region, list and squared differences
  // ==========================================================================

  logic [3:0]             region [2];
  logic [15:0]            list;
  logic [SQUARE_BITS-1:0] square [2][4];
  logic [1:0]             clip [2][4];

  always_comb begin
    for (int dim = 0; dim < 2; dim++) begin
      region[dim] = '0;
      for (int t = 0; t < THRESHOLDS; t++) begin
        region[dim] = region[dim] + 4'(above_stage[dim][t]);
      end
    end
  end

  assign list = slice_list(region[0], region[1]);

  // The square runs on the low twelve bits. A difference beyond 12 bits is
  // flagged, and the next stage takes the square of the saturated value.
  always_comb begin
    for (int dim = 0; dim < 2; dim++) begin
      for (int l = 0; l < 4; l++) begin
        logic signed [DIFF_BITS-1:0] value;
        logic signed [11:0]          low;
        logic signed [SQUARE_BITS-1:0] product;
        value   = difference_stage[dim][DIFF_BITS*l +: DIFF_BITS];
        low     = value[11:0];
        product = low * low;
        square[dim][l] = product;
        clip[dim][l][0] = (value[DIFF_BITS-1:11] != '0) && (value[DIFF_BITS-1:11] != '1);
        clip[dim][l][1] = value[DIFF_BITS-1];
      end
    end
  end

  // partial sums of the point of the next layer: yt_(k-1) less the known
  // layers above k
  point_t partial_first [2];
  point_t partial_second [2];

  always_comb begin
    partial_first[0]  = point_t'($signed(point_early[0 +: 22]))
                      + multiple(first_re, ~first_symbol_stage[1:0]) + multiple(first_im, first_symbol_stage[3:2]);
    partial_first[1]  = point_t'($signed(point_early[22 +: 22]))
                      + multiple(first_re, ~first_symbol_stage[3:2]) + multiple(first_im, ~first_symbol_stage[1:0]);
    partial_second[0] = multiple(second_re, ~second_symbol_stage[1:0]) + multiple(second_im, second_symbol_stage[3:2]);
    partial_second[1] = multiple(second_re, ~second_symbol_stage[3:2]) + multiple(second_im, ~second_symbol_stage[1:0]);
  end

  logic [SQUARE_BITS-1:0] square_stage [2][4];
  logic [1:0]             clip_stage [2][4];
  logic [15:0]            list_stage;
  logic [23:0]            metric_stage2;
  logic [15:0]            symbols_stage2;
  point_t                 first_stage [2];
  point_t                 second_stage [2];

  always_ff @(posedge clk) begin
    square_stage   <= square;
    clip_stage     <= clip;
    list_stage     <= list;
    metric_stage2  <= metric_stage1;
    symbols_stage2 <= symbols_stage1;
    first_stage    <= partial_first;
    second_stage   <= partial_second;
  end

  // ==========================================================================
  // Stage 3: candidate metrics and the point of the next layer
  // ==========================================================================

  // Metrics stay unsaturated here, 25 bits; the selection saturates them.
  logic [4*SUM_BITS-1:0]  metric_sum;
  logic [SQUARE_BITS-1:0] chosen_square [2][4];

  always_comb begin
    for (int dim = 0; dim < 2; dim++) begin
      for (int l = 0; l < 4; l++) begin
        if (clip_stage[dim][l][0]) begin
          chosen_square[dim][l] = clip_stage[dim][l][1] ? SQUARE_LOW : SQUARE_HIGH;
        end else begin
          chosen_square[dim][l] = square_stage[dim][l];
        end
      end
    end
    for (int p = 0; p < 4; p++) begin
      logic [3:0] code;
      code = list_stage[4*p +: 4];
      metric_sum[SUM_BITS*p +: SUM_BITS] = SUM_BITS'(metric_stage2)
                                         + SUM_BITS'(chosen_square[0][code[1:0]])
                                         + SUM_BITS'(chosen_square[1][code[3:2]]);
    end
  end

  always_ff @(posedge clk) begin
    candidate_metric <= metric_sum;
    candidate_code   <= list_stage;
    survivor_symbols <= symbols_stage2;
    survivor_point   <= {first_stage[1] + second_stage[1], first_stage[0] + second_stage[0]};
  end

endmodule
