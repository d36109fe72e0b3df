// ============================================================================
// qr_unit.sv : modified Gram-Schmidt QR of one channel matrix
// ============================================================================

module qr_unit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [767:0] in_h,
  output logic         done,
  output logic [895:0] out_q,
  output logic [359:0] out_r
);

  localparam int LATENCY = 51;

  localparam int ANTENNAS  = 8;
  localparam int USERS     = 4;
  localparam int ENTRIES   = 10;
  localparam int PAIRS     = ANTENNAS / 2;
  localparam int LAST_STEP = 46;

  // ==========================================================================
  // Operations
  // ==========================================================================

  // Every operation takes both multipliers of all eight antennas for one
  // cycle. The inner products and updates of a complex entry are split into
  // a real and an imaginary operation.
  typedef struct packed {
    logic       norm;
    logic       scale;
    logic       inner_re;
    logic       inner_im;
    logic       update_a;
    logic       update_b;
    logic [1:0] k;
    logic [1:0] j;
    logic [3:0] entry;
  } operation_t;

  localparam int NORM     = 0;
  localparam int SCALE    = 1;
  localparam int INNER_RE = 2;
  localparam int INNER_IM = 3;
  localparam int UPDATE_A = 4;
  localparam int UPDATE_B = 5;

  function automatic operation_t make_operation(input int kind, input int k, input int j);
    operation_t op;
    op          = '0;
    op.norm     = (kind == NORM);
    op.scale    = (kind == SCALE);
    op.inner_re = (kind == INNER_RE);
    op.inner_im = (kind == INNER_IM);
    op.update_a = (kind == UPDATE_A);
    op.update_b = (kind == UPDATE_B);
    op.k        = 2'(k);
    op.j        = 2'(j);
    op.entry    = 4'(4 * k - (k * (k - 1)) / 2 + j - k);
    return op;
  endfunction

  // A result can be used by an operation issued this many cycles later:
  // norm 5 (exactly, see the fetch stage), scale 2, inner product 3,
  // update 2 after its second half. The critical chain is norm, scale,
  // inner (k,k+1), update of column k+1: 13 cycles a column.
  function automatic operation_t scheduled(input logic [5:0] step);
    operation_t op;
    op = '0;
    case (step)
      6'd0:    op = make_operation(NORM,     0, 0);
      6'd5:    op = make_operation(SCALE,    0, 0);
      6'd7:    op = make_operation(INNER_RE, 0, 1);
      6'd8:    op = make_operation(INNER_IM, 0, 1);
      6'd9:    op = make_operation(INNER_RE, 0, 2);
      6'd10:   op = make_operation(UPDATE_A, 0, 1);
      6'd11:   op = make_operation(UPDATE_B, 0, 1);
      6'd12:   op = make_operation(INNER_IM, 0, 2);
      6'd13:   op = make_operation(NORM,     1, 1);
      6'd14:   op = make_operation(UPDATE_A, 0, 2);
      6'd15:   op = make_operation(UPDATE_B, 0, 2);
      6'd16:   op = make_operation(INNER_RE, 0, 3);
      6'd17:   op = make_operation(INNER_IM, 0, 3);
      6'd18:   op = make_operation(SCALE,    1, 1);
      6'd19:   op = make_operation(UPDATE_A, 0, 3);
      6'd20:   op = make_operation(INNER_RE, 1, 2);
      6'd21:   op = make_operation(INNER_IM, 1, 2);
      6'd22:   op = make_operation(UPDATE_B, 0, 3);
      6'd23:   op = make_operation(UPDATE_A, 1, 2);
      6'd24:   op = make_operation(UPDATE_B, 1, 2);
      6'd25:   op = make_operation(INNER_RE, 1, 3);
      6'd26:   op = make_operation(NORM,     2, 2);
      6'd27:   op = make_operation(INNER_IM, 1, 3);
      6'd28:   op = make_operation(UPDATE_A, 1, 3);
      6'd29:   op = make_operation(INNER_RE, 0, 0);
      6'd30:   op = make_operation(UPDATE_B, 1, 3);
      6'd31:   op = make_operation(SCALE,    2, 2);
      6'd32:   op = make_operation(INNER_RE, 1, 1);
      6'd33:   op = make_operation(INNER_RE, 2, 3);
      6'd34:   op = make_operation(INNER_IM, 2, 3);
      6'd35:   op = make_operation(INNER_RE, 2, 2);
      6'd36:   op = make_operation(UPDATE_A, 2, 3);
      6'd37:   op = make_operation(UPDATE_B, 2, 3);
      6'd39:   op = make_operation(NORM,     3, 3);
      6'd44:   op = make_operation(SCALE,    3, 3);
      6'd46:   op = make_operation(INNER_RE, 3, 3);
      default: op = '0;
    endcase
    return op;
  endfunction

  // ==========================================================================
  // Operand selects
  // ==========================================================================

  // One-hot selects of the multiplier operands, decoded a cycle ahead. The
  // X and Y multipliers share the select lines and differ in the data wired
  // to them (swap: real and imaginary parts exchanged).
  typedef struct packed {
    logic [USERS-1:0] a_v;
    logic [USERS-1:0] a_q;
    logic [USERS-1:0] a_q_swap;
    logic [USERS-1:0] b_v;
    logic [USERS-1:0] b_v_swap;
    logic             b_scale;
    logic             b_r;
  } select_t;

  function automatic select_t decode_select(input operation_t op);
    select_t          select;
    logic [USERS-1:0] column_k;
    logic [USERS-1:0] column_j;
    column_k        = USERS'(1) << op.k;
    column_j        = USERS'(1) << op.j;
    select.a_v      = (op.norm || op.scale) ? column_k : '0;
    select.a_q      = (op.inner_re || op.inner_im || op.update_a) ? column_k : '0;
    select.a_q_swap = op.update_b ? column_k : '0;
    select.b_v      = (op.norm || op.inner_re) ? column_j : '0;
    select.b_v_swap = op.inner_im ? column_j : '0;
    select.b_scale  = op.scale;
    select.b_r      = op.update_a || op.update_b;
    return select;
  endfunction

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  // An operation spends one cycle in fetch (operand registers), then issue
  // (partial products), combine and, for norms and inner products, tree.
  logic       busy;
  logic [5:0] step;
  operation_t op_next;
  operation_t op_fetch;
  operation_t op_issue;
  operation_t op_combine;
  operation_t op_tree;

  // Each antenna has its own copy of the selects to keep their fan-out low.
  select_t    fetch_select [ANTENNAS];

  always_comb begin
    if (start) begin
      op_next = scheduled(6'd0);
    end else if (busy) begin
      op_next = scheduled(step + 6'd1);
    end else begin
      op_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      step       <= '0;
      op_fetch   <= '0;
      op_issue   <= '0;
      op_combine <= '0;
      op_tree    <= '0;
    end else begin
      if (start) begin
        busy <= 1'b1;
        step <= '0;
      end else if (busy) begin
        busy <= (step + 6'd1 != 6'(LAST_STEP));
        step <= step + 6'd1;
      end
      op_fetch   <= op_next;
      op_issue   <= op_fetch;
      op_combine <= op_issue;
      op_tree    <= op_combine;
    end
  end

  for (genvar a = 0; a < ANTENNAS; a++) begin : g_select
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fetch_select[a] <= '0;
      end else begin
        fetch_select[a] <= decode_select(op_next);
      end
    end
  end

  // ==========================================================================
  // Working storage
  // ==========================================================================

  logic signed [15:0] v_re [USERS][ANTENNAS];
  logic signed [15:0] v_im [USERS][ANTENNAS];
  logic signed [13:0] q_re [USERS][ANTENNAS];
  logic signed [13:0] q_im [USERS][ANTENNAS];
  logic signed [17:0] r_re [ENTRIES];
  logic signed [17:0] r_im [ENTRIES];

  // Results of the combine and tree stages, written at the end of this cycle
  logic signed [15:0] updated_re [ANTENNAS];
  logic signed [15:0] updated_im [ANTENNAS];
  logic signed [13:0] scaled_re  [ANTENNAS];
  logic signed [13:0] scaled_im  [ANTENNAS];
  logic signed [17:0] r_value;

  logic [16:0]        scale_factor;
  logic [1:0]         scale_shift;
  logic [1:0]         issue_shift;

  // ==========================================================================
  // Fetch: operand registers
  // ==========================================================================

  // A result written at the end of this cycle is forwarded to the operand
  // registers, so that a dependent operation can issue in the next cycle.
  // The rsqrt result is never stored: the scale operation is scheduled
  // exactly when the rsqrt unit presents it.
  logic signed [17:0] r_stored_re;
  logic signed [17:0] r_stored_im;
  logic signed [17:0] r_fetch;
  logic signed [17:0] scale_operand;

  // Only the entries above the diagonal feed a column update.
  always_comb begin
    case (op_fetch.entry)
      4'd1:    r_stored_re = r_re[1];
      4'd2:    r_stored_re = r_re[2];
      4'd3:    r_stored_re = r_re[3];
      4'd5:    r_stored_re = r_re[5];
      4'd6:    r_stored_re = r_re[6];
      default: r_stored_re = r_re[8];
    endcase
    case (op_fetch.entry)
      4'd1:    r_stored_im = r_im[1];
      4'd2:    r_stored_im = r_im[2];
      4'd3:    r_stored_im = r_im[3];
      4'd5:    r_stored_im = r_im[5];
      4'd6:    r_stored_im = r_im[6];
      default: r_stored_im = r_im[8];
    endcase
    if (op_fetch.update_b) begin
      r_fetch = (op_tree.inner_im && op_tree.entry == op_fetch.entry) ? r_value : r_stored_im;
    end else begin
      r_fetch = (op_tree.inner_re && op_tree.entry == op_fetch.entry) ? r_value : r_stored_re;
    end
  end

  assign scale_operand = $signed({1'b0, scale_factor});

  always_ff @(posedge clk) begin
    if (op_fetch.scale) begin
      issue_shift <= scale_shift;
    end
  end

  logic signed [15:0] operand_a_x [ANTENNAS];
  logic signed [15:0] operand_a_y [ANTENNAS];
  logic signed [17:0] operand_b_x [ANTENNAS];
  logic signed [17:0] operand_b_y [ANTENNAS];

  for (genvar a = 0; a < ANTENNAS; a++) begin : g_fetch
    select_t            select;
    logic signed [15:0] stored_a_x;
    logic signed [15:0] stored_a_y;
    logic signed [17:0] stored_b_x;
    logic signed [17:0] stored_b_y;
    logic               forward_q;
    logic               forward_q_swap;
    logic               forward_v_a;
    logic               forward_v_b;
    logic               forward_v_b_swap;

    assign select = fetch_select[a];

    always_comb begin
      stored_a_x = '0;
      stored_a_y = '0;
      stored_b_x = '0;
      stored_b_y = '0;
      for (int u = 0; u < USERS; u++) begin
        stored_a_x = stored_a_x | ({16{select.a_v[u]}} & v_re[u][a]);
        stored_a_y = stored_a_y | ({16{select.a_v[u]}} & v_im[u][a]);
        stored_a_x = stored_a_x | ({16{select.a_q[u]}} & 16'(q_re[u][a]));
        stored_a_y = stored_a_y | ({16{select.a_q[u]}} & 16'(q_im[u][a]));
        stored_a_x = stored_a_x | ({16{select.a_q_swap[u]}} & 16'(q_im[u][a]));
        stored_a_y = stored_a_y | ({16{select.a_q_swap[u]}} & 16'(q_re[u][a]));
        stored_b_x = stored_b_x | ({18{select.b_v[u]}} & 18'(v_re[u][a]));
        stored_b_y = stored_b_y | ({18{select.b_v[u]}} & 18'(v_im[u][a]));
        stored_b_x = stored_b_x | ({18{select.b_v_swap[u]}} & 18'(v_im[u][a]));
        stored_b_y = stored_b_y | ({18{select.b_v_swap[u]}} & 18'(v_re[u][a]));
      end
      stored_b_x = stored_b_x | ({18{select.b_scale}} & scale_operand);
      stored_b_y = stored_b_y | ({18{select.b_scale}} & scale_operand);
      stored_b_x = stored_b_x | ({18{select.b_r}} & r_fetch);
      stored_b_y = stored_b_y | ({18{select.b_r}} & r_fetch);
    end

    assign forward_q        = op_combine.scale && select.a_q[op_combine.k];
    assign forward_q_swap   = op_combine.scale && select.a_q_swap[op_combine.k];
    assign forward_v_a      = op_combine.update_b && select.a_v[op_combine.j];
    assign forward_v_b      = op_combine.update_b && select.b_v[op_combine.j];
    assign forward_v_b_swap = op_combine.update_b && select.b_v_swap[op_combine.j];

    always_ff @(posedge clk) begin
      if (forward_q) begin
        operand_a_x[a] <= 16'(scaled_re[a]);
        operand_a_y[a] <= 16'(scaled_im[a]);
      end else if (forward_q_swap) begin
        operand_a_x[a] <= 16'(scaled_im[a]);
        operand_a_y[a] <= 16'(scaled_re[a]);
      end else if (forward_v_a) begin
        operand_a_x[a] <= updated_re[a];
        operand_a_y[a] <= updated_im[a];
      end else begin
        operand_a_x[a] <= stored_a_x;
        operand_a_y[a] <= stored_a_y;
      end

      if (forward_v_b) begin
        operand_b_x[a] <= 18'(updated_re[a]);
        operand_b_y[a] <= 18'(updated_im[a]);
      end else if (forward_v_b_swap) begin
        operand_b_x[a] <= 18'(updated_im[a]);
        operand_b_y[a] <= 18'(updated_re[a]);
      end else begin
        operand_b_x[a] <= stored_b_x;
        operand_b_y[a] <= stored_b_y;
      end
    end
  end

  // ==========================================================================
  // Issue: partial products
  // ==========================================================================

  // Each 16 x 18 product is formed as two partial products on the low and
  // high bytes of the second operand and added in the combine stage.
  logic signed [24:0] product_x_low  [ANTENNAS];
  logic signed [25:0] product_x_high [ANTENNAS];
  logic signed [24:0] product_y_low  [ANTENNAS];
  logic signed [25:0] product_y_high [ANTENNAS];

  for (genvar a = 0; a < ANTENNAS; a++) begin : g_issue
    always_ff @(posedge clk) begin
      product_x_low[a]  <= operand_a_x[a] * $signed({1'b0, operand_b_x[a][7:0]});
      product_x_high[a] <= operand_a_x[a] * $signed(operand_b_x[a][17:8]);
      product_y_low[a]  <= operand_a_y[a] * $signed({1'b0, operand_b_y[a][7:0]});
      product_y_high[a] <= operand_a_y[a] * $signed(operand_b_y[a][17:8]);
    end
  end

  // ==========================================================================
  // Combine: pair sums, scaled columns, column updates
  // ==========================================================================

  function automatic logic signed [13:0] saturate_q(input logic signed [33:0] value);
    if (value > 34'sd8191) begin
      return 14'sd8191;
    end else if (value < -34'sd8192) begin
      return -14'sd8192;
    end
    return value[13:0];
  endfunction

  function automatic logic signed [15:0] saturate_v(input logic signed [24:0] value);
    if (value > 25'sd32767) begin
      return 16'sd32767;
    end else if (value < -25'sd32768) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

  logic signed [35:0] pair_sum   [PAIRS];
  logic signed [35:0] hold_re    [ANTENNAS];
  logic signed [35:0] hold_im    [ANTENNAS];
  logic signed [33:0] x_full     [ANTENNAS];
  logic signed [33:0] y_full     [ANTENNAS];
  logic signed [24:0] y_low_sum  [ANTENNAS];
  logic signed [25:0] y_high_sum [ANTENNAS];

  // The imaginary inner product subtracts the Y products. They are inverted
  // and the two carry-ins of each antenna (1 and 256) are added as one
  // constant, so the pair sum stays a single adder tree.
  logic               negate_y;
  logic signed [35:0] negate_carry;

  assign negate_y     = op_combine.inner_im;
  assign negate_carry = negate_y ? 36'sd514 : 36'sd0;

  for (genvar a = 0; a < ANTENNAS; a++) begin : g_combine
    assign x_full[a]     = (34'(product_x_high[a]) <<< 8) + 34'(product_x_low[a]);
    assign y_full[a]     = (34'(product_y_high[a]) <<< 8) + 34'(product_y_low[a]);
    assign y_low_sum[a]  = product_y_low[a] ^ {25{negate_y}};
    assign y_high_sum[a] = product_y_high[a] ^ {26{negate_y}};
  end

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    always_ff @(posedge clk) begin
      pair_sum[p] <= (36'(product_x_high[2*p]) <<< 8) + 36'(product_x_low[2*p])
                   + (36'(product_x_high[2*p+1]) <<< 8) + 36'(product_x_low[2*p+1])
                   + (36'(y_high_sum[2*p]) <<< 8) + 36'(y_low_sum[2*p])
                   + (36'(y_high_sum[2*p+1]) <<< 8) + 36'(y_low_sum[2*p+1])
                   + negate_carry;
    end
  end

  // A column update subtracts floor(p / 2^12) from v. This equals
  // floor((v * 2^12 + 4095 - p) / 2^12), which lets the two halves of p
  // accumulate at full width before the single shift.
  for (genvar a = 0; a < ANTENNAS; a++) begin : g_column
    logic signed [27:0] v_extended_re;
    logic signed [27:0] v_extended_im;
    logic signed [36:0] update_sum_re;
    logic signed [36:0] update_sum_im;

    assign v_extended_re = {v_re[op_combine.j][a], 12'hfff};
    assign v_extended_im = {v_im[op_combine.j][a], 12'hfff};
    assign update_sum_re = 37'(hold_re[a]) + (37'(product_x_high[a]) <<< 8) + 37'(product_x_low[a]);
    assign update_sum_im = 37'(hold_im[a]) - (37'(product_y_high[a]) <<< 8) - 37'(product_y_low[a]);
    assign updated_re[a] = saturate_v(25'(update_sum_re >>> 12));
    assign updated_im[a] = saturate_v(25'(update_sum_im >>> 12));
    assign scaled_re[a]  = saturate_q(x_full[a] >>> (6 * issue_shift));
    assign scaled_im[a]  = saturate_q(y_full[a] >>> (6 * issue_shift));

    always_ff @(posedge clk) begin
      if (op_combine.update_a) begin
        hold_re[a] <= 36'(v_extended_re) - (36'(product_x_high[a]) <<< 8) - 36'(product_x_low[a]);
        hold_im[a] <= 36'(v_extended_im) - (36'(product_y_high[a]) <<< 8) - 36'(product_y_low[a]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < ANTENNAS; a++) begin
      if (start) begin
        for (int u = 0; u < USERS; u++) begin
          v_re[u][a] <= {in_h[24*(8*u+a) +: 12], 4'b0000};
          v_im[u][a] <= {in_h[24*(8*u+a)+12 +: 12], 4'b0000};
        end
      end else if (op_combine.update_b) begin
        v_re[op_combine.j][a] <= updated_re[a];
        v_im[op_combine.j][a] <= updated_im[a];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < ANTENNAS; a++) begin
      if (op_combine.scale) begin
        q_re[op_combine.k][a] <= scaled_re[a];
        q_im[op_combine.k][a] <= scaled_im[a];
      end
    end
  end

  // ==========================================================================
  // Tree: column norms and R entries
  // ==========================================================================

  function automatic logic signed [17:0] saturate_r(input logic signed [25:0] value);
    if (value > 26'sd131071) begin
      return 18'sd131071;
    end else if (value < -26'sd131072) begin
      return -18'sd131072;
    end
    return value[17:0];
  endfunction

  logic signed [37:0] tree_sum;
  logic               last_entry;
  logic               norm_valid;
  logic [34:0]        norm;

  assign tree_sum   = 38'(pair_sum[0]) + 38'(pair_sum[1]) + 38'(pair_sum[2]) + 38'(pair_sum[3]);
  assign r_value    = saturate_r(26'(tree_sum >>> 12));
  assign last_entry = op_tree.inner_re && (op_tree.entry == 4'(ENTRIES - 1));

  always_ff @(posedge clk) begin
    if (op_tree.inner_re) begin
      r_re[op_tree.entry] <= r_value;
    end
    if (op_tree.inner_im) begin
      r_im[op_tree.entry] <= r_value;
    end
  end

  // A norm is a sum of squares, so its 35 low bits hold the whole value.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      norm_valid <= 1'b0;
    end else begin
      norm_valid <= op_tree.norm;
    end
  end

  always_ff @(posedge clk) begin
    if (op_tree.norm) begin
      norm <= tree_sum[34:0];
    end
  end

  rsqrt_unit u_rsqrt (
    .clk          (clk),
    .norm_valid   (norm_valid),
    .norm         (norm),
    .scale_factor (scale_factor),
    .scale_shift  (scale_shift)
  );

  // ==========================================================================
  // Outputs
  // ==========================================================================

  // The outputs are copied when the last entry is ready, because the next
  // decomposition starts overwriting the working storage before its own done.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= last_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (last_entry) begin
      for (int u = 0; u < USERS; u++) begin
        for (int a = 0; a < ANTENNAS; a++) begin
          out_q[28*(8*u+a) +: 14]    <= q_re[u][a];
          out_q[28*(8*u+a)+14 +: 14] <= q_im[u][a];
        end
      end
      for (int n = 0; n < ENTRIES; n++) begin
        out_r[36*n +: 18]    <= (n == ENTRIES - 1) ? r_value : r_re[n];
        out_r[36*n+18 +: 18] <= (n == 0 || n == 4 || n == 7 || n == 9) ? 18'sd0 : r_im[n];
      end
    end
  end

endmodule
