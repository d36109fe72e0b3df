// ============================================================================
// top_xcheck_tb.sv : known control outputs after reset, four states
// ============================================================================

`timescale 1ns/1ps

module top_xcheck_tb;

  localparam int  RESET_CYCLES  = 8;
  localparam int  CHECK_CYCLES  = 500;
  localparam int  FORCE_CYCLE   = 300;
  localparam int  RING_SETTLE   = 8;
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
  logic         ring_so;
  logic         scan_clk    = 1'b0;
  logic [15:0]  scan_out;
  logic         mbist_done;
  logic         mbist_fail;

  always #(CORE_HALF_NS) clk = ~clk;

  initial begin
    #3.3;
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  always #(SCAN_HALF_NS) scan_clk = ~scan_clk;

  // Data and ring inputs idle at zero, test pins at their functional values.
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
    .ring_si     (1'b0),
    .ring_so     (ring_so),
    .ring_shift  (1'b0),
    .ring_update (1'b0),
    .scan_clk    (scan_clk),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out),
    .mbist_mode  (1'b0),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail)
  );

  // ==========================================================================
  // Failure test
  // ==========================================================================

  // +force_x=NAME puts an unknown on one control output part-way through the
  // check, which the check must report.
  string forced = "";

  task automatic force_unknown(input string name);
    case (name)
      "rxv_ready"   : force dut.rxv_ready   = 1'bx;
      "chest_ready" : force dut.chest_ready = 1'bx;
      "llr_valid"   : force dut.llr_valid   = 1'bx;
      "llr_last"    : force dut.llr_last    = 1'bx;
      "ring_so"     : force dut.ring_so     = 1'bx;
      "mbist_done"  : force dut.mbist_done  = 1'bx;
      "mbist_fail"  : force dut.mbist_fail  = 1'bx;
      "scan_out"    : force dut.scan_out    = 'x;
      default       : $error("no control output %s to force", name);
    endcase
    $display("xcheck: %s forced unknown", name);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // ring_so shifts out the status register, which has no reset and takes
  // the status within eight ring clock cycles after the core reset ends.
  bit ring_settled = 1'b0;

  initial begin : ring_settle
    wait (rst_n === 1'b1);
    repeat (RING_SETTLE) @(posedge ring_clk);
    #(RING_DRIVE_NS);
    ring_settled = 1'b1;
  end

  initial begin : sequence_of_steps
    int unknown_cycles;
    int first_unknown;
    int ring_from;
    logic [22:0] controls;

    void'($value$plusargs("force_x=%s", forced));

    // both resets asserted with every clock running, ring reset released first
    repeat (RESET_CYCLES) @(posedge clk);
    repeat (2) @(posedge ring_clk);
    #(RING_DRIVE_NS);
    ring_rst_n = 1'b1;
    repeat (2) @(posedge ring_clk);
    @(posedge clk);
    #(DRIVE_NS);
    rst_n = 1'b1;

    unknown_cycles = 0;
    first_unknown  = -1;
    ring_from      = -1;
    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      if (cycle == FORCE_CYCLE && forced != "") force_unknown(forced);
      @(posedge clk);
      #(DRIVE_NS);
      if (ring_settled && ring_from < 0) ring_from = cycle;
      controls = {rxv_ready, chest_ready, llr_valid, llr_last, ring_settled ? ring_so : 1'b0,
                  mbist_done, mbist_fail, scan_out};
      if ($isunknown(controls)) begin
        if (unknown_cycles < 8) begin
          $display("xcheck: cycle %0d after reset: rxv_ready %b chest_ready %b llr_valid %b llr_last %b ring_so %b mbist_done %b mbist_fail %b scan_out %b",
                   cycle, rxv_ready, chest_ready, llr_valid, llr_last, ring_so, mbist_done, mbist_fail, scan_out);
        end
        if (first_unknown < 0) first_unknown = cycle;
        unknown_cycles++;
      end
    end

    $display("xcheck: %0d core cycles after reset (ring_so from cycle %0d), %0d with an unknown control output",
             CHECK_CYCLES, ring_from, unknown_cycles);
    if (ring_from < 0) begin
      $error("ring_so never checked");
      unknown_cycles++;
    end
    if (unknown_cycles == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("control output unknown from cycle %0d after reset", first_unknown);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
