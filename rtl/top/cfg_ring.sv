// ============================================================================
// cfg_ring.sv : configuration ring, held settings and status read-back
// ============================================================================

module cfg_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_si,
  input  logic        ring_shift,
  input  logic        ring_update,
  output logic        ring_so,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic [49:0] status,

  output logic [3:0]  cfg_lms_shift,
  output logic [3:0]  cfg_llr_shift,
  output logic        cfg_lms_enable
);

  // ==========================================================================
  // Ring layout
  // ==========================================================================

  localparam int RING_BITS   = 66;
  localparam int STATUS_BITS = 50;

  localparam logic [3:0] DEFAULT_LMS_SHIFT  = 4'd7;
  localparam logic [3:0] DEFAULT_LLR_SHIFT  = 4'd12;
  localparam logic       DEFAULT_LMS_ENABLE = 1'b1;

  // ==========================================================================
  // Shift register (ring clock)
  // ==========================================================================

  logic [3:0] held_lms_shift;
  logic [3:0] held_llr_shift;
  logic       held_lms_enable;
  logic       request;

  // No reset here, so a shift in the first ring cycle after a ring reset is
  // kept. A cycle with neither shift nor update loads the held configuration
  // and the status, so ring_update must follow the last shift directly.
  logic [RING_BITS-1:0]   ring_bits;
  logic [STATUS_BITS-1:0] ring_status;

  always_ff @(posedge ring_clk) begin
    if (ring_shift) begin
      ring_bits <= {ring_bits[RING_BITS-2:0], ring_si};
    end else if (!ring_update) begin
      ring_bits <= {ring_status, 7'd0, held_lms_enable, held_llr_shift, held_lms_shift};
    end
  end

  assign ring_so = ring_bits[RING_BITS-1];

  // ==========================================================================
  // Held configuration and request toggle (ring clock)
  // ==========================================================================

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      held_lms_shift  <= DEFAULT_LMS_SHIFT;
      held_llr_shift  <= DEFAULT_LLR_SHIFT;
      held_lms_enable <= DEFAULT_LMS_ENABLE;
      request         <= 1'b0;
    end else if (ring_update && !ring_shift) begin
      held_lms_shift  <= ring_bits[3:0];
      held_llr_shift  <= ring_bits[7:4];
      held_lms_enable <= ring_bits[8];
      request         <= !request;
    end
  end

  // ==========================================================================
  // Core copy (core clock)
  // ==========================================================================

  // The ring reset is seen in the core domain with asynchronous assertion, so
  // the core hears of it before the cleared toggle arrives.
  logic ring_active;
  logic request_sync;
  logic request_seen;
  logic load_pending;
  logic take;

  reset_sync u_ring_reset_sync (
    .clk       (clk),
    .rst_in_n  (ring_rst_n),
    .rst_out_n (ring_active)
  );

  sync_2ff u_request_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (request),
    .data_out (request_sync)
  );

  // The copy of the toggle follows the ring through either reset, so neither
  // reset looks like a request.
  always_ff @(posedge clk) begin
    request_seen <= request_sync;
  end

  assign take = rst_n && ring_active && (load_pending || request_sync != request_seen);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_pending   <= 1'b1;
      cfg_lms_shift  <= DEFAULT_LMS_SHIFT;
      cfg_llr_shift  <= DEFAULT_LLR_SHIFT;
      cfg_lms_enable <= DEFAULT_LMS_ENABLE;
    end else begin
      if (ring_active) begin
        load_pending <= 1'b0;
      end
      if (take) begin
        cfg_lms_shift  <= held_lms_shift;
        cfg_llr_shift  <= held_llr_shift;
        cfg_lms_enable <= held_lms_enable;
      end
    end
  end

  // ==========================================================================
  // Status to the ring
  // ==========================================================================

  // Two-phase handshake: the core offers a new snapshot whenever the ring has
  // taken the previous one, and changes it only then.
  logic [STATUS_BITS-1:0] status_held;
  logic                   status_toggle;
  logic                   status_ack;
  logic                   ack_sync;
  logic                   toggle_sync;

  sync_2ff u_ack_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (status_ack),
    .data_out (ack_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_toggle <= 1'b0;
    end else if (ack_sync == status_toggle) begin
      status_toggle <= !status_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && ack_sync == status_toggle) begin
      status_held <= status;
    end
  end

  sync_2ff u_toggle_sync (
    .clk      (ring_clk),
    .rst_n    (1'b1),
    .data_in  (status_toggle),
    .data_out (toggle_sync)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      status_ack <= 1'b0;
    end else if (toggle_sync != status_ack) begin
      status_ack <= toggle_sync;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst_n && toggle_sync != status_ack) begin
      ring_status <= status_held;
    end
  end

endmodule
