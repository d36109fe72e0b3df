// ============================================================================
// rxv_buffer.sv : received-vector buffers of one lane
// ============================================================================

module rxv_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         write,
  input  logic [5:0]   write_addr,
  input  logic [202:0] write_data,

  input  logic         copy_read,
  input  logic [5:0]   copy_read_addr,

  input  logic         access,
  input  logic         access_write,
  input  logic [5:0]   access_addr,

  output logic [202:0] read_data,

  input  logic         mbist_run,
  output logic [1:0]   mbist_done,
  output logic [1:0]   mbist_fail
);

  localparam int WORD_BITS = 256;
  localparam int DATA_BITS = 203;

  // ==========================================================================
  // MBIST engines
  // ==========================================================================

  // Index 0 is buffer A, index 1 is buffer B.
  logic                 test_ce    [2];
  logic                 test_we    [2];
  logic [5:0]           test_addr  [2];
  logic [WORD_BITS-1:0] test_wdata [2];
  logic [WORD_BITS-1:0] word_out   [2];

  for (genvar m = 0; m < 2; m++) begin : g_mbist
    mbist_march #(
      .ADDR_BITS (6),
      .DATA_BITS (WORD_BITS)
    ) u_mbist (
      .clk       (clk),
      .rst_n     (rst_n),
      .run       (mbist_run),
      .done      (mbist_done[m]),
      .fail      (mbist_fail[m]),
      .mem_ce    (test_ce[m]),
      .mem_we    (test_we[m]),
      .mem_addr  (test_addr[m]),
      .mem_wdata (test_wdata[m]),
      .mem_rdata (word_out[m])
    );
  end

  // ==========================================================================
  // Buffer B: vector writes and copy reads
  // ==========================================================================

  logic                 b_ce;
  logic                 b_we;
  logic [5:0]           b_addr;
  logic [DATA_BITS-1:0] b_wdata;
  logic                 b_read_done;
  logic                 b_data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_ce        <= 1'b0;
      b_we        <= 1'b0;
      b_read_done <= 1'b0;
    end else begin
      b_ce        <= write || copy_read;
      b_we        <= write;
      b_read_done <= b_ce && !b_we;
    end
  end

  always_ff @(posedge clk) begin
    b_addr <= write ? write_addr : copy_read_addr;
  end

  clock_gate u_b_data_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (scan_en),
    .gated_clk   (b_data_clk)
  );

  always_ff @(posedge b_data_clk) begin
    b_wdata <= write_data;
  end

  // ==========================================================================
  // Buffer A: copies in, all reads out
  // ==========================================================================

  logic       a_ce;
  logic       a_we;
  logic [5:0] a_addr;
  logic       a_read_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_ce        <= 1'b0;
      a_we        <= 1'b0;
      a_read_done <= 1'b0;
    end else begin
      a_ce        <= access;
      a_we        <= access_write;
      a_read_done <= a_ce && !a_we;
    end
  end

  always_ff @(posedge clk) begin
    a_addr <= access_addr;
  end

  // ==========================================================================
  // Macros and their output registers
  // ==========================================================================

  // A copy writes the word that buffer B returned, straight from B's output
  // register, so buffer A needs no data register of its own.
  logic                 macro_ce    [2];
  logic                 macro_we    [2];
  logic [5:0]           macro_addr  [2];
  logic [WORD_BITS-1:0] macro_wdata [2];
  logic [WORD_BITS-1:0] macro_rdata [2];
  logic                 read_done   [2];

  assign macro_wdata[0] = mbist_run ? test_wdata[0] : word_out[1];
  assign macro_wdata[1] = mbist_run ? test_wdata[1] : WORD_BITS'(b_wdata);
  assign read_done[0]   = a_read_done;
  assign read_done[1]   = b_read_done;

  assign macro_ce[0]   = mbist_run ? test_ce[0]   : a_ce;
  assign macro_we[0]   = mbist_run ? test_we[0]   : a_we;
  assign macro_addr[0] = mbist_run ? test_addr[0] : a_addr;
  assign macro_ce[1]   = mbist_run ? test_ce[1]   : b_ce;
  assign macro_we[1]   = mbist_run ? test_we[1]   : b_we;
  assign macro_addr[1] = mbist_run ? test_addr[1] : b_addr;

  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic                 out_clk;
    logic [WORD_BITS-1:0] word;

    sram_64x256 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (macro_ce[m]),
      .we      (macro_we[m]),
      .addr    (macro_addr[m]),
      .wdata   (macro_wdata[m]),
      .rdata   (macro_rdata[m])
    );

    clock_gate u_out_gate (
      .clk         (clk),
      .enable      (read_done[m] || mbist_run),
      .test_enable (scan_en),
      .gated_clk   (out_clk)
    );

    always_ff @(posedge out_clk) begin
      word <= macro_rdata[m];
    end

    assign word_out[m] = word;
  end

  assign read_data = word_out[0][DATA_BITS-1:0];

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

  one_request_b : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_done || mbist_run)
    !(write && copy_read)
  ) else $error("rxv_buffer: vector write and copy read in one cycle");

endmodule
