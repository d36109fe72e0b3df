// ============================================================================
// kbest_select.sv : four best of sixteen candidates by rank counting
// ============================================================================

module kbest_select (
  input  logic         clk,

  input  logic [399:0] candidate_metric,
  input  logic [63:0]  candidate_code,
  input  logic [63:0]  parent_symbols,
  input  logic [191:0] parent_point,

  input  logic         keep_order,
  input  logic [1:0]   layer,
  input  logic [79:0]  cancel_re,
  input  logic [79:0]  cancel_im,

  output logic [95:0]  survivor_metric,
  output logic [63:0]  survivor_symbols,
  output logic [191:0] survivor_point,
  output logic [319:0] survivor_cancel
);

  localparam int CANDIDATES  = 16;
  localparam int SUM_BITS    = 25;
  localparam int METRIC_BITS = 24;

  localparam int MULT_BITS   = 20;

  localparam logic [METRIC_BITS-1:0] METRIC_MAX = '1;

  function automatic logic [MULT_BITS-1:0] multiple(input logic [4*MULT_BITS-1:0] table_words, input logic [1:0] level);
    return table_words[MULT_BITS*level +: MULT_BITS];
  endfunction

  // ==========================================================================
  // Stage 1: comparison matrix and partial ranks
  // ==========================================================================

  // loses[i][j]: candidate j goes ahead of candidate i, by (metric, index).
  // With saturation at 2^24 - 1, sat(a) <= sat(b) holds when a <= b or when
  // b is saturated, so the unsaturated sums are compared directly. The rank
  // of a candidate is counted here by groups of four and finished in the
  // next stage.
  logic [2:0]             ahead [CANDIDATES][4];
  logic [METRIC_BITS-1:0] metric [CANDIDATES];

  always_comb begin
    logic [SUM_BITS-1:0]   sum [CANDIDATES];
    logic                  full [CANDIDATES];
    logic [CANDIDATES-1:0] loses [CANDIDATES];
    for (int i = 0; i < CANDIDATES; i++) begin
      sum[i]    = candidate_metric[SUM_BITS*i +: SUM_BITS];
      full[i]   = sum[i] >= SUM_BITS'(METRIC_MAX);
      metric[i] = full[i] ? METRIC_MAX : sum[i][METRIC_BITS-1:0];
    end
    for (int i = 0; i < CANDIDATES; i++) begin
      loses[i] = '0;
    end
    for (int i = 0; i < CANDIDATES; i++) begin
      for (int j = i + 1; j < CANDIDATES; j++) begin
        logic first;
        first = (sum[i] <= sum[j]) || full[j];
        loses[j][i] = first;
        loses[i][j] = !first;
      end
    end
    for (int i = 0; i < CANDIDATES; i++) begin
      for (int g = 0; g < 4; g++) begin
        ahead[i][g] = 3'(loses[i][4*g]) + 3'(loses[i][4*g + 1]) + 3'(loses[i][4*g + 2]) + 3'(loses[i][4*g + 3]);
      end
    end
  end

  logic [2:0]             ahead_stage [CANDIDATES][4];
  logic [METRIC_BITS-1:0] metric_stage [CANDIDATES];
  logic [63:0]            code_stage;
  logic [63:0]            symbols_stage;
  logic [191:0]           point_stage;
  logic                   keep_stage;
  logic [1:0]             layer_stage;

  always_ff @(posedge clk) begin
    ahead_stage   <= ahead;
    metric_stage  <= metric;
    code_stage    <= candidate_code;
    symbols_stage <= parent_symbols;
    point_stage   <= parent_point;
    keep_stage    <= keep_order;
    layer_stage   <= layer;
  end

  // ==========================================================================
  // Stage 2: rank and selection
  // ==========================================================================

  logic [CANDIDATES-1:0] chosen [4];

  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      logic [3:0] rank;
      rank = 4'(ahead_stage[i][0]) + 4'(ahead_stage[i][1]) + 4'(ahead_stage[i][2]) + 4'(ahead_stage[i][3]);
      for (int r = 0; r < 4; r++) begin
        chosen[r][i] = keep_stage ? (i == r) : (rank == 4'(r));
      end
    end
  end

  // new survivor r: the chosen candidate, its parent's path, the symbol of
  // this layer, and that symbol's share of the next layer's cancellation
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      logic [METRIC_BITS-1:0] metric_out;
      logic [3:0]             code_out;
      logic [15:0]            symbols_out;
      logic [47:0]            point_out;
      metric_out  = '0;
      code_out    = '0;
      symbols_out = '0;
      point_out   = '0;
      for (int i = 0; i < CANDIDATES; i++) begin
        metric_out = metric_out | ({METRIC_BITS{chosen[r][i]}} & metric_stage[i]);
        code_out   = code_out | ({4{chosen[r][i]}} & code_stage[4*i +: 4]);
      end
      for (int s = 0; s < 4; s++) begin
        logic parent;
        parent      = |chosen[r][4*s +: 4];
        symbols_out = symbols_out | ({16{parent}} & symbols_stage[16*s +: 16]);
        point_out   = point_out | ({48{parent}} & point_stage[48*s +: 48]);
      end
      survivor_metric[METRIC_BITS*r +: METRIC_BITS] = metric_out;
      survivor_symbols[16*r +: 16]                  = symbols_out | (16'(code_out) << (4 * layer_stage));
      survivor_point[48*r +: 48]                    = point_out;
      survivor_cancel[80*r +: 80]                   = {multiple(cancel_im, ~code_out[1:0]),
                                                       multiple(cancel_re, ~code_out[3:2]),
                                                       multiple(cancel_im, code_out[3:2]),
                                                       multiple(cancel_re, ~code_out[1:0])};
    end
  end

endmodule
