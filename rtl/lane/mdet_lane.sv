// ============================================================================
// mdet_lane.sv : detector lane with schedule, units and buffers
// ============================================================================

module mdet_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         rb_start,
  input  logic [3:0]   cfg_lms_shift,
  input  logic [3:0]   cfg_llr_shift,
  input  logic         cfg_lms_enable,

  input  logic         vec_valid,
  input  logic [191:0] vec_data,
  input  logic [8:0]   vec_seq,
  input  logic         vec_real,
  input  logic         vec_last,

  input  logic         mat_valid,
  input  logic [767:0] mat_data,
  input  logic         mat_loaded,

  output logic         wb_valid,
  output logic [767:0] wb_data,

  output logic         llr_valid,
  output logic [95:0]  llr_data,
  output logic [8:0]   llr_seq,
  output logic         llr_real,
  output logic         llr_last,

  input  logic         mbist_run,
  output logic [1:0]   mbist_done,
  output logic [1:0]   mbist_fail
);

  // ==========================================================================
  // Unit latencies and lane offsets
  // ==========================================================================

  // These repeat the LATENCY of each unit; the assertions at the end of this
  // file check the units against them.
  localparam int QR_LATENCY    = 51;
  localparam int ROT_LATENCY   = 7;
  localparam int KBEST_LATENCY = 25;
  localparam int LLR_LATENCY   = 3;
  localparam int LMS_LATENCY   = 8;

  localparam int WB_OFFSET     = 147;
  localparam int LLR_OFFSET    = 234;
  localparam int LLR_SPACING   = 4;

  // ==========================================================================
  // Schedule
  // ==========================================================================

  logic       buf_write;
  logic [5:0] buf_write_addr;
  logic       buf_copy_read;
  logic [5:0] buf_copy_read_addr;
  logic       buf_access;
  logic       buf_access_write;
  logic [5:0] buf_access_addr;
  logic       qr_start;
  logic       qr_second;
  logic       qr_done_expected;
  logic       r_load;
  logic       rot_valid;
  logic       rot_second;
  logic [3:0] rot_index;
  logic       lms_load;
  logic [3:0] lms_shift;
  logic       lms_enable;
  logic       lms_valid;
  logic       llr_in_valid;
  logic [3:0] llr_shift;
  logic       llr_take;
  logic [3:0] llr_index;
  logic       llr_zero;
  logic       wb_event;
  logic       decision_expected;

  lane_sched #(
    .QR_LATENCY    (QR_LATENCY),
    .ROT_LATENCY   (ROT_LATENCY),
    .KBEST_LATENCY (KBEST_LATENCY),
    .LLR_LATENCY   (LLR_LATENCY),
    .LMS_LATENCY   (LMS_LATENCY),
    .WB_OFFSET     (WB_OFFSET),
    .LLR_OFFSET    (LLR_OFFSET),
    .LLR_SPACING   (LLR_SPACING)
  ) u_sched (
    .clk                (clk),
    .rst_n              (rst_n),
    .rb_start           (rb_start),
    .cfg_lms_shift      (cfg_lms_shift),
    .cfg_llr_shift      (cfg_llr_shift),
    .cfg_lms_enable     (cfg_lms_enable),
    .vec_valid          (vec_valid),
    .mat_valid          (mat_valid),
    .mat_loaded         (mat_loaded),
    .buf_write          (buf_write),
    .buf_write_addr     (buf_write_addr),
    .buf_copy_read      (buf_copy_read),
    .buf_copy_read_addr (buf_copy_read_addr),
    .buf_access         (buf_access),
    .buf_access_write   (buf_access_write),
    .buf_access_addr    (buf_access_addr),
    .qr_start           (qr_start),
    .qr_second          (qr_second),
    .qr_done_expected   (qr_done_expected),
    .r_load             (r_load),
    .rot_valid          (rot_valid),
    .rot_second         (rot_second),
    .rot_index          (rot_index),
    .lms_load           (lms_load),
    .lms_shift          (lms_shift),
    .lms_enable         (lms_enable),
    .lms_valid          (lms_valid),
    .llr_valid          (llr_in_valid),
    .llr_shift          (llr_shift),
    .llr_take           (llr_take),
    .llr_index          (llr_index),
    .llr_zero           (llr_zero),
    .wb_valid           (wb_event),
    .decision_expected  (decision_expected)
  );

  // ==========================================================================
  // Received-vector buffers
  // ==========================================================================

  logic [202:0] buffer_word;

  rxv_buffer u_buffer (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .write          (buf_write),
    .write_addr     (buf_write_addr),
    .write_data     ({vec_last, vec_real, vec_seq, vec_data}),
    .copy_read      (buf_copy_read),
    .copy_read_addr (buf_copy_read_addr),
    .access         (buf_access),
    .access_write   (buf_access_write),
    .access_addr    (buf_access_addr),
    .read_data      (buffer_word),
    .mbist_run      (mbist_run),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail)
  );

  // ==========================================================================
  // Channel matrix
  // ==========================================================================

  // The matrix is held from its read until the LMS takes it.
  logic [767:0] matrix;
  logic         matrix_clk;

  clock_gate u_matrix_gate (
    .clk         (clk),
    .enable      (mat_valid),
    .test_enable (scan_en),
    .gated_clk   (matrix_clk)
  );

  always_ff @(posedge matrix_clk) begin
    matrix <= mat_data;
  end

  // ==========================================================================
  // Decomposition
  // ==========================================================================

  // The decomposition takes its input only in its start cycle. Its outputs
  // hold for 48 cycles, which covers the rotation of one pass, because the
  // rotation reads user k of Q in cycle k after its input.
  logic [767:0] updated_matrix;
  logic         qr_done;
  logic [895:0] q_matrix;
  logic [359:0] r_matrix;

  qr_unit u_qr (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en (scan_en),
    .start  (qr_start),
    .in_h   (qr_second ? updated_matrix : matrix),
    .done   (qr_done),
    .out_q  (q_matrix),
    .out_r  (r_matrix)
  );

  // R of a pass is needed by the detector beyond the next decomposition. It
  // changes four cycles after the last input of a pass, because the two
  // passes use the detector back to back.
  logic [359:0] r_hold;
  logic         r_clk;

  clock_gate u_r_gate (
    .clk         (clk),
    .enable      (r_load),
    .test_enable (scan_en),
    .gated_clk   (r_clk)
  );

  always_ff @(posedge r_clk) begin
    r_hold <= r_matrix;
  end

  // ==========================================================================
  // Rotation and detection
  // ==========================================================================

  logic         rot_out_valid;
  logic [175:0] rotated;
  logic         kbest_out_valid;
  logic [95:0]  metrics;
  logic [63:0]  symbols;

  rot_unit u_rot (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (rot_valid),
    .in_y      (buffer_word[191:0]),
    .in_q      (q_matrix),
    .out_valid (rot_out_valid),
    .out_yt    (rotated)
  );

  // The first rotated vector of a pass leaves the rotation one cycle after
  // R is loaded, and the detector takes that R into its other bank.
  logic kbest_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kbest_first <= 1'b0;
    end else begin
      kbest_first <= r_load;
    end
  end

  kbest_det u_kbest (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_valid    (rot_out_valid),
    .in_first    (kbest_first),
    .in_yt       (rotated),
    .in_r        (r_hold),
    .out_valid   (kbest_out_valid),
    .out_metric  (metrics),
    .out_symbols (symbols)
  );

  // ==========================================================================
  // LMS update
  // ==========================================================================

  logic lms_idle;

  lms_unit u_lms (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .load      (lms_load),
    .in_h      (matrix),
    .in_shift  (lms_shift),
    .in_enable (lms_enable),
    .in_valid  (lms_valid),
    .in_y      (buffer_word[191:0]),
    .in_x      (symbols[15:0]),
    .out_h     (updated_matrix),
    .idle      (lms_idle)
  );

  assign wb_valid = wb_event;

  // Write-back data is the LMS result itself, which holds until the LMS
  // loads the next RB's matrix.
  assign wb_data = updated_matrix;

  // ==========================================================================
  // LLRs and tags
  // ==========================================================================

  logic        llr_out_valid;
  logic [95:0] llr_word;

  llr_unit u_llr (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (llr_in_valid),
    .in_metric  (metrics),
    .in_symbols (symbols),
    .llr_shift  (llr_shift),
    .out_valid  (llr_out_valid),
    .out_llr    (llr_word),
    .out_hard   ()
  );

  // tags of the second pass, indexed by subcarrier
  logic [10:0] tags [12];

  always_ff @(posedge clk) begin
    if (rot_valid && rot_second) begin
      tags[rot_index] <= buffer_word[202:192];
    end
  end

  logic [10:0] take_tags;

  // The index never passes 11; the guard only keeps the read defined.
  assign take_tags = (llr_index < 4'd12) ? tags[llr_index] : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      llr_valid <= 1'b0;
    end else begin
      llr_valid <= llr_take;
    end
  end

  always_ff @(posedge clk) begin
    if (llr_take) begin
      llr_data <= llr_zero ? 96'd0 : llr_word;
      llr_seq  <= take_tags[8:0];
      llr_real <= take_tags[9];
      llr_last <= take_tags[10];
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

  // The schedule's strobes are cleared by reset, so these comparisons hold
  // across a reset in traffic.
  qr_timing : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_done)
    qr_done == qr_done_expected
  ) else $error("mdet_lane: decomposition done outside its slot");

  rot_timing : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_done)
    $past(r_load) |-> rot_out_valid
  ) else $error("mdet_lane: rotation latency differs from %0d", ROT_LATENCY);

  kbest_timing : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_done)
    kbest_out_valid == decision_expected
  ) else $error("mdet_lane: detector output outside its slot");

  lms_finished : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_done)
    (qr_start && qr_second) || wb_event |-> lms_idle
  ) else $error("mdet_lane: LMS still running at the second decomposition");

  llr_timing : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_done)
    llr_out_valid == llr_take
  ) else $error("mdet_lane: LLR latency differs from %0d", LLR_LATENCY);

endmodule
