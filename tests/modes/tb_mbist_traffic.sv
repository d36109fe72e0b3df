// ============================================================================
// tb_mbist_traffic.sv : MBIST raised over traffic, then both resets
// ============================================================================

`timescale 1ns/1ps

module tb_mbist_traffic;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int  LATENCY         = 480;
  localparam int  RING_BITS       = 66;
  localparam int  STATUS_BITS     = 22;

  localparam int  MAX_ITEMS       = 4096;
  localparam int  MAX_BEATS       = 512;
  localparam int  MAX_EVENTS      = 16;
  localparam int  MAX_INTERVALS   = 1024;

  localparam int  POWER_UP_RESET  = 8;
  localparam int  READY_TIMEOUT   = 256;
  localparam int  MBIST_TIMEOUT   = 10000;
  localparam int  MBIST_SETTLE    = 4;
  localparam int  RING_TIMEOUT    = 2000;
  localparam int  WATCHDOG_CYCLES = 40000;
  localparam int  ERROR_LIMIT     = 8;

  localparam int  STATUS_IDLE     = 1;
  localparam real DRIVE_NS        = 0.1;
  localparam real RING_DRIVE_NS   = 1.0;
  localparam real RING_HALF_NS    = 5.0;
  localparam real RING_START_NS   = 3.3;

  // control event kinds
  localparam int  EVENT_STATUS    = 4;
  localparam int  EVENT_END       = 5;
  localparam int  EVENT_MBIST     = 6;

  // expected data kinds
  localparam int  EXPECT_OLD      = 0;
  localparam int  EXPECT_EITHER   = 1;
  localparam int  EXPECT_NEW      = 2;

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
    .scan_clk    (1'b0),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out),
    .mbist_mode  (mbist_mode),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // 709 ps, split into whole picoseconds
  initial forever begin
    #0.355 clk = 1'b1;
    #0.354 clk = 1'b0;
  end

  // The ring clock starts at an odd offset so its edges drift against the core's.
  initial begin
    #(RING_START_NS);
    forever begin
      ring_clk = 1'b1;
      #(RING_HALF_NS);
      ring_clk = 1'b0;
      #(RING_HALF_NS);
    end
  end

  // ==========================================================================
  // Reporting
  // ==========================================================================

  string case_folder = "tests/cases/mbist_traffic";
  int    errors      = 0;
  bit    completed   = 1'b0;
  int    segment     = -1;
  int    t           = -1;

  // The verdict is printed last. A simulator set to stop at the first error
  // ends the run before completion, so an assertion of the design gives a fail.
  final begin
    if (completed && errors == 0) $display("BENCH PASS");
    else                          $display("BENCH FAIL");
  end

  // $finish takes effect at the end of the time step, so later calls in the
  // same step must print nothing
  bit finished = 1'b0;

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    if (errors > 0) $error("%0d check(s) failed", errors);
    $finish;
  endtask

  task automatic fail(input string message);
    if (finished) return;
    errors++;
    $display("ERROR segment %0d cycle %0d: %s", segment, t, message);
    if (errors >= ERROR_LIMIT) finish_run();
  endtask

  initial begin : watchdog
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    fail("watchdog expired");
    finish_run();
  end

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [208:0] rxv_records     [MAX_ITEMS];
  logic [156:0] chest_records   [MAX_BEATS];
  logic [220:0] expect_records  [MAX_ITEMS];
  logic [23:0]  accept_records  [MAX_ITEMS];
  logic [95:0]  control_records [MAX_EVENTS];
  logic [47:0]  ready_records   [MAX_INTERVALS];
  logic [31:0]  header          [1];

  int rxv_count;
  int chest_count;
  int expect_count;
  int accept_count;
  int control_count;
  int ready_count;

  // Records are counted up to the first all-ones entry, which no record can be.
  task automatic load_segment(input int k);
    string prefix;
    prefix = $sformatf("%s/seg%0d_", case_folder, k);
    foreach (rxv_records[i]) rxv_records[i] = '1;
    foreach (chest_records[i]) chest_records[i] = '1;
    foreach (expect_records[i]) expect_records[i] = '1;
    foreach (accept_records[i]) accept_records[i] = '1;
    foreach (control_records[i]) control_records[i] = '1;
    foreach (ready_records[i]) ready_records[i] = '1;

    $readmemh({prefix, "rxv.hex"}, rxv_records);
    $readmemh({prefix, "chest.hex"}, chest_records);
    $readmemh({prefix, "expect.hex"}, expect_records);
    $readmemh({prefix, "accept.hex"}, accept_records);
    $readmemh({prefix, "control.hex"}, control_records);
    $readmemh({prefix, "ready.hex"}, ready_records);

    rxv_count = 0;
    while (rxv_count < MAX_ITEMS && rxv_records[rxv_count] !== '1) rxv_count++;
    chest_count = 0;
    while (chest_count < MAX_BEATS && chest_records[chest_count] !== '1) chest_count++;
    expect_count = 0;
    while (expect_count < MAX_ITEMS && expect_records[expect_count] !== '1) expect_count++;
    accept_count = 0;
    while (accept_count < MAX_ITEMS && accept_records[accept_count] !== '1) accept_count++;
    control_count = 0;
    while (control_count < MAX_EVENTS && control_records[control_count] !== '1) control_count++;
    ready_count = 0;
    while (ready_count < MAX_INTERVALS && ready_records[ready_count] !== '1) ready_count++;

    $display("segment %0d: %0d vectors, %0d beats, %0d releases, %0d events",
             k, rxv_count, chest_count, expect_count, control_count);
    if (rxv_count == 0 || accept_count == 0 || ready_count == 0 || control_count == 0) begin
      fail($sformatf("case files of segment %0d missing or empty in %s", k, case_folder));
      finish_run();
    end
  endtask

  function automatic int event_cycle(input int n);
    return int'(control_records[n][95:72]);
  endfunction

  function automatic int event_kind(input int n);
    return int'(control_records[n][71:64]);
  endfunction

  // ==========================================================================
  // Ring status read
  // ==========================================================================

  bit ring_busy = 1'b0;

  // ring_so shows the last bit before the first shift edge, so every edge is
  // sampled before it shifts. The idle edge ahead of the shift loads the status.
  task automatic ring_status(input logic [63:0] expected);
    logic [RING_BITS-1:0] status;
    ring_busy = 1'b1;
    @(posedge ring_clk);
    #(RING_DRIVE_NS);
    repeat (STATUS_IDLE) @(posedge ring_clk);
    #(RING_DRIVE_NS);
    ring_shift = 1'b1;
    ring_si    = 1'b0;
    for (int b = RING_BITS - 1; b >= 0; b--) begin
      @(posedge ring_clk);
      status[b] = ring_so;
    end
    #(RING_DRIVE_NS);
    ring_shift = 1'b0;

    $display("segment %0d: ring status %h", segment, status);
    if (status[STATUS_BITS-1:0] !== expected[STATUS_BITS-1:0]) begin
      fail($sformatf("ring status %h, expected %h", status[STATUS_BITS-1:0], expected[STATUS_BITS-1:0]));
    end
    if (status[RING_BITS-1:STATUS_BITS] !== '0) begin
      fail($sformatf("per-macro MBIST fail bits %h", status[RING_BITS-1:STATUS_BITS]));
    end
    ring_busy = 1'b0;
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Both resets, the ring's released first, as after power-up and MBIST
  task automatic reset_both(input int core_cycles, input int ring_cycles);
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    repeat (core_cycles) @(posedge clk);
    repeat (ring_cycles) @(posedge ring_clk);
    #(RING_DRIVE_NS);
    ring_rst_n = 1'b1;
    repeat (2) @(posedge ring_clk);
    @(posedge clk);
    #(DRIVE_NS);
    if (rxv_ready !== 1'b0 || chest_ready !== 1'b0) begin
      fail($sformatf("ready high in reset (rxv %b, chest %b)", rxv_ready, chest_ready));
    end
    rst_n = 1'b1;
  endtask

  // t = 0 is the first cycle with rxv_ready high
  task automatic wait_first_ready();
    int cycles;
    cycles = 0;
    while (1) begin
      @(posedge clk);
      #(DRIVE_NS);
      if (rxv_ready === 1'b1) break;
      @(negedge clk);
      if (llr_valid !== 1'b0 || llr_last !== 1'b0) begin
        fail($sformatf("soft-bit port active before the first ready (valid %b, last %b)",
                       llr_valid, llr_last));
      end
      if (chest_ready !== 1'b0) fail("chest_ready high before rxv_ready");
      cycles++;
      if (cycles > READY_TIMEOUT) begin
        fail("rxv_ready did not rise after reset");
        finish_run();
      end
    end
    t = 0;
  endtask

  // ==========================================================================
  // Segment player
  // ==========================================================================

  // Pins of an idle source carry the inverse of its last transfer.
  logic [191:0] rxv_idle_data   = '1;
  logic         rxv_idle_last   = 1'b1;
  logic [127:0] chest_idle_data = '1;
  logic [9:0]   chest_idle_rb   = '1;
  logic [2:0]   chest_idle_beat = '1;

  task automatic idle_sources();
    rxv_valid   = 1'b0;
    rxv_last    = rxv_idle_last;
    rxv_data    = rxv_idle_data;
    chest_valid = 1'b0;
    chest_rb    = chest_idle_rb;
    chest_beat  = chest_idle_beat;
    chest_data  = chest_idle_data;
  endtask

  task automatic check_release(input logic [220:0] record);
    int          kind;
    logic [95:0] data_old;
    logic [95:0] data_new;
    bit          match;
    kind     = int'(record[196:193]);
    data_old = record[191:96];
    data_new = record[95:0];
    if (llr_valid !== 1'b1) begin
      fail("llr_valid low at an expected release");
      return;
    end
    if (llr_last !== record[192]) fail($sformatf("llr_last %b, expected %b", llr_last, record[192]));
    case (kind)
      EXPECT_OLD    : match = llr_data === data_old;
      EXPECT_EITHER : match = llr_data === data_old || llr_data === data_new;
      EXPECT_NEW    : match = llr_data === data_new;
      default       : begin
        match = 1'b0;
        fail($sformatf("expected release of kind %0d", kind));
      end
    endcase
    if (!match) begin
      fail($sformatf("llr_data %h, expected %h (kind %0d)", llr_data,
                     kind == EXPECT_NEW ? data_new : data_old, kind));
    end
  endtask

  // Plays cycles 0 to stop - 1 of the loaded segment and checks each one.
  // Inputs change just after the rising edge and outputs are sampled at the
  // falling edge. The task returns just after the rising edge of cycle stop.
  task automatic play(input int stop);
    int rxv_next;
    int rxv_rise;
    int chest_next;
    int chest_rise;
    int accept_next;
    int expect_next;
    int event_next;
    int ready_next;
    int accepts_due;
    int releases_due;
    int pending [$];
    bit ready_expected;

    rxv_next    = 0;
    chest_next  = 0;
    accept_next = 0;
    expect_next = 0;
    event_next  = 0;
    ready_next  = 0;
    rxv_rise    = int'(rxv_records[0][208:193]);
    chest_rise  = chest_count > 0 ? int'(chest_records[0][156:141]) : 0;

    while (t < stop) begin

      // ring events
      while (event_next < control_count && event_cycle(event_next) == t) begin
        if (event_kind(event_next) == EVENT_STATUS) begin
          if (ring_busy) fail("status read while the ring is busy");
          fork
            automatic logic [63:0] expected = control_records[event_next][63:0];
            ring_status(expected);
          join_none
        end
        event_next++;
      end

      // sources
      if (rxv_next < rxv_count && t >= rxv_rise) begin
        rxv_valid = 1'b1;
        rxv_last  = rxv_records[rxv_next][192];
        rxv_data  = rxv_records[rxv_next][191:0];
      end else begin
        rxv_valid = 1'b0;
        rxv_last  = rxv_idle_last;
        rxv_data  = rxv_idle_data;
      end
      if (chest_next < chest_count && t >= chest_rise) begin
        chest_valid = 1'b1;
        chest_rb    = chest_records[chest_next][140:131];
        chest_beat  = chest_records[chest_next][130:128];
        chest_data  = chest_records[chest_next][127:0];
      end else begin
        chest_valid = 1'b0;
        chest_rb    = chest_idle_rb;
        chest_beat  = chest_idle_beat;
        chest_data  = chest_idle_data;
      end

      @(negedge clk);

      // ready and MBIST outputs
      if (chest_ready !== 1'b1) fail("chest_ready low out of reset");
      while (ready_next < ready_count && int'(ready_records[ready_next][23:0]) < t) ready_next++;
      ready_expected = ready_next < ready_count && int'(ready_records[ready_next][47:24]) <= t;
      if (rxv_ready !== ready_expected) fail($sformatf("rxv_ready %b, expected %b", rxv_ready, ready_expected));
      if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) begin
        fail($sformatf("MBIST outputs active in functional mode (done %b, fail %b)", mbist_done, mbist_fail));
      end

      // received vectors
      if (rxv_valid && rxv_ready) begin
        if (accept_next >= accept_count || int'(accept_records[accept_next]) != t) begin
          fail($sformatf("vector %0d accepted, not expected in this cycle", rxv_next));
        end
        accept_next++;
        pending.push_back(t);
        rxv_idle_data = ~rxv_data;
        rxv_idle_last = ~rxv_last;
        rxv_next++;
        if (rxv_next < rxv_count) begin
          rxv_rise = t + (rxv_records[rxv_next][208:193] > 0 ? int'(rxv_records[rxv_next][208:193]) : 1);
        end
      end else if (rxv_valid && accept_next < accept_count && int'(accept_records[accept_next]) == t) begin
        fail($sformatf("vector %0d not accepted", rxv_next));
        accept_next++;
      end

      // estimate beats
      if (chest_valid && chest_ready) begin
        chest_idle_data = ~chest_data;
        chest_idle_rb   = ~chest_rb;
        chest_idle_beat = ~chest_beat;
        chest_next++;
        if (chest_next < chest_count) begin
          chest_rise = t + (chest_records[chest_next][156:141] > 0 ? int'(chest_records[chest_next][156:141]) : 1);
        end
      end

      // soft bits
      if (expect_next < expect_count && int'(expect_records[expect_next][220:197]) == t) begin
        check_release(expect_records[expect_next]);
        expect_next++;
      end else if (llr_valid !== 1'b0 || llr_last !== 1'b0 || llr_data !== '0) begin
        fail($sformatf("soft-bit port not idle (valid %b, last %b, data %h)", llr_valid, llr_last, llr_data));
      end
      if (llr_valid === 1'b1) begin
        if (pending.size() == 0) begin
          fail("release with no subcarrier pending");
        end else begin
          if (t - pending[0] != LATENCY) fail($sformatf("latency %0d cycles, specified %0d", t - pending[0], LATENCY));
          void'(pending.pop_front());
        end
      end

      @(posedge clk);
      #(DRIVE_NS);
      t++;
    end

    // every acceptance and release due before the stop
    accepts_due = 0;
    while (accepts_due < accept_count && int'(accept_records[accepts_due]) < stop) accepts_due++;
    releases_due = 0;
    while (releases_due < expect_count && int'(expect_records[releases_due][220:197]) < stop) releases_due++;
    if (accept_next != accepts_due) fail($sformatf("%0d of %0d acceptances seen", accept_next, accepts_due));
    if (expect_next != releases_due) fail($sformatf("%0d of %0d releases seen", expect_next, releases_due));
    $display("segment %0d: %0d acceptances and %0d releases checked up to cycle %0d",
             segment, accept_next, expect_next, stop);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : main
    int          mbist_after;
    int          mbist_latest;
    int          mbist_expected;
    int          ring_reset_cycles;
    int          mbist_cycles;
    int          ring_wait;
    realtime     mbist_start_ns;
    logic [63:0] closing_value;

    mbist_after = 250;
    void'($value$plusargs("mbist_after=%d", mbist_after));
    void'($value$plusargs("cases=%s", case_folder));

    header[0] = '1;
    $readmemh({case_folder, "/run.hex"}, header);
    if (header[0] === '1) begin
      fail($sformatf("run header missing in %s", case_folder));
      finish_run();
    end
    $display("case %s: %0d segment(s), %0d lane(s), latency %0d, MBIST %0d cycles after the first acceptance",
             case_folder, header[0][31:24], header[0][23:16], header[0][15:0], mbist_after);
    if (header[0][15:0] != 16'(LATENCY)) fail($sformatf("case latency %0d", header[0][15:0]));
    if (int'(header[0][23:16]) != dut.LANES) begin
      fail($sformatf("case for %0d lane(s), design built with %0d", header[0][23:16], dut.LANES));
      finish_run();
    end
    if (header[0][31:24] != 8'd2) begin
      fail("the case must hold two segments");
      finish_run();
    end

    // power-up
    reset_both(POWER_UP_RESET, 2);

    // segment 0: traffic up to the MBIST start
    segment = 0;
    load_segment(0);
    if (event_kind(control_count - 1) != EVENT_MBIST) begin
      fail("segment 0 does not close with MBIST");
      finish_run();
    end
    closing_value     = control_records[control_count - 1][63:0];
    ring_reset_cycles = int'(closing_value[15:0]);
    mbist_expected    = int'(closing_value[39:16]);
    mbist_latest      = event_cycle(control_count - 1) - int'(accept_records[0]);
    if (mbist_after < 1 || mbist_after > mbist_latest) begin
      fail($sformatf("+mbist_after=%0d outside the case's range 1 to %0d", mbist_after, mbist_latest));
      finish_run();
    end
    wait_first_ready();
    play(int'(accept_records[0]) + mbist_after);

    // MBIST from cycle t. The soft-bit port and the sticky errors are left
    // unchecked from here until the core reset.
    mbist_mode     = 1'b1;
    mbist_start_ns = $realtime;
    idle_sources();
    mbist_cycles = 0;
    while (1) begin
      @(negedge clk);
      mbist_cycles++;
      if (mbist_fail !== 1'b0) fail($sformatf("mbist_fail %b in MBIST cycle %0d", mbist_fail, mbist_cycles));
      if (mbist_done === 1'b1) break;
      if (mbist_done !== 1'b0) fail($sformatf("mbist_done %b in MBIST cycle %0d", mbist_done, mbist_cycles));
      if (mbist_cycles >= MBIST_TIMEOUT) begin
        fail($sformatf("mbist_done not seen within %0d cycles of mbist_mode rising", MBIST_TIMEOUT));
        finish_run();
      end
    end
    $display("segment 0: MBIST raised at cycle %0d (%0.3f ns), done after %0d cycles, fail %b",
             t, mbist_start_ns, mbist_cycles, mbist_fail);
    if (mbist_cycles != mbist_expected) fail($sformatf("mbist_done after %0d cycles, expected %0d",
                                                       mbist_cycles, mbist_expected));
    @(posedge clk);
    #(DRIVE_NS);
    mbist_mode = 1'b0;
    repeat (MBIST_SETTLE) @(negedge clk);
    @(posedge clk);
    #(DRIVE_NS);

    // both resets
    reset_both(0, ring_reset_cycles + 1);

    // segment 1: checked traffic
    segment = 1;
    load_segment(1);
    if (event_kind(control_count - 1) != EVENT_END) begin
      fail("segment 1 does not close with its end");
      finish_run();
    end
    wait_first_ready();
    play(event_cycle(control_count - 1) + 1);
    idle_sources();

    ring_wait = 0;
    while (ring_busy) begin
      @(posedge clk);
      ring_wait++;
      if (ring_wait > RING_TIMEOUT) begin
        fail("status read did not finish");
        break;
      end
    end
    completed = 1'b1;
    finish_run();
  end

endmodule
