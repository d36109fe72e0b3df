// ============================================================================
// tb_scan_exit.sv : scan entry and exit at every clock pin level
// ============================================================================

`timescale 1ns / 1ps

// Counts the macro clock edges of one SRAM wrapper around each mode change.
// The bench binds it into every wrapper.
module tb_scan_exit_probe (
  input logic macro_clk,
  input logic ce,
  input logic we,
  input logic scan_en,
  input logic latched
);

  always @(posedge macro_clk) begin
    tb_scan_exit.macro_edge(ce, we, scan_en, latched);
  end

endmodule

module tb_scan_exit;

  localparam int  CASES          = 32;
  localparam int  POWER_UP_RESET = 8;
  localparam int  READY_TIMEOUT  = 256;
  localparam int  READY_HOLD     = 32;
  localparam int  RELEASE_CYCLES = 2;
  localparam int  SHIFT_CYCLES   = 100;
  localparam int  ERROR_LIMIT    = 20;
  localparam int  CORE_HIGH_PS   = 354;
  localparam int  CORE_LOW_PS    = 355;
  localparam real SCAN_HALF_NS   = 5.0;
  localparam real RING_HALF_NS   = 5.0;
  localparam real RING_START_NS  = 3.3;
  localparam real DRIVE_NS       = 0.1;
  localparam real SETTLE_NS      = 2.0;
  localparam real TIMEOUT_NS     = 200000.0;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         clk         = 1'b0;
  logic         rst_n       = 1'b0;

  logic         rxv_valid   = 1'b0;
  logic         rxv_ready;
  logic [191:0] rxv_data    = '0;
  logic         rxv_last    = 1'b0;

  logic         chest_valid = 1'b0;
  logic         chest_ready;
  logic [127:0] chest_data  = '0;
  logic [9:0]   chest_rb    = '0;
  logic [2:0]   chest_beat  = '0;

  logic         llr_valid;
  logic [95:0]  llr_data;
  logic         llr_last;

  logic         ring_clk    = 1'b0;
  logic         ring_rst_n  = 1'b0;
  logic         ring_si     = 1'b0;
  logic         ring_so;
  logic         ring_shift  = 1'b0;
  logic         ring_update = 1'b0;

  logic         scan_clk    = 1'b0;
  logic         scan_en     = 1'b0;
  logic         scan_mode   = 1'b0;
  logic [15:0]  scan_in     = '0;
  logic [15:0]  scan_out;
  logic         mbist_mode  = 1'b0;
  logic         mbist_done;
  logic         mbist_fail;

  shrike_mdet dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .rxv_valid   (rxv_valid),
    .rxv_ready   (rxv_ready),
    .rxv_data    (rxv_data),
    .rxv_last    (rxv_last),
    .chest_valid (chest_valid),
    .chest_ready (chest_ready),
    .chest_data  (chest_data),
    .chest_rb    (chest_rb),
    .chest_beat  (chest_beat),
    .llr_valid   (llr_valid),
    .llr_data    (llr_data),
    .llr_last    (llr_last),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_si     (ring_si),
    .ring_so     (ring_so),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .scan_clk    (scan_clk),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .mbist_mode  (mbist_mode),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail)
  );

  bind sram_256x128 tb_scan_exit_probe u_scan_exit_probe (
    .macro_clk (macro_clk),
    .ce        (ce),
    .we        (we),
    .scan_en   (scan_en),
    .latched   (u_macro_gate.u_icg.enable_latched)
  );

  bind sram_64x256 tb_scan_exit_probe u_scan_exit_probe (
    .macro_clk (macro_clk),
    .ce        (ce),
    .we        (we),
    .scan_en   (scan_en),
    .latched   (u_macro_gate.u_icg.enable_latched)
  );

  bind sram_256x64 tb_scan_exit_probe u_scan_exit_probe (
    .macro_clk (macro_clk),
    .ce        (ce),
    .we        (we),
    .scan_en   (scan_en),
    .latched   (u_macro_gate.u_icg.enable_latched)
  );

  // ==========================================================================
  // Cases
  // ==========================================================================

  // Case n (from 1) takes its exit order from (n - 1) / 16, its entry levels
  // from (n - 1) / 4 % 4 and its exit levels from (n - 1) % 4, so case 1 is
  // the exit with clk high and scan_clk low and case 2 the same with clk low.
  typedef struct {
    bit entry_clk;
    bit entry_scan_clk;
    bit exit_clk;
    bit exit_scan_clk;
    bit enable_first;
  } scan_case_t;

  localparam bit ENTRY_CLK      [4] = '{1'b1, 1'b1, 1'b0, 1'b0};
  localparam bit ENTRY_SCAN_CLK [4] = '{1'b0, 1'b1, 1'b0, 1'b1};
  localparam bit EXIT_CLK       [4] = '{1'b1, 1'b0, 1'b1, 1'b0};
  localparam bit EXIT_SCAN_CLK  [4] = '{1'b0, 1'b0, 1'b1, 1'b1};

  function automatic scan_case_t case_of(input int n);
    scan_case_t c;
    c.entry_clk      = ENTRY_CLK[(n - 1) / 4 % 4];
    c.entry_scan_clk = ENTRY_SCAN_CLK[(n - 1) / 4 % 4];
    c.exit_clk       = EXIT_CLK[(n - 1) % 4];
    c.exit_scan_clk  = EXIT_SCAN_CLK[(n - 1) % 4];
    c.enable_first   = (n - 1) / 16 == 1;
    return c;
  endfunction

  function automatic string case_text(input scan_case_t c);
    return $sformatf("entry clk %b scan_clk %b, exit clk %b scan_clk %b, %s",
                     c.entry_clk, c.entry_scan_clk, c.exit_clk, c.exit_scan_clk,
                     c.enable_first ? "scan_en before scan_mode" : "scan_en with scan_mode");
  endfunction

  // ==========================================================================
  // Checks
  // ==========================================================================

  int    errors       = 0;
  int    current_case = 0;
  string step         = "power-up";

  task automatic fail(input string message);
    errors++;
    $display("ERROR case %0d, %s: %s", current_case, step, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL");
      $fatal(1, "%0d checks failed", errors);
    end
  endtask

  // macro clock edges of the current step
  int edges;
  int idle_edges;
  int latched_idle_edges;
  int write_edges;

  function automatic void macro_edge(input logic ce, input logic we, input logic scan_en,
                                     input logic latched);
    edges++;
    if (ce !== 1'b1 && scan_en !== 1'b1) idle_edges++;
    if (latched !== 1'b1) latched_idle_edges++;
    if (ce === 1'b1 && we === 1'b1) write_edges++;
  endfunction

  function automatic void clear_edges();
    edges              = 0;
    idle_edges         = 0;
    latched_idle_edges = 0;
    write_edges        = 0;
  endfunction

  // A gate that passed an edge without an open latch is broken, whatever the
  // mode. Idle edges at a mode change are legal and only reported.
  task automatic report_edges(input string change);
    $display("case %0d %s: %0d macro clock edges, %0d with ce and scan_en low, %0d writes",
             current_case, change, edges, idle_edges, write_edges);
    if (latched_idle_edges != 0) begin
      fail($sformatf("%0d macro clock edges passed with the gate latch closed", latched_idle_edges));
    end
    clear_edges();
  endtask

  task automatic check_quiet_port();
    if (llr_valid !== 1'b0 || llr_last !== 1'b0) begin
      fail($sformatf("soft-bit port active (valid %b, last %b)", llr_valid, llr_last));
    end
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) begin
      fail($sformatf("MBIST outputs active (done %b, fail %b)", mbist_done, mbist_fail));
    end
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // The core clock toggles while clk_run is high and otherwise keeps its
  // level, which park_clk then sets.
  bit clk_run = 1'b1;

  initial begin : core_clock
    forever begin
      wait (clk_run);
      #(real'(clk ? CORE_HIGH_PS : CORE_LOW_PS) / 1000.0);
      if (clk_run) clk = ~clk;
    end
  end

  task automatic park_clk(input bit level);
    clk_run = 1'b0;
    #(SETTLE_NS);
    clk = level;
    #(SETTLE_NS);
  endtask

  task automatic run_clk();
    clk_run = 1'b1;
  endtask

  initial begin : ring_clock
    #(RING_START_NS);
    forever begin
      ring_clk = 1'b1;
      #(RING_HALF_NS);
      ring_clk = 1'b0;
      #(RING_HALF_NS);
    end
  end

  // One test clock cycle from scan_clk low: rising edge, then inputs, then
  // the falling edge.
  task automatic test_cycle(input logic [15:0] pattern);
    #(SCAN_HALF_NS);
    scan_clk = 1'b1;
    #(DRIVE_NS);
    scan_in = pattern;
    #(SCAN_HALF_NS - DRIVE_NS);
    scan_clk = 1'b0;
  endtask

  // ==========================================================================
  // Reset release
  // ==========================================================================

  // As at power-up: the ring reset ends after two ring edges, the core reset
  // two ring edges later, just after a core clock edge.
  task automatic release_resets();
    repeat (POWER_UP_RESET) @(posedge clk);
    repeat (2) @(posedge ring_clk);
    #(1.0);
    ring_rst_n = 1'b1;
    repeat (2) @(posedge ring_clk);
    @(posedge clk);
    #(DRIVE_NS);
    if (rxv_ready !== 1'b0 || chest_ready !== 1'b0) begin
      fail($sformatf("ready high in reset (rxv %b, chest %b)", rxv_ready, chest_ready));
    end
    rst_n = 1'b1;
  endtask

  // rxv_ready follows the frame's slots when idle, so only its first rise is
  // timed, against the one after power-up. chest_ready stays high from then on.
  int power_up_cycles = -1;

  task automatic leave_reset();
    int cycles;
    step = "leaving reset";
    release_resets();
    cycles = 0;
    while (1) begin
      @(negedge clk);
      check_quiet_port();
      if (rxv_ready === 1'b1) break;
      if (chest_ready !== 1'b0) begin
        fail("chest_ready high before rxv_ready");
      end
      cycles++;
      if (cycles > READY_TIMEOUT) begin
        fail($sformatf("rxv_ready not high %0d cycles after the reset", READY_TIMEOUT));
        return;
      end
    end
    repeat (READY_HOLD) begin
      if (chest_ready !== 1'b1) begin
        fail("chest_ready low after the reset");
      end
      @(negedge clk);
      check_quiet_port();
    end
    $display("case %0d: rxv_ready rose %0d core cycles after the core reset ended",
             current_case, cycles);
    if (power_up_cycles < 0) begin
      power_up_cycles = cycles;
    end else if (cycles != power_up_cycles) begin
      fail($sformatf("rxv_ready rose after %0d cycles, %0d after power-up", cycles, power_up_cycles));
    end
  endtask

  // ==========================================================================
  // Scan entry, shift and exit
  // ==========================================================================

  task automatic run_case(input int n);
    scan_case_t  c;
    logic [15:0] pattern;
    c            = case_of(n);
    current_case = n;
    pattern      = 16'hace1 ^ 16'(n);
    $display("case %0d: %s", n, case_text(c));

    // both resets, then the clock pins at the entry levels
    step = "scan entry";
    @(posedge clk);
    #(DRIVE_NS);
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4) @(posedge clk);
    park_clk(c.entry_clk);
    scan_clk = c.entry_scan_clk;
    #(SETTLE_NS);
    clear_edges();
    scan_mode = 1'b1;
    scan_en   = 1'b1;
    #(SETTLE_NS);
    report_edges("entry");

    // shift with the resets released two test clock cycles ahead
    step = "scan shift";
    if (scan_clk) begin
      #(SCAN_HALF_NS);
      scan_clk = 1'b0;
    end
    test_cycle('0);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    repeat (RELEASE_CYCLES) test_cycle('0);
    for (int i = 0; i < SHIFT_CYCLES; i++) begin
      pattern = {pattern[14:0], pattern[15] ^ pattern[13] ^ pattern[12] ^ pattern[10]};
      test_cycle(pattern);
    end
    #(SCAN_HALF_NS);
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;

    // one more test clock cycle, which stops at the exit level of scan_clk
    #(SCAN_HALF_NS);
    scan_clk = 1'b1;
    #(SCAN_HALF_NS);
    if (!c.exit_scan_clk) scan_clk = 1'b0;
    #(SETTLE_NS);
    clk = c.exit_clk;
    #(SETTLE_NS);
    report_edges("shift");

    step = "scan exit";
    scan_en = 1'b0;
    if (c.enable_first) #(SETTLE_NS);
    scan_mode = 1'b0;
    #(SETTLE_NS);
    report_edges("exit");
    scan_in = '0;

    run_clk();
    leave_reset();
    report_edges("reset");
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : main
    int first;
    int last;
    first = 1;
    last  = CASES;
    if ($value$plusargs("case=%d", first)) begin
      last = first;
    end
    if (first < 1 || last > CASES) begin
      $display("BENCH FAIL");
      $fatal(1, "no case %0d", first);
    end

    leave_reset();
    clear_edges();
    for (int n = first; n <= last; n++) begin
      run_case(n);
    end

    $display("%0d case(s) run, %0d error(s)", last - first + 1, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d checks failed", errors);
    end
    $finish;
  end

  initial begin : watchdog
    #(TIMEOUT_NS);
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

endmodule
