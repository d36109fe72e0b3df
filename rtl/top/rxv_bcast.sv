// ============================================================================
// rxv_bcast.sv : vector, configuration and test broadcast to partitions
// ============================================================================

module rxv_bcast (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               in_valid,
  input  logic               in_start,
  input  logic [1:0]         in_part,
  input  logic               in_lane,
  input  logic [7:0]         in_addr,
  input  logic               in_mark,
  input  logic [191:0]       in_data,
  input  logic [8:0]         in_seq,
  input  logic               in_real,
  input  logic               in_last,

  input  logic [3:0]         cfg_lms_shift,
  input  logic [3:0]         cfg_llr_shift,
  input  logic               cfg_lms_enable,
  input  logic               mbist_run,

  // per partition
  output logic [3:0]         rb_start,
  output logic [3:0]         vec_valid,

  // per pair: 0 north (partitions 0 and 1), 1 south (partitions 2 and 3)
  output logic [1:0]         rb_lane,
  output logic [1:0][7:0]    rb_addr,
  output logic [1:0]         rb_mark,
  output logic [1:0][191:0]  vec_data,
  output logic [1:0][8:0]    vec_seq,
  output logic [1:0]         vec_real,
  output logic [1:0]         vec_last,
  output logic [1:0][3:0]    pair_lms_shift,
  output logic [1:0][3:0]    pair_llr_shift,
  output logic [1:0]         pair_lms_enable,
  output logic [1:0]         pair_mbist_run
);

  // ==========================================================================
  // Per-partition controls
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rb_start       <= '0;
      vec_valid      <= '0;
      pair_mbist_run <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        rb_start[p]  <= in_valid && in_start && in_part == 2'(p);
        vec_valid[p] <= in_valid && in_part == 2'(p);
      end
      pair_mbist_run <= {2{mbist_run}};
    end
  end

  // ==========================================================================
  // Pair copies
  // ==========================================================================

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      rb_lane[k]         <= in_lane;
      rb_addr[k]         <= in_addr;
      rb_mark[k]         <= in_mark;
      vec_data[k]        <= in_data;
      vec_seq[k]         <= in_seq;
      vec_real[k]        <= in_real;
      vec_last[k]        <= in_last;
      pair_lms_shift[k]  <= cfg_lms_shift;
      pair_llr_shift[k]  <= cfg_llr_shift;
      pair_lms_enable[k] <= cfg_lms_enable;
    end
  end

endmodule
