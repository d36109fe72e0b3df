// ============================================================================
// lms_unit.sv : LMS channel update from hard decisions
// ============================================================================

module lms_unit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         load,
  input  logic [767:0] in_h,
  input  logic [3:0]   in_shift,
  input  logic         in_enable,

  input  logic         in_valid,
  input  logic [191:0] in_y,
  input  logic [15:0]  in_x,

  output logic [767:0] out_h,
  output logic         idle
);

  localparam int ANTENNAS   = 8;
  localparam int USERS      = 4;
  localparam int ROWS       = 2;
  localparam int SLOTS      = ANTENNAS / ROWS;
  localparam int ITERATIONS = 12;
  localparam int ACC_BITS   = 20;
  localparam int E_BITS     = 25;
  localparam int G_BITS     = 28;
  localparam int TREE_ROWS  = 17;
  localparam int PARTIAL_ROWS = 3;

  // The ring turns once per cycle until the last pair is written back. It
  // then stands three turns short of home, so the result is read through a
  // fixed slot permutation, and the next load puts every pair home again.
  localparam int RING_CYCLES = SLOTS * ITERATIONS + SLOTS - 1;
  localparam int RESULT_TURN = RING_CYCLES % SLOTS;

  typedef logic [E_BITS-1:0] tree_row_t;

  // ==========================================================================
  // Arithmetic helpers
  // ==========================================================================

  // Level 0..3 stands for -3, -1, +1, +3.
  function automatic logic level_negative(input logic [1:0] level);
    return !level[1];
  endfunction

  function automatic logic level_outer(input logic [1:0] level);
    return level[1] == level[0];
  endfunction

  // c * v for c in {-1, +1}: the one's complement now, the +1 as a carry-in
  function automatic tree_row_t single_row(input logic signed [ACC_BITS-1:0] value,
                                           input logic negative);
    return E_BITS'(value) ^ {E_BITS{negative}};
  endfunction

  // the extra 2 v of c in {-3, +3}
  function automatic tree_row_t double_row(input logic signed [ACC_BITS-1:0] value,
                                           input logic negative,
                                           input logic outer);
    return outer ? ((E_BITS'(value) <<< 1) ^ {E_BITS{negative}}) : '0;
  endfunction

  function automatic logic [1:0] carry_in(input logic negative, input logic outer);
    return {negative && outer, negative && !outer};
  endfunction

  // Wallace reduction of TREE_ROWS rows to PARTIAL_ROWS rows
  function automatic logic [PARTIAL_ROWS*E_BITS-1:0] reduce(input tree_row_t rows [TREE_ROWS]);
    logic [PARTIAL_ROWS*E_BITS-1:0] result;
    tree_row_t current [TREE_ROWS];
    tree_row_t following [TREE_ROWS];
    int        count;
    int        next;
    current = rows;
    count   = TREE_ROWS;
    for (int level = 0; level < 8; level++) begin
      if (count > PARTIAL_ROWS) begin
        next = 0;
        for (int g = 0; g < TREE_ROWS; g++) begin
          following[g] = '0;
        end
        for (int g = 0; 3 * g < TREE_ROWS; g++) begin
          if (3 * g + 2 < count) begin
            following[next]     = current[3*g] ^ current[3*g+1] ^ current[3*g+2];
            following[next + 1] = ((current[3*g] & current[3*g+1]) | (current[3*g] & current[3*g+2])
                                  | (current[3*g+1] & current[3*g+2])) << 1;
            next = next + 2;
          end else begin
            for (int r = 3 * g; r < 3 * g + 3; r++) begin
              if (r < count) begin
                following[next] = current[r];
                next = next + 1;
              end
            end
          end
        end
        current = following;
        count   = next;
      end
    end
    for (int r = 0; r < PARTIAL_ROWS; r++) begin
      result[E_BITS*r +: E_BITS] = current[r];
    end
    return result;
  endfunction

  // c * e for c in {-3, -1, +1, +3} as e and 2 e rows, carry-ins apart
  function automatic logic [G_BITS-1:0] error_single(input logic signed [E_BITS-1:0] value,
                                                     input logic negative);
    return G_BITS'(value) ^ {G_BITS{negative}};
  endfunction

  function automatic logic [G_BITS-1:0] error_double(input logic signed [E_BITS-1:0] value,
                                                     input logic negative,
                                                     input logic outer);
    return outer ? ((G_BITS'(value) <<< 1) ^ {G_BITS{negative}}) : '0;
  endfunction

  // A step beyond the 21-bit range saturates the sum whatever the
  // accumulator holds, so it is clamped first to keep the adder short.
  localparam int STEP_BITS = ACC_BITS + 1;

  function automatic logic signed [ACC_BITS-1:0] add_saturate(input logic signed [ACC_BITS-1:0] acc,
                                                              input logic signed [G_BITS-1:0] step);
    logic                          step_negative;
    logic signed [STEP_BITS-1:0]   clamped;
    logic signed [STEP_BITS:0]     total;
    logic                          negative;
    step_negative = step[G_BITS-1];
    if (step[G_BITS-1:STEP_BITS-1] != {(G_BITS-STEP_BITS+1){step_negative}}) begin
      clamped = {step_negative, {(STEP_BITS-1){!step_negative}}};
    end else begin
      clamped = step[STEP_BITS-1:0];
    end
    total    = (STEP_BITS+1)'(acc) + (STEP_BITS+1)'(clamped);
    negative = total[STEP_BITS];
    if (total[STEP_BITS:ACC_BITS-1] != {(STEP_BITS-ACC_BITS+2){negative}}) begin
      return {negative, {(ACC_BITS-1){!negative}}};
    end
    return total[ACC_BITS-1:0];
  endfunction

  // sat12((acc + 128) >>> 8) only overflows for the largest positive values.
  function automatic logic [11:0] round_entry(input logic signed [ACC_BITS-1:0] acc);
    if (acc[ACC_BITS-1:8] == 12'h7ff) begin
      return 12'h7ff;
    end
    return acc[ACC_BITS-1:8] + 12'(acc[7]);
  endfunction

  // ==========================================================================
  // Decision and received vector
  // ==========================================================================

  logic [USERS-1:0] neg_re;
  logic [USERS-1:0] neg_im;
  logic [USERS-1:0] outer_re;
  logic [USERS-1:0] outer_im;
  logic [191:0]     y_hold;
  logic             input_clk;

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    y_hold <= in_y;
    for (int u = 0; u < USERS; u++) begin
      neg_re[u]   <= level_negative(in_x[4*u +: 2]);
      neg_im[u]   <= level_negative(in_x[4*u+2 +: 2]);
      outer_re[u] <= level_outer(in_x[4*u +: 2]);
      outer_im[u] <= level_outer(in_x[4*u+2 +: 2]);
    end
  end

  // ==========================================================================
  // Row sequence
  // ==========================================================================

  // Antenna rows are independent recurrences, so an iteration takes one pair
  // of rows per cycle in the four cycles after its decision. The accumulator
  // is a ring of four pair slots that turns once per cycle: stage 1 always
  // reads slot 0, and stage 4 reads slot 1 and writes slot 0.
  logic       turning;
  logic [5:0] turn_count;
  logic [1:0] pair_1;
  logic       valid_1;
  logic       valid_2;
  logic       valid_3;
  logic       valid_4;
  logic [3:0] shift;
  logic       enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turning    <= 1'b0;
      turn_count <= '0;
      pair_1     <= '0;
      valid_1    <= 1'b0;
      valid_2    <= 1'b0;
      valid_3    <= 1'b0;
      valid_4    <= 1'b0;
    end else begin
      if (in_valid && !turning) begin
        turning    <= 1'b1;
        turn_count <= '0;
      end else if (turning) begin
        turning    <= turn_count != 6'(RING_CYCLES - 1);
        turn_count <= turn_count + 6'd1;
      end
      if (in_valid) begin
        pair_1 <= '0;
      end else if (valid_1) begin
        pair_1 <= pair_1 + 2'd1;
      end
      valid_1 <= in_valid || (valid_1 && pair_1 != 2'd3);
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
    end
  end

  assign idle = !turning;

  always_ff @(posedge clk) begin
    if (load) begin
      shift  <= in_shift;
      enable <= in_enable;
    end
  end

  // ==========================================================================
  // Accumulator ring
  // ==========================================================================

  logic signed [ACC_BITS-1:0] ring_re [SLOTS][ROWS][USERS];
  logic signed [ACC_BITS-1:0] ring_im [SLOTS][ROWS][USERS];

  // ==========================================================================
  // Stage 1: error e = (y << 11) - A x, reduced to three rows
  // ==========================================================================

  logic [PARTIAL_ROWS*E_BITS-1:0] error_re_cs [ROWS];
  logic [PARTIAL_ROWS*E_BITS-1:0] error_im_cs [ROWS];

  // e_re = (y_re << 11) + sum of (-x_re) A_re + x_im A_im
  // e_im = (y_im << 11) + sum of (-x_im) A_re + (-x_re) A_im
  // The carry-ins fit below the 11 zero bits of the shifted sample.
  always_comb begin
    logic [4:0] carry_re;
    logic [4:0] carry_im;

    carry_re = '0;
    carry_im = '0;
    for (int u = 0; u < USERS; u++) begin
      carry_re = carry_re + 5'(carry_in(!neg_re[u], outer_re[u])) + 5'(carry_in(neg_im[u], outer_im[u]));
      carry_im = carry_im + 5'(carry_in(!neg_im[u], outer_im[u])) + 5'(carry_in(!neg_re[u], outer_re[u]));
    end

    for (int j = 0; j < ROWS; j++) begin
      tree_row_t rows_re [TREE_ROWS];
      tree_row_t rows_im [TREE_ROWS];
      logic [3:0] antenna;
      antenna = {pair_1, 1'b0} + 4'(j);

      rows_re[0] = {E_BITS'($signed(y_hold[24*antenna +: 12])) << 11} | E_BITS'(carry_re);
      rows_im[0] = {E_BITS'($signed(y_hold[24*antenna+12 +: 12])) << 11} | E_BITS'(carry_im);
      for (int u = 0; u < USERS; u++) begin
        rows_re[1+4*u] = single_row(ring_re[0][j][u], !neg_re[u]);
        rows_re[2+4*u] = double_row(ring_re[0][j][u], !neg_re[u], outer_re[u]);
        rows_re[3+4*u] = single_row(ring_im[0][j][u], neg_im[u]);
        rows_re[4+4*u] = double_row(ring_im[0][j][u], neg_im[u], outer_im[u]);
        rows_im[1+4*u] = single_row(ring_re[0][j][u], !neg_im[u]);
        rows_im[2+4*u] = double_row(ring_re[0][j][u], !neg_im[u], outer_im[u]);
        rows_im[3+4*u] = single_row(ring_im[0][j][u], !neg_re[u]);
        rows_im[4+4*u] = double_row(ring_im[0][j][u], !neg_re[u], outer_re[u]);
      end
      error_re_cs[j] = reduce(rows_re);
      error_im_cs[j] = reduce(rows_im);
    end
  end

  logic [PARTIAL_ROWS*E_BITS-1:0] error_re_1 [ROWS];
  logic [PARTIAL_ROWS*E_BITS-1:0] error_im_1 [ROWS];
  logic [USERS-1:0]    neg_re_1;
  logic [USERS-1:0]    neg_im_1;
  logic [USERS-1:0]    outer_re_1;
  logic [USERS-1:0]    outer_im_1;
  logic                stage_1_clk;

  clock_gate u_stage_1_gate (
    .clk         (clk),
    .enable      (valid_1),
    .test_enable (scan_en),
    .gated_clk   (stage_1_clk)
  );

  always_ff @(posedge stage_1_clk) begin
    error_re_1 <= error_re_cs;
    error_im_1 <= error_im_cs;
    neg_re_1   <= neg_re;
    neg_im_1   <= neg_im;
    outer_re_1 <= outer_re;
    outer_im_1 <= outer_im;
  end

  // ==========================================================================
  // Stage 2: e
  // ==========================================================================

  logic signed [E_BITS-1:0] error_re [ROWS];
  logic signed [E_BITS-1:0] error_im [ROWS];

  always_comb begin
    for (int j = 0; j < ROWS; j++) begin
      error_re[j] = error_re_1[j][0 +: E_BITS] + error_re_1[j][E_BITS +: E_BITS]
                  + error_re_1[j][2*E_BITS +: E_BITS];
      error_im[j] = error_im_1[j][0 +: E_BITS] + error_im_1[j][E_BITS +: E_BITS]
                  + error_im_1[j][2*E_BITS +: E_BITS];
    end
  end

  logic signed [E_BITS-1:0] error_re_2 [ROWS];
  logic signed [E_BITS-1:0] error_im_2 [ROWS];
  logic [USERS-1:0]         neg_re_2;
  logic [USERS-1:0]         neg_im_2;
  logic [USERS-1:0]         outer_re_2;
  logic [USERS-1:0]         outer_im_2;
  logic                     stage_2_clk;

  clock_gate u_stage_2_gate (
    .clk         (clk),
    .enable      (valid_2),
    .test_enable (scan_en),
    .gated_clk   (stage_2_clk)
  );

  always_ff @(posedge stage_2_clk) begin
    error_re_2 <= error_re;
    error_im_2 <= error_im;
    neg_re_2   <= neg_re_1;
    neg_im_2   <= neg_im_1;
    outer_re_2 <= outer_re_1;
    outer_im_2 <= outer_im_1;
  end

  // ==========================================================================
  // Stage 3: gradient e conj(x)
  // ==========================================================================

  logic signed [G_BITS-1:0] gradient_re [ROWS][USERS];
  logic signed [G_BITS-1:0] gradient_im [ROWS][USERS];

  // g_re = e_re x_re + e_im x_im, g_im = e_im x_re + e_re (-x_im)
  always_comb begin
    for (int j = 0; j < ROWS; j++) begin
      for (int u = 0; u < USERS; u++) begin
        gradient_re[j][u] = error_single(error_re_2[j], neg_re_2[u])
                          + error_double(error_re_2[j], neg_re_2[u], outer_re_2[u])
                          + error_single(error_im_2[j], neg_im_2[u])
                          + error_double(error_im_2[j], neg_im_2[u], outer_im_2[u])
                          + G_BITS'(carry_in(neg_re_2[u], outer_re_2[u]))
                          + G_BITS'(carry_in(neg_im_2[u], outer_im_2[u]));
        gradient_im[j][u] = error_single(error_im_2[j], neg_re_2[u])
                          + error_double(error_im_2[j], neg_re_2[u], outer_re_2[u])
                          + error_single(error_re_2[j], !neg_im_2[u])
                          + error_double(error_re_2[j], !neg_im_2[u], outer_im_2[u])
                          + G_BITS'(carry_in(neg_re_2[u], outer_re_2[u]))
                          + G_BITS'(carry_in(!neg_im_2[u], outer_im_2[u]));
      end
    end
  end

  logic signed [G_BITS-1:0] gradient_re_3 [ROWS][USERS];
  logic signed [G_BITS-1:0] gradient_im_3 [ROWS][USERS];
  logic                     stage_3_clk;

  clock_gate u_stage_3_gate (
    .clk         (clk),
    .enable      (valid_3),
    .test_enable (scan_en),
    .gated_clk   (stage_3_clk)
  );

  always_ff @(posedge stage_3_clk) begin
    gradient_re_3 <= gradient_re;
    gradient_im_3 <= gradient_im;
  end

  // ==========================================================================
  // Stage 4: shift, accumulate, saturate and turn the ring
  // ==========================================================================

  logic signed [ACC_BITS-1:0] updated_re [ROWS][USERS];
  logic signed [ACC_BITS-1:0] updated_im [ROWS][USERS];
  logic                       update;

  assign update = valid_4 && enable;

  always_comb begin
    for (int j = 0; j < ROWS; j++) begin
      for (int u = 0; u < USERS; u++) begin
        if (update) begin
          updated_re[j][u] = add_saturate(ring_re[1][j][u], gradient_re_3[j][u] >>> shift);
          updated_im[j][u] = add_saturate(ring_im[1][j][u], gradient_im_3[j][u] >>> shift);
        end else begin
          updated_re[j][u] = ring_re[1][j][u];
          updated_im[j][u] = ring_im[1][j][u];
        end
      end
    end
  end

  logic ring_clk;

  clock_gate u_ring_gate (
    .clk         (clk),
    .enable      (load || turning),
    .test_enable (scan_en),
    .gated_clk   (ring_clk)
  );

  always_ff @(posedge ring_clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int j = 0; j < ROWS; j++) begin
        for (int u = 0; u < USERS; u++) begin
          if (load) begin
            ring_re[s][j][u] <= {in_h[24*(8*u + ROWS*s + j) +: 12], 8'd0};
            ring_im[s][j][u] <= {in_h[24*(8*u + ROWS*s + j)+12 +: 12], 8'd0};
          end else if (s == 0) begin
            ring_re[s][j][u] <= updated_re[j][u];
            ring_im[s][j][u] <= updated_im[j][u];
          end else begin
            ring_re[s][j][u] <= ring_re[(s + 1) % SLOTS][j][u];
            ring_im[s][j][u] <= ring_im[(s + 1) % SLOTS][j][u];
          end
        end
      end
    end
  end

  // ==========================================================================
  // Rounded matrix
  // ==========================================================================

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int j = 0; j < ROWS; j++) begin
        for (int u = 0; u < USERS; u++) begin
          out_h[24*(8*u + ROWS*s + j) +: 12]    = round_entry(ring_re[(s + SLOTS - RESULT_TURN) % SLOTS][j][u]);
          out_h[24*(8*u + ROWS*s + j)+12 +: 12] = round_entry(ring_im[(s + SLOTS - RESULT_TURN) % SLOTS][j][u]);
        end
      end
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // The ring only comes home if decisions arrive exactly four cycles apart.
  decision_spacing : assert property (
    @(posedge clk) disable iff (!rst_n)
    in_valid && turning |-> turn_count[1:0] == 2'd3
  );

  no_load_while_turning : assert property (
    @(posedge clk) disable iff (!rst_n)
    load |-> !turning
  );

endmodule
