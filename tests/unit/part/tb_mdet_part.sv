// ============================================================================
// tb_mdet_part.sv : partition testbench, channel memory and MBIST
// ============================================================================

module tb_mdet_part;

  localparam int LANES    = 2;
  localparam int CYCLES   = 20000;
  localparam int SLOT     = 48;
  localparam int GRID     = 40;
  localparam int DEADLINE = 328;
  localparam int DRAIN    = 420;
  localparam int RBS      = 512;

  // ==========================================================================
  // Clock and ports
  // ==========================================================================

  logic clk;

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  logic         rst_n;
  logic         scan_en;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;
  logic         mbist_run;
  logic         mbist_done;
  logic [9:0]   mbist_fail;
  logic         rb_start;
  logic         rb_lane;
  logic [7:0]   rb_addr;
  logic         rb_mark;
  logic         vec_valid;
  logic [191:0] vec_data;
  logic [8:0]   vec_seq;
  logic         vec_real;
  logic         vec_last;
  logic         est_valid;
  logic [7:0]   est_addr;
  logic [2:0]   est_beat;
  logic [127:0] est_data;
  logic         llr_valid;
  logic [95:0]  llr_data;
  logic [8:0]   llr_seq;
  logic         llr_real;
  logic         llr_last;
  logic         err_unloaded;
  logic         err_chest_partial;

  mdet_part #(
    .LANES (LANES)
  ) dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .mbist_run         (mbist_run),
    .mbist_done        (mbist_done),
    .mbist_fail        (mbist_fail),
    .cfg_lms_shift     (4'd7),
    .cfg_llr_shift     (4'd12),
    .cfg_lms_enable    (1'b1),
    .rb_start          (rb_start),
    .rb_lane           (rb_lane),
    .rb_addr           (rb_addr),
    .rb_mark           (rb_mark),
    .vec_valid         (vec_valid),
    .vec_data          (vec_data),
    .vec_seq           (vec_seq),
    .vec_real          (vec_real),
    .vec_last          (vec_last),
    .est_valid         (est_valid),
    .est_addr          (est_addr),
    .est_beat          (est_beat),
    .est_data          (est_data),
    .llr_valid         (llr_valid),
    .llr_data          (llr_data),
    .llr_seq           (llr_seq),
    .llr_real          (llr_real),
    .llr_last          (llr_last),
    .err_unloaded      (err_unloaded),
    .err_chest_partial (err_chest_partial)
  );

  // ==========================================================================
  // Lane port probes
  // ==========================================================================

  logic [LANES-1:0]       probe_rb_start;
  logic [LANES-1:0]       probe_vec_valid;
  logic [LANES-1:0]       probe_mat_valid;
  logic [LANES-1:0]       probe_mat_loaded;
  logic [LANES-1:0][767:0] probe_mat_data;
  logic [LANES-1:0]       probe_wb_valid;
  logic [LANES-1:0][767:0] probe_wb_data;
  logic [LANES-1:0]       probe_llr_valid;
  logic [LANES-1:0][95:0] probe_llr_data;
  logic [LANES-1:0][8:0]  probe_llr_seq;
  logic [LANES-1:0]       probe_llr_real;
  logic [LANES-1:0]       probe_llr_last;

  assign probe_rb_start[0]   = dut.u_lane0.rb_start;
  assign probe_vec_valid[0]  = dut.u_lane0.vec_valid;
  assign probe_mat_valid[0]  = dut.u_lane0.mat_valid;
  assign probe_mat_loaded[0] = dut.u_lane0.mat_loaded;
  assign probe_mat_data[0]   = dut.u_lane0.mat_data;
  assign probe_wb_valid[0]   = dut.u_lane0.wb_valid;
  assign probe_wb_data[0]    = dut.u_lane0.wb_data;
  assign probe_llr_valid[0]  = dut.u_lane0.llr_valid;
  assign probe_llr_data[0]   = dut.u_lane0.llr_data;
  assign probe_llr_seq[0]    = dut.u_lane0.llr_seq;
  assign probe_llr_real[0]   = dut.u_lane0.llr_real;
  assign probe_llr_last[0]   = dut.u_lane0.llr_last;

  assign probe_rb_start[1]   = dut.g_lane1.u_lane1.rb_start;
  assign probe_vec_valid[1]  = dut.g_lane1.u_lane1.vec_valid;
  assign probe_mat_valid[1]  = dut.g_lane1.u_lane1.mat_valid;
  assign probe_mat_loaded[1] = dut.g_lane1.u_lane1.mat_loaded;
  assign probe_mat_data[1]   = dut.g_lane1.u_lane1.mat_data;
  assign probe_wb_valid[1]   = dut.g_lane1.u_lane1.wb_valid;
  assign probe_wb_data[1]    = dut.g_lane1.u_lane1.wb_data;
  assign probe_llr_valid[1]  = dut.g_lane1.u_lane1.llr_valid;
  assign probe_llr_data[1]   = dut.g_lane1.u_lane1.llr_data;
  assign probe_llr_seq[1]    = dut.g_lane1.u_lane1.llr_seq;
  assign probe_llr_real[1]   = dut.g_lane1.u_lane1.llr_real;
  assign probe_llr_last[1]   = dut.g_lane1.u_lane1.llr_last;

  // ==========================================================================
  // Stimulus plan
  // ==========================================================================

  // Everything below is in pin cycles. The plan is filled ahead of time and
  // driven by the clocked process, which also updates the reference model.
  logic         plan_rb        [CYCLES];
  logic [7:0]   plan_rb_addr   [CYCLES];
  logic         plan_rb_mark   [CYCLES];
  logic         plan_rb_lane   [CYCLES];
  int           plan_rb_real   [CYCLES];
  int           plan_rb_last   [CYCLES];
  logic         plan_est       [CYCLES];
  logic [7:0]   plan_est_addr  [CYCLES];
  logic [2:0]   plan_est_beat  [CYCLES];
  logic [127:0] plan_est_data  [CYCLES];

  int cycle;
  int errors;
  int next_slot;
  int measured_wb_offset;

  initial begin
    for (int c = 0; c < CYCLES; c++) begin
      plan_rb[c]  = 1'b0;
      plan_est[c] = 1'b0;
    end
  end

  function automatic int slot_cycle(int slot);
    return GRID + SLOT * slot;
  endfunction

  // RB starting in any cycle, with real subcarriers 0..real_count-1 and
  // rxv_last on last_index
  function automatic void plan_block_at(int start, int lane, int addr, bit mark,
                                        int real_count = 12, int last_index = -1);
    if (plan_rb[start]) begin
      $fatal(1, "bench plan: two RBs start in cycle %0d", start);
    end
    if (start <= cycle + 1) begin
      $fatal(1, "bench plan: RB start in cycle %0d is already past", start);
    end
    plan_rb[start]      = 1'b1;
    plan_rb_lane[start] = 1'(lane);
    plan_rb_addr[start] = 8'(addr);
    plan_rb_mark[start] = mark;
    plan_rb_real[start] = real_count;
    plan_rb_last[start] = last_index;
  endfunction

  // RB on a slot of the admission frame, lane = slot mod 2
  function automatic int plan_block(int slot, int addr, bit mark,
                                    int real_count = 12, int last_index = -1);
    int start;
    start = slot_cycle(slot);
    plan_block_at(start, slot % 2, addr, mark, real_count, last_index);
    if (slot >= next_slot) begin
      next_slot = slot + 1;
    end
    return start;
  endfunction

  function automatic void plan_beat(int at, int addr, int beat, logic [127:0] data);
    if (plan_est[at]) begin
      $fatal(1, "bench plan: two beats in cycle %0d", at);
    end
    if (at <= cycle + 1) begin
      $fatal(1, "bench plan: beat in cycle %0d is already past", at);
    end
    plan_est[at]      = 1'b1;
    plan_est_addr[at] = 8'(addr);
    plan_est_beat[at] = 3'(beat);
    plan_est_data[at] = data;
  endfunction

  function automatic logic [127:0] random_beat();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // Six beats in a shuffled order, the last one in cycle last_at
  function automatic void plan_estimate(int last_at, int addr);
    int order [6];
    for (int k = 0; k < 6; k++) begin
      order[k] = k;
    end
    for (int k = 5; k > 0; k--) begin
      int pick;
      int swap;
      pick        = $urandom_range(k, 0);
      swap        = order[k];
      order[k]    = order[pick];
      order[pick] = swap;
    end
    for (int k = 0; k < 6; k++) begin
      plan_beat(last_at - 5 + k, addr, order[k], random_beat());
    end
  endfunction

  // ==========================================================================
  // Reference model
  // ==========================================================================

  logic [767:0] model_word  [256];
  logic         model_valid [256];
  logic [5:0]   gather_mask;
  logic [7:0]   gather_addr;
  logic [767:0] gather_word;

  typedef struct {
    int           rb;
    int           due;
    logic [7:0]   addr;
    logic         mark;
    logic         loaded;
    logic         cancelled;
    logic [767:0] word;
  } context_t;

  context_t mat_expect [LANES][$];
  context_t in_flight  [LANES][$];

  logic exp_unloaded [CYCLES];
  logic exp_partial  [CYCLES];
  logic exp_start    [LANES][CYCLES];
  logic exp_vector   [LANES][CYCLES];

  int   rb_count;
  int   rb_start_cycle [RBS];
  logic rb_loaded      [RBS];
  logic rb_alive       [RBS];
  int   rb_llr_count   [RBS];
  logic [11:0] rb_real [RBS];
  logic [11:0] rb_last [RBS];
  int   seq_owner      [512];

  int   landed_count;
  int   cancelled_count;
  int   dropped_count;
  int   mat_count;
  int   llr_count;

  initial begin
    for (int a = 0; a < 256; a++) begin
      model_valid[a] = 1'b0;
    end
    for (int c = 0; c < CYCLES; c++) begin
      exp_unloaded[c] = 1'b0;
      exp_partial[c]  = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        exp_start[l][c]  = 1'b0;
        exp_vector[l][c] = 1'b0;
      end
    end
    gather_mask   = '0;
    gather_addr   = '0;
    rb_count      = 0;
    landed_count  = 0;
    cancelled_count = 0;
    dropped_count = 0;
    mat_count     = 0;
    llr_count     = 0;
  end

  function automatic void model_reset();
    for (int a = 0; a < 256; a++) begin
      model_valid[a] = 1'b0;
    end
    gather_mask = '0;
    for (int l = 0; l < LANES; l++) begin
      mat_expect[l].delete();
      in_flight[l].delete();
    end
    for (int r = 0; r < rb_count; r++) begin
      rb_alive[r] = 1'b0;
    end
  endfunction

  function automatic void model_block(int at);
    context_t entry;
    int       lane;
    int       rb;
    lane = plan_rb_lane[at];
    rb   = rb_count;
    rb_count++;
    entry.rb        = rb;
    entry.due       = at + 3;
    entry.addr      = plan_rb_addr[at];
    entry.mark      = plan_rb_mark[at];
    entry.loaded    = model_valid[entry.addr];
    entry.cancelled = 1'b0;
    entry.word      = model_word[entry.addr];
    mat_expect[lane].push_back(entry);
    in_flight[lane].push_back(entry);
    exp_unloaded[at + 4] = !entry.loaded;
    exp_start[lane][at + 1] = 1'b1;
    for (int i = 1; i <= 12; i++) begin
      exp_vector[lane][at + i] = 1'b1;
    end
    rb_start_cycle[rb] = at;
    rb_loaded[rb]      = entry.loaded;
    rb_alive[rb]       = 1'b1;
    rb_llr_count[rb]   = 0;
    for (int i = 0; i < 12; i++) begin
      rb_real[rb][i]             = (i < plan_rb_real[at]);
      rb_last[rb][i]             = (i == plan_rb_last[at]);
      seq_owner[(12 * rb + i) % 512] = rb;
    end
  endfunction

  // Every word of the six macros starts from a known pattern, so that a write
  // the model does not expect shows up in the final content check.
  initial begin
    for (int a = 0; a < 256; a++) begin
      model_word[a] = {24{$urandom}};
      dut.u_chan_mem.g_macro[0].u_sram.u_macro.mem[a] = model_word[a][0   +: 128];
      dut.u_chan_mem.g_macro[1].u_sram.u_macro.mem[a] = model_word[a][128 +: 128];
      dut.u_chan_mem.g_macro[2].u_sram.u_macro.mem[a] = model_word[a][256 +: 128];
      dut.u_chan_mem.g_macro[3].u_sram.u_macro.mem[a] = model_word[a][384 +: 128];
      dut.u_chan_mem.g_macro[4].u_sram.u_macro.mem[a] = model_word[a][512 +: 128];
      dut.u_chan_mem.g_macro[5].u_sram.u_macro.mem[a] = model_word[a][640 +: 128];
    end
  end

  function automatic logic [767:0] macro_word(int a);
    return {dut.u_chan_mem.g_macro[5].u_sram.u_macro.mem[a],
            dut.u_chan_mem.g_macro[4].u_sram.u_macro.mem[a],
            dut.u_chan_mem.g_macro[3].u_sram.u_macro.mem[a],
            dut.u_chan_mem.g_macro[2].u_sram.u_macro.mem[a],
            dut.u_chan_mem.g_macro[1].u_sram.u_macro.mem[a],
            dut.u_chan_mem.g_macro[0].u_sram.u_macro.mem[a]};
  endfunction

  // Completion in cycle at cancels every in-flight RB of the address, since
  // all of them started no later than at.
  function automatic void model_beat(int at);
    int k;
    if (mbist_run) begin
      return;
    end
    k = plan_est_beat[at];
    if (gather_mask != '0 && gather_addr != plan_est_addr[at]) begin
      exp_partial[at + 3] = 1'b1;
      gather_mask = '0;
    end
    gather_addr              = plan_est_addr[at];
    gather_mask[k]           = 1'b1;
    gather_word[128*k +: 128] = plan_est_data[at];
    if (gather_mask == 6'h3f) begin
      model_word[gather_addr]  = gather_word;
      model_valid[gather_addr] = 1'b1;
      gather_mask              = '0;
      for (int l = 0; l < LANES; l++) begin
        for (int i = 0; i < in_flight[l].size(); i++) begin
          if (in_flight[l][i].addr == gather_addr) begin
            in_flight[l][i].cancelled = 1'b1;
          end
        end
      end
    end
  endfunction

  // MBIST leaves the memory cleared and every RB unloaded
  function automatic void model_mbist();
    for (int a = 0; a < 256; a++) begin
      model_valid[a] = 1'b0;
      model_word[a]  = '0;
    end
    gather_mask = '0;
    for (int l = 0; l < LANES; l++) begin
      in_flight[l].delete();
    end
  endfunction

  // ==========================================================================
  // Driver, model and monitors
  // ==========================================================================

  logic checks_on;
  logic llr_expect_valid [CYCLES];
  logic [95:0] llr_expect_data [CYCLES];
  logic [8:0]  llr_expect_seq  [CYCLES];
  logic        llr_expect_real [CYCLES];
  logic        llr_expect_last [CYCLES];
  int          vec_index;
  int          vec_block;

  initial begin
    for (int c = 0; c < CYCLES; c++) begin
      llr_expect_valid[c] = 1'b0;
    end
    cycle     = 0;
    errors    = 0;
    checks_on = 1'b0;
    vec_index = 12;
    vec_block = 0;
  end

  task automatic fail_check(string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endtask

  always @(posedge clk) begin

    // monitors for the cycle that ends here
    if (checks_on) begin
      for (int l = 0; l < LANES; l++) begin
        if (probe_mat_valid[l]) begin
          if (mat_expect[l].size() == 0) begin
            fail_check($sformatf("lane %0d matrix without an RB", l));
          end else begin
            context_t entry;
            entry = mat_expect[l].pop_front();
            mat_count++;
            if (entry.due != cycle) begin
              fail_check($sformatf("lane %0d matrix in cycle %0d, expected %0d", l, cycle, entry.due));
            end
            if (probe_mat_loaded[l] !== entry.loaded) begin
              fail_check($sformatf("lane %0d address %0d loaded %b, expected %b",
                                   l, entry.addr, probe_mat_loaded[l], entry.loaded));
            end
            if (entry.loaded && probe_mat_data[l] !== entry.word) begin
              fail_check($sformatf("lane %0d address %0d wrong matrix", l, entry.addr));
            end
          end
        end

        if (probe_wb_valid[l]) begin
          if (in_flight[l].size() == 0) begin
            fail_check($sformatf("lane %0d write-back without an RB", l));
          end else begin
            context_t entry;
            entry = in_flight[l].pop_front();
            if (measured_wb_offset < 0) begin
              measured_wb_offset = cycle - (entry.due - 2);
            end
            if (entry.cancelled) begin
              cancelled_count++;
            end
            if (entry.loaded && !entry.mark && !entry.cancelled) begin
              model_word[entry.addr] = probe_wb_data[l];
              landed_count++;
            end else begin
              dropped_count++;
            end
          end
        end

        if (probe_llr_valid[l]) begin
          int at;
          at = cycle + 1 + l;
          llr_expect_valid[at] = 1'b1;
          llr_expect_data[at]  = probe_llr_data[l];
          llr_expect_seq[at]   = probe_llr_seq[l];
          llr_expect_real[at]  = probe_llr_real[l];
          llr_expect_last[at]  = probe_llr_last[l];
        end
      end

      for (int l = 0; l < LANES; l++) begin
        if (probe_rb_start[l] !== exp_start[l][cycle]) begin
          fail_check($sformatf("lane %0d rb_start %b, expected %b", l, probe_rb_start[l], exp_start[l][cycle]));
        end
        if (probe_vec_valid[l] !== exp_vector[l][cycle]) begin
          fail_check($sformatf("lane %0d vec_valid %b, expected %b", l, probe_vec_valid[l], exp_vector[l][cycle]));
        end
      end

      if (err_unloaded !== exp_unloaded[cycle]) begin
        fail_check($sformatf("err_unloaded %b, expected %b", err_unloaded, exp_unloaded[cycle]));
      end
      if (err_chest_partial !== exp_partial[cycle]) begin
        fail_check($sformatf("err_chest_partial %b, expected %b", err_chest_partial, exp_partial[cycle]));
      end

      if (llr_valid !== llr_expect_valid[cycle]) begin
        fail_check($sformatf("llr_valid %b, expected %b", llr_valid, llr_expect_valid[cycle]));
      end else if (llr_valid) begin
        int rb;
        if (llr_data !== llr_expect_data[cycle] || llr_seq !== llr_expect_seq[cycle]
            || llr_real !== llr_expect_real[cycle] || llr_last !== llr_expect_last[cycle]) begin
          fail_check("LLR output differs from the lane");
        end
        rb = seq_owner[llr_seq];
        llr_count++;
        if (rb_alive[rb]) begin
          int i;
          i = (int'(llr_seq) - 12 * rb + 4096) % 512;
          rb_llr_count[rb]++;
          if (llr_real !== rb_real[rb][i] || llr_last !== rb_last[rb][i]) begin
            fail_check($sformatf("sequence %0d real/last flags wrong", llr_seq));
          end
          if (!rb_loaded[rb] && llr_data !== '0) begin
            fail_check($sformatf("sequence %0d of an unloaded RB is not zero", llr_seq));
          end
          if (cycle > rb_start_cycle[rb] + DEADLINE) begin
            fail_check($sformatf("sequence %0d leaves %0d cycles after its start",
                                 llr_seq, cycle - rb_start_cycle[rb]));
          end
        end
      end else if (llr_data !== '0 || llr_last !== 1'b0) begin
        fail_check("LLR outputs not zero while llr_valid is low");
      end
    end

    // pins for the next cycle
    cycle <= cycle + 1;
    begin
      int at;
      at = cycle + 1;

      // qualified fields carry noise while their valid is low
      rb_start  <= 1'b0;
      rb_lane   <= 1'($urandom);
      rb_addr   <= 8'($urandom);
      rb_mark   <= 1'($urandom);
      vec_valid <= 1'b0;
      vec_data  <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      vec_seq   <= 9'($urandom);
      vec_real  <= 1'($urandom);
      vec_last  <= 1'($urandom);
      if (plan_rb[at]) begin
        model_block(at);
        vec_index = 0;
        vec_block = rb_count - 1;
        rb_start  <= 1'b1;
        rb_lane   <= plan_rb_lane[at];
        rb_addr   <= plan_rb_addr[at];
        rb_mark   <= plan_rb_mark[at];
      end
      if (vec_index < 12) begin
        vec_valid <= 1'b1;
        vec_data  <= rb_real[vec_block][vec_index]
                     ? {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom} : '0;
        vec_seq   <= 9'((12 * vec_block + vec_index) % 512);
        vec_real  <= rb_real[vec_block][vec_index];
        vec_last  <= rb_last[vec_block][vec_index];
        vec_index++;
      end

      est_valid <= 1'b0;
      est_addr  <= 8'($urandom);
      est_beat  <= 3'($urandom);
      est_data  <= random_beat();
      if (plan_est[at]) begin
        model_beat(at);
        est_valid <= 1'b1;
        est_addr  <= plan_est_addr[at];
        est_beat  <= plan_est_beat[at];
        est_data  <= plan_est_data[at];
      end
    end
  end

  // ==========================================================================
  // Case counters
  // ==========================================================================

  // Internal probes that show the order-rule corner cases were reached
  int forwarded_count;
  int wb_behind_read_count;
  int estimate_wait_count;
  int unloaded_count;
  int partial_count;

  initial begin
    forwarded_count        = 0;
    wb_behind_read_count   = 0;
    estimate_wait_count    = 0;
    unloaded_count         = 0;
    partial_count          = 0;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      forwarded_count        += int'(dut.u_chan_mem.forward_d1);
      wb_behind_read_count   += int'(dut.u_chan_mem.wb_pending && dut.u_chan_mem.read_now);
      estimate_wait_count    += int'(dut.u_chan_mem.hold_full && !dut.u_chan_mem.hold_taken);
      unloaded_count         += int'(err_unloaded);
      partial_count          += int'(err_chest_partial);
    end
  end

  // ==========================================================================
  // Coupling fault
  // ==========================================================================

  // A rising write on bit 9 of word 200 in macro 5 sets bit 9 of word 100.
  logic coupling_on;
  logic coupling_hit;

  initial begin
    coupling_on  = 1'b0;
    coupling_hit = 1'b0;
  end

  always @(posedge clk) begin
    coupling_hit = coupling_on
                   && dut.u_chan_mem.g_macro[5].u_sram.ce
                   && dut.u_chan_mem.g_macro[5].u_sram.we
                   && dut.u_chan_mem.g_macro[5].u_sram.addr == 8'd200
                   && dut.u_chan_mem.g_macro[5].u_sram.wdata[9]
                   && !dut.u_chan_mem.g_macro[5].u_sram.u_macro.mem[200][9];
  end

  always @(negedge clk) begin
    if (coupling_hit) begin
      dut.u_chan_mem.g_macro[5].u_sram.u_macro.mem[100][9] = 1'b1;
    end
  end

  // ==========================================================================
  // Phase helpers
  // ==========================================================================

  task automatic wait_until(int at);
    while (cycle < at) begin
      @(posedge clk);
    end
  endtask

  task automatic core_reset(int length);
    checks_on = 1'b0;
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (length) @(posedge clk);
    model_reset();
    for (int c = cycle; c < cycle + 8; c++) begin
      llr_expect_valid[c] = 1'b0;
    end
    rst_n <= 1'b1;
    @(posedge clk);
    checks_on = 1'b1;
  endtask

  // First slot at least lead cycles from now
  function automatic int slot_after(int lead);
    int slot;
    slot = next_slot;
    while (slot_cycle(slot) < cycle + lead) begin
      slot++;
    end
    return slot;
  endfunction

  task automatic drain();
    wait_until(slot_cycle(next_slot) + DRAIN);
  endtask

  task automatic run_mbist(logic [9:0] expect_fail, string name);
    int start;
    @(posedge clk);
    mbist_run <= 1'b1;
    model_mbist();
    start = cycle;
    while (mbist_done !== 1'b1) begin
      @(posedge clk);
      if (cycle > start + 12000) begin
        fail_check($sformatf("%s: MBIST not done", name));
        break;
      end
    end
    $display("MBIST %s: done after %0d cycles, fail %b", name, cycle - start, mbist_fail);
    if (mbist_fail !== expect_fail) begin
      fail_check($sformatf("%s: mbist_fail %b, expected %b", name, mbist_fail, expect_fail));
    end
    repeat (20) @(posedge clk);
    if (mbist_done !== 1'b1 || mbist_fail !== expect_fail) begin
      fail_check($sformatf("%s: MBIST result not held", name));
    end
    mbist_run <= 1'b0;
    repeat (4) @(posedge clk);
    if (mbist_done !== 1'b0 || mbist_fail !== '0) begin
      fail_check($sformatf("%s: MBIST result not cleared", name));
    end
  endtask

  task automatic check_memory(string name);
    int wrong;
    wrong = 0;
    for (int a = 0; a < 256; a++) begin
      if (macro_word(a) !== model_word[a]) begin
        wrong++;
      end
    end
    if (wrong != 0) begin
      fail_check($sformatf("%s: %0d memory words differ from the model", name, wrong));
    end
  endtask

  // Reads of every loaded address compare the memory with the model
  task automatic read_back(int first_address, int last_address);
    int slot;
    slot = slot_after(20);
    for (int a = first_address; a <= last_address; a++) begin
      void'(plan_block(slot, a, 1'b1));
      slot++;
    end
    drain();
    check_memory($sformatf("read-back %0d..%0d", first_address, last_address));
  endtask

  // ==========================================================================
  // Test sequence
  // ==========================================================================

  int s;
  int base;
  int mbist_at;

  initial begin
    rst_n              = 1'b0;
    scan_en            = 1'b0;
    scan_in            = '0;
    mbist_run          = 1'b0;
    rb_start           = 1'b0;
    rb_lane            = 1'b0;
    rb_addr            = '0;
    rb_mark            = 1'b0;
    vec_valid          = 1'b0;
    vec_data           = '0;
    vec_seq            = '0;
    vec_real           = 1'b0;
    vec_last           = 1'b0;
    est_valid          = 1'b0;
    est_addr           = '0;
    est_beat           = '0;
    est_data           = '0;
    next_slot          = 0;
    measured_wb_offset = -1;

    repeat (6) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    checks_on = 1'b1;

    // loaded, marked and unloaded RBs; estimates around the read
    base = slot_after(200);
    for (int a = 1; a <= 9; a++) begin
      plan_estimate(slot_cycle(base) - 170 + 12 * a, a);
    end
    void'(plan_block(base + 0, 1, 1'b0));
    void'(plan_block(base + 1, 2, 1'b1));
    void'(plan_block(base + 2, 50, 1'b0));
    s = plan_block(base + 3, 3, 1'b0);
    plan_estimate(s - 1, 3);
    s = plan_block(base + 4, 4, 1'b0);
    plan_estimate(s, 4);
    s = plan_block(base + 5, 5, 1'b0);
    plan_estimate(s - 2, 5);
    s = plan_block(base + 6, 6, 1'b0);
    plan_estimate(s + 1, 6);
    s = plan_block(base + 7, 7, 1'b0);
    plan_estimate(s + 30, 7);
    s = plan_block(base + 8, 8, 1'b0, 7, 6);
    plan_estimate(s - 3, 8);
    s = plan_block(base + 9, 9, 1'b0, 4);
    plan_estimate(s - 4, 9);
    s = plan_block(base + 10, 10, 1'b1);
    plan_estimate(s - 1, 10);
    drain();
    $display("write-back seen at lane cycle %0d", measured_wb_offset);
    read_back(1, 10);
    read_back(50, 50);

    // estimates completing around the write-back
    base = slot_after(260);
    for (int d = -3; d <= 3; d++) begin
      int a;
      a = 20 + d + 3;
      plan_estimate(slot_cycle(base) - 200 + 12 * (d + 3), a);
      s = plan_block(base + d + 3, a, 1'b0);
      plan_estimate(s - 1 + measured_wb_offset + d, a);
    end
    drain();
    read_back(20, 26);

    // A lane 1 read placed off the frame meets the pending write-back of
    // lane 0, and an estimate completing then waits behind both.
    base = slot_after(200);
    plan_estimate(slot_cycle(base) - 120, 60);
    plan_estimate(slot_cycle(base) - 100, 61);
    s = plan_block(base, 60, 1'b0);
    plan_block_at(s + 1 + measured_wb_offset, 1, 61, 1'b0);
    plan_estimate(s + measured_wb_offset, 62);
    next_slot = slot_after(s + 400 - cycle);
    drain();
    read_back(60, 62);

    // partial discard, repeated beat and a late beat
    base = slot_after(120);
    s = slot_cycle(base);
    plan_beat(s - 100, 30, 0, random_beat());
    plan_beat(s - 99, 30, 1, random_beat());
    plan_beat(s - 98, 30, 2, random_beat());
    plan_beat(s - 90, 31, 0, random_beat());
    plan_beat(s - 89, 31, 1, random_beat());
    plan_beat(s - 88, 31, 3, random_beat());
    plan_beat(s - 87, 31, 3, random_beat());
    plan_beat(s - 86, 31, 2, random_beat());
    plan_beat(s - 85, 31, 4, random_beat());
    plan_beat(s - 84, 31, 5, random_beat());
    plan_beat(s - 60, 32, 5, random_beat());
    plan_beat(s - 40, 33, 0, random_beat());
    plan_estimate(s - 20, 32);
    for (int k = 0; k < 5; k++) begin
      plan_beat(s - 12 + k, 34, k, random_beat());
    end
    plan_beat(s - 7, 35, 5, random_beat());
    void'(plan_block(base, 30, 1'b0));
    void'(plan_block(base + 1, 31, 1'b0));
    void'(plan_block(base + 2, 32, 1'b0));
    void'(plan_block(base + 3, 33, 1'b0));
    void'(plan_block(base + 4, 34, 1'b0));
    void'(plan_block(base + 5, 35, 1'b0));
    drain();
    read_back(30, 35);

    // MBIST waits for a late lane, drops an estimate that completes as it
    // starts, ignores one during the test and clears the valid bits without
    // a reset. mbist_run is high from cycle mbist_at + 2 on.
    mbist_at = cycle + 100;
    plan_estimate(mbist_at + 1, 71);
    plan_estimate(mbist_at + 600, 70);
    wait_until(mbist_at);
    fork
      run_mbist(10'b0, "clean");
      begin
        int hold_end;
        hold_end = cycle + 3000;
        force dut.u_lane0.mbist_done = 2'b01;
        while (cycle < hold_end) begin
          @(posedge clk);
          if (mbist_done !== 1'b0) begin
            fail_check("mbist_done high while lane 0 is still testing");
          end
        end
        release dut.u_lane0.mbist_done;
      end
    join
    check_memory("after MBIST");
    read_back(1, 3);
    read_back(70, 71);

    // stuck-at-one on one bit of macro 3, lane 1 buffer 1 failing
    force dut.u_chan_mem.g_macro[3].u_sram.rdata[77] = 1'b1;
    force dut.g_lane1.u_lane1.mbist_fail = 2'b10;
    run_mbist(10'b10_0000_1000, "macro 3 bit 77 stuck at 1");
    release dut.u_chan_mem.g_macro[3].u_sram.rdata[77];
    release dut.g_lane1.u_lane1.mbist_fail;

    // coupling fault in macro 5 that only a descending element finds
    coupling_on = 1'b1;
    run_mbist(10'b00_0010_0000, "macro 5 coupling 200 to 100");
    coupling_on = 1'b0;
    core_reset(4);

    // reset during traffic, then an estimate and an RB right after release
    base = slot_after(200);
    plan_estimate(slot_cycle(base) - 100, 40);
    void'(plan_block(base, 40, 1'b0));
    void'(plan_block(base + 1, 41, 1'b0));
    wait_until(slot_cycle(base) + 120);
    checks_on = 1'b0;
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (5) @(posedge clk);
    model_reset();

    // the first released cycle is cycle + 2
    plan_estimate(cycle + 7, 40);
    next_slot = slot_after(16);
    base = next_slot;
    @(posedge clk);
    rst_n <= 1'b1;
    checks_on = 1'b1;
    void'(plan_block(base, 40, 1'b0));
    void'(plan_block(base + 1, 41, 1'b0));
    drain();
    read_back(40, 41);

    $display("FIGURE part_rb_reads %0d", mat_count);
    $display("FIGURE part_write_backs_landed %0d", landed_count);
    $display("FIGURE part_write_backs_suppressed %0d", dropped_count);
    $display("FIGURE part_llr_outputs %0d", llr_count);
    $display("FIGURE part_forwarded_reads %0d", forwarded_count);
    $display("FIGURE part_cancelled_write_backs %0d", cancelled_count);
    $display("FIGURE part_write_backs_behind_read %0d", wb_behind_read_count);
    $display("FIGURE part_estimate_wait_cycles %0d", estimate_wait_count);
    $display("FIGURE part_unloaded_reads %0d", unloaded_count);
    $display("FIGURE part_partial_discards %0d", partial_count);
    for (int r = 0; r < rb_count; r++) begin
      if (rb_alive[r] && rb_llr_count[r] != 12) begin
        fail_check($sformatf("RB %0d gave %0d LLRs", r, rb_llr_count[r]));
      end
    end
    for (int l = 0; l < LANES; l++) begin
      if (mat_expect[l].size() != 0) begin
        fail_check($sformatf("lane %0d: %0d matrices never delivered", l, mat_expect[l].size()));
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

endmodule
