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

  localparam int ANTENNAS     = 8;
  localparam int USERS        = 4;
  localparam int ROWS         = 2;
  localparam int SLOTS        = ANTENNAS / ROWS;
  localparam int ITERATIONS   = 12;
  localparam int ACC_BITS     = 20;
  localparam int E_BITS       = 25;
  localparam int TRIPLE_BITS  = E_BITS + 2;
  localparam int G_BITS       = E_BITS + 3;
  localparam int STEP_BITS    = ACC_BITS + 1;
  localparam int TREE_ROWS    = 4 * USERS;

  // The ring turns once per cycle until the last pair is written back. It
  // then stands three turns short of home, so the result is read through a
  // fixed slot permutation, and the next load puts every pair home again.
  localparam int RING_CYCLES  = SLOTS * ITERATIONS + SLOTS - 1;
  localparam int RESULT_TURN  = RING_CYCLES % SLOTS;
  localparam int ROUND_FIRST  = RING_CYCLES - SLOTS;

  typedef logic [E_BITS-1:0] tree_row_t;

  // ==========================================================================
  // Arithmetic helpers
  // ==========================================================================

  // Level 0..3 stands for -3, -1, +1, +3, which is 2 t1 + t0 with t1 and t0
  // of sign !level[1] and !level[0]. A row (v ^ n) stands for n ? -v - 1 : v,
  // the missing carries are counted apart. Its sign bit is inverted and the
  // -2^19 this costs is folded into one constant, so no row is sign-extended.
  function automatic tree_row_t product_row(input logic signed [ACC_BITS-1:0] value,
                                            input logic negative,
                                            input int   weight);
    logic [ACC_BITS-1:0] bits;
    bits = value ^ {ACC_BITS{negative}};
    bits[ACC_BITS-1] = !bits[ACC_BITS-1];
    return E_BITS'(bits) << weight;
  endfunction

  // Wallace reduction of the product rows and the sample row to three rows
  function automatic logic [3*E_BITS-1:0] reduce(input tree_row_t rows [TREE_ROWS],
                                                 input tree_row_t sample);
    tree_row_t current [TREE_ROWS];
    tree_row_t following [TREE_ROWS];
    int        count;
    int        next;
    current = rows;
    count   = TREE_ROWS;
    for (int level = 0; level < 8; level++) begin
      if (level == 2) begin
        current[count] = sample;
        count = count + 1;
      end
      if (count > 3) begin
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
    return {current[2], current[1], current[0]};
  endfunction

  // s_a a + s_b b with the two sign flags
  function automatic logic signed [G_BITS-1:0] signed_sum(input logic signed [TRIPLE_BITS-1:0] a,
                                                          input logic negative_a,
                                                          input logic signed [TRIPLE_BITS-1:0] b,
                                                          input logic negative_b);
    return (G_BITS'(a) ^ {G_BITS{negative_a}}) + (G_BITS'(b) ^ {G_BITS{negative_b}})
         + G_BITS'({negative_a && negative_b, negative_a != negative_b});
  endfunction

  function automatic logic signed [STEP_BITS-1:0] clamp_step(input logic signed [G_BITS-1:0] value);
    logic negative;
    negative = value[G_BITS-1];
    if (value[G_BITS-1:STEP_BITS-1] != {(G_BITS-STEP_BITS+1){negative}}) begin
      return {negative, {(STEP_BITS-1){!negative}}};
    end
    return value[STEP_BITS-1:0];
  endfunction

  function automatic logic signed [ACC_BITS-1:0] add_saturate(input logic signed [ACC_BITS-1:0] acc,
                                                              input logic signed [STEP_BITS-1:0] step,
                                                              input logic round);
    logic signed [STEP_BITS:0] total;
    logic                      negative;
    total    = (STEP_BITS+1)'(acc) + (STEP_BITS+1)'(step) + (STEP_BITS+1)'({round, 7'd0});
    negative = total[STEP_BITS];
    if (total[STEP_BITS:ACC_BITS-1] != {(STEP_BITS-ACC_BITS+2){negative}}) begin
      return {negative, {(ACC_BITS-1){!negative}}};
    end
    return total[ACC_BITS-1:0];
  endfunction

  // ==========================================================================
  // Decision and received vector
  // ==========================================================================

  // The decision is held once for each row of a pair, to keep the fan-out
  // of its bits within one buffer level. The samples turn with the pairs,
  // so stage 1 always takes slot 0, and the last slot needs no turn.
  logic [15:0] x_hold [ROWS];
  logic [47:0] y_ring [SLOTS-1];
  logic [47:0] y_last;
  logic        input_clk;

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    for (int j = 0; j < ROWS; j++) begin
      x_hold[j] <= in_x;
    end
    y_last <= in_y[48*(SLOTS-1) +: 48];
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
    end
  end

  assign idle = !turning;

  logic sample_clk;

  clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (in_valid || valid_1),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    for (int s = 0; s < SLOTS - 1; s++) begin
      y_ring[s] <= in_valid ? in_y[48*s +: 48] : (s == SLOTS - 2) ? y_last : y_ring[s + 1];
    end
  end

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
  // Stage 1: e as three rows
  // ==========================================================================

  // e_re = (y_re << 11) + sum of (-x_re) A_re + x_im A_im
  // e_im = (y_im << 11) + sum of (-x_im) A_re + (-x_re) A_im
  // The sample row carries the folded sign constant -2^24 (bit 24), the
  // inverted sign of y and, below its 11 zero bits, the count of the carries
  // that the negated product rows left out.
  logic [3*E_BITS-1:0] tree_re [ROWS];
  logic [3*E_BITS-1:0] tree_im [ROWS];

  always_comb begin
    logic [4:0] carries_re;
    logic [4:0] carries_im;
    carries_re = 5'd12;
    carries_im = 5'd0;
    for (int u = 0; u < USERS; u++) begin
      carries_re = carries_re + 5'(x_hold[0][4*u +: 2]) - 5'(x_hold[0][4*u+2 +: 2]);
      carries_im = carries_im + 5'(x_hold[0][4*u +: 2]) + 5'(x_hold[0][4*u+2 +: 2]);
    end

    for (int j = 0; j < ROWS; j++) begin
      tree_row_t  rows_re [TREE_ROWS];
      tree_row_t  rows_im [TREE_ROWS];
      logic [11:0] y_re;
      logic [11:0] y_im;
      y_re = y_ring[0][24*j +: 12];
      y_im = y_ring[0][24*j+12 +: 12];
      for (int u = 0; u < USERS; u++) begin
        logic [1:0] level_re;
        logic [1:0] level_im;
        level_re = x_hold[j][4*u +: 2];
        level_im = x_hold[j][4*u+2 +: 2];
        rows_re[4*u]   = product_row(ring_re[0][j][u], level_re[0], 0);
        rows_re[4*u+1] = product_row(ring_re[0][j][u], level_re[1], 1);
        rows_re[4*u+2] = product_row(ring_im[0][j][u], !level_im[0], 0);
        rows_re[4*u+3] = product_row(ring_im[0][j][u], !level_im[1], 1);
        rows_im[4*u]   = product_row(ring_re[0][j][u], level_im[0], 0);
        rows_im[4*u+1] = product_row(ring_re[0][j][u], level_im[1], 1);
        rows_im[4*u+2] = product_row(ring_im[0][j][u], level_re[0], 0);
        rows_im[4*u+3] = product_row(ring_im[0][j][u], level_re[1], 1);
      end
      tree_re[j] = reduce(rows_re, {2'b10, !y_re[11], y_re[10:0], 6'd0, carries_re});
      tree_im[j] = reduce(rows_im, {2'b10, !y_im[11], y_im[10:0], 6'd0, carries_im});
    end
  end

  logic [3*E_BITS-1:0] tree_re_1 [ROWS];
  logic [3*E_BITS-1:0] tree_im_1 [ROWS];
  logic [15:0]         x_1;
  logic                stage_1_clk;

  clock_gate u_stage_1_gate (
    .clk         (clk),
    .enable      (valid_1),
    .test_enable (scan_en),
    .gated_clk   (stage_1_clk)
  );

  always_ff @(posedge stage_1_clk) begin
    tree_re_1 <= tree_re;
    tree_im_1 <= tree_im;
    x_1 <= x_hold[0];
  end

  // ==========================================================================
  // Stage 2: e and 3 e
  // ==========================================================================

  logic signed [E_BITS-1:0]      error_re [ROWS];
  logic signed [E_BITS-1:0]      error_im [ROWS];
  logic signed [TRIPLE_BITS-1:0] triple_re [ROWS];
  logic signed [TRIPLE_BITS-1:0] triple_im [ROWS];

  always_comb begin
    for (int j = 0; j < ROWS; j++) begin
      error_re[j]  = tree_re_1[j][0 +: E_BITS] + tree_re_1[j][E_BITS +: E_BITS] + tree_re_1[j][2*E_BITS +: E_BITS];
      error_im[j]  = tree_im_1[j][0 +: E_BITS] + tree_im_1[j][E_BITS +: E_BITS] + tree_im_1[j][2*E_BITS +: E_BITS];
      triple_re[j] = TRIPLE_BITS'(error_re[j]) + (TRIPLE_BITS'(error_re[j]) <<< 1);
      triple_im[j] = TRIPLE_BITS'(error_im[j]) + (TRIPLE_BITS'(error_im[j]) <<< 1);
    end
  end

  logic signed [E_BITS-1:0]      error_re_2 [ROWS];
  logic signed [E_BITS-1:0]      error_im_2 [ROWS];
  logic signed [TRIPLE_BITS-1:0] triple_re_2 [ROWS];
  logic signed [TRIPLE_BITS-1:0] triple_im_2 [ROWS];
  logic [USERS-1:0]              negative_re_2 [ROWS];
  logic [USERS-1:0]              negative_im_2 [ROWS];
  logic [USERS-1:0]              outer_re_2 [ROWS];
  logic [USERS-1:0]              outer_im_2 [ROWS];
  logic                          stage_2_clk;

  clock_gate u_stage_2_gate (
    .clk         (clk),
    .enable      (valid_2),
    .test_enable (scan_en),
    .gated_clk   (stage_2_clk)
  );

  always_ff @(posedge stage_2_clk) begin
    error_re_2  <= error_re;
    error_im_2  <= error_im;
    triple_re_2 <= triple_re;
    triple_im_2 <= triple_im;
    for (int j = 0; j < ROWS; j++) begin
      for (int u = 0; u < USERS; u++) begin
        negative_re_2[j][u] <= !x_1[4*u+1];
        negative_im_2[j][u] <= !x_1[4*u+3];
        outer_re_2[j][u]    <= x_1[4*u+1] == x_1[4*u];
        outer_im_2[j][u]    <= x_1[4*u+3] == x_1[4*u+2];
      end
    end
  end

  // ==========================================================================
  // Stage 3: step (e conj(x)) >>> lms_shift
  // ==========================================================================

  // g_re = e_re x_re + e_im x_im, g_im = e_im x_re + e_re (-x_im), every
  // product taken from e or 3 e of the pair
  logic signed [STEP_BITS-1:0] step_re [ROWS][USERS];
  logic signed [STEP_BITS-1:0] step_im [ROWS][USERS];

  always_comb begin
    for (int j = 0; j < ROWS; j++) begin
      for (int u = 0; u < USERS; u++) begin
        logic signed [TRIPLE_BITS-1:0] re_times_re;
        logic signed [TRIPLE_BITS-1:0] im_times_im;
        logic signed [TRIPLE_BITS-1:0] im_times_re;
        logic signed [TRIPLE_BITS-1:0] re_times_im;
        logic signed [G_BITS-1:0]      gradient_re;
        logic signed [G_BITS-1:0]      gradient_im;
        re_times_re = outer_re_2[j][u] ? triple_re_2[j] : TRIPLE_BITS'(error_re_2[j]);
        im_times_re = outer_re_2[j][u] ? triple_im_2[j] : TRIPLE_BITS'(error_im_2[j]);
        im_times_im = outer_im_2[j][u] ? triple_im_2[j] : TRIPLE_BITS'(error_im_2[j]);
        re_times_im = outer_im_2[j][u] ? triple_re_2[j] : TRIPLE_BITS'(error_re_2[j]);
        gradient_re = signed_sum(re_times_re, negative_re_2[j][u], im_times_im, negative_im_2[j][u]);
        gradient_im = signed_sum(im_times_re, negative_re_2[j][u], re_times_im, !negative_im_2[j][u]);
        step_re[j][u] = clamp_step(gradient_re >>> shift);
        step_im[j][u] = clamp_step(gradient_im >>> shift);
      end
    end
  end

  logic signed [STEP_BITS-1:0] step_re_3 [ROWS][USERS];
  logic signed [STEP_BITS-1:0] step_im_3 [ROWS][USERS];
  logic                        stage_3_clk;

  logic                        accept_3;

  // The steps are cleared at the load, so the first turns of the ring, which
  // stage 4 sees before the first steps arrive, leave the accumulator alone.
  assign accept_3 = valid_3 && enable;

  clock_gate u_stage_3_gate (
    .clk         (clk),
    .enable      (valid_3 || load),
    .test_enable (scan_en),
    .gated_clk   (stage_3_clk)
  );

  always_ff @(posedge stage_3_clk) begin
    for (int j = 0; j < ROWS; j++) begin
      for (int u = 0; u < USERS; u++) begin
        step_re_3[j][u] <= step_re[j][u] & {STEP_BITS{accept_3}};
        step_im_3[j][u] <= step_im[j][u] & {STEP_BITS{accept_3}};
      end
    end
  end

  // ==========================================================================
  // Stage 4: accumulate, saturate and turn the ring
  // ==========================================================================

  // The last iteration adds the rounding half as well, so the upper twelve
  // bits of the ring are the rounded result. A disabled update still rounds.
  logic round;

  assign round = turn_count >= 6'(ROUND_FIRST);

  logic signed [ACC_BITS-1:0] updated_re [ROWS][USERS];
  logic signed [ACC_BITS-1:0] updated_im [ROWS][USERS];

  always_comb begin
    for (int j = 0; j < ROWS; j++) begin
      for (int u = 0; u < USERS; u++) begin
        updated_re[j][u] = add_saturate(ring_re[1][j][u], step_re_3[j][u], round);
        updated_im[j][u] = add_saturate(ring_im[1][j][u], step_im_3[j][u], round);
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
          out_h[24*(8*u + ROWS*s + j) +: 12]    = ring_re[(s + SLOTS - RESULT_TURN) % SLOTS][j][u][ACC_BITS-1:8];
          out_h[24*(8*u + ROWS*s + j)+12 +: 12] = ring_im[(s + SLOTS - RESULT_TURN) % SLOTS][j][u][ACC_BITS-1:8];
        end
      end
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Assertions start once this block has seen its reset
  logic reset_done;

  reset_seen u_reset_seen (
    .clk   (clk),
    .rst_n (rst_n),
    .seen  (reset_done)
  );

  // The ring only comes home if decisions arrive exactly four cycles apart.
  decision_spacing : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_done)
    in_valid && turning |-> turn_count[1:0] == 2'd3
  );

  no_load_while_turning : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_done)
    load |-> !turning
  );

endmodule
