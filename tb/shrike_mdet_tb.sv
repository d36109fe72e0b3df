// ============================================================================
// shrike_mdet_tb.sv : self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module shrike_mdet_tb;

  import mdet_fault_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int  LATENCY        = 480;
  localparam int  RING_BITS      = 66;
  localparam int  STATUS_BITS    = 22;

  localparam int  MAX_SEGMENTS   = 8;
  localparam int  MAX_ITEMS      = 8192;
  localparam int  MAX_BEATS      = 2048;
  localparam int  MAX_EVENTS     = 32;
  localparam int  MAX_INTERVALS  = 8192;

  localparam int  POWER_UP_RESET = 8;
  localparam int  READY_TIMEOUT  = 256;
  localparam int  MBIST_TIMEOUT  = 100000;
  localparam int  RING_OP_CYCLES = 2000;
  localparam int  STATUS_IDLE    = 1;
  localparam int  MBIST_SETTLE   = 4;
  localparam int  MBIST_STATUS   = 8;
  localparam int  MBIST_CLEAR    = 16;
  localparam int  MACRO_FLAGS    = 44;
  localparam int  ERROR_LIMIT    = 8;

  localparam real DRIVE_NS       = 0.1;
  localparam real RING_DRIVE_NS  = 1.0;
  localparam real RING_HALF_NS   = 5.0;
  localparam real RING_START_NS  = 3.3;

  // control event kinds
  localparam int  EVENT_RESET        = 1;
  localparam int  EVENT_RING_RESET   = 2;
  localparam int  EVENT_CONFIGURE    = 3;
  localparam int  EVENT_STATUS       = 4;
  localparam int  EVENT_END          = 5;
  localparam int  EVENT_MBIST        = 6;
  localparam int  EVENT_FAULT        = 7;
  localparam int  EVENT_STEADY_START = 8;
  localparam int  EVENT_STEADY_END   = 9;

  // expected data kinds
  localparam int  EXPECT_OLD    = 0;
  localparam int  EXPECT_EITHER = 1;
  localparam int  EXPECT_NEW    = 2;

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

  // In the scan-clock run the test clock drives every clock net.
  bit           scan_run    = 1'b0;
  logic         bench_clk;
  logic         ring_edge;

  assign bench_clk = scan_run ? scan_clk : clk;
  assign ring_edge = scan_run ? scan_clk : ring_clk;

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

  // ==========================================================================
  // Run state
  // ==========================================================================

  string  test_name;
  real    period_ns   = 0.709;
  int     errors      = 0;
  int     error_limit = ERROR_LIMIT;
  bit     finished    = 1'b0;
  int     segment     = -1;
  int     t           = -1;

  // case files of the current segment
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

  // Pins of an idle source carry the inverse of its last transfer.
  logic [191:0] rxv_idle_data   = '1;
  logic         rxv_idle_last   = 1'b1;
  logic [127:0] chest_idle_data = '1;
  logic [9:0]   chest_idle_rb   = '1;
  logic [2:0]   chest_idle_beat = '1;

  // acceptance cycles of subcarriers not yet released
  int pending_accepts [$];

  // figures
  int  latency_max      = -1;
  int  throughput_count = 0;
  int  throughput_first = -1;
  int  throughput_last  = -1;
  int  watchdog_cycles  = 0;

  // stuck-at faults for a second MBIST pass of the segment, and those of
  // them that stick only from a later MBIST cycle
  logic [63:0] fault_events [$];
  logic [63:0] late_faults  [$];

  // ring operations, played in order by the ring process
  int           ring_kind  [$];
  logic [63:0]  ring_value [$];
  bit           ring_busy  = 1'b0;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  // $finish takes effect at the end of the time step, so later calls and
  // checks in the same step must print nothing
  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    if (latency_max >= 0) begin
      $display("FIGURE latency_cycles %0d", latency_max);
    end
    if (throughput_count > 0) begin
      $display("FIGURE subcarriers_per_cycle %0.4f",
               real'(throughput_count) / real'(throughput_last - throughput_first + 1));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d check(s) failed in run %s", errors, test_name);
    end
    $finish;
  endtask

  task automatic fail(input string message);
    if (finished) return;
    errors++;
    $display("ERROR run %s segment %0d cycle %0d: %s", test_name, segment, t, message);
    if (errors >= error_limit) begin
      finish_run();
    end
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Split the period into whole picoseconds so that 709 ps stays exact.
  // With +scan_clock_ns the core clock stays low and scan_clk toggles instead.
  initial begin : core_clock
    int  period_ps;
    int  high_ps;
    real scan_ns;
    if ($value$plusargs("scan_clock_ns=%f", scan_ns)) begin
      scan_run  = 1'b1;
      scan_mode = 1'b1;
      period_ns = scan_ns;
    end else begin
      void'($value$plusargs("period_ns=%f", period_ns));
    end
    period_ps = int'(period_ns * 1000.0);
    high_ps   = period_ps / 2;
    clock_check = 1'b1;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0);
      core_clock_high = 1'b1;
      if (scan_run) scan_clk = 1'b1;
      else          clk      = 1'b1;
      #(real'(high_ps) / 1000.0);
      core_clock_high = 1'b0;
      if (scan_run) scan_clk = 1'b0;
      else          clk      = 1'b0;
    end
  end

  // The ring clock starts at an odd offset so its edges drift against the core's.
  initial begin : ring_clock
    #(RING_START_NS);
    while (!scan_run) begin
      ring_clk = 1'b1;
      #(RING_HALF_NS);
      ring_clk = 1'b0;
      #(RING_HALF_NS);
    end
  end

  // ==========================================================================
  // Case files
  // ==========================================================================

  // Records are counted up to the first all-ones entry, which no record can be.
  task automatic load_segment(input int k);
    string folder;
    folder = $sformatf("tests/cases/%s/seg%0d", test_name, k);

    foreach (rxv_records[i]) rxv_records[i] = '1;
    foreach (chest_records[i]) chest_records[i] = '1;
    foreach (expect_records[i]) expect_records[i] = '1;
    foreach (accept_records[i]) accept_records[i] = '1;
    foreach (control_records[i]) control_records[i] = '1;
    foreach (ready_records[i]) ready_records[i] = '1;

    $readmemh({folder, "_rxv.hex"}, rxv_records);
    $readmemh({folder, "_chest.hex"}, chest_records);
    $readmemh({folder, "_expect.hex"}, expect_records);
    $readmemh({folder, "_accept.hex"}, accept_records);
    $readmemh({folder, "_control.hex"}, control_records);
    $readmemh({folder, "_ready.hex"}, ready_records);

    rxv_count = 0;
    while (rxv_count < MAX_ITEMS && rxv_records[rxv_count] != '1) rxv_count++;
    chest_count = 0;
    while (chest_count < MAX_BEATS && chest_records[chest_count] != '1) chest_count++;
    expect_count = 0;
    while (expect_count < MAX_ITEMS && expect_records[expect_count] != '1) expect_count++;
    accept_count = 0;
    while (accept_count < MAX_ITEMS && accept_records[accept_count] != '1) accept_count++;
    control_count = 0;
    while (control_count < MAX_EVENTS && control_records[control_count] != '1) control_count++;
    ready_count = 0;
    while (ready_count < MAX_INTERVALS && ready_records[ready_count] != '1) ready_count++;

    $display("segment %0d: %0d vectors, %0d beats, %0d releases, %0d events",
             k, rxv_count, chest_count, expect_count, control_count);
  endtask

  function automatic int event_cycle(input int n);
    return int'(control_records[n][95:72]);
  endfunction

  function automatic int event_kind(input int n);
    return int'(control_records[n][71:64]);
  endfunction

  // A gap of zero after an acceptance still leaves the next item to the next cycle.
  function automatic int rise_after(input int accepted, input int gap);
    return accepted + (gap > 0 ? gap : 1);
  endfunction

  // ==========================================================================
  // Ring operations
  // ==========================================================================

  // Every operation starts and ends just after a ring clock edge.
  task automatic ring_reset_pulse(input int cycles);
    ring_rst_n = 1'b0;
    repeat (cycles) @(posedge ring_edge);
    #(RING_DRIVE_NS);
    ring_rst_n = 1'b1;
  endtask

  // Bit 63 goes in first, so bit 0 ends next to ring_si. Right after a ring
  // reset the first bit meets the first edge, which the shift register keeps.
  task automatic ring_configure(input logic [63:0] value);
    for (int b = 63; b >= 0; b--) begin
      ring_shift = 1'b1;
      ring_si    = value[b];
      @(posedge ring_edge);
      #(RING_DRIVE_NS);
    end
    ring_shift  = 1'b0;
    ring_si     = 1'b0;
    ring_update = 1'b1;
    @(posedge ring_edge);
    #(RING_DRIVE_NS);
    ring_update = 1'b0;
  endtask

  // ring_so shows the last bit before the first shift edge, so every edge is
  // sampled before it shifts. The idle edge ahead of the shift loads the
  // status, which an update edge does not.
  task automatic ring_status(input logic [63:0] expected,
                             input logic [MACRO_FLAGS-1:0] expected_flags = '0);
    logic [RING_BITS-1:0] status;
    repeat (STATUS_IDLE) @(posedge ring_edge);
    #(RING_DRIVE_NS);
    ring_shift = 1'b1;
    ring_si    = 1'b0;
    for (int b = RING_BITS - 1; b >= 0; b--) begin
      @(posedge ring_edge);
      status[b] = ring_so;
    end
    #(RING_DRIVE_NS);
    ring_shift = 1'b0;

    $display("segment %0d: ring status %h", segment, status);
    if (status[STATUS_BITS-1:0] !== expected[STATUS_BITS-1:0]) begin
      fail($sformatf("ring status %h, expected %h",
                     status[STATUS_BITS-1:0], expected[STATUS_BITS-1:0]));
    end
    if (status[RING_BITS-1:STATUS_BITS] !== expected_flags) begin
      fail($sformatf("per-macro MBIST fail bits %h, expected %h",
                     status[RING_BITS-1:STATUS_BITS], expected_flags));
    end
  endtask

  initial begin : ring_process
    int          kind;
    logic [63:0] value;
    forever begin
      if (ring_kind.size() == 0) begin
        wait (ring_kind.size() > 0);
        @(posedge ring_edge);
        #(RING_DRIVE_NS);
      end
      ring_busy = 1'b1;
      kind  = ring_kind.pop_front();
      value = ring_value.pop_front();
      case (kind)
        EVENT_RING_RESET : ring_reset_pulse(int'(value));
        EVENT_CONFIGURE  : ring_configure(value);
        EVENT_STATUS     : ring_status(value);
        default          : fail($sformatf("ring operation of kind %0d", kind));
      endcase
      ring_busy = 1'b0;
    end
  end

  task automatic wait_ring_idle();
    int cycles;
    cycles = 0;
    while (ring_busy || ring_kind.size() > 0) begin
      @(posedge bench_clk);
      cycles++;
      if (cycles > RING_OP_CYCLES) begin
        fail("ring operation did not finish");
        return;
      end
    end
  endtask

  // ==========================================================================
  // Cycle checks
  // ==========================================================================

  task automatic check_release(input int expect_index);
    logic [220:0] record;
    int           kind;
    logic [95:0]  data_old;
    logic [95:0]  data_new;
    bit           match;
    record   = expect_records[expect_index];
    kind     = int'(record[196:193]);
    data_old = record[191:96];
    data_new = record[95:0];

    if (llr_valid !== 1'b1) begin
      fail("llr_valid low at an expected release");
      return;
    end
    if (llr_last !== record[192]) begin
      fail($sformatf("llr_last %b, expected %b", llr_last, record[192]));
    end
    case (kind)
      EXPECT_OLD    : match = (llr_data === data_old);
      EXPECT_EITHER : match = (llr_data === data_old) || (llr_data === data_new);
      EXPECT_NEW    : match = (llr_data === data_new);
      default       : begin
        match = 1'b0;
        fail($sformatf("expected release of kind %0d", kind));
      end
    endcase
    if (!match) begin
      fail($sformatf("llr_data %h, expected %h (kind %0d, other %h)",
                     llr_data, kind == EXPECT_NEW ? data_new : data_old, kind,
                     kind == EXPECT_NEW ? data_old : data_new));
    end
  endtask

  // every release pairs with the oldest acceptance still pending
  task automatic measure_latency();
    int latency;
    if (pending_accepts.size() == 0) begin
      fail("release with no subcarrier pending");
      return;
    end
    latency = t - pending_accepts.pop_front();
    if (latency > latency_max) latency_max = latency;
    if (latency != LATENCY) begin
      fail($sformatf("latency %0d cycles, specified %0d", latency, LATENCY));
    end
  endtask

  task automatic check_quiet_port(input string phase);
    if (llr_valid !== 1'b0 || llr_last !== 1'b0) begin
      fail($sformatf("soft-bit port active %s (valid %b, last %b)", phase, llr_valid, llr_last));
    end
  endtask

  // ==========================================================================
  // Reset sequences
  // ==========================================================================

  // Core reset from cycle t for the given number of cycles. Cycle t itself
  // was launched before the reset and is checked by the caller.
  task automatic core_reset_window(input int cycles);
    for (int n = 1; n < cycles; n++) begin
      @(posedge bench_clk);
      #(DRIVE_NS);
      t++;
      @(negedge bench_clk);
      if (rxv_ready !== 1'b0 || chest_ready !== 1'b0) begin
        fail($sformatf("ready high in reset (rxv %b, chest %b)", rxv_ready, chest_ready));
      end
      check_quiet_port("in core reset");
    end
    @(posedge bench_clk);
    #(DRIVE_NS);
    rst_n = 1'b1;
  endtask

  task automatic power_up();
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    repeat (POWER_UP_RESET) @(posedge bench_clk);
    repeat (2) @(posedge ring_edge);
    #(RING_DRIVE_NS);
    ring_rst_n = 1'b1;
    repeat (2) @(posedge ring_edge);
    @(posedge bench_clk);
    #(DRIVE_NS);
    if (rxv_ready !== 1'b0 || chest_ready !== 1'b0) begin
      fail("ready high in the power-up reset");
    end
    rst_n = 1'b1;
  endtask

  // Ring flag f of a macro is partition f / 10 macro f % 10, or delay-buffer
  // macro f - 40. The model matches the end of its own instance path.
  function automatic string macro_instance(input int flag);
    int partition;
    int macro;
    if (flag >= 40) begin
      return $sformatf("dut.u_delay_buffer.u_sram%0d.u_macro", flag - 40);
    end
    partition = flag / 10;
    macro     = flag % 10;
    if (macro < 6) begin
      return $sformatf("dut.u_part%0d.u_chan_mem.g_macro[%0d].u_sram.u_macro", partition, macro);
    end
    return $sformatf("dut.u_part%0d.u_lane%0d.u_buffer.g_macro[%0d].u_sram.u_macro",
                     partition, (macro - 6) / 2, (macro - 6) % 2);
  endfunction

  // Bits [39:28] of a fault event give the MBIST cycle from which the cell
  // is stuck, 0 for the whole pass.
  task automatic stick_cell(input logic [63:0] value);
    int flag;
    flag = int'(value[5:0]);
    if (!add_fault(macro_instance(flag), int'(value[15:8]), int'(value[23:16]), value[24])) begin
      fail("more fault events than fault slots");
    end
    $display("segment %0d: cell %0d bit %0d of %s stuck at %0d from MBIST cycle %0d", segment,
             value[15:8], value[23:16], macro_instance(flag), value[24], value[39:28]);
  endtask

  // One MBIST pass, counted from the first cycle with mbist_mode high. With
  // expected flags, mbist_fail must rise before mbist_done and stay high.
  task automatic mbist_pass(input int expected_cycles, input logic [63:0] expected_status,
                            input logic [MACRO_FLAGS-1:0] expected_flags);
    int cycles;
    bit faulty;
    bit fail_seen;
    faulty    = expected_flags != '0;
    fail_seen = 1'b0;

    @(posedge bench_clk);
    #(DRIVE_NS);
    mbist_mode = 1'b1;
    cycles = 0;
    while (1) begin
      @(negedge bench_clk);
      cycles++;
      foreach (late_faults[n]) begin
        if (int'(late_faults[n][39:28]) == cycles) stick_cell(late_faults[n]);
      end
      check_quiet_port("during MBIST");
      if (!faulty && mbist_fail !== 1'b0) begin
        fail($sformatf("mbist_fail %b in MBIST cycle %0d", mbist_fail, cycles));
      end
      if (faulty && fail_seen && mbist_fail !== 1'b1) begin
        fail($sformatf("mbist_fail %b after it rose, MBIST cycle %0d", mbist_fail, cycles));
      end
      if (mbist_fail === 1'b1) fail_seen = 1'b1;
      if (mbist_done === 1'b1) break;
      if (mbist_done !== 1'b0) begin
        fail($sformatf("mbist_done %b in MBIST cycle %0d", mbist_done, cycles));
      end
      if (cycles > MBIST_TIMEOUT) begin
        fail("mbist_done not seen");
        finish_run();
      end
    end
    $display("segment %0d: MBIST done after %0d cycles, fail %b", segment, cycles, mbist_fail);
    if (cycles != expected_cycles) begin
      fail($sformatf("mbist_done after %0d cycles, expected %0d", cycles, expected_cycles));
    end
    if (mbist_fail !== faulty) begin
      fail($sformatf("mbist_fail %b at mbist_done, expected %b", mbist_fail, faulty));
    end

    // status with mbist_mode still high
    ring_busy = 1'b1;
    repeat (MBIST_STATUS) @(posedge ring_edge);
    #(RING_DRIVE_NS);
    ring_status(expected_status | (64'(faulty) << 21), expected_flags);
    ring_busy = 1'b0;
    @(negedge bench_clk);
    if (mbist_done !== 1'b1 || mbist_fail !== faulty) begin
      fail($sformatf("MBIST result changed while mbist_mode is high (done %b, fail %b)",
                     mbist_done, mbist_fail));
    end

    @(posedge bench_clk);
    #(DRIVE_NS);
    mbist_mode = 1'b0;
  endtask

  // Both results must clear in the cycles given by the fault events, counted
  // from the first cycle with mbist_mode low, and stay low.
  task automatic mbist_clear(input int done_clear, input int fail_clear);
    int done_low;
    int fail_low;
    done_low = 0;
    fail_low = 0;
    for (int n = 1; n <= MBIST_CLEAR; n++) begin
      @(negedge bench_clk);
      check_quiet_port("after MBIST");
      if (mbist_done === 1'b0 && done_low == 0) done_low = n;
      if (mbist_fail === 1'b0 && fail_low == 0) fail_low = n;
      if ((done_low != 0 && mbist_done !== 1'b0) || (fail_low != 0 && mbist_fail !== 1'b0)) begin
        fail($sformatf("MBIST result rose again after mbist_mode fell (done %b, fail %b)",
                       mbist_done, mbist_fail));
      end
    end
    $display("segment %0d: after MBIST, done low from cycle %0d, fail low from cycle %0d",
             segment, done_low, fail_low);
    if (done_low != done_clear || fail_low != fail_clear) begin
      fail($sformatf("MBIST results cleared in cycles %0d (done) and %0d (fail), expected %0d and %0d",
                     done_low, fail_low, done_clear, fail_clear));
    end
  endtask

  // MBIST overwrites the macros, so both resets follow it. The event value
  // holds the ring cycles of the resets in [15:0], the expected cycle of
  // mbist_done in [39:16] and the expected ring status bits in [61:40].
  // Fault events of the segment add a second pass with stuck cells.
  task automatic run_mbist(input logic [63:0] value);
    int                     expected_cycles;
    logic [63:0]            expected_status;
    logic [MACRO_FLAGS-1:0] expected_flags;
    expected_cycles = int'(value[39:16]);
    expected_status = 64'(value[61:40]);
    if (expected_cycles == 0) begin
      fail("MBIST event without an expected length");
    end

    // fault-free pass
    mbist_pass(expected_cycles, expected_status, '0);
    repeat (MBIST_SETTLE) begin
      @(negedge bench_clk);
      check_quiet_port("after MBIST");
    end

    // pass with stuck cells
    if (fault_events.size() > 0) begin
      clear_faults();
      expected_flags = '0;
      late_faults.delete();
      foreach (fault_events[n]) begin
        int flag;
        flag = int'(fault_events[n][5:0]);
        if (flag >= MACRO_FLAGS) begin
          fail($sformatf("fault event for macro flag %0d", flag));
          continue;
        end
        expected_flags[flag] = 1'b1;
        if (fault_events[n][39:28] == '0) stick_cell(fault_events[n]);
        else                              late_faults.push_back(fault_events[n]);
      end
      armed = 1'b1;
      mbist_pass(expected_cycles, expected_status, expected_flags);
      mbist_clear(int'(fault_events[0][47:40]), int'(fault_events[0][55:48]));
      late_faults.delete();
      clear_faults();
    end

    @(posedge bench_clk);
    #(DRIVE_NS);
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    @(posedge ring_edge);
    repeat (int'(value[15:0])) @(posedge ring_edge);
    #(RING_DRIVE_NS);
    ring_rst_n = 1'b1;
    repeat (2) @(posedge ring_edge);
    @(posedge bench_clk);
    #(DRIVE_NS);
    if (rxv_ready !== 1'b0 || chest_ready !== 1'b0) begin
      fail("ready high in the reset after MBIST");
    end
    rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Segment
  // ==========================================================================

  // Every slot starts on a multiple of 4 cycles of the frame, and lane cycle 0
  // is 3 cycles after the slot, so all lanes share the phase (t + 1) mod 4.
  task automatic set_lane_phase();
    lane_phase = (t + 1) % 4;
  endtask

  task automatic report_access_errors();
    while (access_errors.size() > 0) fail(access_errors.pop_front());
    while (clock_errors.size() > 0) fail(clock_errors.pop_front());
  endtask

  // Inputs change just after the rising edge and everything is sampled at the
  // falling edge, so the bench never races the design's registers.

  task automatic play_segment(input int k, output int closing_kind, output logic [63:0] closing_value);
    int rxv_next;
    int rxv_rise;
    int chest_next;
    int chest_rise;
    int expect_next;
    int accept_next;
    int event_next;
    int ready_next;
    bit ready_expected;
    int wait_cycles;
    bit closing;
    bit in_reset;

    load_segment(k);
    if (control_count == 0) begin
      fail("segment has no closing event");
      finish_run();
    end
    if (ready_count == 0) begin
      fail("segment has no ready intervals");
      finish_run();
    end

    rxv_next    = 0;
    chest_next  = 0;
    expect_next = 0;
    accept_next = 0;
    event_next  = 0;
    ready_next  = 0;
    rxv_rise    = rxv_count > 0 ? int'(rxv_records[0][208:193]) : 0;
    chest_rise  = chest_count > 0 ? int'(chest_records[0][156:141]) : 0;
    closing     = 1'b0;
    pending_accepts.delete();
    fault_events.delete();

    // segment start: first cycle with rxv_ready high
    wait_cycles = 0;
    while (1) begin
      @(posedge bench_clk);
      #(DRIVE_NS);
      if (rxv_ready === 1'b1) break;
      @(negedge bench_clk);
      check_quiet_port("before the first ready");
      if (chest_ready !== 1'b0) begin
        fail("chest_ready high before the reset stages released");
      end
      wait_cycles++;
      if (wait_cycles > READY_TIMEOUT) begin
        fail("rxv_ready did not rise after reset");
        finish_run();
      end
    end
    t = 0;

    // The models check every buffer access while armed, with no cell stuck.
    set_lane_phase();
    access_check = 1'b1;
    armed        = 1'b1;

    while (!closing) begin

      // control events of this cycle
      in_reset = 1'b0;
      while (event_next < control_count && event_cycle(event_next) <= t) begin
        if (event_cycle(event_next) < t) begin
          fail($sformatf("control event at cycle %0d out of order", event_cycle(event_next)));
        end
        case (event_kind(event_next))
          EVENT_RESET : begin
            rst_n    = 1'b0;
            in_reset = 1'b1;
            closing  = 1'b1;
          end
          EVENT_END, EVENT_MBIST : begin
            closing = 1'b1;
          end
          EVENT_RING_RESET, EVENT_CONFIGURE, EVENT_STATUS : begin
            ring_kind.push_back(event_kind(event_next));
            ring_value.push_back(control_records[event_next][63:0]);
          end
          EVENT_FAULT : begin
            fault_events.push_back(control_records[event_next][63:0]);
          end
          EVENT_STEADY_START : $display("FIGURE steady_start_ns %0.3f", $realtime - DRIVE_NS);
          EVENT_STEADY_END   : $display("FIGURE steady_end_ns %0.3f", $realtime - DRIVE_NS);
          default : fail($sformatf("control event of kind %0d", event_kind(event_next)));
        endcase
        if (closing) begin
          closing_kind  = event_kind(event_next);
          closing_value = control_records[event_next][63:0];
        end
        event_next++;
      end

      // sources
      if (!in_reset && rxv_next < rxv_count && t >= rxv_rise) begin
        rxv_valid = 1'b1;
        rxv_last  = rxv_records[rxv_next][192];
        rxv_data  = rxv_records[rxv_next][191:0];
      end else begin
        rxv_valid = 1'b0;
        rxv_last  = rxv_idle_last;
        rxv_data  = rxv_idle_data;
      end
      if (!in_reset && chest_next < chest_count && t >= chest_rise) begin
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

      @(negedge bench_clk);
      report_access_errors();

      // ready outputs
      if (in_reset) begin
        if (rxv_ready !== 1'b0 || chest_ready !== 1'b0) begin
          fail($sformatf("ready still high in the reset cycle (rxv %b, chest %b)",
                         rxv_ready, chest_ready));
        end
      end else begin
        if (chest_ready !== 1'b1) begin
          fail("chest_ready low out of reset");
        end
        while (ready_next < ready_count && int'(ready_records[ready_next][23:0]) < t) ready_next++;
        ready_expected = ready_next < ready_count && int'(ready_records[ready_next][47:24]) <= t;
        if (rxv_ready !== ready_expected) begin
          fail($sformatf("rxv_ready %b, expected %b", rxv_ready, ready_expected));
        end
      end
      if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) begin
        fail($sformatf("MBIST outputs active in functional mode (done %b, fail %b)",
                       mbist_done, mbist_fail));
      end

      // received vectors
      if (rxv_valid && rxv_ready) begin
        if (accept_next >= accept_count) begin
          fail("vector accepted beyond the expected acceptances");
        end else if (int'(accept_records[accept_next]) != t) begin
          fail($sformatf("vector %0d accepted at cycle %0d, expected %0d",
                         rxv_next, t, accept_records[accept_next]));
        end
        accept_next++;
        pending_accepts.push_back(t);
        rxv_idle_data = ~rxv_data;
        rxv_idle_last = ~rxv_last;
        if (k == 0) begin
          if (throughput_first < 0) throughput_first = t;
          throughput_last = t;
          throughput_count++;
        end
        rxv_next++;
        if (rxv_next < rxv_count) begin
          rxv_rise = rise_after(t, int'(rxv_records[rxv_next][208:193]));
        end
      end else if (rxv_valid && accept_next < accept_count && int'(accept_records[accept_next]) == t) begin
        fail($sformatf("vector %0d not accepted at cycle %0d", rxv_next, t));
        accept_next++;
      end

      // estimate beats
      if (chest_valid && chest_ready) begin
        chest_idle_data = ~chest_data;
        chest_idle_rb   = ~chest_rb;
        chest_idle_beat = ~chest_beat;
        chest_next++;
        if (chest_next < chest_count) begin
          chest_rise = rise_after(t, int'(chest_records[chest_next][156:141]));
        end
      end

      // soft bits
      if (in_reset) begin
        // Launched before the reset and not predicted, so only its latency is held
        if (llr_valid === 1'b1 && pending_accepts.size() > 0 && pending_accepts[0] + LATENCY == t) begin
          measure_latency();
        end else begin
          check_quiet_port("in the reset cycle");
        end
      end else if (expect_next < expect_count && int'(expect_records[expect_next][220:197]) == t) begin
        check_release(expect_next);
        expect_next++;
        if (llr_valid === 1'b1) measure_latency();
      end else begin
        if (llr_valid !== 1'b0 || llr_last !== 1'b0 || llr_data !== '0) begin
          fail($sformatf("soft-bit port not idle (valid %b, last %b, data %h)",
                         llr_valid, llr_last, llr_data));
        end
        if (llr_valid === 1'b1) measure_latency();
        if (expect_next < expect_count && int'(expect_records[expect_next][220:197]) < t) begin
          fail($sformatf("expected release at cycle %0d out of order",
                         expect_records[expect_next][220:197]));
          expect_next++;
        end
      end

      if (!closing) begin
        @(posedge bench_clk);
        #(DRIVE_NS);
        t++;
        set_lane_phase();
      end
    end
    armed        = 1'b0;
    access_check = 1'b0;
    report_access_errors();

    // the sources stop at the closing event
    rxv_valid   = 1'b0;
    rxv_last    = rxv_idle_last;
    rxv_data    = rxv_idle_data;
    chest_valid = 1'b0;
    chest_rb    = chest_idle_rb;
    chest_beat  = chest_idle_beat;
    chest_data  = chest_idle_data;

    if (accept_next != accept_count) begin
      fail($sformatf("%0d of %0d expected acceptances seen", accept_next, accept_count));
    end
    if (expect_next != expect_count) begin
      fail($sformatf("%0d of %0d expected releases seen", expect_next, expect_count));
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : main
    int          segments;
    int          closing_kind;
    logic [63:0] closing_value;

    void'($value$plusargs("error_limit=%d", error_limit));
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      fail("no +test given");
      finish_run();
    end

    header[0] = '1;
    $readmemh($sformatf("tests/cases/%s/run.hex", test_name), header);
    if (header[0] === '1) begin
      fail("run header missing");
      finish_run();
    end
    segments = int'(header[0][31:24]);
    $display("run %s: %0d segment(s), %0d lane(s), latency %0d, %s %0.3f ns",
             test_name, segments, header[0][23:16], header[0][15:0],
             scan_run ? "scan_clk" : "clk", period_ns);
    if (header[0][15:0] != 16'(LATENCY)) begin
      fail($sformatf("case latency %0d differs from the specified %0d", header[0][15:0], LATENCY));
    end
    if (segments < 1 || segments > MAX_SEGMENTS) begin
      fail($sformatf("%0d segments in the run header", segments));
      finish_run();
    end

    // watchdog limit from every segment's closing event
    begin
      int limit;
      limit = POWER_UP_RESET + 128;
      for (int k = 0; k < segments; k++) begin
        foreach (control_records[i]) control_records[i] = '1;
        $readmemh($sformatf("tests/cases/%s/seg%0d_control.hex", test_name, k), control_records);
        for (int n = 0; n < MAX_EVENTS; n++) begin
          if (control_records[n] === '1) break;
          limit += event_kind(n) == EVENT_MBIST ? MBIST_TIMEOUT : 0;
          if (n + 1 == MAX_EVENTS || control_records[n + 1] === '1) limit += event_cycle(n);
        end
        limit += READY_TIMEOUT + RING_OP_CYCLES + 256;
      end
      watchdog_cycles = limit;
    end

    power_up();

    for (int k = 0; k < segments; k++) begin
      segment = k;
      play_segment(k, closing_kind, closing_value);
      case (closing_kind)
        EVENT_RESET : begin
          core_reset_window(closing_value > 0 ? int'(closing_value) : 1);
        end
        EVENT_MBIST : begin
          wait_ring_idle();
          run_mbist(closing_value);
        end
        default : begin
          if (k != segments - 1) begin
            fail("segment ends without a reset and is not the last");
          end
        end
      endcase
      if (k != segments - 1 && closing_kind == EVENT_END) begin
        finish_run();
      end
    end

    wait_ring_idle();
    if (latency_max < 0) begin
      fail("no release seen, latency not measured");
    end
    if (throughput_count == 0) begin
      fail("no acceptance in the first segment");
    end
    $display("buffer A phase checked on %0d accesses", buffer_a_accesses);
    if (buffer_a_accesses == 0) begin
      fail("no access of a lane's buffer A was checked");
    end
    finish_run();
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  // The limit is the sum of the segments' closing cycles and every bounded wait.
  initial begin : watchdog
    wait (watchdog_cycles > 0);
    repeat (watchdog_cycles) @(posedge bench_clk);
    fail("watchdog expired");
    finish_run();
  end

endmodule
