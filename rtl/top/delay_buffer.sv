// ============================================================================
// delay_buffer.sv : LLR store of four 256x64 macros
// ============================================================================

module delay_buffer #(
  parameter int DEPTH = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [3:0]        in_valid,
  input  logic [3:0][95:0]  in_data,
  input  logic [3:0][8:0]   in_seq,
  input  logic [3:0]        in_last,

  input  logic              read_issue,   // read in the next cycle
  input  logic [7:0]        read_addr,
  output logic [255:0]      read_word,

  input  logic              mbist_run,
  input  logic [3:0]        mbist_ce,
  input  logic [3:0]        mbist_we,
  input  logic [3:0][7:0]   mbist_addr,
  input  logic [3:0][63:0]  mbist_wdata
);

  // A word holds subcarriers seq and seq + 1 (seq even). Each half of the word
  // is a pair of macros with its own port, so an even and an odd subcarrier
  // can be written in the same cycle. Slot layout: [95:0] LLRs, [104:96]
  // sequence number, [105] last flag, [127:106] zero.

  localparam int LEVEL_BITS = $clog2(DEPTH + 1);

  // ==========================================================================
  // Write queues, one per partition
  // ==========================================================================

  // The head of each queue stays in entry 0, so the arbitration starts from
  // registers.
  logic [3:0][DEPTH-1:0][105:0] queue;
  logic [LEVEL_BITS-1:0]        level [4];
  logic [3:0]                   head_valid;
  logic [3:0]                   pop;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      head_valid[p] = level[p] != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        level[p] <= '0;
      end
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (in_valid[p] && !pop[p]) begin
          level[p] <= level[p] + 1'b1;
        end else if (pop[p] && !in_valid[p]) begin
          level[p] <= level[p] - 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (in_valid[p] && level[p] == LEVEL_BITS'(pop[p] ? i + 1 : i)) begin
          queue[p][i] <= {in_last[p], in_seq[p], in_data[p]};
        end else if (pop[p] && i < DEPTH - 1) begin
          queue[p][i] <= queue[p][(i < DEPTH - 1) ? i + 1 : i];
        end
      end
    end
  end

  // ==========================================================================
  // Write arbitration
  // ==========================================================================

  // Reads hold fixed cycles, so a write takes a cycle without a read. Each
  // half serves the partitions round robin: the first request above the last
  // one served, else the first request.
  function automatic logic [3:0] first_one(input logic [3:0] bits);
    logic [3:0] result;
    result = '0;
    for (int i = 3; i >= 0; i--) begin
      if (bits[i]) begin
        result = 4'b0001 << i;
      end
    end
    return result;
  endfunction

  logic [1:0][3:0] request;
  logic [1:0][3:0] choice;
  logic [1:0][3:0] above_last;
  logic [1:0]      grant;

  always_comb begin
    pop = '0;
    for (int h = 0; h < 2; h++) begin
      for (int p = 0; p < 4; p++) begin
        request[h][p] = head_valid[p] && queue[p][0][96] == 1'(h);
      end
      if ((request[h] & above_last[h]) != '0) begin
        choice[h] = first_one(request[h] & above_last[h]);
      end else begin
        choice[h] = first_one(request[h]);
      end
      grant[h] = !read_issue && request[h] != '0;
      if (grant[h]) begin
        pop = pop | choice[h];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_last <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (grant[h]) begin
          above_last[h] <= {choice[h][2:0], 1'b0} | {choice[h][1:0], 2'b0} | {choice[h][0], 3'b0};
        end
      end
    end
  end

  logic [1:0][105:0] chosen;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      chosen[h] = '0;
      for (int p = 0; p < 4; p++) begin
        if (choice[h][p]) begin
          chosen[h] = chosen[h] | queue[p][0];
        end
      end
    end
  end

  // ==========================================================================
  // Macro request registers
  // ==========================================================================

  logic [1:0]         request_ce;
  logic [1:0]         request_we;
  logic [1:0][7:0]    request_addr;
  logic [1:0][127:0]  request_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_ce <= '0;
      request_we <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        request_ce[h] <= read_issue || grant[h];
        request_we[h] <= !read_issue && grant[h];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      request_addr[h]  <= read_issue ? read_addr : chosen[h][104:97];
      request_wdata[h] <= {22'd0, chosen[h]};
    end
  end

  // ==========================================================================
  // Macros
  // ==========================================================================

  logic [3:0]        macro_ce;
  logic [3:0]        macro_we;
  logic [3:0][7:0]   macro_addr;
  logic [3:0][63:0]  macro_wdata;
  logic [3:0][63:0]  macro_rdata;

  // MBIST takes the macro pins directly, so its read data returns in the
  // same two cycles as a functional read.
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      macro_ce[m]    = mbist_run ? mbist_ce[m]    : request_ce[m / 2];
      macro_we[m]    = mbist_run ? mbist_we[m]    : request_we[m / 2];
      macro_addr[m]  = mbist_run ? mbist_addr[m]  : request_addr[m / 2];
      macro_wdata[m] = mbist_run ? mbist_wdata[m] : request_wdata[m / 2][64 * (m % 2) +: 64];
    end
  end

  sram_256x64 u_sram0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (macro_ce[0]),
    .we      (macro_we[0]),
    .addr    (macro_addr[0]),
    .wdata   (macro_wdata[0]),
    .rdata   (macro_rdata[0])
  );

  sram_256x64 u_sram1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (macro_ce[1]),
    .we      (macro_we[1]),
    .addr    (macro_addr[1]),
    .wdata   (macro_wdata[1]),
    .rdata   (macro_rdata[1])
  );

  sram_256x64 u_sram2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (macro_ce[2]),
    .we      (macro_we[2]),
    .addr    (macro_addr[2]),
    .wdata   (macro_wdata[2]),
    .rdata   (macro_rdata[2])
  );

  sram_256x64 u_sram3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (macro_ce[3]),
    .we      (macro_we[3]),
    .addr    (macro_addr[3]),
    .wdata   (macro_wdata[3]),
    .rdata   (macro_rdata[3])
  );

  // ==========================================================================
  // Read data register
  // ==========================================================================

  logic read_q;
  logic read_d;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      read_d <= 1'b0;
    end else begin
      read_q <= read_issue;
      read_d <= read_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_d || mbist_run) begin
      read_word <= macro_rdata;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Words from the last read onwards are still to be released; a write
  // behind it came too late for its release.
  logic [7:0] last_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_read <= 8'hff;
    end else if (read_issue) begin
      last_read <= read_addr;
    end
  end

  // Assertions start once this block has seen its reset
  logic reset_done;

  reset_seen u_reset_seen (
    .clk   (clk),
    .rst_n (rst_n),
    .seen  (reset_done)
  );

  // They rest from MBIST's start until the core reset that follows it
  logic mbist_rest;

  mbist_seen u_mbist_seen (
    .clk       (clk),
    .rst_n     (rst_n),
    .mbist_run (mbist_run),
    .seen      (mbist_rest)
  );

  for (genvar h = 0; h < 2; h++) begin : g_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_done || mbist_rest)
                     grant[h] |-> 8'(chosen[h][104:97] - last_read - 8'd1) < 8'd252)
      else $error("delay_buffer: LLR of word %0d written after its release read", chosen[h][104:97]);
  end

  for (genvar p = 0; p < 4; p++) begin : g_level
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_done || mbist_rest) in_valid[p] && !pop[p] |-> level[p] != LEVEL_BITS'(DEPTH))
      else $error("delay_buffer: write queue %0d overflows", p);
  end

endmodule
