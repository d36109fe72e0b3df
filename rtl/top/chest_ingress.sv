// ============================================================================
// chest_ingress.sv : channel-estimate port and steering to partitions
// ============================================================================

module chest_ingress (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               ready_enable_n,

  input  logic               chest_valid,
  input  logic [127:0]       chest_data,
  input  logic [9:0]         chest_rb,
  input  logic [2:0]         chest_beat,
  output logic               chest_ready,

  output logic [3:0]         est_valid,
  output logic [3:0][7:0]    est_addr,
  output logic [3:0][2:0]    est_beat,
  output logic [3:0][127:0]  est_data
);

  // ==========================================================================
  // Port registers
  // ==========================================================================

  logic         ready_q;
  logic         ready_d;
  logic         valid_q;
  logic [127:0] data_q;
  logic [9:0]   rb_q;
  logic [2:0]   beat_q;
  logic         accept_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      ready_d <= 1'b0;
      valid_q <= 1'b0;
    end else begin
      ready_q <= 1'b1;
      ready_d <= ready_q;
      valid_q <= chest_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_q <= chest_data;
    rb_q   <= chest_rb;
    beat_q <= chest_beat;
  end

  assign accept_q = valid_q && ready_d;

  // Ready falls with the asynchronous assertion of the core reset.
  assign chest_ready = ready_q && rst_n && ready_enable_n;

  // ==========================================================================
  // Steering, one copy per partition
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      est_valid <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        est_valid[p] <= accept_q && rb_q[1:0] == 2'(p);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      est_addr[p] <= rb_q[9:2];
      est_beat[p] <= beat_q;
      est_data[p] <= data_q;
    end
  end

endmodule
