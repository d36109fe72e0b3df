// ============================================================================
// chan_mem.sv : channel matrix memory, arbitration and valid bits
// ============================================================================

module chan_mem #(
  parameter int LANES = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    read_start,
  input  logic                    read_lane,
  input  logic [7:0]              read_addr,
  input  logic                    read_mark,

  output logic [LANES-1:0]        mat_valid,
  output logic [767:0]            mat_data,
  output logic                    mat_loaded,

  input  logic [LANES-1:0]        wb_valid,
  input  logic [LANES-1:0][767:0] wb_data,

  input  logic                    hold_full,
  input  logic                    hold_new,
  input  logic [7:0]              hold_addr,
  input  logic [767:0]            hold_data,
  output logic                    hold_taken,

  input  logic                    mbist_run,
  input  logic [5:0]              mbist_ce,
  input  logic [5:0]              mbist_we,
  input  logic [5:0][7:0]         mbist_addr,
  input  logic [5:0][127:0]       mbist_wdata,
  output logic [767:0]            mbist_rdata,

  output logic                    unloaded_error
);

  localparam int MACROS = 6;
  localparam int DEPTH  = 2;

  // ==========================================================================
  // Read request
  // ==========================================================================

  logic         read_now;
  logic         forward_now;
  logic         valid_now;
  logic [255:0] valid_bits;

  assign read_now    = read_start && !mbist_run;
  assign forward_now = hold_full && (hold_addr == read_addr);
  assign valid_now   = valid_bits[read_addr];

  logic       read_d1;
  logic       lane_d1;
  logic       forward_d1;
  logic       loaded_d1;
  logic       mark_d1;
  logic [7:0] addr_d1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_d1    <= 1'b0;
      forward_d1 <= 1'b0;
    end else begin
      read_d1    <= read_now;
      forward_d1 <= read_now && forward_now;
    end
  end

  always_ff @(posedge clk) begin
    lane_d1   <= read_lane;
    loaded_d1 <= valid_now || forward_now;
    mark_d1   <= read_mark;
    addr_d1   <= read_addr;
  end

  // ==========================================================================
  // Write-back register
  // ==========================================================================

  // Each lane keeps the context of every RB whose read is issued and whose
  // write-back has not come yet.
  logic [LANES-1:0]                 push;
  logic [LANES-1:0]                 land;
  logic [LANES-1:0][7:0]            land_addr;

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

  for (genvar l = 0; l < LANES; l++) begin : g_context
    logic [DEPTH-1:0]      entry_valid;
    logic [DEPTH-1:0][7:0] entry_addr;
    logic [DEPTH-1:0]      entry_mark;
    logic [DEPTH-1:0]      entry_unloaded;
    logic [DEPTH-1:0]      entry_cancel;
    logic [DEPTH-1:0]      cancel_now;
    logic                  write_pointer;
    logic                  read_pointer;
    logic                  pop;

    assign push[l] = read_d1 && (lane_d1 == 1'(l));
    assign pop     = wb_valid[l];

    // An estimate completing now is newer than every read issued before.
    always_comb begin
      for (int i = 0; i < DEPTH; i++) begin
        cancel_now[i] = hold_new && (entry_addr[i] == hold_addr);
      end
    end

    assign land[l]      = pop && entry_valid[read_pointer]
                          && !entry_mark[read_pointer]
                          && !entry_unloaded[read_pointer]
                          && !entry_cancel[read_pointer]
                          && !cancel_now[read_pointer];
    assign land_addr[l] = entry_addr[read_pointer];

    always_ff @(posedge clk) begin
      if (!rst_n || mbist_run) begin
        entry_valid   <= '0;
        entry_cancel  <= '0;
        write_pointer <= 1'b0;
        read_pointer  <= 1'b0;
      end else begin
        for (int i = 0; i < DEPTH; i++) begin
          if (entry_valid[i] && cancel_now[i]) begin
            entry_cancel[i] <= 1'b1;
          end
        end
        if (pop) begin
          entry_valid[read_pointer] <= 1'b0;
          read_pointer              <= !read_pointer;
        end
        if (push[l]) begin
          entry_valid[write_pointer]  <= 1'b1;
          entry_cancel[write_pointer] <= hold_new && (hold_addr == addr_d1);
          write_pointer               <= !write_pointer;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (push[l]) begin
        entry_addr[write_pointer]     <= addr_d1;
        entry_mark[write_pointer]     <= mark_d1;
        entry_unloaded[write_pointer] <= !loaded_d1;
      end
    end

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_done || mbist_rest)
                     push[l] |-> !entry_valid[write_pointer] || (pop && write_pointer == read_pointer))
      else $error("chan_mem: context overflow on lane %0d", l);

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_done || mbist_rest)
                     pop |-> entry_valid[read_pointer])
      else $error("chan_mem: write-back without a context on lane %0d", l);
  end

  logic         wb_pending;
  logic [7:0]   wb_addr;
  logic [767:0] wb_word;
  logic         wb_load;
  logic         wb_clk;
  logic         wb_lane;

  // The register takes every write-back, landing or not, so that the gate
  // enable comes straight from the lane flops.
  assign wb_load = |land;

  always_comb begin
    wb_lane = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (wb_valid[l]) begin
        wb_lane = 1'(l);
      end
    end
  end

  clock_gate u_wb_gate (
    .clk         (clk),
    .enable      (|wb_valid),
    .test_enable (scan_en),
    .gated_clk   (wb_clk)
  );

  always_ff @(posedge wb_clk) begin
    wb_word <= wb_data[wb_lane];
    wb_addr <= land_addr[wb_lane];
  end

  // ==========================================================================
  // Port arbitration
  // ==========================================================================

  // Lane reads win, a write-back waits one cycle behind a read, and the held
  // estimate takes the next free cycle. An estimate therefore always lands
  // after a pending write-back of its address, which keeps the newer matrix.
  // During MBIST the macro ports belong to the engines, so an estimate taken
  // then is dropped and its valid bit stays clear.
  logic wb_write;
  logic estimate_write;

  assign wb_write       = wb_pending && !read_now;
  assign estimate_write = hold_full && !read_now && !wb_write;
  assign hold_taken     = estimate_write;

  always_ff @(posedge clk) begin
    if (!rst_n || mbist_run) begin
      wb_pending <= 1'b0;
    end else if (wb_load) begin
      wb_pending <= 1'b1;
    end else if (wb_write) begin
      wb_pending <= 1'b0;
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_done || mbist_rest)
                   (|wb_valid) |-> !wb_pending || wb_write)
    else $error("chan_mem: write-back register overrun");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_done || mbist_rest)
                   $onehot0(wb_valid))
    else $error("chan_mem: write-backs of two lanes in one cycle");

  // ==========================================================================
  // Macros
  // ==========================================================================

  logic         func_ce;
  logic         func_we;
  logic [7:0]   func_addr;
  logic [767:0] func_wdata;
  logic [767:0] macro_rdata;

  assign func_ce    = read_now || wb_write || estimate_write;
  assign func_we    = !read_now;
  assign func_addr  = read_now ? read_addr : (wb_write ? wb_addr : hold_addr);
  assign func_wdata = wb_write ? wb_word : hold_data;

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    logic         ce;
    logic         we;
    logic [7:0]   addr;
    logic [127:0] wdata;

    assign ce    = mbist_run ? mbist_ce[m]    : func_ce;
    assign we    = mbist_run ? mbist_we[m]    : func_we;
    assign addr  = mbist_run ? mbist_addr[m]  : func_addr;
    assign wdata = mbist_run ? mbist_wdata[m] : func_wdata[128*m +: 128];

    sram_256x128 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (ce),
      .we      (we),
      .addr    (addr),
      .wdata   (wdata),
      .rdata   (macro_rdata[128*m +: 128])
    );
  end

  // ==========================================================================
  // Read register
  // ==========================================================================

  // The holding register cannot change between the forward decision and this
  // load, since two completions are at least six cycles apart.
  logic [767:0] read_word;
  logic         read_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_d1 || mbist_run),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word <= forward_d1 ? hold_data : macro_rdata;
  end

  assign mat_data    = read_word;
  assign mbist_rdata = read_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mat_valid      <= '0;
      mat_loaded     <= 1'b0;
      unloaded_error <= 1'b0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        mat_valid[l] <= read_d1 && (lane_d1 == 1'(l));
      end
      mat_loaded     <= read_d1 && loaded_d1;
      unloaded_error <= read_d1 && !loaded_d1;
    end
  end

  // ==========================================================================
  // Valid bits
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n || mbist_run) begin
      valid_bits <= '0;
    end else if (estimate_write) begin
      valid_bits[hold_addr] <= 1'b1;
    end
  end

endmodule
