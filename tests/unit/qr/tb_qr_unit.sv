// ============================================================================
// tb_qr_unit.sv : self-checking unit bench of the QR unit
// ============================================================================

`timescale 1ns / 1ps

module tb_qr_unit #(
  // The lane takes R six cycles after done, so R must hold that long.
  parameter int R_HOLD = 6
);

  localparam int RECORD_BITS = 16 + 768 + 896 + 360;
  localparam int MAX_RECORDS = 4096;
  localparam int TIMEOUT     = 1000000;

  // ==========================================================================
  // Clock, reset and unit
  // ==========================================================================

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         start = 1'b0;
  logic [767:0] in_h = '0;
  logic         done;
  logic [895:0] out_q;
  logic [359:0] out_r;

  always #0.5 clk = ~clk;

  qr_unit dut (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (1'b0),
    .start   (start),
    .in_h    (in_h),
    .done    (done),
    .out_q   (out_q),
    .out_r   (out_r)
  );

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [RECORD_BITS-1:0] records [MAX_RECORDS];
  logic [31:0]            count_word [1];
  string                  cases;
  int                     count;

  initial begin
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/unit_qr";
    end
    count_word[0] = 'x;
    $readmemh({cases, "/vectors.count"}, count_word);
    if ($isunknown(count_word[0]) || count_word[0] == 0 || count_word[0] > MAX_RECORDS) begin
      $error("no usable record count in %s/vectors.count", cases);
      $finish;
    end
    count = int'(count_word[0]);
    $readmemh({cases, "/vectors.hex"}, records, 0, count - 1);
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  longint cycle;
  longint start_cycle [$];
  int     started;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle <= 0;
    end else begin
      cycle <= cycle + 1;
    end
  end

  // Inputs change a fifth of a cycle after the edge, because Verilator fires
  // the gated clocks after the bench's own updates at the edge.
  initial begin
    int gap;
    started = 0;
    repeat (4) @(posedge clk);
    rst_n <= #0.2 1'b1;
    @(posedge clk);
    for (int i = 0; i < count; i++) begin
      gap = int'(records[i][RECORD_BITS-1 -: 16]);
      repeat (gap - 1) @(posedge clk);
      start <= #0.2 1'b1;
      in_h  <= #0.2 records[i][RECORD_BITS-17 -: 768];
      @(posedge clk);
      start <= #0.2 1'b0;
      in_h  <= #0.2 {24{32'hdeadbeef}};
      started++;
    end
  end

  // ==========================================================================
  // Checker
  // ==========================================================================

  int           checked;
  int           errors;
  logic [895:0] held_q;
  logic [359:0] held_r;
  logic         holding;
  int           r_hold_left;

  function automatic string entry_name(input int bit_index, input bit is_q);
    int e;
    if (is_q) begin
      e = bit_index / 28;
      return $sformatf("q[u=%0d][a=%0d] %s", e / 8, e % 8, (bit_index % 28) < 14 ? "I" : "Q");
    end
    e = bit_index / 36;
    return $sformatf("r entry %0d %s", e, (bit_index % 36) < 18 ? "I" : "Q");
  endfunction

  task automatic compare(input int index);
    logic [895:0] expect_q;
    logic [359:0] expect_r;
    expect_q = records[index][359 + 896 -: 896];
    expect_r = records[index][359:0];
    for (int b = 0; b < 896; b += 14) begin
      if (out_q[b +: 14] !== expect_q[b +: 14]) begin
        errors++;
        if (errors <= 20) begin
          $display("MISMATCH record %0d %s: got %h expected %h", index, entry_name(b, 1), out_q[b +: 14], expect_q[b +: 14]);
        end
      end
    end
    for (int b = 0; b < 360; b += 18) begin
      if (out_r[b +: 18] !== expect_r[b +: 18]) begin
        errors++;
        if (errors <= 20) begin
          $display("MISMATCH record %0d %s: got %h expected %h", index, entry_name(b, 0), out_r[b +: 18], expect_r[b +: 18]);
        end
      end
    end
  endtask

  initial begin
    checked = 0;
    errors  = 0;
    holding = 1'b0;
    r_hold_left = 0;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (start) begin
        start_cycle.push_back(cycle);
      end
      if (done) begin
        if (start_cycle.size() == 0) begin
          errors++;
          $display("MISMATCH done without a start in cycle %0d", cycle);
        end else begin
          longint expected_cycle;
          expected_cycle = start_cycle.pop_front() + longint'(dut.LATENCY);
          if (cycle != expected_cycle) begin
            errors++;
            $display("MISMATCH record %0d done in cycle %0d, expected %0d", checked, cycle, expected_cycle);
          end
          compare(checked);
          checked++;
          held_q      <= out_q;
          held_r      <= out_r;
          holding     <= 1'b1;
          r_hold_left <= R_HOLD;
        end
      end else begin
        if (holding && out_q !== held_q) begin
          errors++;
          $display("MISMATCH Q changed between done pulses in cycle %0d", cycle);
        end
        if (r_hold_left > 0) begin
          r_hold_left <= r_hold_left - 1;
          if (out_r !== held_r) begin
            errors++;
            $display("MISMATCH R changed %0d cycles after done in cycle %0d", R_HOLD + 1 - r_hold_left, cycle);
          end
        end
      end
      if (start_cycle.size() > 0 && cycle > start_cycle[0] + longint'(dut.LATENCY)) begin
        errors++;
        $display("MISMATCH no done for record %0d", checked);
        void'(start_cycle.pop_front());
        checked++;
      end
    end
  end

  initial begin
    wait (count > 0 && checked == count);
    repeat (2 * dut.LATENCY) @(posedge clk);
    $display("FIGURE latency_cycles %0d", dut.LATENCY);
    $display("records %0d checked %0d errors %0d", count, checked, errors);
    if (errors == 0 && start_cycle.size() == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    repeat (TIMEOUT) @(posedge clk);
    $error("BENCH FAIL: time-out after %0d cycles, %0d of %0d records checked", TIMEOUT, checked, count);
    $finish;
  end

endmodule
