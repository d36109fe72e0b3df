// ============================================================================
// mdet_part.sv : detector partition with channel memory and lanes
// ============================================================================

module mdet_part #(
  parameter int LANES = mdet_size_pkg::LANES
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         mbist_run,
  output logic         mbist_done,
  output logic [9:0]   mbist_fail,

  input  logic [3:0]   cfg_lms_shift,
  input  logic [3:0]   cfg_llr_shift,
  input  logic         cfg_lms_enable,

  input  logic         rb_start,
  input  logic         rb_lane,
  input  logic [7:0]   rb_addr,
  input  logic         rb_mark,
  input  logic         vec_valid,
  input  logic [191:0] vec_data,
  input  logic [8:0]   vec_seq,
  input  logic         vec_real,
  input  logic         vec_last,

  input  logic         est_valid,
  input  logic [7:0]   est_addr,
  input  logic [2:0]   est_beat,
  input  logic [127:0] est_data,

  output logic         llr_valid,
  output logic [95:0]  llr_data,
  output logic [8:0]   llr_seq,
  output logic         llr_real,
  output logic         llr_last,

  output logic         err_unloaded,
  output logic         err_chest_partial
);

  // Chains are stitched by the flow.
  assign scan_out = '0;

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  logic         mbist_run_q;
  logic [3:0]   lms_shift_q;
  logic [3:0]   llr_shift_q;
  logic         lms_enable_q;
  logic         rb_start_q;
  logic         rb_lane_q;
  logic [7:0]   rb_addr_q;
  logic         rb_mark_q;
  logic         vec_valid_q;
  logic [191:0] vec_data_q;
  logic [8:0]   vec_seq_q;
  logic         vec_real_q;
  logic         vec_last_q;
  logic         est_valid_q;
  logic [7:0]   est_addr_q;
  logic [2:0]   est_beat_q;
  logic [127:0] est_data_q;

  // Input registers take the port reset, so a transfer in the first cycle
  // after release is kept while the rest of the partition leaves reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_run_q  <= 1'b0;
      rb_start_q   <= 1'b0;
      vec_valid_q  <= 1'b0;
      est_valid_q  <= 1'b0;
    end else begin
      mbist_run_q  <= mbist_run;
      rb_start_q   <= rb_start && vec_valid;
      vec_valid_q  <= vec_valid;
      est_valid_q  <= est_valid;
    end
  end

  always_ff @(posedge clk) begin
    lms_shift_q  <= cfg_lms_shift;
    llr_shift_q  <= cfg_llr_shift;
    lms_enable_q <= cfg_lms_enable;
    rb_lane_q    <= rb_lane;
    rb_addr_q    <= rb_addr;
    rb_mark_q    <= rb_mark;
    vec_seq_q    <= vec_seq;
    vec_real_q   <= vec_real;
    vec_last_q   <= vec_last;
    est_addr_q   <= est_addr;
    est_beat_q   <= est_beat;
  end

  logic vector_clk;
  logic estimate_clk;

  clock_gate u_vector_gate (
    .clk         (clk),
    .enable      (vec_valid),
    .test_enable (scan_en),
    .gated_clk   (vector_clk)
  );

  clock_gate u_estimate_gate (
    .clk         (clk),
    .enable      (est_valid),
    .test_enable (scan_en),
    .gated_clk   (estimate_clk)
  );

  always_ff @(posedge vector_clk) begin
    vec_data_q <= vec_data;
  end

  always_ff @(posedge estimate_clk) begin
    est_data_q <= est_data;
  end

  // ==========================================================================
  // Lane steering
  // ==========================================================================

  // The lane of an RB is taken with its first subcarrier and kept for the
  // eleven that follow.
  logic             current_lane;
  logic             vector_lane;
  logic [LANES-1:0] lane_start;
  logic [LANES-1:0] lane_vec_valid;

  assign vector_lane = rb_start_q ? rb_lane_q : current_lane;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      current_lane <= 1'b0;
    end else if (rb_start_q) begin
      current_lane <= rb_lane_q;
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_start[l]     = rb_start_q && (rb_lane_q == 1'(l));
      lane_vec_valid[l] = vec_valid_q && (vector_lane == 1'(l));
    end
  end

  // ==========================================================================
  // Channel estimates
  // ==========================================================================

  logic         hold_full;
  logic         hold_new;
  logic [7:0]   hold_addr;
  logic [767:0] hold_data;
  logic         hold_taken;
  logic         partial_error;

  chest_stage u_chest_stage (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .beat_valid    (est_valid_q),
    .beat_addr     (est_addr_q),
    .beat_index    (est_beat_q),
    .beat_data     (est_data_q),
    .hold_full     (hold_full),
    .hold_new      (hold_new),
    .hold_addr     (hold_addr),
    .hold_data     (hold_data),
    .hold_taken    (hold_taken),
    .partial_error (partial_error)
  );

  // ==========================================================================
  // Channel memory
  // ==========================================================================

  logic [LANES-1:0]        mat_valid;
  logic [767:0]            mat_data;
  logic                    mat_loaded;
  logic [LANES-1:0]        wb_valid;
  logic [LANES-1:0][767:0] wb_data;
  logic [5:0]              mbist_ce;
  logic [5:0]              mbist_we;
  logic [5:0][7:0]         mbist_addr;
  logic [5:0][127:0]       mbist_wdata;
  logic [767:0]            mbist_rdata;
  logic                    unloaded_error;

  chan_mem #(
    .LANES (LANES)
  ) u_chan_mem (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .read_start     (rb_start_q),
    .read_lane      (rb_lane_q),
    .read_addr      (rb_addr_q),
    .read_mark      (rb_mark_q),
    .mat_valid      (mat_valid),
    .mat_data       (mat_data),
    .mat_loaded     (mat_loaded),
    .wb_valid       (wb_valid),
    .wb_data        (wb_data),
    .hold_full      (hold_full),
    .hold_new       (hold_new),
    .hold_addr      (hold_addr),
    .hold_data      (hold_data),
    .hold_taken     (hold_taken),
    .mbist_run      (mbist_run_q),
    .mbist_ce       (mbist_ce),
    .mbist_we       (mbist_we),
    .mbist_addr     (mbist_addr),
    .mbist_wdata    (mbist_wdata),
    .mbist_rdata    (mbist_rdata),
    .unloaded_error (unloaded_error)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic [LANES-1:0]       lane_llr_valid;
  logic [LANES-1:0][95:0] lane_llr_data;
  logic [LANES-1:0][8:0]  lane_llr_seq;
  logic [LANES-1:0]       lane_llr_real;
  logic [LANES-1:0]       lane_llr_last;
  logic [LANES-1:0][1:0]  lane_mbist_done;
  logic [LANES-1:0][1:0]  lane_mbist_fail;

  mdet_lane u_lane0 (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .rb_start       (lane_start[0]),
    .cfg_lms_shift  (lms_shift_q),
    .cfg_llr_shift  (llr_shift_q),
    .cfg_lms_enable (lms_enable_q),
    .vec_valid      (lane_vec_valid[0]),
    .vec_data       (vec_data_q),
    .vec_seq        (vec_seq_q),
    .vec_real       (vec_real_q),
    .vec_last       (vec_last_q),
    .mat_valid      (mat_valid[0]),
    .mat_data       (mat_data),
    .mat_loaded     (mat_loaded),
    .wb_valid       (wb_valid[0]),
    .wb_data        (wb_data[0]),
    .llr_valid      (lane_llr_valid[0]),
    .llr_data       (lane_llr_data[0]),
    .llr_seq        (lane_llr_seq[0]),
    .llr_real       (lane_llr_real[0]),
    .llr_last       (lane_llr_last[0]),
    .mbist_run      (mbist_run_q),
    .mbist_done     (lane_mbist_done[0]),
    .mbist_fail     (lane_mbist_fail[0])
  );

  if (LANES == 2) begin : g_lane1
    mdet_lane u_lane1 (
      .clk            (clk),
      .rst_n          (reset_n),
      .scan_en        (scan_en),
      .rb_start       (lane_start[1]),
      .cfg_lms_shift  (lms_shift_q),
      .cfg_llr_shift  (llr_shift_q),
      .cfg_lms_enable (lms_enable_q),
      .vec_valid      (lane_vec_valid[1]),
      .vec_data       (vec_data_q),
      .vec_seq        (vec_seq_q),
      .vec_real       (vec_real_q),
      .vec_last       (vec_last_q),
      .mat_valid      (mat_valid[1]),
      .mat_data       (mat_data),
      .mat_loaded     (mat_loaded),
      .wb_valid       (wb_valid[1]),
      .wb_data        (wb_data[1]),
      .llr_valid      (lane_llr_valid[1]),
      .llr_data       (lane_llr_data[1]),
      .llr_seq        (lane_llr_seq[1]),
      .llr_real       (lane_llr_real[1]),
      .llr_last       (lane_llr_last[1]),
      .mbist_run      (mbist_run_q),
      .mbist_done     (lane_mbist_done[1]),
      .mbist_fail     (lane_mbist_fail[1])
    );
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  llr_merge #(
    .LANES (LANES)
  ) u_llr_merge (
    .clk        (clk),
    .rst_n      (reset_n),
    .lane_valid (lane_llr_valid),
    .lane_data  (lane_llr_data),
    .lane_seq   (lane_llr_seq),
    .lane_real  (lane_llr_real),
    .lane_last  (lane_llr_last),
    .llr_valid  (llr_valid),
    .llr_data   (llr_data),
    .llr_seq    (llr_seq),
    .llr_real   (llr_real),
    .llr_last   (llr_last)
  );

  mbist_part #(
    .LANES (LANES)
  ) u_mbist_part (
    .clk        (clk),
    .rst_n      (reset_n),
    .mbist_run  (mbist_run_q),
    .mem_ce     (mbist_ce),
    .mem_we     (mbist_we),
    .mem_addr   (mbist_addr),
    .mem_wdata  (mbist_wdata),
    .mem_rdata  (mbist_rdata),
    .lane_done  (lane_mbist_done),
    .lane_fail  (lane_mbist_fail),
    .mbist_done (mbist_done),
    .mbist_fail (mbist_fail)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      err_unloaded      <= 1'b0;
      err_chest_partial <= 1'b0;
    end else begin
      err_unloaded      <= unloaded_error;
      err_chest_partial <= partial_error;
    end
  end

endmodule
