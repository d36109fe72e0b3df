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

  output logic [3:0]         rb_start,
  output logic [3:0]         vec_valid,
  output logic [3:0]         rb_lane,
  output logic [3:0][7:0]    rb_addr,
  output logic [3:0]         rb_mark,
  output logic [3:0][191:0]  vec_data,
  output logic [3:0][8:0]    vec_seq,
  output logic [3:0]         vec_real,
  output logic [3:0]         vec_last,
  output logic [3:0][3:0]    part_lms_shift,
  output logic [3:0][3:0]    part_llr_shift,
  output logic [3:0]         part_lms_enable,
  output logic [3:0]         part_mbist_run
);

  // ==========================================================================
  // Per-partition controls
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rb_start       <= '0;
      vec_valid      <= '0;
      part_mbist_run <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        rb_start[p]  <= in_valid && in_start && in_part == 2'(p);
        vec_valid[p] <= in_valid && in_part == 2'(p);
      end
      part_mbist_run <= {4{mbist_run}};
    end
  end

  // ==========================================================================
  // Partition copies
  // ==========================================================================

  // One copy for each partition, so that each stands by its own pin edge and
  // the wire across the spine lies before it.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      rb_lane[p]         <= in_lane;
      rb_addr[p]         <= in_addr;
      rb_mark[p]         <= in_mark;
      vec_data[p]        <= in_data;
      vec_seq[p]         <= in_seq;
      vec_real[p]        <= in_real;
      vec_last[p]        <= in_last;
      part_lms_shift[p]  <= cfg_lms_shift;
      part_llr_shift[p]  <= cfg_llr_shift;
      part_lms_enable[p] <= cfg_lms_enable;
    end
  end

endmodule
