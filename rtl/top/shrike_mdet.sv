// ============================================================================
// shrike_mdet.sv : soft-output MIMO detector, top level
// ============================================================================

module shrike_mdet (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         rxv_valid,
  output logic         rxv_ready,
  input  logic [191:0] rxv_data,
  input  logic         rxv_last,

  input  logic         chest_valid,
  output logic         chest_ready,
  input  logic [127:0] chest_data,
  input  logic [9:0]   chest_rb,
  input  logic [2:0]   chest_beat,

  output logic         llr_valid,
  output logic [95:0]  llr_data,
  output logic         llr_last,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_si,
  output logic         ring_so,
  input  logic         ring_shift,
  input  logic         ring_update,

  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         mbist_mode,
  output logic         mbist_done,
  output logic         mbist_fail
);

  localparam int LANES   = mdet_size_pkg::LANES;
  localparam int LATENCY = 480;

  // Chains are stitched by the flow: chain 4p + c enters chain c of
  // partition p from scan_in and leaves through top registers to scan_out.
  assign scan_out = '0;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic core_clk;
  logic ring_clock;

  clock_mux u_core_clock_mux (
    .clk_a   (clk),
    .clk_b   (scan_clk),
    .select  (scan_mode),
    .clk_out (core_clk)
  );

  clock_mux u_ring_clock_mux (
    .clk_a   (ring_clk),
    .clk_b   (scan_clk),
    .select  (scan_mode),
    .clk_out (ring_clock)
  );

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_reset_n;
  logic ring_reset_n;

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_reset_n)
  );

  // Own synchronizers at the west and east pins clear the port outputs, so the
  // outputs do not wait on a flop in the south channel. scan_mode holds the
  // clear off, because through the synchronizers' asynchronous clear rst_n
  // would otherwise reach an output pin while the chains shift.
  logic west_port_reset_n;
  logic east_port_reset_n;
  logic west_port_enable_n;
  logic east_port_enable_n;

  reset_sync u_west_port_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (rst_n),
    .rst_out_n (west_port_reset_n)
  );

  reset_sync u_east_port_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (rst_n),
    .rst_out_n (east_port_reset_n)
  );

  assign west_port_enable_n = west_port_reset_n || scan_mode;
  assign east_port_enable_n = east_port_reset_n || scan_mode;

  reset_sync u_ring_reset_sync (
    .clk       (ring_clock),
    .rst_in_n  (ring_rst_n),
    .rst_out_n (ring_reset_n)
  );

  // Two register stages carry the core reset across the die. Every unit and
  // partition sees the same release cycle.
  logic       reset_stage_n;
  logic       west_reset_n;
  logic       spine_reset_n;
  logic       east_reset_n;
  logic [3:0] part_reset_n;

  always_ff @(posedge core_clk) begin
    reset_stage_n <= core_reset_n;
    west_reset_n  <= reset_stage_n;
    spine_reset_n <= reset_stage_n;
    east_reset_n  <= reset_stage_n;
    part_reset_n  <= {4{reset_stage_n}};
  end

  // ==========================================================================
  // Received vectors
  // ==========================================================================

  logic         rb_valid;
  logic         rb_start;
  logic [1:0]   rb_part;
  logic         rb_lane;
  logic [7:0]   rb_addr;
  logic         rb_mark;
  logic [191:0] rb_data;
  logic [8:0]   rb_seq;
  logic         rb_real;
  logic         rb_last;
  logic         accept_pulse;
  logic         accept_first;
  logic         rxv_last_error;
  logic         rxv_gap_error;

  rxv_ingress #(
    .LANES (LANES)
  ) u_rxv_ingress (
    .clk            (core_clk),
    .rst_n          (west_reset_n),
    .ready_enable_n (west_port_enable_n),
    .scan_en        (scan_en),
    .rxv_valid      (rxv_valid),
    .rxv_data       (rxv_data),
    .rxv_last       (rxv_last),
    .rxv_ready      (rxv_ready),
    .out_valid      (rb_valid),
    .out_start      (rb_start),
    .out_part       (rb_part),
    .out_lane       (rb_lane),
    .out_addr       (rb_addr),
    .out_mark       (rb_mark),
    .out_data       (rb_data),
    .out_seq        (rb_seq),
    .out_real       (rb_real),
    .out_last       (rb_last),
    .accept_pulse   (accept_pulse),
    .accept_first   (accept_first),
    .last_error     (rxv_last_error),
    .gap_error      (rxv_gap_error)
  );

  // ==========================================================================
  // Channel estimates
  // ==========================================================================

  logic [3:0]        part_est_valid;
  logic [3:0][7:0]   part_est_addr;
  logic [3:0][2:0]   part_est_beat;
  logic [3:0][127:0] part_est_data;

  chest_ingress u_chest_ingress (
    .clk            (core_clk),
    .rst_n          (west_reset_n),
    .ready_enable_n (west_port_enable_n),
    .chest_valid    (chest_valid),
    .chest_data     (chest_data),
    .chest_rb       (chest_rb),
    .chest_beat     (chest_beat),
    .chest_ready    (chest_ready),
    .est_valid      (part_est_valid),
    .est_addr       (part_est_addr),
    .est_beat       (part_est_beat),
    .est_data       (part_est_data)
  );

  // ==========================================================================
  // Configuration ring
  // ==========================================================================

  logic [3:0]  cfg_lms_shift;
  logic [3:0]  cfg_llr_shift;
  logic        cfg_lms_enable;
  logic [49:0] status;

  cfg_ring u_cfg_ring (
    .ring_clk       (ring_clock),
    .ring_rst_n     (ring_reset_n),
    .ring_si        (ring_si),
    .ring_shift     (ring_shift),
    .ring_update    (ring_update),
    .ring_so        (ring_so),
    .clk            (core_clk),
    .rst_n          (spine_reset_n),
    .scan_mode      (scan_mode),
    .status         (status),
    .cfg_lms_shift  (cfg_lms_shift),
    .cfg_llr_shift  (cfg_llr_shift),
    .cfg_lms_enable (cfg_lms_enable)
  );

  // ==========================================================================
  // MBIST
  // ==========================================================================

  logic            mbist_run;
  logic [3:0]      part_mbist_done;
  logic [3:0][9:0] part_mbist_fail;
  logic [3:0]      buffer_mbist_ce;
  logic [3:0]      buffer_mbist_we;
  logic [3:0][7:0] buffer_mbist_addr;
  logic [3:0][63:0] buffer_mbist_wdata;
  logic [255:0]    buffer_word;
  logic [43:0]     mbist_fail_flags;

  mbist_top u_mbist_top (
    .clk        (core_clk),
    .rst_n      (spine_reset_n),
    .mbist_mode (mbist_mode),
    .run        (mbist_run),
    .part_done  (part_mbist_done),
    .part_fail  (part_mbist_fail),
    .mem_ce     (buffer_mbist_ce),
    .mem_we     (buffer_mbist_we),
    .mem_addr   (buffer_mbist_addr),
    .mem_wdata  (buffer_mbist_wdata),
    .mem_rdata  (buffer_word),
    .mbist_done (mbist_done),
    .mbist_fail (mbist_fail),
    .fail_flags (mbist_fail_flags)
  );

  // ==========================================================================
  // Broadcast to the partitions
  // ==========================================================================

  logic [3:0]        part_rb_start;
  logic [3:0]        part_vec_valid;
  logic [3:0]        part_rb_lane;
  logic [3:0][7:0]   part_rb_addr;
  logic [3:0]        part_rb_mark;
  logic [3:0][191:0] part_vec_data;
  logic [3:0][8:0]   part_vec_seq;
  logic [3:0]        part_vec_real;
  logic [3:0]        part_vec_last;
  logic [3:0][3:0]   part_lms_shift;
  logic [3:0][3:0]   part_llr_shift;
  logic [3:0]        part_lms_enable;
  logic [3:0]        part_mbist_run;

  rxv_bcast u_rxv_bcast (
    .clk             (core_clk),
    .rst_n           (spine_reset_n),
    .in_valid        (rb_valid),
    .in_start        (rb_start),
    .in_part         (rb_part),
    .in_lane         (rb_lane),
    .in_addr         (rb_addr),
    .in_mark         (rb_mark),
    .in_data         (rb_data),
    .in_seq          (rb_seq),
    .in_real         (rb_real),
    .in_last         (rb_last),
    .cfg_lms_shift   (cfg_lms_shift),
    .cfg_llr_shift   (cfg_llr_shift),
    .cfg_lms_enable  (cfg_lms_enable),
    .mbist_run       (mbist_run),
    .rb_start        (part_rb_start),
    .vec_valid       (part_vec_valid),
    .rb_lane         (part_rb_lane),
    .rb_addr         (part_rb_addr),
    .rb_mark         (part_rb_mark),
    .vec_data        (part_vec_data),
    .vec_seq         (part_vec_seq),
    .vec_real        (part_vec_real),
    .vec_last        (part_vec_last),
    .part_lms_shift  (part_lms_shift),
    .part_llr_shift  (part_llr_shift),
    .part_lms_enable (part_lms_enable),
    .part_mbist_run  (part_mbist_run)
  );

  // ==========================================================================
  // Partitions: 0 and 1 north, 2 and 3 south
  // ==========================================================================

  logic [3:0]       part_llr_valid;
  logic [3:0][95:0] part_llr_data;
  logic [3:0][8:0]  part_llr_seq;
  logic [3:0]       part_llr_real;
  logic [3:0]       part_llr_last;
  logic [3:0]       part_unloaded;
  logic [3:0]       part_chest_partial;

  mdet_part u_part0 (
    .clk               (core_clk),
    .rst_n             (part_reset_n[0]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3:0]),
    .scan_out          (),
    .mbist_run         (part_mbist_run[0]),
    .mbist_done        (part_mbist_done[0]),
    .mbist_fail        (part_mbist_fail[0]),
    .cfg_lms_shift     (part_lms_shift[0]),
    .cfg_llr_shift     (part_llr_shift[0]),
    .cfg_lms_enable    (part_lms_enable[0]),
    .rb_start          (part_rb_start[0]),
    .rb_lane           (part_rb_lane[0]),
    .rb_addr           (part_rb_addr[0]),
    .rb_mark           (part_rb_mark[0]),
    .vec_valid         (part_vec_valid[0]),
    .vec_data          (part_vec_data[0]),
    .vec_seq           (part_vec_seq[0]),
    .vec_real          (part_vec_real[0]),
    .vec_last          (part_vec_last[0]),
    .est_valid         (part_est_valid[0]),
    .est_addr          (part_est_addr[0]),
    .est_beat          (part_est_beat[0]),
    .est_data          (part_est_data[0]),
    .llr_valid         (part_llr_valid[0]),
    .llr_data          (part_llr_data[0]),
    .llr_seq           (part_llr_seq[0]),
    .llr_real          (part_llr_real[0]),
    .llr_last          (part_llr_last[0]),
    .err_unloaded      (part_unloaded[0]),
    .err_chest_partial (part_chest_partial[0])
  );

  mdet_part u_part1 (
    .clk               (core_clk),
    .rst_n             (part_reset_n[1]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:4]),
    .scan_out          (),
    .mbist_run         (part_mbist_run[1]),
    .mbist_done        (part_mbist_done[1]),
    .mbist_fail        (part_mbist_fail[1]),
    .cfg_lms_shift     (part_lms_shift[1]),
    .cfg_llr_shift     (part_llr_shift[1]),
    .cfg_lms_enable    (part_lms_enable[1]),
    .rb_start          (part_rb_start[1]),
    .rb_lane           (part_rb_lane[1]),
    .rb_addr           (part_rb_addr[1]),
    .rb_mark           (part_rb_mark[1]),
    .vec_valid         (part_vec_valid[1]),
    .vec_data          (part_vec_data[1]),
    .vec_seq           (part_vec_seq[1]),
    .vec_real          (part_vec_real[1]),
    .vec_last          (part_vec_last[1]),
    .est_valid         (part_est_valid[1]),
    .est_addr          (part_est_addr[1]),
    .est_beat          (part_est_beat[1]),
    .est_data          (part_est_data[1]),
    .llr_valid         (part_llr_valid[1]),
    .llr_data          (part_llr_data[1]),
    .llr_seq           (part_llr_seq[1]),
    .llr_real          (part_llr_real[1]),
    .llr_last          (part_llr_last[1]),
    .err_unloaded      (part_unloaded[1]),
    .err_chest_partial (part_chest_partial[1])
  );

  mdet_part u_part2 (
    .clk               (core_clk),
    .rst_n             (part_reset_n[2]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[11:8]),
    .scan_out          (),
    .mbist_run         (part_mbist_run[2]),
    .mbist_done        (part_mbist_done[2]),
    .mbist_fail        (part_mbist_fail[2]),
    .cfg_lms_shift     (part_lms_shift[2]),
    .cfg_llr_shift     (part_llr_shift[2]),
    .cfg_lms_enable    (part_lms_enable[2]),
    .rb_start          (part_rb_start[2]),
    .rb_lane           (part_rb_lane[2]),
    .rb_addr           (part_rb_addr[2]),
    .rb_mark           (part_rb_mark[2]),
    .vec_valid         (part_vec_valid[2]),
    .vec_data          (part_vec_data[2]),
    .vec_seq           (part_vec_seq[2]),
    .vec_real          (part_vec_real[2]),
    .vec_last          (part_vec_last[2]),
    .est_valid         (part_est_valid[2]),
    .est_addr          (part_est_addr[2]),
    .est_beat          (part_est_beat[2]),
    .est_data          (part_est_data[2]),
    .llr_valid         (part_llr_valid[2]),
    .llr_data          (part_llr_data[2]),
    .llr_seq           (part_llr_seq[2]),
    .llr_real          (part_llr_real[2]),
    .llr_last          (part_llr_last[2]),
    .err_unloaded      (part_unloaded[2]),
    .err_chest_partial (part_chest_partial[2])
  );

  mdet_part u_part3 (
    .clk               (core_clk),
    .rst_n             (part_reset_n[3]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:12]),
    .scan_out          (),
    .mbist_run         (part_mbist_run[3]),
    .mbist_done        (part_mbist_done[3]),
    .mbist_fail        (part_mbist_fail[3]),
    .cfg_lms_shift     (part_lms_shift[3]),
    .cfg_llr_shift     (part_llr_shift[3]),
    .cfg_lms_enable    (part_lms_enable[3]),
    .rb_start          (part_rb_start[3]),
    .rb_lane           (part_rb_lane[3]),
    .rb_addr           (part_rb_addr[3]),
    .rb_mark           (part_rb_mark[3]),
    .vec_valid         (part_vec_valid[3]),
    .vec_data          (part_vec_data[3]),
    .vec_seq           (part_vec_seq[3]),
    .vec_real          (part_vec_real[3]),
    .vec_last          (part_vec_last[3]),
    .est_valid         (part_est_valid[3]),
    .est_addr          (part_est_addr[3]),
    .est_beat          (part_est_beat[3]),
    .est_data          (part_est_data[3]),
    .llr_valid         (part_llr_valid[3]),
    .llr_data          (part_llr_data[3]),
    .llr_seq           (part_llr_seq[3]),
    .llr_real          (part_llr_real[3]),
    .llr_last          (part_llr_last[3]),
    .err_unloaded      (part_unloaded[3]),
    .err_chest_partial (part_chest_partial[3])
  );

  // ==========================================================================
  // LLR return and release
  // ==========================================================================

  logic [3:0]       collect_valid;
  logic [3:0][95:0] collect_data;
  logic [3:0][8:0]  collect_seq;
  logic [3:0]       collect_last;
  logic             unloaded_error;
  logic             chest_partial_error;

  llr_collect u_llr_collect (
    .clk                 (core_clk),
    .rst_n               (east_reset_n),
    .part_valid          (part_llr_valid),
    .part_data           (part_llr_data),
    .part_seq            (part_llr_seq),
    .part_real           (part_llr_real),
    .part_last           (part_llr_last),
    .part_unloaded       (part_unloaded),
    .part_chest_partial  (part_chest_partial),
    .llr_valid           (collect_valid),
    .llr_data            (collect_data),
    .llr_seq             (collect_seq),
    .llr_last            (collect_last),
    .unloaded_error      (unloaded_error),
    .chest_partial_error (chest_partial_error)
  );

  logic       read_issue;
  logic [7:0] read_addr;

  delay_buffer u_delay_buffer (
    .clk         (core_clk),
    .rst_n       (east_reset_n),
    .scan_en     (scan_en),
    .in_valid    (collect_valid),
    .in_data     (collect_data),
    .in_seq      (collect_seq),
    .in_last     (collect_last),
    .read_issue  (read_issue),
    .read_addr   (read_addr),
    .read_word   (buffer_word),
    .mbist_run   (mbist_run),
    .mbist_ce    (buffer_mbist_ce),
    .mbist_we    (buffer_mbist_we),
    .mbist_addr  (buffer_mbist_addr),
    .mbist_wdata (buffer_mbist_wdata)
  );

  logic        egress_valid;
  logic [95:0] egress_data;
  logic        egress_last;

  llr_egress #(
    .LATENCY     (LATENCY),
    .INPUT_DELAY (2)
  ) u_llr_egress (
    .clk          (core_clk),
    .rst_n        (east_reset_n),
    .port_reset_n (east_port_enable_n),
    .accept_pulse (accept_pulse),
    .accept_first (accept_first),
    .read_issue   (read_issue),
    .read_addr    (read_addr),
    .read_word    (buffer_word),
    .llr_valid    (egress_valid),
    .llr_data     (egress_data),
    .llr_last     (egress_last),
    .mbist_run    (mbist_run)
  );

  // llr_data is cleared by the registers' own reset a few cycles after
  // llr_valid and llr_last, which the east port's synchronizer clears at once.
  assign llr_valid = egress_valid;
  assign llr_data  = egress_data;
  assign llr_last  = egress_last;

  // ==========================================================================
  // Status for the ring
  // ==========================================================================

  assign status = {mbist_fail_flags, mbist_fail, mbist_done, unloaded_error,
                   chest_partial_error, rxv_gap_error, rxv_last_error};

endmodule
