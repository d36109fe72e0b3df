// ============================================================================
// tb_lms_unit.sv : LMS unit against the arithmetic model
// ============================================================================

`timescale 1ns / 1ps

module tb_lms_unit;

  localparam int CASES       = 64;
  localparam int SUBCARRIERS = 12;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         load;
  logic [767:0] in_h;
  logic [3:0]   in_shift;
  logic         in_enable;
  logic [191:0] in_y;
  logic         in_valid;
  logic [15:0]  in_x;
  logic [767:0] out_h;

  always #0.5 clk = !clk;

  lms_unit dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .load      (load),
    .in_h      (in_h),
    .in_shift  (in_shift),
    .in_enable (in_enable),
    .in_y      (in_y),
    .in_valid  (in_valid),
    .in_x      (in_x),
    .out_h     (out_h),
    .idle      ()
  );

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [7:0]   config_words [CASES];
  logic [767:0] h_words      [CASES];
  logic [767:0] expect_words [CASES];
  logic [191:0] y_words      [CASES*SUBCARRIERS];
  logic [15:0]  x_words      [CASES*SUBCARRIERS];

  initial begin
    $readmemh("tests/cases/unit_lms/lms_config.hex", config_words);
    $readmemh("tests/cases/unit_lms/lms_h.hex", h_words);
    $readmemh("tests/cases/unit_lms/lms_expect.hex", expect_words);
    $readmemh("tests/cases/unit_lms/lms_y.hex", y_words);
    $readmemh("tests/cases/unit_lms/lms_x.hex", x_words);
  end

  // ==========================================================================
  // Stimulus and check
  // ==========================================================================

  int errors = 0;
  int checked = 0;

  // Inputs change a little after the edge, so that flops behind clock gates
  // never see them in the same time step.
  task automatic step();
    @(posedge clk);
    #0.1;
  endtask

  task automatic idle_inputs();
    load     = 1'b0;
    in_valid = 1'b0;
    in_h     = {24{$urandom()}};
    in_y     = {6{$urandom()}};
    in_x     = 16'($urandom());
    in_shift = 4'($urandom());
  endtask

  initial begin
    rst_n = 1'b0;
    idle_inputs();
    repeat (3) step();
    rst_n = 1'b1;
    step();

    for (int c = 0; c < CASES; c++) begin
      // odd cases leave idle cycles between the load and the first decision
      int gap;
      gap = (c % 2 == 1) ? 5 : 0;

      idle_inputs();
      load      = 1'b1;
      in_h      = h_words[c];
      in_shift  = config_words[c][7:4];
      in_enable = config_words[c][0];
      step();

      for (int k = 0; k < gap; k++) begin
        idle_inputs();
        step();
      end

      for (int i = 0; i < SUBCARRIERS; i++) begin
        idle_inputs();
        in_valid = 1'b1;
        in_y     = y_words[c*SUBCARRIERS + i];
        in_x     = x_words[c*SUBCARRIERS + i];
        step();
        for (int k = 1; k < 4; k++) begin
          idle_inputs();
          step();
        end
      end

      // the matrix is complete eight cycles after the last decision
      idle_inputs();
      repeat (3) step();
      if (out_h === expect_words[c] && config_words[c][0]) begin
        errors++;
        $display("case %0d: H complete a cycle early", c);
      end
      step();
      checked++;
      if (out_h !== expect_words[c]) begin
        errors++;
        $display("case %0d: shift %0d enable %0d: H mismatch", c, config_words[c][7:4], config_words[c][0]);
        for (int e = 0; e < 64; e++) begin
          if (out_h[12*e +: 12] !== expect_words[c][12*e +: 12]) begin
            $display("  half-entry %0d: got %h expected %h", e, out_h[12*e +: 12], expect_words[c][12*e +: 12]);
          end
        end
      end
    end

    $display("FIGURE lms_cases_checked %0d", checked);
    if (errors == 0 && checked == CASES) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d of %0d cases wrong", errors, checked);
      $error("lms_unit mismatch");
    end
    $finish;
  end

endmodule
