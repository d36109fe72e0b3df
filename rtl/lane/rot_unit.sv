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

  localparam int LATENCY   = 7;

  localparam int USERS     = 4;
  localparam int ANTENNAS  = 8;
  localparam int PRODUCTS  = 2 * ANTENNAS;
  localparam int DIGITS    = 4;
  localparam int PP_BITS   = 16;
  localparam int SUM_BITS  = 30;
  localparam int ROWS      = PRODUCTS * DIGITS + ANTENNAS + 1;
  localparam int OFFSET    = ROWS - 1;
  localparam int CUT_ROWS  = 15;
  localparam int SUM_ROWS  = 3;
  localparam int YT_BITS   = 22;
  localparam int SHIFT     = 5;

  typedef logic [SUM_BITS-1:0]           row_t;
  typedef logic [ROWS-1:0][SUM_BITS-1:0] rows_t;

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

  // Rows of one product, digit d at index d. The sign bit of every row is
  // inverted, which adds 2^15 at the row weight, and the offset constant takes
  // that back. The carry-in of a negated digit sits in the next row, below its
  // first bit; the last one is returned in carry.
  function automatic logic [DIGITS-1:0][SUM_BITS-1:0] product_rows(
    input  logic [13:0]         factor,
    input  logic [15:0]         factor3,
    input  logic [6*DIGITS-1:0] digits,
    input  logic                negate,
    output logic                carry
  );
    logic [DIGITS-1:0][SUM_BITS-1:0] rows;
    logic [DIGITS-1:0]               minus;
    logic [PP_BITS-1:0]              magnitude;
    logic [PP_BITS-1:0]              partial;
    rows = '0;
    for (int d = 0; d < DIGITS; d++) begin
      minus[d] = negate ? digits[6*d + 5] : digits[6*d + 4];
      magnitude = ({PP_BITS{digits[6*d]}}     & PP_BITS'($signed(factor)))
                | ({PP_BITS{digits[6*d + 1]}} & PP_BITS'($signed({factor, 1'b0})))
                | ({PP_BITS{digits[6*d + 2]}} & factor3)
                | ({PP_BITS{digits[6*d + 3]}} & {factor, 2'b00});
      partial = magnitude ^ {PP_BITS{minus[d]}};
      rows[d][3*d +: PP_BITS] = {~partial[PP_BITS-1], partial[PP_BITS-2:0]};
      if (d > 0) begin
        rows[d][3*d - 3] = minus[d - 1];
      end
    end
    carry = minus[DIGITS-1];
    return rows;
  endfunction

  // bits that product_rows can set, in the row order of the products below
  function automatic rows_t product_mask();
    rows_t mask;
    mask = '0;
    for (int d = 0; d < DIGITS; d++) begin
      for (int p = 0; p < PRODUCTS; p++) begin
        mask[PRODUCTS*d + p][3*d +: PP_BITS] = '1;
        if (d > 0) begin
          mask[PRODUCTS*d + p][3*d - 3] = 1'b1;
        end
      end
    end
    for (int a = 0; a < ANTENNAS; a++) begin
      mask[PRODUCTS*DIGITS + a][3*DIGITS - 3 +: 2] = 2'b11;
    end
    mask[OFFSET] = offset_row();
    return mask;
  endfunction

  function automatic row_t offset_row();
    row_t offset;
    offset = '0;
    for (int p = 0; p < PRODUCTS; p++) begin
      for (int d = 0; d < DIGITS; d++) begin
        offset = offset - (row_t'(1) << (PP_BITS - 1 + 3 * d));
      end
    end
    return offset;
  endfunction

  // Carry-save reduction of count rows to target rows. With as_mask set the
  // rows are masks of the bits that can be set, and the result is the mask of
  // the reduced rows.
  function automatic rows_t compress(input rows_t rows, input int count, input int target,
                                     input bit as_mask);
    rows_t current;
    rows_t following;
    row_t  a;
    row_t  b;
    row_t  c;
    int    size;
    int    next;
    current = rows;
    size = count;
    for (int level = 0; level < 12; level++) begin
      if (size > target) begin
        following = '0;
        next = 0;
        for (int g = 0; g < (ROWS + 2) / 3; g++) begin
          if (3 * g + 2 < size && size - g > target) begin
            a = current[3*g];
            b = current[3*g + 1];
            c = current[3*g + 2];
            following[next] = as_mask ? a | b | c : a ^ b ^ c;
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

  localparam rows_t CUT_MASK = compress(product_mask(), ROWS, CUT_ROWS, 1'b1);
  localparam rows_t SUM_MASK = compress(CUT_MASK, CUT_ROWS, SUM_ROWS, 1'b1);

  function automatic int mask_bits(input rows_t mask);
    int count;
    count = 0;
    for (int r = 0; r < ROWS; r++) begin
      for (int i = 0; i < SUM_BITS; i++) begin
        count += int'(mask[r][i]);
      end
    end
    return count;
  endfunction

  localparam int CUT_BITS  = mask_bits(CUT_MASK);
  localparam int PAIR_BITS = mask_bits(SUM_MASK);

  // Only the bits that can be set are held in the pipeline registers.
  function automatic logic [CUT_BITS-1:0] pack_cut(input rows_t rows);
    logic [CUT_BITS-1:0] bits;
    int                  n;
    bits = '0;
    n = 0;
    for (int r = 0; r < ROWS; r++) begin
      for (int i = 0; i < SUM_BITS; i++) begin
        if (CUT_MASK[r][i]) begin
          bits[n] = rows[r][i];
          n++;
        end
      end
    end
    return bits;
  endfunction

  function automatic rows_t unpack_cut(input logic [CUT_BITS-1:0] bits);
    rows_t rows;
    int    n;
    rows = '0;
    n = 0;
    for (int r = 0; r < ROWS; r++) begin
      for (int i = 0; i < SUM_BITS; i++) begin
        if (CUT_MASK[r][i]) begin
          rows[r][i] = bits[n];
          n++;
        end
      end
    end
    return rows;
  endfunction

  function automatic logic [PAIR_BITS-1:0] pack_sum(input rows_t rows);
    logic [PAIR_BITS-1:0] bits;
    int                   n;
    bits = '0;
    n = 0;
    for (int r = 0; r < ROWS; r++) begin
      for (int i = 0; i < SUM_BITS; i++) begin
        if (SUM_MASK[r][i]) begin
          bits[n] = rows[r][i];
          n++;
        end
      end
    end
    return bits;
  endfunction

  function automatic row_t total(input logic [PAIR_BITS-1:0] bits);
    row_t sum;
    row_t row;
    int   n;
    sum = '0;
    n = 0;
    for (int r = 0; r < SUM_ROWS; r++) begin
      row = '0;
      for (int i = 0; i < SUM_BITS; i++) begin
        if (SUM_MASK[r][i]) begin
          row[i] = bits[n];
          n++;
        end
      end
      sum = sum + row;
    end
    return sum;
  endfunction

  function automatic logic [YT_BITS-1:0] saturate(input logic signed [SUM_BITS-SHIFT-1:0] value);
    if (value > (2 ** (YT_BITS - 1) - 1)) begin
      return {1'b0, {(YT_BITS-1){1'b1}}};
    end else if (value < -(2 ** (YT_BITS - 1))) begin
      return {1'b1, {(YT_BITS-1){1'b0}}};
    end
    return value[YT_BITS-1:0];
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
  // Received vector and user select
  // ==========================================================================

  logic [6*DIGITS-1:0] digits_hold [2][2*ANTENNAS];
  logic [223:0]        q_user;
  logic [13:0]         q_re [ANTENNAS];
  logic [13:0]         q_im [ANTENNAS];
  logic [15:1]         q3_re [ANTENNAS];
  logic [15:1]         q3_im [ANTENNAS];

  // The received vector is held as its Booth digits, encoded on the way in,
  // with one copy for each output part to halve the select loads.
  always_ff @(posedge clk) begin
    if (in_valid) begin
      for (int part = 0; part < 2; part++) begin
        for (int f = 0; f < 2 * ANTENNAS; f++) begin
          digits_hold[part][f] <= booth_digits(in_y[12*f +: 12]);
        end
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

  // bit 0 of the triple is bit 0 of the factor and is not held twice
  always_ff @(posedge clk) begin
    for (int a = 0; a < ANTENNAS; a++) begin
      logic [15:0] triple_re;
      logic [15:0] triple_im;
      triple_re = 16'($signed(q_user[28*a +: 14])) * 16'sd3;
      triple_im = 16'($signed(q_user[28*a + 14 +: 14])) * 16'sd3;
      q_re[a]  <= q_user[28*a +: 14];
      q_im[a]  <= q_user[28*a + 14 +: 14];
      q3_re[a] <= triple_re[15:1];
      q3_im[a] <= triple_im[15:1];
    end
  end

  // ==========================================================================
  // Products in carry-save form
  // ==========================================================================

  rows_t               rows_re;
  rows_t               rows_im;
  logic [CUT_BITS-1:0] cut_re;
  logic [CUT_BITS-1:0] cut_im;

  // Rows are grouped by digit, so that the first reduction adds aligned rows.
  // The last-digit carries of the two products of a pair share one row as a
  // two-bit sum. The offset constant is the last row.
  always_comb begin
    rows_re = '0;
    rows_im = '0;
    for (int a = 0; a < ANTENNAS; a++) begin
      logic [15:0]                     triple_re;
      logic [15:0]                     triple_im;
      logic [DIGITS-1:0][SUM_BITS-1:0] first;
      logic [DIGITS-1:0][SUM_BITS-1:0] second;
      logic                            first_carry;
      logic                            second_carry;
      triple_re = {q3_re[a], q_re[a][0]};
      triple_im = {q3_im[a], q_im[a][0]};

      first  = product_rows(q_re[a], triple_re, digits_hold[0][2*a], 1'b0, first_carry);
      second = product_rows(q_im[a], triple_im, digits_hold[0][2*a + 1], 1'b0, second_carry);
      for (int d = 0; d < DIGITS; d++) begin
        rows_re[PRODUCTS*d + 2*a]     = first[d];
        rows_re[PRODUCTS*d + 2*a + 1] = second[d];
      end
      rows_re[PRODUCTS*DIGITS + a] = row_t'(first_carry + second_carry) << (3*DIGITS - 3);

      first  = product_rows(q_re[a], triple_re, digits_hold[1][2*a + 1], 1'b0, first_carry);
      second = product_rows(q_im[a], triple_im, digits_hold[1][2*a], 1'b1, second_carry);
      for (int d = 0; d < DIGITS; d++) begin
        rows_im[PRODUCTS*d + 2*a]     = first[d];
        rows_im[PRODUCTS*d + 2*a + 1] = second[d];
      end
      rows_im[PRODUCTS*DIGITS + a] = row_t'(first_carry + second_carry) << (3*DIGITS - 3);
    end
    rows_re[OFFSET] = offset_row();
    rows_im[OFFSET] = offset_row();
  end

  always_ff @(posedge clk) begin
    cut_re <= pack_cut(compress(rows_re, ROWS, CUT_ROWS, 1'b0));
    cut_im <= pack_cut(compress(rows_im, ROWS, CUT_ROWS, 1'b0));
  end

  // ==========================================================================
  // Reduction to three rows, sum, scale and saturate
  // ==========================================================================

  logic [PAIR_BITS-1:0] pair_re;
  logic [PAIR_BITS-1:0] pair_im;
  row_t                 sum_re;
  row_t                 sum_im;

  always_ff @(posedge clk) begin
    pair_re <= pack_sum(compress(unpack_cut(cut_re), CUT_ROWS, SUM_ROWS, 1'b0));
    pair_im <= pack_sum(compress(unpack_cut(cut_im), CUT_ROWS, SUM_ROWS, 1'b0));
  end

  assign sum_re = total(pair_re);
  assign sum_im = total(pair_im);

  // User k lands in its slot in cycle 3 + k after the input. The slots hold
  // the scaled sums, and the saturation follows the register, because the
  // detector only loads the output into a register of its own.
  logic [SUM_BITS-SHIFT-1:0] scaled_re [USERS];
  logic [SUM_BITS-SHIFT-1:0] scaled_im [USERS];

  always_ff @(posedge clk) begin
    for (int k = 0; k < USERS; k++) begin
      if (valid_delay[3 + k]) begin
        scaled_re[k] <= sum_re[SUM_BITS-1:SHIFT];
        scaled_im[k] <= sum_im[SUM_BITS-1:SHIFT];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < USERS; k++) begin
      out_yt[44*k +: 22]      = saturate(scaled_re[k]);
      out_yt[44*k + 22 +: 22] = saturate(scaled_im[k]);
    end
  end

endmodule
