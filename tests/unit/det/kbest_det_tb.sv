// ============================================================================
// kbest_det_tb.sv : self-checking unit testbench of kbest_det
// ============================================================================

`timescale 1ns/1ps

module kbest_det_tb;

  localparam int RECORD_BITS = 16 + 4 + 176 + 360 + 96 + 64;
  localparam int MAX_RECORDS = 4096;
  localparam int ERROR_LIMIT = 10;

  int latency;

  // ==========================================================================
  // Clock, reset and unit
  // ==========================================================================

  logic         clk = 1'b0;
  logic         rst_n;
  logic         in_valid;
  logic         in_first;
  logic [175:0] in_yt;
  logic [359:0] in_r;
  logic         out_valid;
  logic [95:0]  out_metric;
  logic [63:0]  out_symbols;

  always #0.5 clk = ~clk;

  kbest_det dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .in_valid    (in_valid),
    .in_first    (in_first),
    .in_yt       (in_yt),
    .in_r        (in_r),
    .out_valid   (out_valid),
    .out_metric  (out_metric),
    .out_symbols (out_symbols)
  );

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [RECORD_BITS-1:0] records [MAX_RECORDS];
  logic [31:0]            record_count [1];
  string                  cases;
  int                     count;

  initial begin
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/unit_det";
    end
    $readmemh({cases, "/kbest_vectors.hex"}, records);
    $readmemh({cases, "/kbest_vectors.count"}, record_count);
    count = record_count[0];
    latency = dut.LATENCY;
    if (count == 0 || count > MAX_RECORDS) begin
      $fatal(1, "kbest_det_tb: no vectors read from %s", cases);
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  logic [159:0] expect_queue [$];
  longint       due_queue [$];
  longint       cycle;
  int           sent;
  bit           done_sending;

  initial begin
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_first = 1'b0;
    in_yt = '0;
    in_r = '0;
    sent = 0;
    done_sending = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    #0;
    for (int i = 0; i < count; i++) begin
      logic [RECORD_BITS-1:0] record;
      int gap;
      record = records[i];
      gap = int'(record[RECORD_BITS-1 -: 16]);
      repeat (gap - 1) @(negedge clk);
      // R changes only with the first subcarrier of a pass and then holds,
      // as the lane's R register does.
      in_valid = 1'b1;
      in_first = record[696];
      in_yt = record[520 +: 176];
      if (in_first) begin
        in_r = record[160 +: 360];
      end
      expect_queue.push_back(record[0 +: 160]);
      due_queue.push_back(cycle + longint'(latency));
      sent++;
      @(negedge clk);
      in_valid = 1'b0;
      in_first = 1'b0;
      in_yt = 'x;
    end
    done_sending = 1'b1;
  end

  // ==========================================================================
  // Checking
  // ==========================================================================

  int errors;
  int received;

  initial begin
    cycle = 0;
    errors = 0;
    received = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      if (due_queue.size() > 0 && due_queue[0] == cycle && !out_valid) begin
        errors++;
        $error("kbest_det_tb: no output in cycle %0d for item %0d", cycle, received);
        void'(due_queue.pop_front());
        void'(expect_queue.pop_front());
        received++;
      end else if (out_valid) begin
        if (due_queue.size() == 0 || due_queue[0] != cycle) begin
          errors++;
          $error("kbest_det_tb: unexpected output in cycle %0d", cycle);
        end else begin
          logic [159:0] expected;
          expected = expect_queue.pop_front();
          void'(due_queue.pop_front());
          if ({out_metric, out_symbols} !== expected) begin
            errors++;
            if (errors <= ERROR_LIMIT) begin
              for (int s = 0; s < 4; s++) begin
                $display("  item %0d survivor %0d: got %0d %h, expected %0d %h", received, s,
                         out_metric[24*s +: 24], out_symbols[16*s +: 16],
                         expected[64 + 24*s +: 24], expected[16*s +: 16]);
              end
            end
            $error("kbest_det_tb: item %0d differs", received);
          end
          received++;
        end
      end
    end
  end

  initial begin
    wait (done_sending);
    repeat (latency + 8) @(posedge clk);
    $display("kbest_det_tb: latency %0d, %0d items sent, %0d checked, %0d errors", latency, sent, received, errors);
    if (errors == 0 && received == sent && sent == count) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "kbest_det_tb failed");
    end
    $finish;
  end

endmodule
