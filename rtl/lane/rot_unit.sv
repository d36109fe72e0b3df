// ============================================================================
// rot_unit.sv : rotation of the received vector by Q^H
// ============================================================================

module rot_unit (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  input  logic [191:0] in_y,
  input  logic [895:0] in_q,

  output logic         out_valid,
  output logic [175:0] out_yt
);

  localparam int LATENCY    = 7;

  localparam int USERS      = 4;
  localparam int ANTENNAS   = 8;
  localparam int DIGITS     = 4;
  localparam int PP_BITS    = 17;
  localparam int SUM_BITS   = 30;
  localparam int MAX_ROWS   = 32;
  localparam int PAIR_ROWS  = 2 * DIGITS + 1;
  localparam int STAGE_ROWS = 2;
  localparam int TREE_ROWS  = ANTENNAS * STAGE_ROWS + 1;
  localparam int YT_BITS    = 22;
  localparam int SHIFT      = 5;

  typedef logic [SUM_BITS-1:0]               row_t;
  typedef logic [MAX_ROWS-1:0][SUM_BITS-1:0] rows_t;

  // ==========================================================================
  // Arithmetic helpers
  // ==========================================================================

  // radix-8 digit d of a 12-bit factor: {positive, negative, x4, x3, x2, x1}
  function automatic logic [6*DIGITS-1:0] booth_digits(input logic [11:0] factor);
    logic [6*DIGITS-1:0] digits;
    logic [12:0]         padded;
    logic signed [4:0]   value;
    padded = {factor, 1'b0};
    for (int d = 0; d < DIGITS; d++) begin
      value = -4 * $signed({4'b0, padded[3*d + 3]}) + 2 * $signed({4'b0, padded[3*d + 2]})
              + $signed({4'b0, padded[3*d + 1]}) + $signed({4'b0, padded[3*d]});
      digits[6*d]     = (value == 1) || (value == -1);
      digits[6*d + 1] = (value == 2) || (value == -2);
      digits[6*d + 2] = (value == 3) || (value == -3);
      digits[6*d + 3] = (value == 4) || (value == -4);
      digits[6*d + 4] = value < 0;
      digits[6*d + 5] = value > 0;
    end
    return digits;
  endfunction

  // Every partial product row is written with its sign bit inverted, which
  // adds 2^16 at the row weight. The constant row takes those offsets back.
  function automatic row_t offset_row();
    row_t offset;
    offset = '0;
    for (int p = 0; p < 2 * ANTENNAS; p++) begin
      for (int d = 0; d < DIGITS; d++) begin
        offset = offset - (row_t'(1) << (PP_BITS - 1 + 3 * d));
      end
    end
    return offset;
  endfunction

  // rows of factor x digits, negated when negate is set; the sign of the
  // last digit has a row of its own
  function automatic logic [DIGITS:0][SUM_BITS-1:0] product_rows(
    input logic [13:0]         factor,
    input logic [15:0]         factor3,
    input logic [6*DIGITS-1:0] digits,
    input logic                negate
  );
    logic [DIGITS:0][SUM_BITS-1:0] rows;
    logic [DIGITS-1:0]             minus;
    logic [PP_BITS-1:0]            magnitude;
    logic [PP_BITS-1:0]            partial;
    rows = '0;
    for (int d = 0; d < DIGITS; d++) begin
      minus[d] = negate ? digits[6*d + 5] : digits[6*d + 4];
      magnitude = ({PP_BITS{digits[6*d]}}     & PP_BITS'($signed(factor)))
                | ({PP_BITS{digits[6*d + 1]}} & PP_BITS'($signed({factor, 1'b0})))
                | ({PP_BITS{digits[6*d + 2]}} & PP_BITS'($signed(factor3)))
                | ({PP_BITS{digits[6*d + 3]}} & PP_BITS'($signed({factor, 2'b00})));
      partial = magnitude ^ {PP_BITS{minus[d]}};
      rows[d][3*d +: PP_BITS] = {~partial[PP_BITS-1], partial[PP_BITS-2:0]};
      if (d > 0) begin
        rows[d][3*d - 3] = minus[d - 1];
      end
    end
    rows[DIGITS][3*DIGITS - 3] = minus[DIGITS - 1];
    return rows;
  endfunction

  // carry-save reduction of count rows to target rows
  function automatic rows_t compress(input rows_t rows, input int count, input int target);
    rows_t current;
    rows_t following;
    row_t  a;
    row_t  b;
    row_t  c;
    int    size;
    int    next;
    current = rows;
    size = count;
    for (int level = 0; level < 10; level++) begin
      if (size > target) begin
        following = '0;
        next = 0;
        for (int g = 0; g < MAX_ROWS / 3; g++) begin
          if (3 * g + 2 < size && size - g > target) begin
            a = current[3*g];
            b = current[3*g + 1];
            c = current[3*g + 2];
            following[next] = a ^ b ^ c;
            following[next + 1] = ((a & b) | (a & c) | (b & c)) << 1;
            next = next + 2;
          end else if (3 * g < size) begin
            for (int r = 3 * g; r < 3 * g + 3; r++) begin
              if (r < size) begin
                following[next] = current[r];
                next = next + 1;
              end
            end
          end
        end
        current = following;
        size = next;
      end
    end
    return current;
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

  // ==========================================================================
  // Received vector digits and user select
  // ==========================================================================

  logic [6*DIGITS-1:0] digits_re [ANTENNAS];
  logic [6*DIGITS-1:0] digits_im [ANTENNAS];
  logic [223:0]        q_user;
  logic [13:0]         q_re [ANTENNAS];
  logic [13:0]         q_im [ANTENNAS];
  logic [15:0]         q3_re [ANTENNAS];
  logic [15:0]         q3_im [ANTENNAS];

  always_ff @(posedge clk) begin
    if (in_valid) begin
      for (int a = 0; a < ANTENNAS; a++) begin
        digits_re[a] <= booth_digits(in_y[24*a +: 12]);
        digits_im[a] <= booth_digits(in_y[24*a + 12 +: 12]);
      end
    end
  end

  // user 0 is the default, so the port valid is not on the select path
  always_comb begin
    if (valid_delay[1]) begin
      q_user = in_q[224 +: 224];
    end else if (valid_delay[2]) begin
      q_user = in_q[448 +: 224];
    end else if (valid_delay[3]) begin
      q_user = in_q[672 +: 224];
    end else begin
      q_user = in_q[0 +: 224];
    end
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < ANTENNAS; a++) begin
      q_re[a]  <= q_user[28*a +: 14];
      q_im[a]  <= q_user[28*a + 14 +: 14];
      q3_re[a] <= 16'($signed(q_user[28*a +: 14])) * 16'sd3;
      q3_im[a] <= 16'($signed(q_user[28*a + 14 +: 14])) * 16'sd3;
    end
  end

  // ==========================================================================
  // Antenna products in carry-save form
  // ==========================================================================

  rows_t                               pair_re [ANTENNAS];
  rows_t                               pair_im [ANTENNAS];
  logic [STAGE_ROWS-1:0][SUM_BITS-1:0] stage_re [ANTENNAS];
  logic [STAGE_ROWS-1:0][SUM_BITS-1:0] stage_im [ANTENNAS];

  // The last-digit signs of the two products of a pair share one row as a
  // two-bit sum.
  always_comb begin
    for (int a = 0; a < ANTENNAS; a++) begin
      logic [DIGITS:0][SUM_BITS-1:0] first;
      logic [DIGITS:0][SUM_BITS-1:0] second;
      pair_re[a] = '0;
      first  = product_rows(q_re[a], q3_re[a], digits_re[a], 1'b0);
      second = product_rows(q_im[a], q3_im[a], digits_im[a], 1'b0);
      pair_re[a][DIGITS-1:0]        = first[DIGITS-1:0];
      pair_re[a][2*DIGITS-1:DIGITS] = second[DIGITS-1:0];
      pair_re[a][2*DIGITS]          = first[DIGITS] + second[DIGITS];
      pair_im[a] = '0;
      first  = product_rows(q_re[a], q3_re[a], digits_im[a], 1'b0);
      second = product_rows(q_im[a], q3_im[a], digits_re[a], 1'b1);
      pair_im[a][DIGITS-1:0]        = first[DIGITS-1:0];
      pair_im[a][2*DIGITS-1:DIGITS] = second[DIGITS-1:0];
      pair_im[a][2*DIGITS]          = first[DIGITS] + second[DIGITS];
    end
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < ANTENNAS; a++) begin
      rows_t reduced_re;
      rows_t reduced_im;
      reduced_re = compress(pair_re[a], PAIR_ROWS, STAGE_ROWS);
      reduced_im = compress(pair_im[a], PAIR_ROWS, STAGE_ROWS);
      stage_re[a] <= reduced_re[STAGE_ROWS-1:0];
      stage_im[a] <= reduced_im[STAGE_ROWS-1:0];
    end
  end

  // ==========================================================================
  // Antenna sum down to four rows
  // ==========================================================================

  rows_t                    tree_re;
  rows_t                    tree_im;
  logic [3:0][SUM_BITS-1:0] partial_re;
  logic [3:0][SUM_BITS-1:0] partial_im;

  always_comb begin
    tree_re = '0;
    tree_im = '0;
    for (int a = 0; a < ANTENNAS; a++) begin
      tree_re[STAGE_ROWS*a +: STAGE_ROWS] = stage_re[a];
      tree_im[STAGE_ROWS*a +: STAGE_ROWS] = stage_im[a];
    end
    tree_re[TREE_ROWS-1] = offset_row();
    tree_im[TREE_ROWS-1] = offset_row();
  end

  always_ff @(posedge clk) begin
    rows_t reduced_re;
    rows_t reduced_im;
    reduced_re = compress(tree_re, TREE_ROWS, 4);
    reduced_im = compress(tree_im, TREE_ROWS, 4);
    partial_re <= reduced_re[3:0];
    partial_im <= reduced_im[3:0];
  end

  // ==========================================================================
  // Sum, scale and saturate
  // ==========================================================================

  logic signed [SUM_BITS-1:0] sum_re;
  logic signed [SUM_BITS-1:0] sum_im;
  logic [YT_BITS-1:0]         yt_re;
  logic [YT_BITS-1:0]         yt_im;

  function automatic logic [YT_BITS-1:0] scale(input logic signed [SUM_BITS-SHIFT-1:0] shifted);
    if (shifted > (2 ** (YT_BITS - 1) - 1)) begin
      return {1'b0, {(YT_BITS-1){1'b1}}};
    end else if (shifted < -(2 ** (YT_BITS - 1))) begin
      return {1'b1, {(YT_BITS-1){1'b0}}};
    end
    return shifted[YT_BITS-1:0];
  endfunction

  assign sum_re = partial_re[0] + partial_re[1] + partial_re[2] + partial_re[3];
  assign sum_im = partial_im[0] + partial_im[1] + partial_im[2] + partial_im[3];
  assign yt_re  = scale(sum_re[SUM_BITS-1:SHIFT]);
  assign yt_im  = scale(sum_im[SUM_BITS-1:SHIFT]);

  // user k lands in its slot in cycle 3 + k after the input
  always_ff @(posedge clk) begin
    for (int k = 0; k < USERS; k++) begin
      if (valid_delay[3 + k]) begin
        out_yt[44*k +: 22] <= yt_re;
        out_yt[44*k + 22 +: 22] <= yt_im;
      end
    end
  end

endmodule
