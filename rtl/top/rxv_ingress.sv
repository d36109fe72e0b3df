// ============================================================================
// rxv_ingress.sv : received-vector port, admission frame and RB assembly
// ============================================================================

module rxv_ingress #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ready_enable_n,
  input  logic         scan_en,

  input  logic         rxv_valid,
  input  logic [191:0] rxv_data,
  input  logic         rxv_last,
  output logic         rxv_ready,

  output logic         out_valid,
  output logic         out_start,
  output logic [1:0]   out_part,
  output logic         out_lane,
  output logic [7:0]   out_addr,
  output logic         out_mark,
  output logic [191:0] out_data,
  output logic [8:0]   out_seq,
  output logic         out_real,
  output logic         out_last,

  output logic         accept_pulse,
  output logic         accept_first,

  output logic         last_error,
  output logic         gap_error
);

  // ==========================================================================
  // Frame constants
  // ==========================================================================

  localparam int FRAME        = 96;
  localparam int SLOT_PERIOD  = (LANES == 2) ? 48 : 96;
  localparam int SLOT_SPACING = (LANES == 2) ? 12 : 24;
  localparam int HISTORY      = 192 / SLOT_PERIOD - 1;
  localparam int RB_SIZE      = 12;

  // The state below runs one cycle ahead of the port, so the opening window
  // [t+12, t+24] of the next cycle is [13, 25] cycles from now.
  localparam int WINDOW_NEAR  = 13;
  localparam int WINDOW_FAR   = 25;

  // t = -1 is the first cycle out of reset: phase (t + 72) mod 96 = 71.
  localparam int RESET_PHASE  = 71;

  function automatic logic [6:0] first_slot_distance(input int part);
    return 7'((part * SLOT_SPACING + 2 * SLOT_PERIOD - RESET_PHASE) % SLOT_PERIOD);
  endfunction

  // ==========================================================================
  // Port registers
  // ==========================================================================

  logic         ready_q;
  logic         ready_d;
  logic         valid_q;
  logic         last_q;
  logic [191:0] data_q;
  logic         accept_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      ready_d <= 1'b0;
    end else begin
      valid_q <= rxv_valid;
      ready_d <= ready_q;
    end
  end

  always_ff @(posedge clk) begin
    last_q <= rxv_last;
    data_q <= rxv_data;
  end

  assign accept_q = valid_q && ready_d;

  // The ready pin drops with the asynchronous assertion of the core reset and
  // stays low until this unit's own pipelined reset has released.
  assign rxv_ready = ready_q && rst_n && ready_enable_n;

  // ==========================================================================
  // State
  // ==========================================================================

  logic [6:0] phase;
  logic [6:0] slot_distance [4];

  logic       open;
  logic       newest_bank;
  logic [1:0] busy;
  logic [6:0] target [2];
  logic [1:0] moved;
  logic [3:0] count [2];
  logic [1:0] has_last;
  logic [9:0] rb_index [2];
  logic [8:0] seq_base [2];
  logic [1:0] mark;

  logic [9:0] rb_next;
  logic [8:0] seq_next;
  logic       suppress;

  logic [HISTORY-1:0] history_valid [4];
  logic [7:0]         history_addr [4][HISTORY];

  // ==========================================================================
  // State after the transfer and target events of this cycle
  // ==========================================================================

  logic       now_open;
  logic       now_bank;
  logic [1:0] now_busy;
  logic [6:0] now_target [2];
  logic [1:0] now_moved;
  logic [3:0] now_count [2];
  logic [1:0] now_has_last;
  logic [9:0] now_rb_index [2];
  logic [8:0] now_seq_base [2];
  logic [1:0] now_mark;
  logic [9:0] now_rb_next;
  logic [8:0] now_seq_next;
  logic       now_suppress;

  logic       opening;
  logic       close;
  logic       close_gap;
  logic       close_padded;
  logic       retarget;
  logic       start;
  logic       start_bank;

  always_comb begin
    now_open     = open;
    now_bank     = newest_bank;
    now_busy     = busy;
    now_target   = target;
    now_moved    = moved;
    now_count    = count;
    now_has_last = has_last;
    now_rb_index = rb_index;
    now_seq_base = seq_base;
    now_mark     = mark;
    now_rb_next  = rb_next;
    now_seq_next = seq_next;
    now_suppress = suppress;

    close        = 1'b0;
    close_gap    = 1'b0;
    close_padded = 1'b0;
    retarget     = 1'b0;

    // open a new RB
    opening = accept_q && !open;
    if (opening) begin
      now_bank               = !newest_bank;
      now_open               = 1'b1;
      now_busy[now_bank]     = 1'b1;
      now_target[now_bank]   = slot_distance[rb_next[1:0]];
      now_moved[now_bank]    = 1'b0;
      now_count[now_bank]    = 4'd0;
      now_has_last[now_bank] = 1'b0;
      now_rb_index[now_bank] = rb_next;
      now_seq_base[now_bank] = seq_next;
      now_seq_next           = seq_next + 9'd12;
    end

    // add the subcarrier
    if (accept_q) begin
      now_count[now_bank] = now_count[now_bank] + 4'd1;
      if (last_q) begin
        now_has_last[now_bank] = 1'b1;
      end
      if (now_count[now_bank] == 4'(RB_SIZE) || last_q) begin
        close = 1'b1;
      end
    end

    // target reached while still short
    if (now_open && !close && now_target[now_bank] == 7'd0) begin
      if (!now_moved[now_bank]) begin
        now_target[now_bank] = 7'(SLOT_PERIOD);
        now_moved[now_bank]  = 1'b1;
        retarget             = 1'b1;
      end else begin
        close     = 1'b1;
        close_gap = 1'b1;
      end
    end

    // close and write-back mark
    if (close) begin
      close_padded       = now_count[now_bank] != 4'(RB_SIZE);
      now_open           = 1'b0;
      now_mark[now_bank] = suppress || close_padded;
      now_suppress       = now_has_last[now_bank] ? 1'b0 : (suppress || close_padded);
      now_rb_next        = now_has_last[now_bank] ? 10'd0 : rb_next + 10'd1;
    end
  end

  // start of a closed RB at its target
  always_comb begin
    start      = 1'b0;
    start_bank = 1'b0;
    for (int b = 0; b < 2; b++) begin
      logic open_here;
      logic closing;
      open_here = open && newest_bank == 1'(b);
      closing   = moved[b] || (accept_q && (last_q || count[b] == 4'(RB_SIZE - 1)));
      if (busy[b] && target[b] == 7'd0 && (!open_here || closing)) begin
        start      = 1'b1;
        start_bank = 1'(b);
      end
    end
  end

  // ==========================================================================
  // Admission of the next cycle
  // ==========================================================================

  // The next RB to open is rb_next, rb_next + 1 or RB 0. Each candidate is
  // checked against the frame and the start history from registers alone,
  // and against the possible newest targets, in parallel with the update.
  localparam int CAND_SAME = 0;
  localparam int CAND_NEXT = 1;
  localparam int CAND_ZERO = 2;

  logic [2:0][9:0] candidate;
  logic [2:0][6:0] distance;
  logic [2:0]      frame_ok;

  assign candidate[CAND_SAME] = rb_next;
  assign candidate[CAND_NEXT] = rb_next + 10'd1;
  assign candidate[CAND_ZERO] = 10'd0;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      logic [1:0] part;
      logic       reused;
      part        = candidate[c][1:0];
      distance[c] = slot_distance[part];
      reused      = 1'b0;
      for (int k = 0; k < HISTORY; k++) begin
        if (history_valid[part][k] && history_addr[part][k] == candidate[c][9:2]) begin
          reused = 1'b1;
        end
      end
      frame_ok[c] = distance[c] >= 7'(WINDOW_NEAR) && distance[c] <= 7'(WINDOW_FAR) && !reused;
    end
  end

  // Newest target: the open or newest RB (newest_target), or the RB opening
  // now, whose target is the slot of candidate rb_next.
  logic [6:0] newest_target;
  logic       same_after_newest;
  logic       next_after_newest;
  logic       zero_after_newest;
  logic       next_after_same;
  logic       zero_after_same;
  logic       zero_after_next;

  assign newest_target     = target[newest_bank];
  assign same_after_newest = frame_ok[CAND_SAME] && distance[CAND_SAME] > newest_target;
  assign next_after_newest = frame_ok[CAND_NEXT] && distance[CAND_NEXT] > newest_target;
  assign zero_after_newest = frame_ok[CAND_ZERO] && distance[CAND_ZERO] > newest_target;
  assign next_after_same   = frame_ok[CAND_NEXT] && distance[CAND_NEXT] > distance[CAND_SAME];
  assign zero_after_same   = frame_ok[CAND_ZERO] && distance[CAND_ZERO] > distance[CAND_SAME];
  assign zero_after_next   = frame_ok[CAND_ZERO] && distance[CAND_ZERO] > distance[CAND_NEXT];

  logic admit_next;
  logic admit_zero;
  logic ready_idle;
  logic ready_accept;
  logic ready_accept_last;
  logic ready_next;

  always_comb begin
    if (now_open) begin
      if (opening) begin
        admit_next = next_after_same;
        admit_zero = zero_after_same;
      end else if (retarget) begin
        admit_next = 1'b0;
        admit_zero = 1'b0;
      end else begin
        admit_next = next_after_newest;
        admit_zero = zero_after_newest;
      end
    end else begin
      if (opening) begin
        admit_next = zero_after_same;
        admit_zero = 1'b0;
      end else if (close && now_has_last[now_bank]) begin
        admit_next = zero_after_newest;
        admit_zero = 1'b0;
      end else if (close) begin
        admit_next = next_after_newest;
        admit_zero = zero_after_next;
      end else begin
        admit_next = same_after_newest;
        admit_zero = zero_after_same;
      end
    end

    if (now_open) begin
      ready_idle        = (now_moved[now_bank] && now_target[now_bank] == 7'd1) ? admit_next : 1'b1;
      ready_accept      = (now_count[now_bank] == 4'(RB_SIZE - 1)) ? admit_next : ready_idle;
      ready_accept_last = admit_zero;
    end else begin
      ready_idle        = admit_next;
      ready_accept      = 1'b1;
      ready_accept_last = admit_zero;
    end
  end

  // The outcome of the transfer now at the pins selects the next ready; this
  // is the only logic between an input pin and a register.
  always_comb begin
    if (rxv_valid && ready_q) begin
      ready_next = rxv_last ? ready_accept_last : ready_accept;
    end else begin
      ready_next = ready_idle;
    end
  end

  // ==========================================================================
  // State update
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q     <= 1'b0;
      phase       <= 7'(RESET_PHASE);
      open        <= 1'b0;
      newest_bank <= 1'b1;
      busy        <= '0;
      moved       <= '0;
      has_last    <= '0;
      rb_next     <= '0;
      seq_next    <= '0;
      suppress    <= 1'b0;
      last_error  <= 1'b0;
      gap_error   <= 1'b0;
      for (int q = 0; q < 4; q++) begin
        slot_distance[q] <= first_slot_distance(q);
        history_valid[q] <= '0;
      end
      for (int b = 0; b < 2; b++) begin
        target[b] <= '0;
        count[b]  <= '0;
      end
    end else begin
      ready_q     <= ready_next;
      phase       <= (phase == 7'(FRAME - 1)) ? 7'd0 : phase + 7'd1;
      open        <= now_open;
      newest_bank <= now_bank;
      moved       <= now_moved;
      has_last    <= now_has_last;
      rb_next     <= now_rb_next;
      seq_next    <= now_seq_next;
      suppress    <= now_suppress;

      for (int b = 0; b < 2; b++) begin
        busy[b]   <= now_busy[b] && !(start && start_bank == 1'(b));
        target[b] <= (now_target[b] == 7'd0) ? 7'd0 : now_target[b] - 7'd1;
        count[b]  <= now_count[b];
      end

      if (close && now_has_last[now_bank] && close_padded) begin
        last_error <= 1'b1;
      end
      if (close_gap) begin
        gap_error <= 1'b1;
      end

      // frame and start history
      for (int q = 0; q < 4; q++) begin
        slot_distance[q] <= (slot_distance[q] == 7'd0) ? 7'(SLOT_PERIOD - 1) : slot_distance[q] - 7'd1;
        if (slot_distance[q] == 7'd0) begin
          history_valid[q][0] <= start;
          for (int k = 1; k < HISTORY; k++) begin
            history_valid[q][k] <= history_valid[q][k-1];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    rb_index <= now_rb_index;
    seq_base <= now_seq_base;
    mark     <= now_mark;
    for (int q = 0; q < 4; q++) begin
      if (slot_distance[q] == 7'd0) begin
        history_addr[q][0] <= now_rb_index[start_bank][9:2];
        for (int k = 1; k < HISTORY; k++) begin
          history_addr[q][k] <= history_addr[q][k-1];
        end
      end
    end
  end

  // ==========================================================================
  // Vector storage
  // ==========================================================================

  // Two banks of 12 vectors alternate by RB. A bank is reused only by the RB
  // after next, whose writes trail the reads of the earlier one. Each entry
  // has its own clock gate, opened for the cycle that writes it.
  logic [1:0][RB_SIZE-1:0][191:0] store;
  logic                           write_bank;
  logic [3:0]                     write_index;

  assign write_bank  = open ? newest_bank : !newest_bank;
  assign write_index = open ? count[newest_bank] : 4'd0;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar i = 0; i < RB_SIZE; i++) begin : g_entry
      logic entry_clk;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (accept_q && write_bank == 1'(b) && write_index == 4'(i)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        store[b][i] <= data_q;
      end
    end
  end

  // ==========================================================================
  // Read-out to the partitions
  // ==========================================================================

  logic       read_active;
  logic       read_bank;
  logic [3:0] read_index;
  logic [3:0] read_count;
  logic       read_has_last;
  logic [8:0] read_seq;

  logic         sub_real;
  logic         sub_last;
  logic [191:0] sub_data;

  assign sub_real = read_index < read_count;
  assign sub_last = read_has_last && (read_index == read_count - 4'd1);

  always_comb begin
    sub_data = '0;
    for (int i = 0; i < RB_SIZE; i++) begin
      if (sub_real && read_index == 4'(i)) begin
        sub_data = store[read_bank][i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_index  <= '0;
      out_valid   <= 1'b0;
      out_start   <= 1'b0;
    end else begin
      if (start) begin
        read_active <= 1'b1;
        read_index  <= 4'd1;
      end else if (read_active) begin
        read_active <= read_index != 4'(RB_SIZE - 1);
        read_index  <= read_index + 4'd1;
      end
      out_valid <= start || read_active;
      out_start <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_bank     <= start_bank;
      read_count    <= now_count[start_bank];
      read_has_last <= now_has_last[start_bank];
      read_seq      <= now_seq_base[start_bank] + 9'd1;
      out_part      <= now_rb_index[start_bank][1:0];
      out_addr      <= now_rb_index[start_bank][9:2];
      out_mark      <= now_mark[start_bank];
      out_lane      <= (LANES == 2) ? (phase >= 7'd48) : 1'b0;
      out_data      <= store[start_bank][0];
      out_seq       <= now_seq_base[start_bank];
      out_real      <= 1'b1;
      out_last      <= now_has_last[start_bank] && now_count[start_bank] == 4'd1;
    end else begin
      read_seq <= read_seq + 9'd1;
      out_data <= sub_data;
      out_seq  <= read_seq;
      out_real <= sub_real;
      out_last <= sub_last;
    end
  end

  // ==========================================================================
  // Acceptance record for the release
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_pulse <= 1'b0;
      accept_first <= 1'b0;
    end else begin
      accept_pulse <= accept_q;
      accept_first <= opening;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  logic [6:0] slot_phase;
  assign slot_phase = (LANES == 2) ? 7'(now_rb_index[start_bank][1:0] * 12) : 7'(now_rb_index[start_bank][1:0] * 24);

  // Assertions start once this block has seen its reset
  logic reset_done;

  reset_seen u_reset_seen (
    .clk   (clk),
    .rst_n (rst_n),
    .seen  (reset_done)
  );

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_done)
                   start == (now_busy[start_bank] && !(now_open && now_bank == start_bank) && now_target[start_bank] == 7'd0))
    else $error("rxv_ingress: start does not follow the state update");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_done) opening |-> !busy[!newest_bank])
    else $error("rxv_ingress: RB opened into a busy bank");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_done) start |-> (phase % 7'(SLOT_PERIOD)) == slot_phase)
    else $error("rxv_ingress: RB started outside a slot of its partition");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_done) start |-> !read_active || read_index == 4'(RB_SIZE - 1))
    else $error("rxv_ingress: read-outs overlap");

endmodule
