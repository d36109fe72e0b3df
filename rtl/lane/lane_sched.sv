// ============================================================================
// lane_sched.sv : static modulo-96 schedule and RB contexts
// ============================================================================

module lane_sched #(
  parameter int QR_LATENCY    = 51,
  parameter int ROT_LATENCY   = 7,
  parameter int KBEST_LATENCY = 25,
  parameter int LLR_LATENCY   = 3,
  parameter int LMS_LATENCY   = 8,
  parameter int WB_OFFSET     = 147,
  parameter int LLR_OFFSET    = 234,
  parameter int LLR_SPACING   = 4
) (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       rb_start,
  input  logic [3:0] cfg_lms_shift,
  input  logic [3:0] cfg_llr_shift,
  input  logic       cfg_lms_enable,
  input  logic       vec_valid,
  input  logic       mat_valid,
  input  logic       mat_loaded,

  output logic       buf_write,
  output logic [5:0] buf_write_addr,
  output logic       buf_copy_read,
  output logic [5:0] buf_copy_read_addr,
  output logic       buf_access,
  output logic       buf_access_write,
  output logic [5:0] buf_access_addr,

  output logic       qr_start,
  output logic       qr_second,
  output logic       qr_done_expected,
  output logic       r_load,

  output logic       rot_valid,
  output logic       rot_second,
  output logic [3:0] rot_index,

  output logic       lms_load,
  output logic [3:0] lms_shift,
  output logic       lms_enable,
  output logic       lms_valid,

  output logic       llr_valid,
  output logic [3:0] llr_shift,
  output logic       llr_take,
  output logic [3:0] llr_index,
  output logic       llr_zero,

  output logic       wb_valid,
  output logic       decision_expected
);

  // ==========================================================================
  // Schedule table
  // ==========================================================================

  // Lane cycles count from rb_start (cycle 0). An RB uses every shared unit
  // twice, with the second use exactly 144 cycles (48 modulo 96) after the
  // first, so the RBs in flight, which start 96 cycles apart, never meet.
  localparam int FRAME          = 96;
  localparam int SUBCARRIERS    = 12;
  localparam int SPACING        = 4;
  localparam int PASS_SPAN      = SPACING * (SUBCARRIERS - 1);
  localparam int PASS_OFFSET    = FRAME + FRAME / 2;

  localparam int MAT_CYCLE      = 2;
  localparam int QR1_START      = MAT_CYCLE + 1;
  localparam int ROT1_FIRST     = QR1_START + QR_LATENCY;
  localparam int KBEST1_FIRST   = ROT1_FIRST + ROT_LATENCY;
  localparam int DECISION_FIRST = KBEST1_FIRST + KBEST_LATENCY;
  localparam int QR2_START      = QR1_START + PASS_OFFSET;
  localparam int ROT2_FIRST     = QR2_START + QR_LATENCY;
  localparam int KBEST2_FIRST   = ROT2_FIRST + ROT_LATENCY;
  localparam int LLR_FIRST      = KBEST2_FIRST + KBEST_LATENCY;
  localparam int LLR_TAKE_FIRST = LLR_FIRST + LLR_LATENCY;
  localparam int WB_CYCLE       = QR2_START;

  // Buffer A is read two cycles ahead of each rotation and LMS iteration. The
  // LMS waits one cycle for its decision when both reads would fall on the
  // same phase; the decision is held by the detector until the next one.
  localparam int ROT_READ_PHASE = (ROT1_FIRST - 2) % SPACING;
  localparam int LMS_DELAY      = ((DECISION_FIRST - 2) % SPACING == ROT_READ_PHASE) ? 1 : 0;
  localparam int LMS_FIRST      = DECISION_FIRST + LMS_DELAY;
  localparam int LMS_READ_PHASE = (LMS_FIRST - 2) % SPACING;
  localparam int LMS_LOAD       = LMS_FIRST - 1;
  localparam int LMS_DONE       = LMS_FIRST + PASS_SPAN + LMS_LATENCY;

  // Vectors land in buffer B in cycles 1..12 and are copied to buffer A, which
  // serves every read; A takes the copies on a phase of its own.
  localparam int WRITE_LAST     = SUBCARRIERS;
  localparam int COPY_FIRST     = copy_first();
  localparam int LAST_CYCLE     = LLR_TAKE_FIRST + PASS_SPAN;
  localparam int AGES           = LAST_CYCLE / FRAME + 1;
  localparam int SLOTS          = 3;

  function automatic int copy_first();
    for (int c = WRITE_LAST + 1; c < WRITE_LAST + 1 + SPACING; c++) begin
      if ((c + 2) % SPACING != ROT_READ_PHASE && (c + 2) % SPACING != LMS_READ_PHASE) begin
        return c;
      end
    end
    return 0;
  endfunction

  // ==========================================================================
  // Schedule checks
  // ==========================================================================

  if (COPY_FIRST == 0 || ROT_READ_PHASE == LMS_READ_PHASE) begin : g_phase_error
    $error("lane_sched: buffer A has no free phase for the copies");
  end
  if (COPY_FIRST + PASS_SPAN >= FRAME + 1) begin : g_copy_error
    $error("lane_sched: the copies reach the next RB's vector writes");
  end
  if (COPY_FIRST + 2 + 1 > ROT1_FIRST - 2) begin : g_copy_order_error
    $error("lane_sched: a vector is read before its copy lands");
  end
  if (LMS_LOAD > FRAME + MAT_CYCLE) begin : g_load_error
    $error("lane_sched: the LMS loads its matrix after the next RB replaced it");
  end
  if (LMS_DONE > QR2_START) begin : g_lms_error
    $error("lane_sched: the LMS ends after the second decomposition starts");
  end
  if (LMS_LOAD + FRAME <= WB_CYCLE) begin : g_hold_error
    $error("lane_sched: the next LMS load overwrites the matrix before write-back");
  end
  if (WB_CYCLE != WB_OFFSET || LLR_TAKE_FIRST + 1 != LLR_OFFSET || SPACING != LLR_SPACING) begin : g_offset_error
    $error("lane_sched: the lane's output offsets do not match the schedule");
  end
  if (WB_CYCLE > 180) begin : g_wb_error
    $error("lane_sched: write-back later than lane cycle 180");
  end
  if (LLR_TAKE_FIRST + 1 + PASS_SPAN > 320) begin : g_llr_error
    $error("lane_sched: last LLR later than lane cycle 320");
  end
  if (ROT2_FIRST + PASS_SPAN - 2 >= SLOTS * FRAME + COPY_FIRST + 2) begin : g_slot_error
    $error("lane_sched: a buffer slot is reused while it is still read");
  end

  // ==========================================================================
  // Frame phase and RB contexts
  // ==========================================================================

  // Context a belongs to the RB that started a frames ago; all contexts age
  // together at the end of phase 95.
  logic [6:0]       phase;
  logic [1:0]       next_slot;
  logic [AGES-1:0]  ctx_valid;
  logic [1:0]       ctx_slot       [AGES];
  logic [3:0]       ctx_lms_shift  [AGES];
  logic [3:0]       ctx_llr_shift  [AGES];
  logic             ctx_lms_enable [AGES];
  logic             ctx_loaded     [AGES];
  logic             frame_end;

  assign frame_end = phase == 7'(FRAME - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase     <= '0;
      next_slot <= '0;
      ctx_valid <= '0;
    end else begin
      if (rb_start) begin
        phase <= 7'd1;
      end else if (frame_end) begin
        phase <= '0;
      end else begin
        phase <= phase + 7'd1;
      end

      if (rb_start) begin
        next_slot <= (next_slot == 2'(SLOTS - 1)) ? 2'd0 : next_slot + 2'd1;
      end

      if (frame_end) begin
        ctx_valid <= {ctx_valid[AGES-2:0], 1'b0};
      end else if (rb_start) begin
        ctx_valid[0] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_end) begin
      for (int a = 1; a < AGES; a++) begin
        ctx_slot[a]       <= ctx_slot[a-1];
        ctx_lms_shift[a]  <= ctx_lms_shift[a-1];
        ctx_llr_shift[a]  <= ctx_llr_shift[a-1];
        ctx_lms_enable[a] <= ctx_lms_enable[a-1];
        ctx_loaded[a]     <= ctx_loaded[a-1];
      end
    end else begin
      if (rb_start) begin
        ctx_slot[0]       <= next_slot;
        ctx_lms_shift[0]  <= cfg_lms_shift;
        ctx_llr_shift[0]  <= cfg_llr_shift;
        ctx_lms_enable[0] <= cfg_lms_enable;
      end
      if (mat_valid) begin
        ctx_loaded[0] <= mat_loaded;
      end
    end
  end

  // ==========================================================================
  // Events
  // ==========================================================================

  // An event at lane cycle E is decoded in cycle E - 1 and registered.
  function automatic logic at_cycle(input int cycle);
    return phase == 7'(cycle % FRAME) && ctx_valid[cycle / FRAME];
  endfunction

  logic copy_start;
  logic rot1_start;
  logic rot2_start;
  logic lms_start;
  logic llr_start;
  logic qr1_event;
  logic qr2_event;
  logic done_event;
  logic r_event;
  logic load_event;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_start <= 1'b0;
      rot1_start <= 1'b0;
      rot2_start <= 1'b0;
      lms_start  <= 1'b0;
      llr_start  <= 1'b0;
      qr1_event  <= 1'b0;
      qr2_event  <= 1'b0;
      done_event <= 1'b0;
      r_event    <= 1'b0;
      load_event <= 1'b0;
    end else begin
      copy_start <= at_cycle(COPY_FIRST - 3);
      rot1_start <= at_cycle(ROT1_FIRST - 5);
      rot2_start <= at_cycle(ROT2_FIRST - 5);
      lms_start  <= at_cycle(LMS_FIRST - 5);
      llr_start  <= at_cycle(LLR_FIRST - 2);
      qr1_event  <= at_cycle(QR1_START - 1);
      qr2_event  <= at_cycle(QR2_START - 1);
      done_event <= at_cycle(ROT1_FIRST - 1) || at_cycle(ROT2_FIRST - 1);
      r_event    <= at_cycle(KBEST1_FIRST - 2) || at_cycle(KBEST2_FIRST - 2);
      load_event <= at_cycle(LMS_LOAD - 1);
    end
  end

  // The age of the RB at its start pulse picks the context for a sequence.
  localparam int COPY_AGE = (COPY_FIRST - 2) / FRAME;
  localparam int ROT1_AGE = (ROT1_FIRST - 4) / FRAME;
  localparam int ROT2_AGE = (ROT2_FIRST - 4) / FRAME;
  localparam int LMS_AGE  = (LMS_FIRST - 4) / FRAME;
  localparam int LOAD_AGE = LMS_LOAD / FRAME;
  localparam int LLR_AGE  = (LLR_FIRST - 1) / FRAME;

  assign qr_start         = qr1_event || qr2_event;
  assign qr_second        = qr2_event;
  assign qr_done_expected = done_event;
  assign r_load           = r_event;
  assign lms_load         = load_event;
  assign lms_shift        = ctx_lms_shift[LOAD_AGE];
  assign lms_enable       = ctx_lms_enable[LOAD_AGE];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
    end else begin
      wb_valid <= at_cycle(WB_CYCLE - 1);
    end
  end

  // ==========================================================================
  // Vector writes to buffer B
  // ==========================================================================

  logic [3:0] write_count;
  logic [1:0] write_slot;
  logic [3:0] write_index;
  logic [1:0] write_slot_now;

  assign write_index    = rb_start ? 4'd0 : write_count;
  assign write_slot_now = rb_start ? next_slot : write_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_count <= '0;
      write_slot  <= '0;
    end else begin
      if (vec_valid) begin
        write_count <= write_index + 4'd1;
      end
      if (rb_start) begin
        write_slot <= next_slot;
      end
    end
  end

  function automatic logic [5:0] address(input logic [1:0] slot, input logic [3:0] index);
    return {slot, 3'b000} + {1'b0, slot, 2'b00} + {2'b00, index};
  endfunction

  assign buf_write      = vec_valid;
  assign buf_write_addr = address(write_slot_now, write_index);

  // ==========================================================================
  // Copies from buffer B to buffer A
  // ==========================================================================

  logic       copy_strobe;
  logic [3:0] copy_index;
  logic [1:0] copy_slot;
  logic [1:0] copy_write_delay;
  logic [3:0] copy_write_index [2];

  lane_sequence #(
    .SNAPSHOT_BITS (2)
  ) u_copy_sequence (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (copy_start),
    .start_snapshot (ctx_slot[COPY_AGE]),
    .strobe         (copy_strobe),
    .index          (copy_index),
    .snapshot       (copy_slot)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_write_delay <= '0;
    end else begin
      copy_write_delay <= {copy_write_delay[0], copy_strobe};
    end
  end

  always_ff @(posedge clk) begin
    copy_write_index[0] <= copy_index;
    copy_write_index[1] <= copy_write_index[0];
  end

  assign buf_copy_read      = copy_strobe;
  assign buf_copy_read_addr = address(copy_slot, copy_index);

  // ==========================================================================
  // Rotation reads, both passes
  // ==========================================================================

  logic       rot_strobe;
  logic [3:0] rot_read_index;
  logic [2:0] rot_snapshot;
  logic [2:0] rot_start_snapshot;
  logic [2:0] rot_valid_delay;
  logic [3:0] rot_index_delay [3];

  assign rot_start_snapshot = rot2_start ? {1'b1, ctx_slot[ROT2_AGE]} : {1'b0, ctx_slot[ROT1_AGE]};

  lane_sequence #(
    .SNAPSHOT_BITS (3)
  ) u_rot_sequence (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (rot1_start || rot2_start),
    .start_snapshot (rot_start_snapshot),
    .strobe         (rot_strobe),
    .index          (rot_read_index),
    .snapshot       (rot_snapshot)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rot_valid_delay <= '0;
    end else begin
      rot_valid_delay <= {rot_valid_delay[1:0], rot_strobe};
    end
  end

  always_ff @(posedge clk) begin
    rot_index_delay[0] <= rot_read_index;
    rot_index_delay[1] <= rot_index_delay[0];
    rot_index_delay[2] <= rot_index_delay[1];
  end

  assign rot_valid  = rot_valid_delay[2];
  assign rot_index  = rot_index_delay[2];
  assign rot_second = rot_snapshot[2];

  // ==========================================================================
  // LMS reads
  // ==========================================================================

  logic       lms_strobe;
  logic [3:0] lms_read_index;
  logic [1:0] lms_slot;
  logic [2:0] lms_valid_delay;

  lane_sequence #(
    .SNAPSHOT_BITS (2)
  ) u_lms_sequence (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (lms_start),
    .start_snapshot (ctx_slot[LMS_AGE]),
    .strobe         (lms_strobe),
    .index          (lms_read_index),
    .snapshot       (lms_slot)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lms_valid_delay <= '0;
    end else begin
      lms_valid_delay <= {lms_valid_delay[1:0], lms_strobe};
    end
  end

  assign lms_valid = lms_valid_delay[2];

  // detector results: decisions of the first pass, LLR inputs of the second
  assign decision_expected = llr_valid || lms_valid_delay[2 - LMS_DELAY];

  // ==========================================================================
  // Buffer A port
  // ==========================================================================

  always_comb begin
    buf_access       = rot_strobe || lms_strobe || copy_write_delay[1];
    buf_access_write = copy_write_delay[1];
    if (rot_strobe) begin
      buf_access_addr = address(rot_snapshot[1:0], rot_read_index);
    end else if (lms_strobe) begin
      buf_access_addr = address(lms_slot, lms_read_index);
    end else begin
      buf_access_addr = address(copy_slot, copy_write_index[1]);
    end
  end

  // ==========================================================================
  // LLR output
  // ==========================================================================

  logic [4:0]               llr_snapshot;
  logic [LLR_LATENCY-1:0]   llr_take_delay;
  logic [3:0]               llr_take_index [LLR_LATENCY];
  logic [3:0]               llr_in_index;

  lane_sequence #(
    .SNAPSHOT_BITS (5)
  ) u_llr_sequence (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (llr_start),
    .start_snapshot ({ctx_llr_shift[LLR_AGE], !ctx_loaded[LLR_AGE]}),
    .strobe         (llr_valid),
    .index          (llr_in_index),
    .snapshot       (llr_snapshot)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      llr_take_delay <= '0;
    end else begin
      llr_take_delay <= LLR_LATENCY'({llr_take_delay, llr_valid});
    end
  end

  always_ff @(posedge clk) begin
    llr_take_index[0] <= llr_in_index;
    for (int n = 1; n < LLR_LATENCY; n++) begin
      llr_take_index[n] <= llr_take_index[n-1];
    end
  end

  assign llr_shift = llr_snapshot[4:1];
  assign llr_zero  = llr_snapshot[0];
  assign llr_take  = llr_take_delay[LLR_LATENCY-1];
  assign llr_index = llr_take_index[LLR_LATENCY-1];

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Assertions start once this block has seen its reset
  logic reset_done;

  reset_seen u_reset_seen (
    .clk   (clk),
    .rst_n (rst_n),
    .seen  (reset_done)
  );

  aligned_start : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_done)
    rb_start && ctx_valid != '0 |-> phase == '0
  ) else $error("lane_sched: rb_start off the 96-cycle frame of the RBs in flight");

  matrix_cycle : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_done)
    mat_valid |-> phase == 7'(MAT_CYCLE) && ctx_valid[0]
  ) else $error("lane_sched: matrix outside lane cycle 2");

  single_access : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_done)
    $onehot0({rot_strobe, lms_strobe, copy_write_delay[1]})
  ) else $error("lane_sched: two accesses to buffer A in one cycle");

  copy_apart_from_write : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_done)
    !(buf_copy_read && buf_write)
  ) else $error("lane_sched: copy read meets a vector write on buffer B");

  start_with_vector : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_done)
    rb_start |-> vec_valid
  ) else $error("lane_sched: rb_start without a vector");

  vector_inside_rb : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_done)
    vec_valid && !rb_start |-> write_count != 4'd0 && write_count < 4'(SUBCARRIERS)
  ) else $error("lane_sched: more than twelve vectors in an RB");

  no_gap_inside_rb : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_done)
    !vec_valid |-> write_count == 4'd0 || write_count == 4'(SUBCARRIERS)
  ) else $error("lane_sched: an RB without twelve consecutive vectors");

endmodule
