// ============================================================================
// qr_unit.sv : modified Gram-Schmidt QR of one channel matrix
// ============================================================================

module qr_unit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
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
  localparam int LAST_STEP = 47;

  // ==========================================================================
  // Operations
  // ==========================================================================

  // Each operation takes the two multipliers of every antenna for one cycle.
  // Norms and scales carry j = k, so j always names the column that is read.
  typedef enum logic [2:0] {
    IDLE,
    NORM,
    SCALE,
    INNER_RE,
    INNER_IM,
    UPDATE_RE,
    UPDATE_IM
  } kind_t;

  typedef struct packed {
    kind_t      kind;
    logic [1:0] k;
    logic [1:0] j;
  } operation_t;

  function automatic operation_t make_operation(input kind_t kind, input int k, input int j);
    operation_t op;
    op.kind = kind;
    op.k    = 2'(k);
    op.j    = 2'(j);
    return op;
  endfunction

  function automatic logic [3:0] entry_of(input logic [1:0] k, input logic [1:0] j);
    return 4'(4 * int'(k) - (int'(k) * (int'(k) - 1)) / 2 + int'(j) - int'(k));
  endfunction

  // A result is written two cycles after its operation. Scaled columns and
  // updated columns are forwarded to an operation in that same cycle, R
  // entries are read from storage a cycle later. The scale must come exactly
  // four cycles after its norm, when the rsqrt unit presents the factor.
  // Column chain: norm, scale, inner (k,k+1), update of column k+1, 13 cycles.
  function automatic operation_t scheduled(input logic [5:0] step);
    case (step)
      6'd1:    return make_operation(NORM,      0, 0);
      6'd5:    return make_operation(SCALE,     0, 0);
      6'd7:    return make_operation(INNER_RE,  0, 1);
      6'd8:    return make_operation(INNER_IM,  0, 1);
      6'd9:    return make_operation(INNER_RE,  0, 2);
      6'd10:   return make_operation(INNER_IM,  0, 2);
      6'd11:   return make_operation(UPDATE_RE, 0, 1);
      6'd12:   return make_operation(UPDATE_IM, 0, 1);
      6'd13:   return make_operation(UPDATE_RE, 0, 2);
      6'd14:   return make_operation(NORM,      1, 1);
      6'd15:   return make_operation(UPDATE_IM, 0, 2);
      6'd16:   return make_operation(INNER_RE,  0, 3);
      6'd17:   return make_operation(INNER_IM,  0, 3);
      6'd18:   return make_operation(SCALE,     1, 1);
      6'd19:   return make_operation(INNER_RE,  0, 0);
      6'd20:   return make_operation(INNER_RE,  1, 2);
      6'd21:   return make_operation(INNER_IM,  1, 2);
      6'd22:   return make_operation(UPDATE_RE, 0, 3);
      6'd23:   return make_operation(UPDATE_IM, 0, 3);
      6'd24:   return make_operation(UPDATE_RE, 1, 2);
      6'd25:   return make_operation(UPDATE_IM, 1, 2);
      6'd26:   return make_operation(INNER_RE,  1, 3);
      6'd27:   return make_operation(INNER_IM,  1, 3);
      6'd28:   return make_operation(NORM,      2, 2);
      6'd29:   return make_operation(INNER_RE,  1, 1);
      6'd30:   return make_operation(UPDATE_RE, 1, 3);
      6'd31:   return make_operation(UPDATE_IM, 1, 3);
      6'd32:   return make_operation(SCALE,     2, 2);
      6'd34:   return make_operation(INNER_RE,  2, 3);
      6'd35:   return make_operation(INNER_IM,  2, 3);
      6'd36:   return make_operation(INNER_RE,  2, 2);
      6'd38:   return make_operation(UPDATE_RE, 2, 3);
      6'd39:   return make_operation(UPDATE_IM, 2, 3);
      6'd41:   return make_operation(NORM,      3, 3);
      6'd45:   return make_operation(SCALE,     3, 3);
      6'd47:   return make_operation(INNER_RE,  3, 3);
      default: return make_operation(IDLE,      0, 0);
    endcase
  endfunction

  // Forwarding follows from the schedule alone, because a start never comes
  // while a column, user or entry of R is on its way to storage.
  typedef struct packed {
    logic column_re;
    logic column_im;
    logic user;
    logic entry_im;
  } forward_t;

  function automatic forward_t forwarding(input logic [5:0] step);
    operation_t op;
    operation_t combined;
    operation_t written;
    forward_t   forward;
    op       = scheduled(step);
    combined = (step >= 6'd3) ? scheduled(step - 6'd2) : make_operation(IDLE, 0, 0);
    written  = (step >= 6'd4) ? scheduled(step - 6'd3) : make_operation(IDLE, 0, 0);
    forward.column_re = (combined.kind == UPDATE_RE && combined.j == op.j);
    forward.column_im = (combined.kind == UPDATE_IM && combined.j == op.j);
    forward.user      = (combined.kind == SCALE && combined.k == op.k);
    forward.entry_im  = (written.kind == INNER_IM && entry_of(written.k, written.j) == entry_of(op.k, op.j));
    return forward;
  endfunction

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  // An operation spends one cycle in fetch (operand registers), one in the
  // multipliers and one in combine, where its result is written.
  logic [5:0] step;
  logic [5:0] step_continued;
  logic       reset;
  operation_t op_fetch;
  forward_t   fetch_forward;
  operation_t op_multiply;
  operation_t op_combine;

  // The start pulse only picks between two decoded operations, which keeps it
  // off the schedule decoder.
  assign step_continued = (step != '0 && step != 6'(LAST_STEP)) ? step + 6'd1 : '0;

  // The reset is registered here first to keep the port off the step logic.
  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      step          <= '0;
      op_fetch      <= make_operation(IDLE, 0, 0);
      fetch_forward <= '0;
      op_multiply   <= make_operation(IDLE, 0, 0);
      op_combine    <= make_operation(IDLE, 0, 0);
    end else begin
      step          <= start ? 6'd1 : step_continued;
      op_fetch      <= start ? scheduled(6'd1) : scheduled(step_continued);
      fetch_forward <= start ? forwarding(6'd1) : forwarding(step_continued);
      op_multiply   <= op_fetch;
      op_combine    <= op_multiply;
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

  // Combine results, written at the end of this cycle
  logic signed [15:0] updated    [ANTENNAS];
  logic signed [13:0] scaled_re  [ANTENNAS];
  logic signed [13:0] scaled_im  [ANTENNAS];
  logic signed [25:0] r_unsaturated;
  logic signed [17:0] r_result;
  kind_t              r_write_kind;
  logic [3:0]         r_write_entry;

  logic [16:0]        scale_factor;
  logic [1:0]         scale_shift;

  // ==========================================================================
  // Fetch: operand registers
  // ==========================================================================

  // Operands per kind (X = ax * bx, Y = ay * by, the result is X + Y):
  //   norm      vr vr   vi vi
  //   scale     vr f    vi f     (X and Y kept apart)
  //   inner re  qr vr   qi vi
  //   inner im  qr vi  -qi vr
  //   update re qr Rre -qi Rim
  //   update im qr Rim  qi Rre
  logic signed [17:0] r_stored_re;
  logic signed [17:0] r_stored_im;
  logic [3:0]         fetch_entry;
  logic signed [17:0] global_x;
  logic signed [17:0] global_y;

  // Only the entries above the diagonal feed a column update.
  assign fetch_entry = entry_of(op_fetch.k, op_fetch.j);

  // An entry still on its way to storage is taken from the result register.
  always_comb begin
    case (fetch_entry)
      4'd1:    begin r_stored_re = r_re[1]; r_stored_im = r_im[1]; end
      4'd2:    begin r_stored_re = r_re[2]; r_stored_im = r_im[2]; end
      4'd3:    begin r_stored_re = r_re[3]; r_stored_im = r_im[3]; end
      4'd5:    begin r_stored_re = r_re[5]; r_stored_im = r_im[5]; end
      4'd6:    begin r_stored_re = r_re[6]; r_stored_im = r_im[6]; end
      default: begin r_stored_re = r_re[8]; r_stored_im = r_im[8]; end
    endcase
    if (fetch_forward.entry_im) begin
      r_stored_im = r_result;
    end
    case (op_fetch.kind)
      UPDATE_RE: begin global_x = r_stored_re; global_y = r_stored_im; end
      UPDATE_IM: begin global_x = r_stored_im; global_y = r_stored_re; end
      default:   begin
        global_x = $signed({1'b0, scale_factor});
        global_y = $signed({1'b0, scale_factor});
      end
    endcase
  end

  logic signed [15:0] operand_ax [ANTENNAS];
  logic signed [17:0] operand_bx [ANTENNAS];
  logic signed [15:0] operand_ay [ANTENNAS];
  logic signed [17:0] operand_by [ANTENNAS];

  for (genvar a = 0; a < ANTENNAS; a++) begin : g_fetch
    logic signed [15:0] column_re;
    logic signed [15:0] column_im;
    logic signed [13:0] user_re;
    logic signed [13:0] user_im;
    logic signed [15:0] user_im_negated;

    // A column or user written by the combine stage in this cycle is taken
    // from there. The negated imaginary part of q is never needed so soon.
    always_comb begin
      column_re = v_re[op_fetch.j][a];
      column_im = v_im[op_fetch.j][a];
      if (fetch_forward.column_re) begin
        column_re = updated[a];
      end
      if (fetch_forward.column_im) begin
        column_im = updated[a];
      end
      user_re = q_re[op_fetch.k][a];
      user_im = q_im[op_fetch.k][a];
      if (fetch_forward.user) begin
        user_re = scaled_re[a];
        user_im = scaled_im[a];
      end
      user_im_negated = -16'(q_im[op_fetch.k][a]);
    end

    always_ff @(posedge clk) begin
      case (op_fetch.kind)
        NORM: begin
          operand_ax[a] <= column_re;
          operand_bx[a] <= 18'(column_re);
          operand_ay[a] <= column_im;
          operand_by[a] <= 18'(column_im);
        end
        SCALE: begin
          operand_ax[a] <= column_re;
          operand_bx[a] <= global_x;
          operand_ay[a] <= column_im;
          operand_by[a] <= global_y;
        end
        INNER_RE: begin
          operand_ax[a] <= 16'(user_re);
          operand_bx[a] <= 18'(column_re);
          operand_ay[a] <= 16'(user_im);
          operand_by[a] <= 18'(column_im);
        end
        INNER_IM: begin
          operand_ax[a] <= 16'(user_re);
          operand_bx[a] <= 18'(column_im);
          operand_ay[a] <= user_im_negated;
          operand_by[a] <= 18'(column_re);
        end
        UPDATE_RE: begin
          operand_ax[a] <= 16'(user_re);
          operand_bx[a] <= global_x;
          operand_ay[a] <= user_im_negated;
          operand_by[a] <= global_y;
        end
        default: begin
          operand_ax[a] <= 16'(user_re);
          operand_bx[a] <= global_x;
          operand_ay[a] <= 16'(user_im);
          operand_by[a] <= global_y;
        end
      endcase
    end
  end

  // ==========================================================================
  // Multiply
  // ==========================================================================

  logic signed [33:0] product_x [ANTENNAS];
  logic signed [33:0] product_y [ANTENNAS];

  for (genvar a = 0; a < ANTENNAS; a++) begin : g_multiply
    always_ff @(posedge clk) begin
      product_x[a] <= operand_ax[a] * operand_bx[a];
      product_y[a] <= operand_ay[a] * operand_by[a];
    end
  end

  // ==========================================================================
  // Combine: scaled columns, column updates, sums over the antennas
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

  function automatic logic signed [17:0] saturate_r(input logic signed [25:0] value);
    if (value > 26'sd131071) begin
      return 18'sd131071;
    end else if (value < -26'sd131072) begin
      return -18'sd131072;
    end
    return value[17:0];
  endfunction

  logic signed [34:0] pair [ANTENNAS];

  // A column update subtracts floor(p / 2^12) from v, which equals
  // floor((v * 2^12 + 4095 - p) / 2^12), so the sum is shifted only once.
  for (genvar a = 0; a < ANTENNAS; a++) begin : g_combine
    logic signed [15:0] column_old;
    logic signed [36:0] update_sum;

    assign pair[a] = 35'(product_x[a]) + 35'(product_y[a]);

    // The old column is read in the multiply cycle, which keeps the column
    // select off the update path. No update is followed at once by another
    // of the same column and part, so the value read is still current.
    always_ff @(posedge clk) begin
      if (op_multiply.kind == UPDATE_RE) begin
        column_old <= v_re[op_multiply.j][a];
      end else begin
        column_old <= v_im[op_multiply.j][a];
      end
    end

    assign update_sum   = 37'($signed({column_old, 12'hfff})) - 37'(product_x[a]) - 37'(product_y[a]);
    assign updated[a]   = saturate_v(25'(update_sum >>> 12));
    assign scaled_re[a] = saturate_q(product_x[a] >>> (6 * scale_shift));
    assign scaled_im[a] = saturate_q(product_y[a] >>> (6 * scale_shift));
  end

  // Column stores
  // A write select is registered for each column, and it also picks the
  // combine result over the input, because a start never meets an update.
  logic [USERS-1:1] column_write_re;
  logic [USERS-1:1] column_write_im;

  always_ff @(posedge clk) begin
    if (reset) begin
      column_write_re <= '0;
      column_write_im <= '0;
    end else begin
      for (int u = 1; u < USERS; u++) begin
        column_write_re[u] <= (op_multiply.kind == UPDATE_RE && op_multiply.j == 2'(u));
        column_write_im[u] <= (op_multiply.kind == UPDATE_IM && op_multiply.j == 2'(u));
      end
    end
  end

  for (genvar u = 0; u < USERS; u++) begin : g_column
    logic column_re_clk;
    logic column_im_clk;
    logic write_re;
    logic write_im;

    if (u == 0) begin : g_loaded
      assign write_re = 1'b0;
      assign write_im = 1'b0;
    end else begin : g_updated
      assign write_re = column_write_re[u];
      assign write_im = column_write_im[u];
    end

    clock_gate u_re_gate (
      .clk         (clk),
      .enable      (start || write_re),
      .test_enable (scan_en),
      .gated_clk   (column_re_clk)
    );

    clock_gate u_im_gate (
      .clk         (clk),
      .enable      (start || write_im),
      .test_enable (scan_en),
      .gated_clk   (column_im_clk)
    );

    for (genvar a = 0; a < ANTENNAS; a++) begin : g_antenna
      logic signed [15:0] loaded_re;
      logic signed [15:0] loaded_im;

      assign loaded_re = {in_h[24*(8*u+a) +: 12], 4'b0000};
      assign loaded_im = {in_h[24*(8*u+a)+12 +: 12], 4'b0000};

      logic signed [15:0] stored_re;
      logic signed [15:0] stored_im;

      always_ff @(posedge column_re_clk) begin
        stored_re <= write_re ? updated[a] : loaded_re;
      end

      always_ff @(posedge column_im_clk) begin
        stored_im <= write_im ? updated[a] : loaded_im;
      end

      assign v_re[u][a] = stored_re;
      assign v_im[u][a] = stored_im;
    end
  end

  // User stores
  for (genvar u = 0; u < USERS; u++) begin : g_user
    logic user_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (op_combine.kind == SCALE && op_combine.k == 2'(u)),
      .test_enable (scan_en),
      .gated_clk   (user_clk)
    );

    logic signed [13:0] stored_re [ANTENNAS];
    logic signed [13:0] stored_im [ANTENNAS];

    always_ff @(posedge user_clk) begin
      stored_re <= scaled_re;
      stored_im <= scaled_im;
    end

    assign q_re[u] = stored_re;
    assign q_im[u] = stored_im;
  end

  logic signed [37:0] tree_sum;
  logic               norm_valid;
  logic [34:0]        norm;

  always_comb begin
    tree_sum = '0;
    for (int a = 0; a < ANTENNAS; a++) begin
      tree_sum = tree_sum + 38'(pair[a]);
    end
  end

  // The sum is saturated after its register, which keeps the tree path short.
  assign r_result = saturate_r(r_unsaturated);

  // The tree result is registered on its own and stored a cycle later, which
  // keeps the storage enables off the path through the tree.
  always_ff @(posedge clk) begin
    if (reset) begin
      r_write_kind <= IDLE;
    end else begin
      r_write_kind <= op_combine.kind;
    end
    r_write_entry <= entry_of(op_combine.k, op_combine.j);
    r_unsaturated <= 26'(tree_sum >>> 12);
  end

  // Entries of R
  for (genvar n = 0; n < ENTRIES; n++) begin : g_entry
    logic entry_re_clk;

    clock_gate u_re_gate (
      .clk         (clk),
      .enable      (r_write_kind == INNER_RE && r_write_entry == 4'(n)),
      .test_enable (scan_en),
      .gated_clk   (entry_re_clk)
    );

    logic signed [17:0] stored_re;

    always_ff @(posedge entry_re_clk) begin
      stored_re <= r_result;
    end

    assign r_re[n] = stored_re;

    if (n == 0 || n == 4 || n == 7 || n == 9) begin : g_diagonal
      assign r_im[n] = '0;
    end else begin : g_off_diagonal
      logic entry_im_clk;

      clock_gate u_im_gate (
        .clk         (clk),
        .enable      (r_write_kind == INNER_IM && r_write_entry == 4'(n)),
        .test_enable (scan_en),
        .gated_clk   (entry_im_clk)
      );

      logic signed [17:0] stored_im;

      always_ff @(posedge entry_im_clk) begin
        stored_im <= r_result;
      end

      assign r_im[n] = stored_im;
    end
  end

  // A norm is a sum of squares, so its 35 low bits hold the whole value. It
  // holds until the next norm, as the rsqrt unit reads it for two cycles.
  always_ff @(posedge clk) begin
    if (reset) begin
      norm_valid <= 1'b0;
    end else begin
      norm_valid <= (op_combine.kind == NORM);
    end
  end

  logic norm_clk;

  clock_gate u_norm_gate (
    .clk         (clk),
    .enable      (op_combine.kind == NORM),
    .test_enable (scan_en),
    .gated_clk   (norm_clk)
  );

  always_ff @(posedge norm_clk) begin
    norm <= tree_sum[34:0];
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

  // Q is copied when the last entry of R is in the result register. The next
  // decomposition may have started by then, but writes no user before it.
  // R is read from its store, which the next decomposition leaves alone for
  // seven cycles after done when it starts 48 cycles after this one.
  logic copy;
  logic copy_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      copy <= 1'b0;
      done <= 1'b0;
    end else begin
      copy <= (op_combine.kind == INNER_RE && op_combine.k == 2'd3);
      done <= copy;
    end
  end

  clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (copy),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  logic [13:0] held_q_re [USERS][ANTENNAS];
  logic [13:0] held_q_im [USERS][ANTENNAS];

  always_ff @(posedge copy_clk) begin
    for (int u = 0; u < USERS; u++) begin
      for (int a = 0; a < ANTENNAS; a++) begin
        held_q_re[u][a] <= q_re[u][a];
        held_q_im[u][a] <= q_im[u][a];
      end
    end
  end

  for (genvar u = 0; u < USERS; u++) begin : g_out_q
    for (genvar a = 0; a < ANTENNAS; a++) begin : g_antenna
      assign out_q[28*(8*u+a) +: 14]    = held_q_re[u][a];
      assign out_q[28*(8*u+a)+14 +: 14] = held_q_im[u][a];
    end
  end

  for (genvar n = 0; n < ENTRIES; n++) begin : g_out_r
    assign out_r[36*n +: 18]    = r_re[n];
    assign out_r[36*n+18 +: 18] = r_im[n];
  end

endmodule
