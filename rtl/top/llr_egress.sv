// ============================================================================
// llr_egress.sv : release at acceptance plus latency, soft-bit port
// ============================================================================

module llr_egress #(
  parameter int LATENCY     = 480,
  parameter int INPUT_DELAY = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_reset_n,

  input  logic         accept_pulse,
  input  logic         accept_first,

  output logic         read_issue,
  output logic [7:0]   read_addr,
  input  logic [255:0] read_word,

  output logic         llr_valid,
  output logic [95:0]  llr_data,
  output logic         llr_last,

  // read by the checks alone
  input  logic         mbist_run
);

  // From the line tap: the read request register, the macro cycle, the macro
  // output register, the slot select and the output register.
  localparam int LINE = LATENCY - INPUT_DELAY - 5;

  // ==========================================================================
  // Acceptance line
  // ==========================================================================

  // One flag per cycle: accepted, and first subcarrier of its RB. The line
  // has no reset; the tap is ignored until the line has refilled.
  logic [LINE-1:0] line_accept;
  logic [LINE-1:0] line_first;
  logic [8:0]      refill;
  logic            refilled;

  always_ff @(posedge clk) begin
    line_accept <= {line_accept[LINE-2:0], accept_pulse};
    line_first  <= {line_first[LINE-2:0], accept_first};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill <= '0;
    end else if (!refilled) begin
      refill <= refill + 9'd1;
    end
  end

  assign refilled = refill == 9'(LINE);

  // ==========================================================================
  // Release order
  // ==========================================================================

  logic       tap_valid;
  logic       tap_first;
  logic [8:0] tap_seq;
  logic [8:0] previous_seq;
  logic [8:0] next_base;

  assign tap_valid = refilled && line_accept[LINE-1];
  assign tap_first = line_first[LINE-1];
  assign tap_seq   = tap_first ? next_base : previous_seq + 9'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_seq <= '0;
      next_base    <= '0;
    end else if (tap_valid) begin
      previous_seq <= tap_seq;
      if (tap_first) begin
        next_base <= next_base + 9'd12;
      end
    end
  end

  // An RB starts on an even number, so the even subcarrier of a word is
  // always released first and brings the read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issue <= 1'b0;
    end else begin
      read_issue <= tap_valid && !tap_seq[0];
    end
  end

  always_ff @(posedge clk) begin
    read_addr <= tap_seq[8:1];
  end

  // ==========================================================================
  // Release pipeline
  // ==========================================================================

  logic [3:0]      release_valid;
  logic [3:0]      release_odd;
  logic [3:0][8:0] release_seq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= '0;
    end else begin
      release_valid <= {release_valid[2:0], tap_valid};
    end
  end

  always_ff @(posedge clk) begin
    release_odd <= {release_odd[2:0], tap_seq[0]};
    release_seq <= {release_seq[2:0], tap_seq};
  end

  logic [127:0] slot;
  assign slot = release_odd[3] ? read_word[255:128] : read_word[127:0];

  // ==========================================================================
  // Output registers
  // ==========================================================================

  // The port's own synchronizer also clears llr_valid and llr_last, so both
  // fall with rst_n straight from their registers, with no gate before the pin.
  always_ff @(posedge clk or negedge port_reset_n) begin
    if (!port_reset_n) begin
      llr_valid <= 1'b0;
      llr_last  <= 1'b0;
    end else if (!rst_n) begin
      llr_valid <= 1'b0;
      llr_last  <= 1'b0;
    end else begin
      llr_valid <= release_valid[3];
      llr_last  <= release_valid[3] && slot[105];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      llr_data <= '0;
    end else begin
      llr_data <= release_valid[3] ? slot[95:0] : '0;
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

  // They rest from MBIST's start until the core reset that follows it, since
  // MBIST overwrites the delay buffer.
  logic mbist_rest;

  mbist_seen u_mbist_seen (
    .clk       (clk),
    .rst_n     (rst_n),
    .mbist_run (mbist_run),
    .seen      (mbist_rest)
  );

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_done || mbist_rest) release_valid[3] |-> slot[104:96] == release_seq[3])
    else $error("llr_egress: released slot holds sequence number %0d, expected %0d", slot[104:96], release_seq[3]);

endmodule
