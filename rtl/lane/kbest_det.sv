// ============================================================================
// kbest_det.sv : slicing K-best detector, four survivors
// ============================================================================

module kbest_det (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         scan_en,

  input  logic         in_valid,
  input  logic         in_first,
  input  logic [175:0] in_yt,
  input  logic [359:0] in_r,

  output logic         out_valid,
  output logic [95:0]  out_metric,
  output logic [63:0]  out_symbols
);

  localparam int LATENCY   = 25;

  localparam int SURVIVORS = 4;
  localparam int YT_BITS   = 22;
  localparam int R_BITS    = 18;

  // ==========================================================================
  // Channel triangle banks
  // ==========================================================================

  // entry n of the packed triangle for row k, column j >= k
  function automatic int entry(input int k, input int j);
    int index;
    index = 0;
    for (int row = 0; row < k; row++) begin
      index = index + 4 - row;
    end
    return index + j - k;
  endfunction

  // The detector reads R up to 18 cycles after a subcarrier's input, while
  // the next pass may bring a new R 4 cycles after its last input. Two banks
  // hold R, and every subcarrier carries the number of its bank through its
  // passes. A bank keeps the real diagonal and the six couplings.
  localparam int BANK_BITS = 4 * R_BITS + 6 * 2 * R_BITS;

  // coupling c: (2,3) (1,2) (1,3) (0,1) (0,2) (0,3)
  function automatic int coupling_row(input int c);
    return (c < 1) ? 2 : (c < 3) ? 1 : 0;
  endfunction

  function automatic int coupling_column(input int c);
    return (c < 1) ? 3 : (c < 2) ? 2 : (c < 3) ? 3 : c - 2;
  endfunction

  function automatic logic [BANK_BITS-1:0] bank_word(input logic [359:0] r);
    logic [BANK_BITS-1:0] word;
    for (int k = 0; k < 4; k++) begin
      word[R_BITS*k +: R_BITS] = r[36*entry(k, k) +: R_BITS];
    end
    for (int c = 0; c < 6; c++) begin
      word[4*R_BITS + 2*R_BITS*c +: 2*R_BITS] = r[36*entry(coupling_row(c), coupling_column(c)) +: 2*R_BITS];
    end
    return word;
  endfunction

  logic                 bank_now;
  logic [BANK_BITS-1:0] bank [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_now <= 1'b0;
    end else if (in_valid && in_first) begin
      bank_now <= !bank_now;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic                 bank_clk;
    logic [BANK_BITS-1:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (in_valid && in_first && (bank_now != 1'(b))),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      stored <= bank_word(in_r);
    end

    assign bank[b] = stored;
  end

  logic [R_BITS-1:0] r_re [2][4][4];
  logic [R_BITS-1:0] r_im [2][4][4];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int k = 0; k < 4; k++) begin
        for (int j = 0; j < 4; j++) begin
          r_re[b][k][j] = '0;
          r_im[b][k][j] = '0;
        end
        r_re[b][k][k] = bank[b][R_BITS*k +: R_BITS];
      end
      for (int c = 0; c < 6; c++) begin
        r_re[b][coupling_row(c)][coupling_column(c)] = bank[b][4*R_BITS + 2*R_BITS*c +: R_BITS];
        r_im[b][coupling_row(c)][coupling_column(c)] = bank[b][4*R_BITS + 2*R_BITS*c + R_BITS +: R_BITS];
      end
    end
  end

  // value times -3, -1, +1, +3, each with one adder
  function automatic logic [79:0] level_multiples(input logic [R_BITS-1:0] value);
    logic signed [19:0] single;
    logic signed [19:0] plus3;
    logic signed [19:0] minus1;
    logic signed [19:0] minus3;
    single = 20'($signed(value));
    plus3  = single + (single <<< 1);
    minus1 = -single;
    minus3 = -single - (single <<< 1);
    return {plus3, single, minus1, minus3};
  endfunction

  // value times +1, +3, -1, -3
  function automatic logic [83:0] diagonal_multiples(input logic [R_BITS-1:0] value);
    logic signed [20:0] single;
    logic signed [20:0] plus3;
    logic signed [20:0] minus1;
    logic signed [20:0] minus3;
    single = 21'($signed(value));
    plus3  = single + (single <<< 1);
    minus1 = -single;
    minus3 = -single - (single <<< 1);
    return {minus3, minus1, plus3, single};
  endfunction

  // ==========================================================================
  // Issue on a fixed phase
  // ==========================================================================

  // A subcarrier passes the shared layer pipeline four times, five cycles
  // apart. Starting every subcarrier on the same phase of four keeps the
  // passes of different subcarriers in different cycles for any input
  // spacing of four or more; the wait of one to four cycles is made up at
  // the output, so the latency stays fixed. The pass of layer k holds the
  // survivor registers in the cycle with phase 3 - k, so every layer
  // constant is selected by the phase alone.
  logic [1:0]       phase;
  logic             pending;
  logic             start;
  logic [LATENCY:1] valid_delay;
  logic [175:0]     yt_hold;
  logic             yt_bank;

  // start is decided a cycle ahead, in phase 2, so it leaves a register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase       <= '0;
      pending     <= 1'b0;
      start       <= 1'b0;
      valid_delay <= '0;
    end else begin
      phase       <= phase + 2'd1;
      pending     <= (in_valid || pending) && (phase != 2'd2);
      start       <= (in_valid || pending) && (phase == 2'd2);
      valid_delay <= {valid_delay[LATENCY-1:1], in_valid};
    end
  end

  assign out_valid = valid_delay[LATENCY];

  // bank of the subcarrier that arrives now
  logic in_bank;

  assign in_bank = bank_now ^ in_first;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      yt_hold <= in_yt;
      yt_bank <= in_bank;
    end
  end

  // layer of the pass that holds the survivor registers offset cycles from now
  function automatic logic [1:0] layer_ahead(input logic [1:0] offset);
    return ~(phase + offset);
  endfunction

  // layer of the pass in the survivor registers, and in the selection's
  // first stage, both from registers
  logic [1:0] layer_now;
  logic [1:0] layer_select;

  always_ff @(posedge clk) begin
    layer_now    <= layer_ahead(2'd1);
    layer_select <= layer_ahead(2'd2);
  end

  // ==========================================================================
  // Pass valid
  // ==========================================================================

  // stage n holds the pass that sat in the survivor registers n cycles ago
  logic [4:0] stage_valid;
  logic [4:0] stage_bank;
  logic       last_layer;

  assign last_layer = (phase == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid[0] <= start || (stage_valid[4] && !last_layer);
      stage_valid[4:1] <= stage_valid[3:0];
    end
  end

  always_ff @(posedge clk) begin
    stage_bank[0]   <= start ? yt_bank : stage_bank[4];
    stage_bank[4:1] <= stage_bank[3:0];
  end

  // ==========================================================================
  // Layer constants
  // ==========================================================================

  // Each constant is selected from the held triangle one cycle and scaled
  // the next, two cycles ahead of its use.

  // Each selection takes the bank of the pass that will use the constant.
  // The first pass of a subcarrier may select its diagonal in the cycle of
  // its input, before its bank is loaded, and then takes in_r directly.
  logic              diagonal_bank;
  logic              point_bank;
  logic              cancel_bank;
  logic [R_BITS-1:0] top_diagonal;

  always_comb begin
    if (layer_ahead(2'd2) == 2'd3) begin
      diagonal_bank = in_valid ? in_bank : yt_bank;
    end else begin
      diagonal_bank = stage_bank[3];
    end
    point_bank  = stage_bank[4];
    cancel_bank = stage_bank[2];
  end

  assign top_diagonal = (in_valid && in_first) ? in_r[36*entry(3, 3) +: R_BITS] : r_re[diagonal_bank][3][3];

  // thresholds: R_kk, in the survivor cycle
  // Every branch gets its own copy of the multiples, which splits a load of
  // about 70 threshold adders per bit. Synthesis keeps the equal registers.
  logic [R_BITS-1:0] diagonal_entry;
  logic [83:0]       diagonal [SURVIVORS];

  always_ff @(posedge clk) begin
    case (layer_ahead(2'd2))
      2'd3:    diagonal_entry <= top_diagonal;
      2'd2:    diagonal_entry <= r_re[diagonal_bank][2][2];
      2'd1:    diagonal_entry <= r_re[diagonal_bank][1][1];
      default: diagonal_entry <= r_re[diagonal_bank][0][0];
    endcase
    for (int s = 0; s < SURVIVORS; s++) begin
      diagonal[s] <= diagonal_multiples(diagonal_entry);
    end
  end

  // point of the next layer: R_k-1,k+1 and R_k-1,k+2, one cycle later
  logic [R_BITS-1:0] first_entry [2];
  logic [R_BITS-1:0] second_entry [2];
  logic [79:0]       first_re;
  logic [79:0]       first_im;
  logic [79:0]       second_re;
  logic [79:0]       second_im;

  always_ff @(posedge clk) begin
    case (layer_ahead(2'd1))
      2'd2: begin
        first_entry  <= '{r_re[point_bank][1][3], r_im[point_bank][1][3]};
        second_entry <= '{'0, '0};
      end
      2'd1: begin
        first_entry  <= '{r_re[point_bank][0][2], r_im[point_bank][0][2]};
        second_entry <= '{r_re[point_bank][0][3], r_im[point_bank][0][3]};
      end
      default: begin
        first_entry  <= '{'0, '0};
        second_entry <= '{'0, '0};
      end
    endcase
    first_re  <= level_multiples(first_entry[0]);
    first_im  <= level_multiples(first_entry[1]);
    second_re <= level_multiples(second_entry[0]);
    second_im <= level_multiples(second_entry[1]);
  end

  // selection: R_k-1,k for the symbol just decided, four cycles later
  logic [R_BITS-1:0] cancel_entry [2];
  logic [79:0]       cancel_re;
  logic [79:0]       cancel_im;

  always_ff @(posedge clk) begin
    case (layer_ahead(2'd2))
      2'd3:    cancel_entry <= '{r_re[cancel_bank][2][3], r_im[cancel_bank][2][3]};
      2'd2:    cancel_entry <= '{r_re[cancel_bank][1][2], r_im[cancel_bank][1][2]};
      2'd1:    cancel_entry <= '{r_re[cancel_bank][0][1], r_im[cancel_bank][0][1]};
      default: cancel_entry <= '{'0, '0};
    endcase
    cancel_re <= level_multiples(cancel_entry[0]);
    cancel_im <= level_multiples(cancel_entry[1]);
  end

  // ==========================================================================
  // Rotated vector of the lower layers
  // ==========================================================================

  // slot 0 is yt of the layer below the one being decided
  logic [3*44-1:0] slots0;
  logic [3*44-1:0] slots1;
  logic [2*44-1:0] slots2;
  logic [2*44-1:0] slots3;
  logic [2*44-1:0] slots4;

  always_ff @(posedge clk) begin
    if (start) begin
      slots0 <= {yt_hold[0 +: 44], yt_hold[44 +: 44], yt_hold[88 +: 44]};
    end else begin
      slots0 <= {44'b0, slots4};
    end
    slots1 <= slots0;
    slots2 <= slots1[44 +: 88];
    slots3 <= slots2;
    slots4 <= slots3;
  end

  // ==========================================================================
  // Survivor registers
  // ==========================================================================

  logic [23:0] parent_metric [SURVIVORS];
  logic [15:0] parent_symbols [SURVIVORS];
  logic [47:0] parent_point [SURVIVORS];
  logic [79:0] parent_cancel [SURVIVORS];

  logic [95:0]  survivor_metric;
  logic [63:0]  survivor_symbols;
  logic [191:0] survivor_point;
  logic [319:0] survivor_cancel;

  // The root fills all four parents alike; only parent 0 is read back,
  // because the first layer keeps the list order.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SURVIVORS; s++) begin
      if (start) begin
        parent_metric[s]  <= '0;
        parent_symbols[s] <= '0;
        parent_point[s]   <= {24'($signed(yt_hold[154 +: YT_BITS])), 24'($signed(yt_hold[132 +: YT_BITS]))};
        parent_cancel[s]  <= '0;
      end else begin
        parent_metric[s]  <= survivor_metric[24*s +: 24];
        parent_symbols[s] <= survivor_symbols[16*s +: 16];
        parent_point[s]   <= survivor_point[48*s +: 48];
        parent_cancel[s]  <= survivor_cancel[80*s +: 80];
      end
    end
  end

  // ==========================================================================
  // Branches and selection
  // ==========================================================================

  logic [399:0] candidate_metric;
  logic [63:0]  candidate_code;
  logic [63:0]  branch_symbols;
  logic [191:0] branch_point;

  for (genvar s = 0; s < SURVIVORS; s++) begin : g_branch
    kbest_branch u_branch (
      .clk              (clk),
      .parent_metric    (parent_metric[s]),
      .parent_symbols   (parent_symbols[s]),
      .parent_point     (parent_point[s]),
      .parent_cancel    (parent_cancel[s]),
      .diagonal         (diagonal[s]),
      .layer            (layer_now),
      .point_early      (slots1[0 +: 44]),
      .first_re         (first_re),
      .first_im         (first_im),
      .second_re        (second_re),
      .second_im        (second_im),
      .candidate_metric (candidate_metric[100*s +: 100]),
      .candidate_code   (candidate_code[16*s +: 16]),
      .survivor_symbols (branch_symbols[16*s +: 16]),
      .survivor_point   (branch_point[48*s +: 48])
    );
  end

  kbest_select u_select (
    .clk              (clk),
    .candidate_metric (candidate_metric),
    .candidate_code   (candidate_code),
    .parent_symbols   (branch_symbols),
    .parent_point     (branch_point),
    .keep_order       (layer_select == 2'd3),
    .layer            (layer_select),
    .cancel_re        (cancel_re),
    .cancel_im        (cancel_im),
    .survivor_metric  (survivor_metric),
    .survivor_symbols (survivor_symbols),
    .survivor_point   (survivor_point),
    .survivor_cancel  (survivor_cancel)
  );

  // ==========================================================================
  // Output
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (stage_valid[4] && last_layer) begin
      out_metric  <= survivor_metric;
      out_symbols <= survivor_symbols;
    end
  end

  // Assertions start once this block has seen its reset
  logic reset_done;

  reset_seen u_reset_seen (
    .clk   (clk),
    .rst_n (rst_n),
    .seen  (reset_done)
  );

  // A bank is loaded only when no subcarrier in flight still reads it.
  bank_free : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_done)
    in_valid && in_first |-> !(|(stage_valid & ~(stage_bank ^ {5{!bank_now}}))) && !(pending && yt_bank != bank_now)
  );

  // A subcarrier that arrives while another one still waits for its phase
  // overwrites the held yt; the spacing of four cycles rules that out.
  input_spacing : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_done)
    in_valid |-> !pending
  );

endmodule
