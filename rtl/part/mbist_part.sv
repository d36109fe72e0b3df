// ============================================================================
// mbist_part.sv : partition MBIST engines and result collection
// ============================================================================

module mbist_part #(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 mbist_run,

  output logic [5:0]           mem_ce,
  output logic [5:0]           mem_we,
  output logic [5:0][7:0]      mem_addr,
  output logic [5:0][127:0]    mem_wdata,
  input  logic [767:0]         mem_rdata,

  input  logic [LANES-1:0][1:0] lane_done,
  input  logic [LANES-1:0][1:0] lane_fail,

  output logic                 mbist_done,
  output logic [9:0]           mbist_fail
);

  localparam int MACROS = 6;

  // ==========================================================================
  // Channel memory engines
  // ==========================================================================

  logic [MACROS-1:0] macro_done;
  logic [MACROS-1:0] macro_fail;

  for (genvar m = 0; m < MACROS; m++) begin : g_march
    mbist_march #(
      .ADDR_BITS (8),
      .DATA_BITS (128)
    ) u_march (
      .clk       (clk),
      .rst_n     (rst_n),
      .run       (mbist_run),
      .done      (macro_done[m]),
      .fail      (macro_fail[m]),
      .mem_ce    (mem_ce[m]),
      .mem_we    (mem_we[m]),
      .mem_addr  (mem_addr[m]),
      .mem_wdata (mem_wdata[m]),
      .mem_rdata (mem_rdata[128*m +: 128])
    );
  end

  // ==========================================================================
  // Collection
  // ==========================================================================

  // Lane 1 positions read as passed and done when the partition has one lane.
  logic [3:0] buffer_done;
  logic [3:0] buffer_fail;

  always_comb begin
    buffer_done = '1;
    buffer_fail = '0;
    for (int l = 0; l < LANES; l++) begin
      buffer_done[2*l +: 2] = lane_done[l];
      buffer_fail[2*l +: 2] = lane_fail[l];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !mbist_run) begin
      mbist_done <= 1'b0;
      mbist_fail <= '0;
    end else begin
      mbist_done <= (&macro_done) && (&buffer_done);
      mbist_fail <= {buffer_fail, macro_fail};
    end
  end

endmodule
