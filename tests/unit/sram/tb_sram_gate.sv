// ============================================================================
// tb_sram_gate.sv : SRAM macro clock gates and read data
// ============================================================================

`timescale 1ns / 1ps

module tb_sram_gate;

  localparam int    CYCLES         = 4000;
  localparam int    SCAN_START     = 3000;
  localparam int    SCAN_CYCLES    = 200;
  localparam int    TIMEOUT        = 10000;
  localparam int    MACROS         = 3;
  localparam string NAME [MACROS]  = '{"sram_256x128", "sram_64x256", "sram_256x64"};

  logic clk     = 1'b0;
  logic scan_en = 1'b0;
  logic running = 1'b1;
  int   cycle   = 0;

  int errors = 0;
  int rises          [MACROS] = '{default: 0};
  int enabled_cycles [MACROS] = '{default: 0};
  int reads          [MACROS] = '{default: 0};

  always #0.5 clk = ~clk;

  always @(negedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $error("%s", message);
    end
  endtask

  // ==========================================================================
  // Macros
  // ==========================================================================

  // Each macro takes its own random stream. The bench drives a cycle's
  // inputs at the falling edge before it and checks the cycle at the
  // falling edge after it.
  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    localparam int DEPTH = m == 1 ? 64 : 256;
    localparam int WIDTH = m == 0 ? 128 : m == 1 ? 256 : 64;

    logic                     ce    = 1'b0;
    logic                     we    = 1'b0;
    logic [$clog2(DEPTH)-1:0] addr  = '0;
    logic [WIDTH-1:0]         wdata = '0;
    logic [WIDTH-1:0]         rdata;

    if (m == 0) begin : g_wrap
      sram_256x128 dut (.clk, .scan_en, .ce, .we, .addr, .wdata, .rdata);
    end else if (m == 1) begin : g_wrap
      sram_64x256 dut (.clk, .scan_en, .ce, .we, .addr, .wdata, .rdata);
    end else begin : g_wrap
      sram_256x64 dut (.clk, .scan_en, .ce, .we, .addr, .wdata, .rdata);
    end

    int edges = 0;

    always @(posedge g_wrap.dut.macro_clk) edges++;

    initial begin : stimulus
             logic [WIDTH-1:0]         model [DEPTH];
      static logic [WIDTH-1:0]         expected = 'x;
             logic                     next_ce;
             logic                     next_we;
             logic [$clog2(DEPTH)-1:0] next_addr;
             logic [WIDTH-1:0]         next_wdata;
      static int                       seed  = 1;
      static int                       burst = 0;
             string                    stuck;

      void'($value$plusargs("seed=%d", seed));
      void'($urandom(seed * MACROS + m));

      // gate fault
      // The force holds the cell's enable latch rather than its ENA pin. The
      // simulator merges a forced input port with the nets above it, so a
      // force on ENA also forces the wrapper's ce and the macro's ce_in, and
      // the fault then looks like a real access.
      if ($value$plusargs("gate_stuck=%s", stuck)) begin
        case (stuck)
          "open"   : force g_wrap.dut.u_macro_gate.u_icg.enable_latched = 1'b1;
          "closed" : force g_wrap.dut.u_macro_gate.u_icg.enable_latched = 1'b0;
          default  : $fatal(1, "BENCH FAIL gate_stuck=%s is neither open nor closed", stuck);
        endcase
      end

      forever begin
        @(negedge clk);

        // cycle that ended
        if (rdata !== expected) begin
          fail($sformatf("%s cycle %0d: rdata %h, expected %h", NAME[m], cycle, rdata, expected));
        end
        if (edges != int'(ce || scan_en)) begin
          fail($sformatf("%s cycle %0d: %0d gated clock edges with ce %b and scan_en %b",
                         NAME[m], cycle, edges, ce, scan_en));
        end
        rises[m]          += edges;
        enabled_cycles[m] += int'(ce || scan_en);
        edges = 0;

        // next access
        next_we    = 1'($urandom());
        next_addr  = $urandom_range(DEPTH - 1);
        next_wdata = '0;
        for (int i = 0; i < WIDTH; i += 32) begin
          next_wdata = WIDTH'({next_wdata, $urandom()});
        end
        if (burst > 0) begin
          burst--;
          next_ce   = 1'b1;
          next_addr = addr + 1'b1;
        end else begin
          case ($urandom_range(9))
            0, 1, 2, 3 : next_ce = 1'b0;
            4          : begin next_ce = 1'b1; next_addr = addr; end
            5          : begin next_ce = 1'b1; burst = $urandom_range(15, 1); end
            default    : next_ce = 1'b1;
          endcase
        end
        next_ce &= running;

        // reference, old word on the read port
        if (next_ce) begin
          expected = model[next_addr];
          if (next_we) begin
            model[next_addr] = next_wdata;
          end else if (!$isunknown(expected)) begin
            reads[m]++;
          end
        end

        ce    <= next_ce;
        we    <= next_we;
        addr  <= next_addr;
        wdata <= next_wdata;
      end
    end
  end

  // ==========================================================================
  // Sequence and totals
  // ==========================================================================

  initial begin : sequence_of_steps
    repeat (SCAN_START) @(negedge clk);
    scan_en <= 1'b1;
    repeat (SCAN_CYCLES) @(negedge clk);
    scan_en <= 1'b0;
    repeat (CYCLES - SCAN_START - SCAN_CYCLES) @(negedge clk);
    running <= 1'b0;
    repeat (3) @(negedge clk);
    #0.1;

    for (int m = 0; m < MACROS; m++) begin
      $display("%s: %0d gated clock edges in %0d enabled cycles of %0d, %0d reads of written words",
               NAME[m], rises[m], enabled_cycles[m], cycle, reads[m]);
      if (rises[m] != enabled_cycles[m]) begin
        fail($sformatf("%s: %0d gated clock edges, %0d enabled cycles",
                       NAME[m], rises[m], enabled_cycles[m]));
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1, "bench failed");
    end
    $finish;
  end

  initial begin : watchdog
    #(TIMEOUT);
    $fatal(1, "BENCH FAIL watchdog");
  end

endmodule
