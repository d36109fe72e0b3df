// ============================================================================
// llr_unit.sv : max-log bit LLRs from the final survivor list
// ============================================================================

module llr_unit (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [95:0] in_metric,
  input  logic [63:0] in_symbols,
  input  logic [3:0]  llr_shift,

  output logic        out_valid,
  output logic [95:0] out_llr,
  output logic [15:0] out_hard
);

  localparam int LATENCY     = 3;

  localparam int SURVIVORS   = 4;
  localparam int LLRS        = 16;
  localparam int METRIC_BITS = 24;
  localparam int DIFF_BITS   = METRIC_BITS + 1;

  localparam logic signed [DIFF_BITS-1:0] LLR_HIGH = 31;
  localparam logic signed [DIFF_BITS-1:0] LLR_LOW  = -31;

  // bit b of a symbol code {Q level, I level}: I sign, I outer, Q sign, Q outer
  function automatic logic label_bit(input logic [3:0] code, input int b);
    logic [1:0] level;
    level = (b < 2) ? code[1:0] : code[3:2];
    if (b % 2 == 0) begin
      return ~level[1];
    end
    return ~(level[1] ^ level[0]);
  endfunction

  // ==========================================================================
  // Control
  // ==========================================================================

  logic [LATENCY:1] valid_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[LATENCY-1:1], in_valid};
    end
  end

  assign out_valid = valid_delay[LATENCY];

  // Assertions start once this block has seen its reset
  logic reset_done;

  reset_seen u_reset_seen (
    .clk   (clk),
    .rst_n (rst_n),
    .seen  (reset_done)
  );

  // The first survivor that carries a bit value has the least metric with
  // that value only because the list arrives sorted. An RB whose matrix was
  // never loaded carries unknown metrics in a four-state simulation.
  sorted_input : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_done)
    in_valid && !$isunknown(in_metric) |-> (in_metric[0 +: 24] <= in_metric[24 +: 24]) &&
                 (in_metric[24 +: 24] <= in_metric[48 +: 24]) &&
                 (in_metric[48 +: 24] <= in_metric[72 +: 24])
  );

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic [95:0] metric_hold;
  logic [63:0] symbols_hold;
  logic [3:0]  shift_hold;

  always_ff @(posedge clk) begin
    metric_hold  <= in_metric;
    symbols_hold <= in_symbols;
    shift_hold   <= llr_shift;
  end

  // ==========================================================================
  // Differences to the best survivor and each bit's competitor
  // ==========================================================================

  // Survivor 0 holds the least metric. An LLR is either +-31 or the scaled
  // difference between survivor 0 and the first survivor with the other bit
  // value, so only the three differences to survivor 0 are formed.
  logic signed [DIFF_BITS-1:0] rise [SURVIVORS];
  logic signed [DIFF_BITS-1:0] fall [SURVIVORS];
  logic [1:0]                  rival [LLRS];
  logic [LLRS-1:0]             single;
  logic [LLRS-1:0]             first_bit;

  // entry 0 is never picked; it is zero so that every index reads a value
  always_comb begin
    rise[0] = '0;
    fall[0] = '0;
    for (int s = 1; s < SURVIVORS; s++) begin
      rise[s] = $signed({1'b0, metric_hold[METRIC_BITS*s +: METRIC_BITS]}) - $signed({1'b0, metric_hold[0 +: METRIC_BITS]});
      fall[s] = $signed({1'b0, metric_hold[0 +: METRIC_BITS]}) - $signed({1'b0, metric_hold[METRIC_BITS*s +: METRIC_BITS]});
    end
  end

  always_comb begin
    for (int n = 0; n < LLRS; n++) begin
      int u;
      int b;
      u = n / 4;
      b = n % 4;
      first_bit[n] = label_bit(symbols_hold[4*u +: 4], b);
      rival[n] = '0;
      single[n] = 1'b1;
      for (int s = SURVIVORS - 1; s > 0; s--) begin
        if (label_bit(symbols_hold[16*s + 4*u +: 4], b) != first_bit[n]) begin
          rival[n] = 2'(s);
          single[n] = 1'b0;
        end
      end
    end
  end

  logic signed [DIFF_BITS-1:0] rise_stage [SURVIVORS];
  logic signed [DIFF_BITS-1:0] fall_stage [SURVIVORS];
  logic [1:0]                  rival_stage [LLRS];
  logic [LLRS-1:0]             single_stage;
  logic [LLRS-1:0]             first_bit_stage;
  logic [3:0]                  shift_stage;
  logic [15:0]                 hard_stage;

  always_ff @(posedge clk) begin
    rise_stage      <= rise;
    fall_stage      <= fall;
    rival_stage     <= rival;
    single_stage    <= single;
    first_bit_stage <= first_bit;
    shift_stage     <= shift_hold;
    hard_stage      <= symbols_hold[15:0];
  end

  // ==========================================================================
  // Scale, clamp and pick
  // ==========================================================================

  function automatic logic [5:0] clamp(input logic signed [DIFF_BITS-1:0] value);
    if (value > LLR_HIGH) begin
      return 6'sd31;
    end else if (value < LLR_LOW) begin
      return -6'sd31;
    end
    return value[5:0];
  endfunction

  // LLR = (M0 - M1) >>> shift: a one in survivor 0 takes rise, a zero fall
  logic [5:0]  rise_llr [SURVIVORS];
  logic [5:0]  fall_llr [SURVIVORS];
  logic [95:0] llr_word;

  always_comb begin
    for (int s = 0; s < SURVIVORS; s++) begin
      rise_llr[s] = clamp(rise_stage[s] >>> shift_stage);
      fall_llr[s] = clamp(fall_stage[s] >>> shift_stage);
    end
    for (int n = 0; n < LLRS; n++) begin
      if (single_stage[n]) begin
        llr_word[6*n +: 6] = first_bit_stage[n] ? 6'sd31 : -6'sd31;
      end else if (first_bit_stage[n]) begin
        llr_word[6*n +: 6] = rise_llr[rival_stage[n]];
      end else begin
        llr_word[6*n +: 6] = fall_llr[rival_stage[n]];
      end
    end
  end

  always_ff @(posedge clk) begin
    out_llr  <= llr_word;
    out_hard <= hard_stage;
  end

endmodule
