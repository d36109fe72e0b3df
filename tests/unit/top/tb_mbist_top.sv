// ============================================================================
// tb_mbist_top.sv : delay-buffer MBIST and result collection
// ============================================================================

`timescale 1ns / 1ps

module tb_mbist_top;

  localparam int TIMEOUT = 100000;

  logic            clk = 1'b0;
  logic            rst_n = 1'b0;
  logic            mbist_mode = 1'b0;
  logic [3:0]      part_done = '0;
  logic [3:0][9:0] part_fail = '0;

  logic            run;
  logic [3:0]      mem_ce;
  logic [3:0]      mem_we;
  logic [3:0][7:0] mem_addr;
  logic [3:0][63:0] mem_wdata;
  logic [255:0]    read_word;
  logic            mbist_done;
  logic            mbist_fail;
  logic [43:0]     fail_flags;

  always #0.5 clk = ~clk;

  mbist_top u_mbist (
    .clk        (clk),
    .rst_n      (rst_n),
    .mbist_mode (mbist_mode),
    .run        (run),
    .part_done  (part_done),
    .part_fail  (part_fail),
    .mem_ce     (mem_ce),
    .mem_we     (mem_we),
    .mem_addr   (mem_addr),
    .mem_wdata  (mem_wdata),
    .mem_rdata  (read_word),
    .mbist_done (mbist_done),
    .mbist_fail (mbist_fail),
    .fail_flags (fail_flags)
  );

  delay_buffer u_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .in_valid    (4'd0),
    .in_data     ('0),
    .in_seq      ('0),
    .in_last     (4'd0),
    .read_issue  (1'b0),
    .read_addr   (8'd0),
    .read_word   (read_word),
    .mbist_run   (run),
    .mbist_ce    (mem_ce),
    .mbist_we    (mem_we),
    .mbist_addr  (mem_addr),
    .mbist_wdata (mem_wdata)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %s", message);
  endtask

  // partitions report done a while after the run starts
  always @(posedge clk) begin
    part_done <= run ? {4{u_mbist.g_march[0].u_march.done}} : '0;
  end

  task automatic run_mbist(input logic [43:0] expected, input string step);
    mbist_mode = 1'b1;
    for (int cycles = 0; mbist_done !== 1'b1; cycles++) begin
      if (cycles > 20000) begin
        $fatal(1, "BENCH FAIL %s: mbist_done did not rise", step);
      end
      @(posedge clk);
    end
    repeat (2) @(posedge clk);
    if (mbist_fail !== (expected != '0) || fail_flags !== expected) begin
      fail($sformatf("%s: mbist_fail %b flags %h, expected %h", step, mbist_fail, fail_flags, expected));
    end
    mbist_mode = 1'b0;
    repeat (6) @(posedge clk);
    if (mbist_done !== 1'b0) begin
      fail($sformatf("%s: mbist_done still high after mbist_mode fell", step));
    end
  endtask

  initial begin : sequence_of_steps
    repeat (4) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) begin
      fail("MBIST results not idle after reset");
    end

    run_mbist('0, "clean macros");

    // a stuck bit in macro 2 and a failing partition macro
    force u_buffer.u_sram2.u_macro.rd_out[17] = 1'b0;
    part_fail[1][3] = 1'b1;
    run_mbist(44'(1) << 42 | 44'(1) << 13, "stuck bit");
    release u_buffer.u_sram2.u_macro.rd_out[17];
    part_fail = '0;

    run_mbist('0, "after release");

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
