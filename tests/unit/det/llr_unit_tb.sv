// ============================================================================
// llr_unit_tb.sv : self-checking unit testbench of llr_unit
// ============================================================================

`timescale 1ns/1ps

module llr_unit_tb;

  localparam int RECORD_BITS = 16 + 96 + 64 + 4 + 96 + 16;
  localparam int MAX_RECORDS = 4096;
  localparam int ERROR_LIMIT = 10;

  int latency;

  // ==========================================================================
  // Clock, reset and unit
  // ==========================================================================

  logic         clk = 1'b0;
  logic         rst_n;
  logic         in_valid;
  logic [95:0]  in_metric;
  logic [63:0]  in_symbols;
  logic [3:0]   llr_shift;
  logic         out_valid;
  logic [95:0]  out_llr;
  logic [15:0]  out_hard;

  always #0.5 clk = ~clk;

  llr_unit dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_metric  (in_metric),
    .in_symbols (in_symbols),
    .llr_shift  (llr_shift),
    .out_valid  (out_valid),
    .out_llr    (out_llr),
    .out_hard   (out_hard)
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
    $readmemh({cases, "/llr_vectors.hex"}, records);
    $readmemh({cases, "/llr_vectors.count"}, record_count);
    count = record_count[0];
    latency = dut.LATENCY;
    if (count == 0 || count > MAX_RECORDS) begin
      $fatal(1, "llr_unit_tb: no vectors read from %s", cases);
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  logic [111:0] expect_queue [$];
  longint       due_queue [$];
  longint       cycle;
  int           sent;
  bit           done_sending;

  initial begin
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_metric = '0;
    in_symbols = '0;
    llr_shift = '0;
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
      in_valid = 1'b1;
      in_metric = record[180 +: 96];
      in_symbols = record[116 +: 64];
      llr_shift = record[112 +: 4];
      expect_queue.push_back(record[0 +: 112]);
      due_queue.push_back(cycle + longint'(latency));
      sent++;
      @(negedge clk);
      in_valid = 1'b0;
      in_metric = 'x;
      in_symbols = 'x;
      llr_shift = 'x;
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
        $error("llr_unit_tb: no output in cycle %0d for item %0d", cycle, received);
        void'(due_queue.pop_front());
        void'(expect_queue.pop_front());
        received++;
      end else if (out_valid) begin
        if (due_queue.size() == 0 || due_queue[0] != cycle) begin
          errors++;
          $error("llr_unit_tb: unexpected output in cycle %0d", cycle);
        end else begin
          logic [111:0] expected;
          expected = expect_queue.pop_front();
          void'(due_queue.pop_front());
          if ({out_llr, out_hard} !== expected) begin
            errors++;
            if (errors <= ERROR_LIMIT) begin
              $display("  item %0d: hard %h, expected %h", received, out_hard, expected[15:0]);
              for (int n = 0; n < 16; n++) begin
                $display("  item %0d LLR %0d: got %0d, expected %0d", received, n,
                         $signed(out_llr[6*n +: 6]), $signed(expected[16 + 6*n +: 6]));
              end
            end
            $error("llr_unit_tb: item %0d differs", received);
          end
          received++;
        end
      end
    end
  end

  initial begin
    wait (done_sending);
    repeat (latency + 8) @(posedge clk);
    $display("llr_unit_tb: latency %0d, %0d items sent, %0d checked, %0d errors", latency, sent, received, errors);
    if (errors == 0 && received == sent && sent == count) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "llr_unit_tb failed");
    end
    $finish;
  end

endmodule
