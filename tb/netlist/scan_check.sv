// ============================================================================
// scan_check.sv : flush and pattern shift through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_check #(
  parameter int  CHAINS   = 4,
  parameter real DRIVE_NS = 1.0
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int MAX_LENGTH = 16384;
  localparam int MARGIN     = 16;

  initial scan_in = '0;

  // ==========================================================================
  // Traced chains
  // ==========================================================================

  // The netlist trace gives each chain's length and inversion as plusargs.
  int traced_length [CHAINS];
  int traced_invert [CHAINS];

  function automatic bit read_trace(output int longest);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("scan_length%0d=%%d", c), traced_length[c]) ||
          !$value$plusargs($sformatf("scan_invert%0d=%%d", c), traced_invert[c])) begin
        $error("scan: no traced length or inversion for chain %0d", c);
        return 1'b0;
      end
      if (traced_length[c] < 1 || traced_length[c] > MAX_LENGTH - 2 * MARGIN) begin
        $error("scan: traced length %0d of chain %0d out of range", traced_length[c], c);
        return 1'b0;
      end
      if (traced_length[c] > longest) longest = traced_length[c];
    end
    return 1'b1;
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Each chain is flushed with zeros, which also shows its length as the
  // first known output from the unknown start state. A random pattern led by
  // a one then fills the chain and is shifted out behind zeros. The first
  // output that leaves the flushed value gives the chain's length, and every
  // output after it must equal the pattern, inverted where the chain inverts.
  task automatic run(input int seed, output int failures);
    int  longest;
    int  flush_cycles;
    int  pattern_bits;
    int  known_at   [CHAINS];
    int  learned    [CHAINS];
    bit  idle       [CHAINS];
    int  mismatches [CHAINS];
    bit  pattern    [CHAINS][MAX_LENGTH];
    int  state;
    logic [CHAINS-1:0] sampled;

    failures = 0;
    if (!read_trace(longest)) begin
      failures = CHAINS;
      return;
    end
    flush_cycles = longest + MARGIN;
    pattern_bits = longest + MARGIN;
    state = seed;

    // flush
    for (int c = 0; c < CHAINS; c++) known_at[c] = -1;
    scan_in = '0;
    for (int t = 0; t < flush_cycles; t++) begin
      @(posedge clk);
      #(DRIVE_NS);
      sampled = scan_out;
      for (int c = 0; c < CHAINS; c++) begin
        if (known_at[c] < 0 && !$isunknown(sampled[c])) known_at[c] = t + 1;
        if (known_at[c] >= 0 && $isunknown(sampled[c])) known_at[c] = -1;
      end
    end
    for (int c = 0; c < CHAINS; c++) begin
      idle[c] = scan_out[c];
      if ($isunknown(scan_out[c])) begin
        $error("scan: chain %0d output still %b after %0d flush cycles", c, scan_out[c], flush_cycles);
      end
    end

    // pattern, then zeros
    for (int c = 0; c < CHAINS; c++) begin
      pattern[c][0] = 1'b1;
      for (int n = 1; n < pattern_bits; n++) begin
        state = state * 1103515245 + 12345;
        pattern[c][n] = state[16];
      end
      learned[c]    = -1;
      mismatches[c] = 0;
    end
    for (int t = 0; t < pattern_bits + longest + MARGIN; t++) begin
      for (int c = 0; c < CHAINS; c++) scan_in[c] = t < pattern_bits ? pattern[c][t] : 1'b0;
      @(posedge clk);
      #(DRIVE_NS);
      sampled = scan_out;
      for (int c = 0; c < CHAINS; c++) begin
        logic expected;
        if (learned[c] < 0 && sampled[c] !== idle[c]) learned[c] = t + 1;
        if (learned[c] < 0) continue;
        expected = (t + 1 - learned[c] < pattern_bits ? pattern[c][t + 1 - learned[c]] : 1'b0) ^ traced_invert[c][0];
        if (sampled[c] !== expected) begin
          if (mismatches[c] < 4) begin
            $display("scan: chain %0d shift %0d: scan_out %b, expected %b", c, t + 1, sampled[c], expected);
          end
          mismatches[c]++;
        end
      end
    end
    scan_in = '0;

    // results
    for (int c = 0; c < CHAINS; c++) begin
      bit ok;
      ok = learned[c] == traced_length[c] && known_at[c] == traced_length[c] &&
           idle[c] === traced_invert[c][0] && mismatches[c] == 0;
      $display("scan chain %2d: %5d flops (flush %0d, trace %0d), %s, %0d pattern bits, %0d mismatches: %s",
               c, learned[c], known_at[c], traced_length[c], idle[c] ? "inverting" : "not inverting",
               pattern_bits, mismatches[c], ok ? "PASS" : "FAIL");
      if (!ok) begin
        $error("scan: chain %0d failed", c);
        failures++;
      end
    end
  endtask

endmodule
