// ============================================================================
// tb_llr_release.sv : LLR return, delay buffer and release timing
// ============================================================================

`timescale 1ns / 1ps

module tb_llr_release;

  localparam int MAX_RECORDS = 4096;
  localparam int TIMEOUT     = 100000;
  localparam int LATENCY     = 480;

  localparam logic [3:0] KIND_ACCEPT  = 4'd1;
  localparam logic [3:0] KIND_ARRIVAL = 4'd2;
  localparam logic [3:0] KIND_END     = 4'd3;

  // ==========================================================================
  // Units
  // ==========================================================================

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             accept_pulse = 1'b0;
  logic             accept_first = 1'b0;
  logic [3:0]       part_valid = '0;
  logic [3:0][95:0] part_data = '0;
  logic [3:0][8:0]  part_seq = '0;
  logic [3:0]       part_real = '0;
  logic [3:0]       part_last = '0;

  logic [3:0]       collect_valid;
  logic [3:0][95:0] collect_data;
  logic [3:0][8:0]  collect_seq;
  logic [3:0]       collect_last;
  logic             read_issue;
  logic [7:0]       read_addr;
  logic [255:0]     read_word;
  logic             llr_valid;
  logic [95:0]      llr_data;
  logic             llr_last;

  always #0.5 clk = ~clk;

  llr_collect u_collect (
    .clk                 (clk),
    .rst_n               (rst_n),
    .part_valid          (part_valid),
    .part_data           (part_data),
    .part_seq            (part_seq),
    .part_real           (part_real),
    .part_last           (part_last),
    .part_unloaded       (4'd0),
    .part_chest_partial  (4'd0),
    .llr_valid           (collect_valid),
    .llr_data            (collect_data),
    .llr_seq             (collect_seq),
    .llr_last            (collect_last),
    .unloaded_error      (),
    .chest_partial_error ()
  );

  delay_buffer u_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .in_valid    (collect_valid),
    .in_data     (collect_data),
    .in_seq      (collect_seq),
    .in_last     (collect_last),
    .read_issue  (read_issue),
    .read_addr   (read_addr),
    .read_word   (read_word),
    .mbist_run   (1'b0),
    .mbist_ce    (4'd0),
    .mbist_we    (4'd0),
    .mbist_addr  ('0),
    .mbist_wdata ('0)
  );

  llr_egress #(
    .LATENCY     (LATENCY),
    .INPUT_DELAY (2)
  ) u_egress (
    .clk          (clk),
    .rst_n        (rst_n),
    .port_reset_n (rst_n),
    .accept_pulse (accept_pulse),
    .accept_first (accept_first),
    .read_issue   (read_issue),
    .read_addr    (read_addr),
    .read_word    (read_word),
    .llr_valid    (llr_valid),
    .llr_data     (llr_data),
    .llr_last     (llr_last),
    .mbist_run    (1'b0)
  );

  // ==========================================================================
  // Case
  // ==========================================================================

  typedef struct {
    bit          first;
    bit          last;
    logic [95:0] llr;
  } accept_t;

  typedef struct {
    int          seq;
    bit          real_flag;
    bit          last;
    logic [95:0] llr;
  } arrival_t;

  logic [159:0] records [MAX_RECORDS];
  accept_t      accepts [int];
  arrival_t     arrivals [int][4];
  bit           arrives [int][4];
  int           end_cycle = 0;
  int           errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %s", message);
    if (errors > 10) begin
      $fatal(1, "BENCH FAIL too many errors");
    end
  endtask

  initial begin : load
    string name;
    if (!$value$plusargs("case=%s", name)) begin
      name = "full_late";
    end
    for (int i = 0; i < MAX_RECORDS; i++) begin
      records[i] = '0;
    end
    $readmemh({"tests/cases/unit_top/release_", name, ".hex"}, records);
    for (int i = 0; i < MAX_RECORDS && end_cycle == 0; i++) begin
      int cycle;
      cycle = int'(records[i][155:132]);
      case (records[i][159:156])
        KIND_ACCEPT  : begin
          accept_t a;
          a.first = records[i][116];
          a.last  = records[i][112];
          a.llr   = records[i][95:0];
          accepts[cycle] = a;
        end
        KIND_ARRIVAL : begin
          arrival_t v;
          int       p;
          p           = int'(records[i][117:116]);
          v.seq       = int'(records[i][128:120]);
          v.real_flag = records[i][113];
          v.last      = records[i][112];
          v.llr       = records[i][95:0];
          if (arrives.exists(cycle) && arrives[cycle][p]) begin
            fail($sformatf("two arrivals of partition %0d in cycle %0d", p, cycle));
          end
          arrivals[cycle][p] = v;
          arrives[cycle][p]  = 1'b1;
        end
        KIND_END     : end_cycle = cycle;
        default      : fail($sformatf("record %0d of unknown kind", i));
      endcase
    end
    $display("case %s: %0d accepted subcarriers, end at %0d", name, accepts.size(), end_cycle);
  end

  // ==========================================================================
  // Stimulus and checks
  // ==========================================================================

  // t = -1 is the first cycle out of reset, as at the top.
  int t = -1;
  logic [3:0]       next_valid;
  logic [3:0][95:0] next_data;
  logic [3:0][8:0]  next_seq;
  logic [3:0]       next_real;
  logic [3:0]       next_last;
  int released = 0;
  int peak_level = 0;

  initial begin : reset
    repeat (5) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
  end

  always @(negedge clk) if (rst_n) begin
    // soft-bit port of cycle t
    if (t >= 0) begin
      if (accepts.exists(t - LATENCY)) begin
        accept_t e;
        e = accepts[t - LATENCY];
        if (llr_valid !== 1'b1 || llr_data !== e.llr || llr_last !== e.last) begin
          fail($sformatf("cycle %0d: valid %b data %h last %b, expected release of the transfer at %0d (%h, %b)",
                         t, llr_valid, llr_data, llr_last, t - LATENCY, e.llr, e.last));
        end
        released++;
      end else if (llr_valid !== 1'b0 || llr_data !== '0 || llr_last !== 1'b0) begin
        fail($sformatf("cycle %0d: soft-bit port not idle", t));
      end
    end

    for (int p = 0; p < 4; p++) begin
      if (u_buffer.level[p] > peak_level) begin
        peak_level = u_buffer.level[p];
      end
    end

    // ingress acceptance record, two cycles after the transfer
    accept_pulse <= #0.6 accepts.exists(t - 1);
    accept_first <= #0.6 accepts.exists(t - 1) && accepts[t - 1].first;

    // partition outputs of cycle t + 1
    next_valid = '0;
    next_data  = 'x;
    next_seq   = 'x;
    next_real  = 'x;
    next_last  = 'x;
    for (int p = 0; p < 4; p++) begin
      if (arrives.exists(t + 1) && arrives[t + 1][p]) begin
        next_valid[p] = 1'b1;
        next_data[p]  = arrivals[t + 1][p].llr;
        next_seq[p]   = 9'(arrivals[t + 1][p].seq);
        next_real[p]  = arrivals[t + 1][p].real_flag;
        next_last[p]  = arrivals[t + 1][p].last;
      end
    end
    part_valid <= #0.6 next_valid;
    part_data  <= #0.6 next_data;
    part_seq   <= #0.6 next_seq;
    part_real  <= #0.6 next_real;
    part_last  <= #0.6 next_last;

    t++;
    if (t == end_cycle) begin
      if (released != accepts.size()) begin
        fail($sformatf("%0d releases, %0d accepted", released, accepts.size()));
      end
      $display("FIGURE release_queue_peak %0d", peak_level);
      if (errors == 0) begin
        $display("BENCH PASS");
      end
      $finish;
    end
  end

  initial begin : watchdog
    #(TIMEOUT);
    $fatal(1, "BENCH FAIL watchdog");
  end

endmodule
