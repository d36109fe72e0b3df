// ============================================================================
// part_netsim_tb.sv : scan and MBIST on the partition netlist
// ============================================================================

`timescale 1ns/1ps

module part_netsim_tb;

  import mdet_fault_pkg::*;

  localparam int  CHAINS        = 4;
  localparam int  MACRO_FLAGS   = 10;
  localparam int  RESET_CYCLES  = 8;
  localparam int  MBIST_TIMEOUT = 20000;
  localparam int  MBIST_SETTLE  = 8;
  localparam real TEST_HALF_NS  = 5.0;
  localparam real CORE_HALF_NS  = 0.3545;
  localparam real DRIVE_NS      = 0.1;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic              clk       = 1'b0;
  logic              rst_n     = 1'b0;
  logic              scan_en   = 1'b0;
  logic [3:0]        scan_in;
  logic [3:0]        scan_out;
  logic              mbist_run = 1'b0;
  logic              mbist_done;
  logic [9:0]        mbist_fail;
  logic              llr_valid;
  logic [95:0]       llr_data;
  logic [8:0]        llr_seq;
  logic              llr_real;
  logic              llr_last;
  logic              err_unloaded;
  logic              err_chest_partial;

  real half_ns = TEST_HALF_NS;

  always #(half_ns) clk = ~clk;

  mdet_part dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .mbist_run         (mbist_run),
    .mbist_done        (mbist_done),
    .mbist_fail        (mbist_fail),
    .cfg_lms_shift     (4'd0),
    .cfg_llr_shift     (4'd0),
    .cfg_lms_enable    (1'b0),
    .rb_start          (1'b0),
    .rb_lane           (1'b0),
    .rb_addr           (8'd0),
    .rb_mark           (1'b0),
    .vec_valid         (1'b0),
    .vec_data          (192'd0),
    .vec_seq           (9'd0),
    .vec_real          (1'b0),
    .vec_last          (1'b0),
    .est_valid         (1'b0),
    .est_addr          (8'd0),
    .est_beat          (3'd0),
    .est_data          (128'd0),
    .llr_valid         (llr_valid),
    .llr_data          (llr_data),
    .llr_seq           (llr_seq),
    .llr_real          (llr_real),
    .llr_last          (llr_last),
    .err_unloaded      (err_unloaded),
    .err_chest_partial (err_chest_partial)
  );

  scan_check #(
    .CHAINS   (CHAINS),
    .DRIVE_NS (1.0)
  ) u_scan (
    .clk      (clk),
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
  // MBIST
  // ==========================================================================

  // Flag k of mbist_fail is channel macro k for k < 6 and lane buffer macro
  // k - 6 above it.
  function automatic string macro_instance(input int flag);
    if (flag < 6) return $sformatf("u_chan_mem.g_macro[%0d].u_sram.u_macro", flag);
    return $sformatf("u_lane%0d.u_buffer.g_macro[%0d].u_sram.u_macro", (flag - 6) / 2, (flag - 6) % 2);
  endfunction

  task automatic core_reset();
    half_ns = CORE_HALF_NS;
    @(posedge clk);
    #(DRIVE_NS);
    scan_en = 1'b0;
    rst_n   = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #(DRIVE_NS);
    rst_n = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
  endtask

  task automatic mbist_pass(input string name, input logic [MACRO_FLAGS-1:0] expected);
    int cycles;
    #(DRIVE_NS);
    mbist_run = 1'b1;
    for (cycles = 1; cycles <= MBIST_TIMEOUT; cycles++) begin
      @(posedge clk);
      #(DRIVE_NS);
      if (mbist_done === 1'b1) break;
      if (mbist_done !== 1'b0) begin
        fail($sformatf("MBIST %s: mbist_done %b in cycle %0d", name, mbist_done, cycles));
        break;
      end
      if (expected == '0 && mbist_fail !== '0) begin
        fail($sformatf("MBIST %s: mbist_fail %b in cycle %0d", name, mbist_fail, cycles));
        break;
      end
    end
    $display("MBIST %s: done %b after %0d cycles, mbist_fail %b, expected %b", name, mbist_done,
             cycles, mbist_fail, expected);
    if (mbist_done !== 1'b1 || mbist_fail !== expected) begin
      fail($sformatf("MBIST %s: done %b, mbist_fail %b, expected done 1 and %b", name, mbist_done,
                     mbist_fail, expected));
      $display("MBIST %s: FAIL", name);
    end else begin
      $display("MBIST %s: PASS", name);
    end
    mbist_run = 1'b0;
    repeat (MBIST_SETTLE) @(posedge clk);
    #(DRIVE_NS);
    if (mbist_done !== 1'b0 || mbist_fail !== '0) begin
      fail($sformatf("MBIST %s: results %b %b after mbist_run fell", name, mbist_done, mbist_fail));
    end
  endtask

  // One stuck cell in the macro of a flag, from plusargs. The defaults are a
  // channel macro.
  task automatic arm_fault(output logic [MACRO_FLAGS-1:0] expected);
    int flag  = 3;
    int word  = 17;
    int index = 77;
    int value = 1;
    void'($value$plusargs("fault_flag=%d", flag));
    void'($value$plusargs("fault_word=%d", word));
    void'($value$plusargs("fault_bit=%d", index));
    void'($value$plusargs("fault_value=%d", value));
    clear_faults();
    void'(add_fault(macro_instance(flag), word, index, value[0]));
    armed    = 1'b1;
    expected = MACRO_FLAGS'(1) << flag;
    $display("MBIST fault: word %0d bit %0d of %s stuck at %0d", word, index, macro_instance(flag), value);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin : sequence_of_steps
    int scan_failures;
    logic [MACRO_FLAGS-1:0] expected;

    // scan shift at the test clock, from the unknown start state
    scan_en = 1'b1;
    rst_n   = 1'b1;
    u_scan.run(1, scan_failures);
    errors += scan_failures;
    $display("scan mdet_part: %s", scan_failures == 0 ? "PASS" : "FAIL");

    // March C- at core speed, clean and then with one stuck cell
    // A stuck cell in the clean pass is the bench's own failure test.
    core_reset();
    if ($test$plusargs("fault_in_clean_pass")) arm_fault(expected);
    mbist_pass("clean", '0);
    arm_fault(expected);
    mbist_pass("stuck cell", expected);
    clear_faults();

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
