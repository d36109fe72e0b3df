// ============================================================================
// chest_stage.sv : channel estimate beat assembly and holding register
// ============================================================================

module chest_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         beat_valid,
  input  logic [7:0]   beat_addr,
  input  logic [2:0]   beat_index,
  input  logic [127:0] beat_data,

  output logic         hold_full,
  output logic         hold_new,
  output logic [7:0]   hold_addr,
  output logic [767:0] hold_data,
  input  logic         hold_taken,

  output logic         partial_error
);

  localparam int BEATS = 6;

  // ==========================================================================
  // Beat mask
  // ==========================================================================

  logic [BEATS-1:0] mask;
  logic [7:0]       assembly_addr;
  logic [BEATS-1:0] beat_select;
  logic             other_addr;
  logic [BEATS-1:0] mask_base;
  logic [BEATS-1:0] mask_next;
  logic             complete;

  always_comb begin
    for (int k = 0; k < BEATS; k++) begin
      beat_select[k] = beat_valid && (beat_index == 3'(k));
    end
  end

  // A beat for another address discards the partial matrix.
  assign other_addr = (mask != '0) && (assembly_addr != beat_addr);
  assign mask_base  = other_addr ? '0 : mask;
  assign mask_next  = mask_base | beat_select;
  assign complete   = beat_valid && (mask_next == {BEATS{1'b1}});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask          <= '0;
      assembly_addr <= '0;
      partial_error <= 1'b0;
    end else begin
      partial_error <= beat_valid && other_addr;
      if (beat_valid) begin
        mask          <= complete ? '0 : mask_next;
        assembly_addr <= beat_addr;
      end
    end
  end

  // ==========================================================================
  // Assembly register
  // ==========================================================================

  logic [BEATS-1:0][127:0] assembly;

  for (genvar k = 0; k < BEATS; k++) begin : g_beat
    logic         beat_clk;
    logic [127:0] word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_select[k]),
      .test_enable (scan_en),
      .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      word <= beat_data;
    end

    assign assembly[k] = word;
  end

  // ==========================================================================
  // Holding register
  // ==========================================================================

  logic hold_clk;

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (complete),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    for (int k = 0; k < BEATS; k++) begin
      hold_data[128*k +: 128] <= beat_select[k] ? beat_data : assembly[k];
    end
    hold_addr <= beat_addr;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_full <= 1'b0;
      hold_new  <= 1'b0;
    end else begin
      hold_new <= complete;
      if (complete) begin
        hold_full <= 1'b1;
      end else if (hold_taken) begin
        hold_full <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Assertions start once this block has seen its reset
  logic reset_done;

  reset_seen u_reset_seen (
    .clk   (clk),
    .rst_n (rst_n),
    .seen  (reset_done)
  );

  // The channel memory writes a held estimate within a few cycles, and six
  // beats separate two completions.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_done)
                   complete |-> (!hold_full || hold_taken))
    else $error("chest_stage: estimate completed while the previous one waits");

endmodule
