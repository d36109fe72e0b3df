// ============================================================================
// tb_mdet_lane.sv : lane against the arithmetic model, RB by RB
// ============================================================================

`timescale 1ns / 1ps

module tb_mdet_lane;

  localparam int RBS         = 16;
  localparam int SUBCARRIERS = 12;
  localparam int FRAME       = 96;
  localparam int FIRST_START = 20;
  localparam int WB_OFFSET   = 147;
  localparam int LLR_OFFSET  = 234;
  localparam int LLR_SPACING = 4;

  // Reset in traffic
  // RBs in flight at the reset give no output, and the lane must run the RBs
  // that start after it exactly.
  localparam int RESET_AT     = FIRST_START + FRAME * 15 + 100;
  localparam int RESET_CYCLES = 6;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         rb_start;
  logic [3:0]   cfg_lms_shift;
  logic [3:0]   cfg_llr_shift;
  logic         cfg_lms_enable;
  logic         vec_valid;
  logic [191:0] vec_data;
  logic [8:0]   vec_seq;
  logic         vec_real;
  logic         vec_last;
  logic         mat_valid;
  logic [767:0] mat_data;
  logic         mat_loaded;
  logic         wb_valid;
  logic [767:0] wb_data;
  logic         llr_valid;
  logic [95:0]  llr_data;
  logic [8:0]   llr_seq;
  logic         llr_real;
  logic         llr_last;
  logic         mbist_run;
  logic [1:0]   mbist_done;
  logic [1:0]   mbist_fail;

  always #0.5 clk = !clk;

  mdet_lane dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .rb_start       (rb_start),
    .cfg_lms_shift  (cfg_lms_shift),
    .cfg_llr_shift  (cfg_llr_shift),
    .cfg_lms_enable (cfg_lms_enable),
    .vec_valid      (vec_valid),
    .vec_data       (vec_data),
    .vec_seq        (vec_seq),
    .vec_real       (vec_real),
    .vec_last       (vec_last),
    .mat_valid      (mat_valid),
    .mat_data       (mat_data),
    .mat_loaded     (mat_loaded),
    .wb_valid       (wb_valid),
    .wb_data        (wb_data),
    .llr_valid      (llr_valid),
    .llr_data       (llr_data),
    .llr_seq        (llr_seq),
    .llr_real       (llr_real),
    .llr_last       (llr_last),
    .mbist_run      (mbist_run),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail)
  );

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [31:0]  rb_words     [RBS];
  logic [767:0] h_words      [RBS];
  logic [767:0] h_new_words  [RBS];
  logic [203:0] vector_words [RBS*SUBCARRIERS];
  logic [95:0]  llr_words    [RBS*SUBCARRIERS];

  initial begin
    $readmemh("tests/cases/unit_lane/lane_rbs.hex", rb_words);
    $readmemh("tests/cases/unit_lane/lane_h.hex", h_words);
    $readmemh("tests/cases/unit_lane/lane_h_new.hex", h_new_words);
    $readmemh("tests/cases/unit_lane/lane_vectors.hex", vector_words);
    $readmemh("tests/cases/unit_lane/lane_llr.hex", llr_words);
  end

  function automatic int start_cycle(input int r);
    return FIRST_START + FRAME * int'(rb_words[r][31:16]);
  endfunction

  function automatic logic in_reset(input int now);
    return now >= RESET_AT && now < RESET_AT + RESET_CYCLES;
  endfunction

  // an output of RB r at lane cycle offset is lost if the reset comes between
  function automatic logic killed(input int r, input int offset);
    return start_cycle(r) < RESET_AT + RESET_CYCLES && start_cycle(r) + offset >= RESET_AT;
  endfunction

  localparam int LLR_LAST = LLR_OFFSET + LLR_SPACING * (SUBCARRIERS - 1);

  // ==========================================================================
  // Clock count
  // ==========================================================================

  int cycle = 0;
  int errors = 0;
  int llrs_checked = 0;
  int wbs_checked = 0;
  int mbist_checked = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Inputs change a little after the edge, so that flops behind clock gates
  // never see them in the same time step.
  task automatic step();
    @(posedge clk);
    #0.1;
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic idle_inputs();
    rb_start       = 1'b0;
    vec_valid      = 1'b0;
    mat_valid      = 1'b0;
    vec_data       = {6{$urandom()}};
    vec_seq        = 9'($urandom());
    vec_real       = 1'($urandom());
    vec_last       = 1'($urandom());
    mat_data       = {24{$urandom()}};
    mat_loaded     = 1'($urandom());
    cfg_lms_shift  = 4'($urandom());
    cfg_llr_shift  = 4'($urandom());
    cfg_lms_enable = 1'($urandom());
  endtask

  int last_cycle;

  initial begin
    rst_n     = 1'b0;
    mbist_run = 1'b0;
    idle_inputs();
    repeat (4) step();
    rst_n = 1'b1;

    for (int r = 0; r < RBS; r++) begin
      while (cycle < start_cycle(r)) begin
        idle_inputs();
        rst_n = !in_reset(cycle);
        step();
      end
      for (int i = 0; i < SUBCARRIERS; i++) begin
        logic [203:0] word;
        word = vector_words[r*SUBCARRIERS + i];
        idle_inputs();
        rst_n = !in_reset(cycle);
        if (cycle >= RESET_AT && start_cycle(r) < RESET_AT + RESET_CYCLES) begin
          step();
          continue;
        end
        rb_start  = (i == 0);
        vec_valid = 1'b1;
        vec_data  = word[191:0];
        vec_seq   = word[200:192];
        vec_real  = word[201];
        vec_last  = word[202];
        if (i == 0) begin
          cfg_lms_shift  = rb_words[r][15:12];
          cfg_llr_shift  = rb_words[r][11:8];
          cfg_lms_enable = rb_words[r][4];
        end
        if (i == 2) begin
          mat_valid  = 1'b1;
          mat_data   = h_words[r];
          mat_loaded = rb_words[r][0];
        end
        step();
      end
    end

    last_cycle = start_cycle(RBS - 1) + LLR_OFFSET + LLR_SPACING * SUBCARRIERS + 20;
    while (cycle < last_cycle) begin
      idle_inputs();
      rst_n = !in_reset(cycle);
      step();
    end

    // MBIST of both buffers
    mbist_run = 1'b1;
    while (mbist_done != 2'b11 && cycle < last_cycle + 4000) begin
      step();
    end
    mbist_checked = 1;
    if (mbist_done != 2'b11 || mbist_fail != 2'b00) begin
      errors++;
      $display("MBIST: done %b fail %b", mbist_done, mbist_fail);
    end
    mbist_run = 1'b0;
    step();
    finish_bench();
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The RB whose write-back or LLR word i is due in this cycle, or -1.
  function automatic int wb_due(input int now);
    for (int r = 0; r < RBS; r++) begin
      if (now == start_cycle(r) + WB_OFFSET && !killed(r, WB_OFFSET)) begin
        return r;
      end
    end
    return -1;
  endfunction

  function automatic int llr_due(input int now);
    for (int r = 0; r < RBS; r++) begin
      int offset;
      offset = now - start_cycle(r) - LLR_OFFSET;
      if (!killed(r, LLR_LAST) && offset >= 0 && offset % LLR_SPACING == 0 && offset / LLR_SPACING < SUBCARRIERS) begin
        return r * SUBCARRIERS + offset / LLR_SPACING;
      end
    end
    return -1;
  endfunction

  always @(negedge clk) begin
    if (rst_n && !mbist_run) begin
      int due;
      due = wb_due(cycle);
      if (wb_valid !== (due >= 0)) begin
        errors++;
        $display("cycle %0d: wb_valid %b, expected %b", cycle, wb_valid, due >= 0);
      end else if (due >= 0) begin
        wbs_checked++;
        if (wb_data !== h_new_words[due]) begin
          errors++;
          $display("cycle %0d: RB %0d write-back data wrong", cycle, due);
        end
      end

      due = llr_due(cycle);
      if (llr_valid !== (due >= 0)) begin
        errors++;
        $display("cycle %0d: llr_valid %b, expected %b", cycle, llr_valid, due >= 0);
      end else if (due >= 0) begin
        logic [203:0] word;
        word = vector_words[due];
        llrs_checked++;
        if (llr_data !== llr_words[due]) begin
          errors++;
          $display("cycle %0d: RB %0d subcarrier %0d LLRs %h, expected %h", cycle,
                   due / SUBCARRIERS, due % SUBCARRIERS, llr_data, llr_words[due]);
        end
        if ({llr_last, llr_real, llr_seq} !== word[202:192]) begin
          errors++;
          $display("cycle %0d: RB %0d subcarrier %0d tags %h, expected %h", cycle,
                   due / SUBCARRIERS, due % SUBCARRIERS, {llr_last, llr_real, llr_seq}, word[202:192]);
        end
      end
    end
  end

  function automatic int expected_wbs();
    int count;
    count = 0;
    for (int r = 0; r < RBS; r++) begin
      if (!killed(r, WB_OFFSET)) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int expected_llrs();
    int count;
    count = 0;
    for (int r = 0; r < RBS; r++) begin
      if (!killed(r, LLR_LAST)) begin
        count += SUBCARRIERS;
      end
    end
    return count;
  endfunction

  task automatic finish_bench();
    $display("FIGURE lane_llr_words_checked %0d", llrs_checked);
    $display("FIGURE lane_writebacks_checked %0d", wbs_checked);
    $display("FIGURE lane_rbs_lost_to_reset %0d", RBS - expected_llrs() / SUBCARRIERS);
    if (errors == 0 && llrs_checked == expected_llrs() && wbs_checked == expected_wbs() && mbist_checked == 1) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("mdet_lane mismatch");
    end
    $finish;
  endtask

endmodule
