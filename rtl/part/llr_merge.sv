// ============================================================================
// llr_merge.sv : lane LLRs onto the partition output
// ============================================================================

module llr_merge #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [LANES-1:0]       lane_valid,
  input  logic [LANES-1:0][95:0] lane_data,
  input  logic [LANES-1:0][8:0]  lane_seq,
  input  logic [LANES-1:0]       lane_real,
  input  logic [LANES-1:0]       lane_last,

  output logic                   llr_valid,
  output logic [95:0]            llr_data,
  output logic [8:0]             llr_seq,
  output logic                   llr_real,
  output logic                   llr_last
);

  // ==========================================================================
  // Lane alignment
  // ==========================================================================

  // Both lanes emit on the same phase modulo 4, because their starts are 48
  // cycles apart. Lane 1 is delayed by one cycle so that the two never meet.
  logic [LANES-1:0]       valid;
  logic [LANES-1:0][95:0] data;
  logic [LANES-1:0][8:0]  seq;
  logic [LANES-1:0]       real_flag;
  logic [LANES-1:0]       last;

  assign valid[0]     = lane_valid[0];
  assign data[0]      = lane_data[0];
  assign seq[0]       = lane_seq[0];
  assign real_flag[0] = lane_real[0];
  assign last[0]      = lane_last[0];

  for (genvar l = 1; l < LANES; l++) begin : g_delay
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[l] <= 1'b0;
      end else begin
        valid[l] <= lane_valid[l];
      end
    end

    always_ff @(posedge clk) begin
      data[l]      <= lane_data[l];
      seq[l]       <= lane_seq[l];
      real_flag[l] <= lane_real[l];
      last[l]      <= lane_last[l];
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  logic [95:0] merged_data;
  logic [8:0]  merged_seq;
  logic        merged_real;
  logic        merged_last;

  always_comb begin
    merged_data = '0;
    merged_seq  = '0;
    merged_real = 1'b0;
    merged_last = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (valid[l]) begin
        merged_data = merged_data | data[l];
        merged_seq  = merged_seq  | seq[l];
        merged_real = merged_real | real_flag[l];
        merged_last = merged_last | last[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      llr_valid <= 1'b0;
      llr_data  <= '0;
      llr_seq   <= '0;
      llr_real  <= 1'b0;
      llr_last  <= 1'b0;
    end else begin
      llr_valid <= |valid;
      llr_data  <= merged_data;
      llr_seq   <= merged_seq;
      llr_real  <= merged_real;
      llr_last  <= merged_last;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Assertions start once this block has seen its reset
  logic reset_done;

  reset_seen u_reset_seen (
    .clk   (clk),
    .rst_n (rst_n),
    .seen  (reset_done)
  );

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_done) $onehot0(valid))
    else $error("llr_merge: lanes collide");

endmodule
