// ============================================================================
// tb_rxv_ingress.sv : ingress and broadcast against the port model
// ============================================================================

`timescale 1ns / 1ps

module tb_rxv_ingress #(
  parameter int LANES = 2
);

  localparam int MAX_RECORDS = 8192;
  localparam int TIMEOUT     = 200000;

  localparam logic [3:0] KIND_ITEM   = 4'd1;
  localparam logic [3:0] KIND_ACCEPT = 4'd2;
  localparam logic [3:0] KIND_READY  = 4'd3;
  localparam logic [3:0] KIND_RB     = 4'd4;
  localparam logic [3:0] KIND_END    = 4'd5;
  localparam logic [3:0] KIND_ERROR  = 4'd6;

  // ==========================================================================
  // Units
  // ==========================================================================

  logic         clk = 1'b0;
  logic         reset_pin_n = 1'b0;
  logic         ready_enable_n;
  logic         reset_stage_n;
  logic         rst_n;
  logic         rxv_valid = 1'b0;
  logic [191:0] rxv_data = '0;
  logic         rxv_last = 1'b0;
  logic         rxv_ready;

  logic         rb_valid;
  logic         rb_start_out;
  logic [1:0]   rb_part;
  logic         rb_lane_out;
  logic [7:0]   rb_addr_out;
  logic         rb_mark_out;
  logic [191:0] rb_data;
  logic [8:0]   rb_seq;
  logic         rb_real;
  logic         rb_last;
  logic         accept_pulse;
  logic         accept_first;
  logic         last_error;
  logic         gap_error;

  logic [3:0]        rb_start;
  logic [3:0]        vec_valid;
  logic [3:0]        rb_lane;
  logic [3:0][7:0]   rb_addr;
  logic [3:0]        rb_mark;
  logic [3:0][191:0] vec_data;
  logic [3:0][8:0]   vec_seq;
  logic [3:0]        vec_real;
  logic [3:0]        vec_last;

  always #0.5 clk = ~clk;

  // reset synchronizer and the two pipeline stages of the top
  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_in_n  (reset_pin_n),
    .rst_out_n (ready_enable_n)
  );

  always_ff @(posedge clk) begin
    reset_stage_n <= ready_enable_n;
    rst_n         <= reset_stage_n;
  end

  rxv_ingress #(
    .LANES (LANES)
  ) u_ingress (
    .clk            (clk),
    .rst_n          (rst_n),
    .ready_enable_n (ready_enable_n),
    .scan_en        (1'b0),
    .rxv_valid      (rxv_valid),
    .rxv_data       (rxv_data),
    .rxv_last       (rxv_last),
    .rxv_ready      (rxv_ready),
    .out_valid      (rb_valid),
    .out_start      (rb_start_out),
    .out_part       (rb_part),
    .out_lane       (rb_lane_out),
    .out_addr       (rb_addr_out),
    .out_mark       (rb_mark_out),
    .out_data       (rb_data),
    .out_seq        (rb_seq),
    .out_real       (rb_real),
    .out_last       (rb_last),
    .accept_pulse   (accept_pulse),
    .accept_first   (accept_first),
    .last_error     (last_error),
    .gap_error      (gap_error)
  );

  rxv_bcast u_bcast (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_valid        (rb_valid),
    .in_start        (rb_start_out),
    .in_part         (rb_part),
    .in_lane         (rb_lane_out),
    .in_addr         (rb_addr_out),
    .in_mark         (rb_mark_out),
    .in_data         (rb_data),
    .in_seq          (rb_seq),
    .in_real         (rb_real),
    .in_last         (rb_last),
    .cfg_lms_shift   (4'd7),
    .cfg_llr_shift   (4'd12),
    .cfg_lms_enable  (1'b1),
    .mbist_run       (1'b0),
    .rb_start        (rb_start),
    .vec_valid       (vec_valid),
    .rb_lane         (rb_lane),
    .rb_addr         (rb_addr),
    .rb_mark         (rb_mark),
    .vec_data        (vec_data),
    .vec_seq         (vec_seq),
    .vec_real        (vec_real),
    .vec_last        (vec_last),
    .part_lms_shift  (),
    .part_llr_shift  (),
    .part_lms_enable (),
    .part_mbist_run  ()
  );

  // ==========================================================================
  // Case
  // ==========================================================================

  logic [63:0] records [MAX_RECORDS];

  int          item_gap [$];
  bit          item_last [$];
  int          accept_at [$];
  int          ready_from [$];
  int          ready_to [$];
  logic [63:0] rb_record [$];
  int          end_cycle;
  logic [1:0]  expect_errors;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %s", message);
    if (errors > 10) begin
      $fatal(1, "BENCH FAIL too many errors");
    end
  endtask

  function automatic logic [191:0] vector_of(input int item);
    return {8{24'(item)}};
  endfunction

  initial begin : load
    string name;
    string path;
    if (!$value$plusargs("case=%s", name)) begin
      name = "full_l2";
    end
    path = {"tests/cases/unit_top/ingress_", name, ".hex"};
    for (int i = 0; i < MAX_RECORDS; i++) begin
      records[i] = '0;
    end
    $readmemh(path, records);
    end_cycle = 0;
    for (int i = 0; i < MAX_RECORDS && end_cycle == 0; i++) begin
      case (records[i][63:60])
        KIND_ITEM   : begin
          item_gap.push_back(int'(records[i][16:1]));
          item_last.push_back(records[i][0]);
        end
        KIND_ACCEPT : accept_at.push_back(int'(records[i][23:0]));
        KIND_READY  : begin
          ready_from.push_back(int'(records[i][47:24]));
          ready_to.push_back(int'(records[i][23:0]));
        end
        KIND_RB     : rb_record.push_back(records[i]);
        KIND_ERROR  : expect_errors = records[i][1:0];
        KIND_END    : end_cycle = int'(records[i][23:0]);
        default     : fail($sformatf("record %0d of unknown kind", i));
      endcase
    end
    $display("case %s: %0d items, %0d RBs, end at %0d", name, item_gap.size(), rb_record.size(), end_cycle);
  end

  // ==========================================================================
  // Source and checks
  // ==========================================================================

  int t = -1000;
  int item = 0;
  int present;
  int accepted = 0;
  int ready_run = 0;
  int pulses = 0;
  int firsts = 0;

  // expected partition pins, by cycle
  typedef struct {
    bit          start;
    int          part;
    bit          lane;
    int          addr;
    bit          mark;
    int          seq;
    bit          real_flag;
    bit          last;
    logic [191:0] data;
  } pin_t;

  pin_t expect_pins [int];

  initial begin : expected_pins
    int next_item;
    #0.1;
    next_item = 0;
    foreach (rb_record[k]) begin
      int start;
      int count;
      start = int'(rb_record[k][59:36]);
      count = int'(rb_record[k][14:11]);
      for (int i = 0; i < 12; i++) begin
        pin_t pin;
        pin.start     = i == 0;
        pin.part      = int'(rb_record[k][27:26]);
        pin.lane      = rb_record[k][25];
        pin.addr      = int'(rb_record[k][35:28]);
        pin.mark      = rb_record[k][24];
        pin.seq       = (int'(rb_record[k][23:15]) + i) % 512;
        pin.real_flag = i < count;
        pin.last      = rb_record[k][10] && i == count - 1;
        pin.data      = (i < count) ? vector_of(next_item + i) : '0;
        if (expect_pins.exists(start + 2 + i)) begin
          fail($sformatf("two RBs expected at the pins in cycle %0d", start + 2 + i));
        end
        expect_pins[start + 2 + i] = pin;
      end
      next_item += count;
    end
  end

  function automatic bit ready_expected(input int cycle);
    while (ready_run < ready_from.size() && ready_to[ready_run] < cycle) begin
      ready_run++;
    end
    return ready_run < ready_from.size() && ready_from[ready_run] <= cycle;
  endfunction

  // reset; t = 0 is the first cycle with rxv_ready high
  int reset_at = -1;

  initial begin : drive
    void'($value$plusargs("reset_at=%d", reset_at));
    repeat (4) @(posedge clk);
    #0.2;
    reset_pin_n = 1'b1;
    for (int wait_cycles = 0; rxv_ready !== 1'b1; wait_cycles++) begin
      if (wait_cycles > 10) begin
        $fatal(1, "BENCH FAIL rxv_ready did not rise after reset");
      end
      @(posedge clk);
      #0.2;
    end
    t = 0;
  end

  // Reset in mid traffic
  // Ready must fall before the next edge and rise on the fifth rising edge
  // after the pin is released.
  task automatic reset_in_traffic();
    #0.2;
    reset_pin_n = 1'b0;
    #0.05;
    if (rxv_ready !== 1'b0) begin
      fail("rxv_ready still high after the reset pin fell");
    end
    repeat (3) begin
      @(posedge clk);
      #0.1;
      if (rxv_ready !== 1'b0) begin
        fail("rxv_ready high during reset");
      end
    end
    #0.2;
    reset_pin_n = 1'b1;
    for (int edges = 1; edges <= 5; edges++) begin
      @(posedge clk);
      #0.1;
      if (rxv_ready !== (edges == 5)) begin
        fail($sformatf("rxv_ready %b after %0d edges from the reset release", rxv_ready, edges));
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // Everything of cycle t is stable at the falling edge and is checked there.
  // The inputs of cycle t + 1 are driven just after the next rising edge.
  always @(negedge clk) begin
    if (t == reset_at) begin
      reset_in_traffic();
    end else if (t < 0) begin
      if (rxv_ready !== 1'b0) begin
        fail("rxv_ready high before the reset has released");
      end
      rxv_valid <= item_gap.size() > 0 && item_gap[0] == 0;
      rxv_data  <= vector_of(0);
      rxv_last  <= item_last.size() > 0 && item_last[0];
      present = item_gap.size() > 0 ? item_gap[0] : 0;
    end else begin
      // ready and acceptance
      if (t < end_cycle && rxv_ready !== ready_expected(t)) begin
        fail($sformatf("cycle %0d: rxv_ready %b, model %b", t, rxv_ready, ready_expected(t)));
      end
      if (rxv_valid && rxv_ready) begin
        if (accepted >= accept_at.size() || accept_at[accepted] != t) begin
          fail($sformatf("cycle %0d: item %0d accepted, model accepts it at %0d", t, item,
                         accepted < accept_at.size() ? accept_at[accepted] : -1));
        end
        accepted++;
        item++;
        if (item < item_gap.size()) begin
          present = t + ((item_gap[item] > 1) ? item_gap[item] : 1);
        end
      end

      // partition pins
      for (int p = 0; p < 4; p++) begin
        bit here;
        here = expect_pins.exists(t) && expect_pins[t].part == p;
        if (vec_valid[p] !== here) begin
          fail($sformatf("cycle %0d: partition %0d vec_valid %b, expected %b", t, p, vec_valid[p], here));
        end
        if (rb_start[p] !== (here && expect_pins[t].start)) begin
          fail($sformatf("cycle %0d: partition %0d rb_start %b", t, p, rb_start[p]));
        end
        if (here) begin
          pin_t e;
          int   k;
          e = expect_pins[t];
          k = p;
          if (vec_seq[k] !== 9'(e.seq) || vec_real[k] !== e.real_flag || vec_last[k] !== e.last
              || vec_data[k] !== e.data) begin
            fail($sformatf("cycle %0d: partition %0d seq %0d real %b last %b data %h, expected %0d %b %b %h",
                           t, p, vec_seq[k], vec_real[k], vec_last[k], vec_data[k][23:0],
                           e.seq, e.real_flag, e.last, e.data[23:0]));
          end
          if (e.start && (rb_lane[k] !== e.lane || rb_addr[k] !== 8'(e.addr) || rb_mark[k] !== e.mark)) begin
            fail($sformatf("cycle %0d: partition %0d lane %b addr %0d mark %b, expected %b %0d %b",
                           t, p, rb_lane[k], rb_addr[k], rb_mark[k], e.lane, e.addr, e.mark));
          end
        end
      end

      // acceptance record for the release line
      if (accept_pulse === 1'b1) begin
        if (pulses >= accept_at.size() || accept_at[pulses] + 2 != t) begin
          fail($sformatf("cycle %0d: unexpected acceptance pulse", t));
        end
        pulses++;
        if (accept_first === 1'b1) begin
          firsts++;
        end
      end

      // next source item
      if (item < item_gap.size()) begin
        rxv_valid <= #0.6 (t + 1 >= present);
        rxv_data  <= #0.6 vector_of(item);
        rxv_last  <= #0.6 item_last[item];
      end else begin
        rxv_valid <= #0.6 1'b0;
      end

      t++;
      if (t == end_cycle) begin
        if (accepted != accept_at.size()) begin
          fail($sformatf("%0d items accepted, model %0d", accepted, accept_at.size()));
        end
        if (pulses != accept_at.size() || firsts != rb_record.size()) begin
          fail($sformatf("%0d acceptance pulses and %0d RB openings", pulses, firsts));
        end
        if ({gap_error, last_error} !== expect_errors) begin
          fail($sformatf("sticky errors gap %b last %b, model %b", gap_error, last_error, expect_errors));
        end
        if (errors == 0) begin
          $display("BENCH PASS");
        end
        $finish;
      end
    end
  end

  initial begin : watchdog
    #(TIMEOUT);
    $fatal(1, "BENCH FAIL watchdog");
  end

endmodule
