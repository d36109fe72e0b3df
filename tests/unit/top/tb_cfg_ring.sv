// ============================================================================
// tb_cfg_ring.sv : configuration ring, core copy and status read-back
// ============================================================================

`timescale 1ns / 1ps

module tb_cfg_ring;

  localparam int  RING_BITS   = 66;
  localparam real CORE_HALF   = 0.3545;
  localparam real RING_HALF   = 5.0;
  localparam real RING_DRIVE  = 1.0;
  localparam int  TIMEOUT     = 200000;

  // ==========================================================================
  // Unit and its reset synchronizers, as at the top
  // ==========================================================================

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        ring_si = 1'b0;
  logic        ring_shift = 1'b0;
  logic        ring_update = 1'b0;
  logic        ring_so;
  logic [49:0] status = '0;
  logic [3:0]  cfg_lms_shift;
  logic [3:0]  cfg_llr_shift;
  logic        cfg_lms_enable;

  logic        core_reset_n;
  logic        ring_reset_n;
  logic        core_stage_n;
  logic        core_unit_n;

  always #(CORE_HALF) clk = ~clk;

  initial begin
    #3.3;
    forever begin
      #(RING_HALF) ring_clk = ~ring_clk;
    end
  end

  reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_reset_n)
  );

  reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .rst_out_n (ring_reset_n)
  );

  always_ff @(posedge clk) begin
    core_stage_n <= core_reset_n;
    core_unit_n  <= core_stage_n;
  end

  cfg_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .ring_si        (ring_si),
    .ring_shift     (ring_shift),
    .ring_update    (ring_update),
    .ring_so        (ring_so),
    .clk            (clk),
    .rst_n          (core_unit_n),
    .scan_mode      (1'b0),
    .status         (status),
    .cfg_lms_shift  (cfg_lms_shift),
    .cfg_llr_shift  (cfg_llr_shift),
    .cfg_lms_enable (cfg_lms_enable)
  );

  // ==========================================================================
  // Ring operations
  // ==========================================================================

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %s", message);
  endtask

  function automatic logic [8:0] setting(input int lms_shift, input int llr_shift, input bit lms_enable);
    return {lms_enable, 4'(llr_shift), 4'(lms_shift)};
  endfunction

  task automatic ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
    #(RING_DRIVE);
  endtask

  // bit 63 first, so bit 0 ends next to ring_si; update on the next cycle
  task automatic configure(input logic [8:0] value, input bit with_update);
    logic [63:0] word;
    word = {55'd0, value};
    for (int b = 63; b >= 0; b--) begin
      ring_shift = 1'b1;
      ring_si    = word[b];
      ring_cycles(1);
    end
    ring_shift  = 1'b0;
    ring_si     = 1'b0;
    ring_update = with_update;
    ring_cycles(1);
    ring_update = 1'b0;
  endtask

  task automatic read_ring(output logic [RING_BITS-1:0] value);
    ring_cycles(2);
    ring_shift = 1'b1;
    for (int b = RING_BITS - 1; b >= 0; b--) begin
      @(posedge ring_clk);
      value[b] = ring_so;
      #(RING_DRIVE);
    end
    ring_shift = 1'b0;
  endtask

  task automatic ring_reset(input int cycles);
    ring_rst_n = 1'b0;
    ring_cycles(cycles);
    ring_rst_n = 1'b1;
  endtask

  task automatic core_reset(input int cycles);
    @(posedge clk);
    #0.1;
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
  endtask

  task automatic expect_core(input logic [8:0] value, input string step);
    logic [8:0] seen;
    seen = {cfg_lms_enable, cfg_llr_shift, cfg_lms_shift};
    if (seen !== value) begin
      fail($sformatf("%s: core configuration %h, expected %h", step, seen, value));
    end
  endtask

  task automatic expect_ring(input logic [8:0] held, input logic [49:0] flags, input string step);
    logic [RING_BITS-1:0] value;
    read_ring(value);
    if (value !== {flags, 7'd0, held}) begin
      fail($sformatf("%s: ring read %h, expected %h", step, value, {flags, 7'd0, held}));
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // The core copy is watched for changes between the checks.
  logic [8:0] core_copy;
  int         core_changes = 0;

  assign core_copy = {cfg_lms_enable, cfg_llr_shift, cfg_lms_shift};

  always @(core_copy) begin
    core_changes++;
  end

  logic [8:0] defaults;
  logic [8:0] first;
  logic [8:0] second;
  logic [8:0] third;

  initial begin : sequence_of_steps
    int changes;
    defaults = setting(7, 12, 1'b1);
    first    = setting(3, 9, 1'b0);
    second   = setting(11, 14, 1'b1);
    third    = setting(5, 2, 1'b1);

    // power-up with both resets
    ring_cycles(3);
    #0.2;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ring_cycles(4);
    expect_core(defaults, "after power-up");
    expect_ring(defaults, '0, "read after power-up");

    // update, shifting from the first ring cycle after a ring reset
    ring_reset(3);
    configure(first, 1'b1);
    ring_cycles(2);
    expect_core(first, "update after a ring reset");

    // status read-back, with the held configuration in the low bits
    // a status change reaches the ring within eight ring cycles
    status = 50'h2_abcd_1234_5678;
    ring_cycles(8);
    expect_ring(first, 50'h2_abcd_1234_5678, "status read");

    // shift without update changes nothing
    configure(second, 1'b0);
    ring_cycles(3);
    expect_core(first, "shift without update");

    // An odd number of updates leaves the toggle at one, and a ring reset
    // alone then clears it.
    configure(third, 1'b1);
    configure(second, 1'b1);
    ring_cycles(3);
    expect_core(second, "third update");
    if (u_ring.request !== 1'b1) begin
      fail("the request toggle is not at one before the ring reset");
    end
    changes = core_changes;
    ring_reset(4);
    ring_cycles(4);
    expect_core(second, "ring reset alone");
    if (core_changes != changes) begin
      fail("the core configuration moved during a ring reset");
    end
    expect_ring(defaults, 50'h2_abcd_1234_5678, "held configuration after a ring reset");

    // core reset alone takes the held configuration when it ends
    configure(third, 1'b1);
    ring_cycles(3);
    expect_core(third, "update before a core reset");
    core_reset(20);
    repeat (8) @(posedge clk);
    expect_core(third, "core reset alone");

    // an update during a core reset is taken when the reset ends
    fork
      core_reset(1500);
      begin
        ring_cycles(4);
        configure(first, 1'b1);
      end
    join
    repeat (8) @(posedge clk);
    expect_core(first, "update during a core reset");

    // both resets together return everything to the defaults
    fork
      core_reset(60);
      ring_reset(5);
    join
    ring_cycles(4);
    expect_core(defaults, "both resets");

    // status follows a change after a core reset
    status = 50'h1_0000_0000_0003;
    ring_cycles(8);
    expect_ring(defaults, 50'h1_0000_0000_0003, "status after both resets");

    if (errors == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  end

  initial begin : watchdog
    #(TIMEOUT);
    $fatal(1, "BENCH FAIL watchdog");
  end

endmodule
