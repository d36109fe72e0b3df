// ============================================================================
// mbist_top.sv : MBIST start, delay-buffer engines and result collection
// ============================================================================

module mbist_top (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              mbist_mode,

  output logic              run,

  input  logic [3:0]        part_done,
  input  logic [3:0][9:0]   part_fail,

  output logic [3:0]        mem_ce,
  output logic [3:0]        mem_we,
  output logic [3:0][7:0]   mem_addr,
  output logic [3:0][63:0]  mem_wdata,
  input  logic [255:0]      mem_rdata,

  output logic              mbist_done,
  output logic              mbist_fail,
  output logic [43:0]       fail_flags
);

  // ==========================================================================
  // Mode synchronizer
  // ==========================================================================

  logic mode_sync;

  sync_2ff u_mode_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (mbist_mode),
    .data_out (mode_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= 1'b0;
    end else begin
      run <= mode_sync;
    end
  end

  // ==========================================================================
  // Delay-buffer engines
  // ==========================================================================

  logic [3:0] local_done;
  logic [3:0] local_fail;

  for (genvar m = 0; m < 4; m++) begin : g_march
    mbist_march #(
      .ADDR_BITS (8),
      .DATA_BITS (64)
    ) u_march (
      .clk       (clk),
      .rst_n     (rst_n),
      .run       (run),
      .done      (local_done[m]),
      .fail      (local_fail[m]),
      .mem_ce    (mem_ce[m]),
      .mem_we    (mem_we[m]),
      .mem_addr  (mem_addr[m]),
      .mem_wdata (mem_wdata[m]),
      .mem_rdata (mem_rdata[64 * m +: 64])
    );
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  logic [3:0]      part_done_q;
  logic [3:0][9:0] part_fail_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_done_q <= '0;
      part_fail_q <= '0;
      mbist_done  <= 1'b0;
      mbist_fail  <= 1'b0;
    end else begin
      part_done_q <= part_done;
      part_fail_q <= part_fail;
      mbist_done  <= run && (&part_done_q) && (&local_done);
      mbist_fail  <= (|part_fail_q) || (|local_fail);
    end
  end

  // ring order: partition p macro k at 10p + k, delay-buffer macro m at 40 + m
  assign fail_flags = {local_fail, part_fail_q[3], part_fail_q[2], part_fail_q[1], part_fail_q[0]};

endmodule
