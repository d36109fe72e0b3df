// ============================================================================
// top_netsim_tb.sv : scan and MBIST on the top and partition netlists
// ============================================================================

`timescale 1ns/1ps

module top_netsim_tb;

  import mdet_fault_pkg::*;

  localparam int  CHAINS        = 16;
  localparam int  RING_BITS     = 66;
  localparam int  STATUS_BITS   = 22;
  localparam int  MACRO_FLAGS   = 44;
  localparam int  RESET_CYCLES  = 8;
  localparam int  READY_TIMEOUT = 64;
  localparam int  MBIST_TIMEOUT = 20000;
  localparam int  MBIST_STATUS  = 8;
  localparam int  MBIST_CLEAR   = 16;
  localparam real CORE_HALF_NS  = 0.3545;
  localparam real RING_HALF_NS  = 5.0;
  localparam real SCAN_HALF_NS  = 5.0;
  localparam real DRIVE_NS      = 0.1;
  localparam real RING_DRIVE_NS = 1.0;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         clk         = 1'b0;
  logic         rst_n       = 1'b0;
  logic         rxv_ready;
  logic         chest_ready;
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
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         mbist_mode  = 1'b0;
  logic         mbist_done;
  logic         mbist_fail;

  // Every clock runs at its own period throughout, so that the clock
  // multiplexers must choose the test clock in scan mode.
  always #(CORE_HALF_NS) clk = ~clk;

  initial begin
    #3.3;
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  always #(SCAN_HALF_NS) scan_clk = ~scan_clk;

  shrike_mdet dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .rxv_valid   (1'b0),
    .rxv_ready   (rxv_ready),
    .rxv_data    (192'd0),
    .rxv_last    (1'b0),
    .chest_valid (1'b0),
    .chest_ready (chest_ready),
    .chest_data  (128'd0),
    .chest_rb    (10'd0),
    .chest_beat  (3'd0),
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

  scan_check #(
    .CHAINS   (CHAINS),
    .DRIVE_NS (1.0)
  ) u_scan (
    .clk      (scan_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // ==========================================================================
  // Results
  // ==========================================================================

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $error("%s", message);
  endtask

  // ==========================================================================
  // Resets and ring
  // ==========================================================================

  // The mode pins change only while both resets are asserted.
  task automatic enter_mode(input logic scan);
    @(posedge clk);
    #(DRIVE_NS);
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    scan_en    = 1'b0;
    repeat (2) @(posedge clk);
    #(DRIVE_NS);
    scan_mode = scan;
    repeat (RESET_CYCLES) @(posedge clk);
    repeat (2) @(posedge ring_clk);
    #(RING_DRIVE_NS);
    ring_rst_n = 1'b1;
    repeat (2) @(posedge ring_clk);
    @(posedge clk);
    #(DRIVE_NS);
    rst_n = 1'b1;
  endtask

  task automatic wait_ready();
    for (int cycles = 0; cycles < READY_TIMEOUT; cycles++) begin
      @(posedge clk);
      #(DRIVE_NS);
      if (rxv_ready === 1'b1 && chest_ready === 1'b1) return;
    end
    fail($sformatf("ready not high after reset (rxv %b, chest %b)", rxv_ready, chest_ready));
  endtask

  // Status bits leave on ring_so from bit 65 down, one a ring clock.
  task automatic ring_status(output logic [RING_BITS-1:0] status);
    repeat (MBIST_STATUS) @(posedge ring_clk);
    #(RING_DRIVE_NS);
    ring_shift = 1'b1;
    for (int b = RING_BITS - 1; b >= 0; b--) begin
      status[b] = ring_so;
      @(posedge ring_clk);
      #(RING_DRIVE_NS);
    end
    ring_shift = 1'b0;
  endtask

  // ==========================================================================
  // MBIST
  // ==========================================================================

  // Ring flag f is partition f / 10 macro f % 10, or delay-buffer macro f - 40.
  function automatic string macro_instance(input int flag);
    int partition;
    int macro;
    if (flag >= 40) return $sformatf("u_delay_buffer.u_sram%0d.u_macro", flag - 40);
    partition = flag / 10;
    macro     = flag % 10;
    if (macro < 6) return $sformatf("u_part%0d.u_chan_mem.g_macro[%0d].u_sram.u_macro", partition, macro);
    return $sformatf("u_part%0d.u_lane%0d.u_buffer.g_macro[%0d].u_sram.u_macro", partition,
                     (macro - 6) / 2, (macro - 6) % 2);
  endfunction

  // Stuck cells from plusargs fault_flag0 and fault_flag1. The defaults are
  // a channel macro of partition 2 and a delay-buffer macro.
  task automatic arm_faults(output logic [MACRO_FLAGS-1:0] expected);
    int flags [2] = '{26, 42};
    expected = '0;
    clear_faults();
    for (int n = 0; n < 2; n++) begin
      void'($value$plusargs($sformatf("fault_flag%0d=%%d", n), flags[n]));
      void'(add_fault(macro_instance(flags[n]), 17 + n, 5 + 11 * n, n[0]));
      expected[flags[n]] = 1'b1;
      $display("MBIST fault: word %0d bit %0d of %s stuck at %0d", 17 + n, 5 + 11 * n,
               macro_instance(flags[n]), n);
    end
    armed = 1'b1;
  endtask

  task automatic mbist_pass(input string name, input logic [MACRO_FLAGS-1:0] expected);
    int cycles;
    logic faulty;
    logic [RING_BITS-1:0] status;
    faulty = expected != '0;

    @(posedge clk);
    #(DRIVE_NS);
    mbist_mode = 1'b1;
    for (cycles = 1; cycles <= MBIST_TIMEOUT; cycles++) begin
      @(posedge clk);
      #(DRIVE_NS);
      if (mbist_done === 1'b1) break;
      if (mbist_done !== 1'b0) begin
        fail($sformatf("MBIST %s: mbist_done %b in cycle %0d", name, mbist_done, cycles));
        break;
      end
      if (!faulty && mbist_fail !== 1'b0) begin
        fail($sformatf("MBIST %s: mbist_fail %b in cycle %0d", name, mbist_fail, cycles));
        break;
      end
    end
    $display("MBIST %s: done %b after %0d cycles, mbist_fail %b", name, mbist_done, cycles, mbist_fail);

    ring_status(status);
    $display("MBIST %s: ring status %h, macro flags %h, expected %h", name, status[STATUS_BITS-1:0],
             status[RING_BITS-1:STATUS_BITS], expected);
    if (mbist_done !== 1'b1 || mbist_fail !== faulty || status[20] !== 1'b1 ||
        status[21] !== faulty || status[RING_BITS-1:STATUS_BITS] !== expected) begin
      fail($sformatf("MBIST %s: done %b, mbist_fail %b, ring flags %h, expected done 1, fail %b, flags %h",
                     name, mbist_done, mbist_fail, status[RING_BITS-1:STATUS_BITS], faulty, expected));
      $display("MBIST %s: FAIL", name);
    end else begin
      $display("MBIST %s: PASS", name);
    end

    @(posedge clk);
    #(DRIVE_NS);
    mbist_mode = 1'b0;
    repeat (MBIST_CLEAR) @(posedge clk);
    #(DRIVE_NS);
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) begin
      fail($sformatf("MBIST %s: results %b %b after mbist_mode fell", name, mbist_done, mbist_fail));
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin : sequence_of_steps
    int scan_failures;
    logic [MACRO_FLAGS-1:0] expected;

    // scan shift on the test clock, from the unknown start state
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    scan_mode  = 1'b1;
    scan_en    = 1'b1;
    u_scan.run(1, scan_failures);
    errors += scan_failures;
    $display("scan shrike_mdet: %s", scan_failures == 0 ? "PASS" : "FAIL");

    // March C- at core speed, clean and then with stuck cells
    // Stuck cells in the clean pass are the bench's own failure test.
    enter_mode(1'b0);
    wait_ready();
    if ($test$plusargs("fault_in_clean_pass")) arm_faults(expected);
    mbist_pass("clean", '0);
    arm_faults(expected);
    mbist_pass("stuck cells", expected);
    clear_faults();

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
