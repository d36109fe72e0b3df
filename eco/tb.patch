diff -ruN a/tb/shrike_mdet_tb.sv b/tb/shrike_mdet_tb.sv
--- a/tb/shrike_mdet_tb.sv
+++ b/tb/shrike_mdet_tb.sv
@@ -37,6 +37,12 @@
   localparam real RING_DRIVE_NS  = 1.0;
   localparam real RING_HALF_NS   = 5.0;
   localparam real RING_START_NS  = 3.3;
+  localparam real TIMED_EDGE_NS  = 0.2;
+
+  // A write is 64 shift edges and the update edge, and the core takes the
+  // update at most four core edges after the update edge.
+  localparam int  WRITE_EDGES    = 65;
+  localparam int  TAKE_EDGES     = 4;
 
   // control event kinds
   localparam int  EVENT_RESET        = 1;
@@ -48,6 +54,8 @@
   localparam int  EVENT_FAULT        = 7;
   localparam int  EVENT_STEADY_START = 8;
   localparam int  EVENT_STEADY_END   = 9;
+  localparam int  EVENT_TIMED        = 10;
+  localparam int  EVENT_HELD_WRITE   = 11;
 
   // expected data kinds
   localparam int  EXPECT_OLD    = 0;
@@ -136,12 +144,14 @@
   // ==========================================================================
 
   string  test_name;
+  string  cases_folder;
   real    period_ns   = 0.709;
   int     errors      = 0;
   int     error_limit = ERROR_LIMIT;
   bit     finished    = 1'b0;
   int     segment     = -1;
   int     t           = -1;
+  real    cycle_rise_ns = 0.0;
 
   // case files of the current segment
   logic [208:0] rxv_records     [MAX_ITEMS];
@@ -186,6 +196,12 @@
   logic [63:0]  ring_value [$];
   bit           ring_busy  = 1'b0;
 
+  // clock edges for the timed ring writes and the crossing check
+  real          core_rise_ns  = 0.0;
+  real          ring_rise_ns  = 0.0;
+  real          ring_hold_ns  = 0.0;
+  real          take_limit_ns = -1.0;
+
   // ==========================================================================
   // Reporting
   // ==========================================================================
@@ -242,6 +258,7 @@
     clock_check = 1'b1;
     forever begin
       #(real'(period_ps - high_ps) / 1000.0);
+      core_rise_ns    = $realtime;
       core_clock_high = 1'b1;
       if (scan_run) scan_clk = 1'b1;
       else          clk      = 1'b1;
@@ -253,13 +270,16 @@
   end
 
   // The ring clock starts at an odd offset so its edges drift against the core's.
+  // A timed write holds it low until its update edge.
   initial begin : ring_clock
     #(RING_START_NS);
     while (!scan_run) begin
-      ring_clk = 1'b1;
+      ring_rise_ns = $realtime;
+      ring_clk     = 1'b1;
       #(RING_HALF_NS);
       ring_clk = 1'b0;
       #(RING_HALF_NS);
+      if ($realtime < ring_hold_ns) #(ring_hold_ns - $realtime);
     end
   end
 
@@ -270,7 +290,7 @@
   // Records are counted up to the first all-ones entry, which no record can be.
   task automatic load_segment(input int k);
     string folder;
-    folder = $sformatf("tests/cases/%s/seg%0d", test_name, k);
+    folder = $sformatf("%s/%s/seg%0d", cases_folder, test_name, k);
 
     foreach (rxv_records[i]) rxv_records[i] = '1;
     foreach (chest_records[i]) chest_records[i] = '1;
@@ -345,6 +365,64 @@
     ring_update = 1'b0;
   endtask
 
+  // The update edge of a timed write comes TIMED_EDGE_NS into core cycle
+  // [47:24] of the value, counted in the segment. The shift of [21:0] starts
+  // when it can end less than a ring period ahead of that edge, and the ring
+  // clock is held low for the rest. A ring reset of [51:48] ring cycles
+  // follows the update edge, before the core can take the update.
+  task automatic ring_timed_configure(input logic [63:0] value);
+    int  update_cycle;
+    real update_ns;
+    update_cycle = int'(value[47:24]);
+    update_ns    = cycle_rise_ns + real'(update_cycle - t) * period_ns + TIMED_EDGE_NS;
+    while (ring_rise_ns + real'(WRITE_EDGES + 1) * 2.0 * RING_HALF_NS <= update_ns) begin
+      @(posedge ring_edge);
+      #(RING_DRIVE_NS);
+    end
+    if (ring_rise_ns + real'(WRITE_EDGES) * 2.0 * RING_HALF_NS > update_ns) begin
+      fail($sformatf("timed write for cycle %0d starts too late", update_cycle));
+    end
+
+    for (int b = 63; b >= 0; b--) begin
+      ring_shift = 1'b1;
+      ring_si    = b < STATUS_BITS ? value[b] : 1'b0;
+      @(posedge ring_edge);
+      #(RING_DRIVE_NS);
+    end
+    ring_shift   = 1'b0;
+    ring_si      = 1'b0;
+    ring_update  = 1'b1;
+    ring_hold_ns = update_ns;
+    @(posedge ring_edge);
+    #(RING_DRIVE_NS);
+    ring_update  = 1'b0;
+    ring_hold_ns = 0.0;
+    if (value[51:48] != 0) ring_reset_pulse(int'(value[51:48]));
+  endtask
+
+  // The ring reset is held for [47:24] ring cycles and a write of [21:0] is
+  // shifted in under it. ring_update stays high through the two edges of the
+  // ring's reset synchronizer, so the ring bits still hold the write when the
+  // core's side of the ring leaves the reset, before the next ring edge.
+  task automatic ring_held_write(input logic [63:0] value);
+    ring_rst_n = 1'b0;
+    repeat (int'(value[47:24])) @(posedge ring_edge);
+    #(RING_DRIVE_NS);
+    for (int b = 63; b >= 0; b--) begin
+      ring_shift = 1'b1;
+      ring_si    = b < STATUS_BITS ? value[b] : 1'b0;
+      @(posedge ring_edge);
+      #(RING_DRIVE_NS);
+    end
+    ring_shift  = 1'b0;
+    ring_si     = 1'b0;
+    ring_update = 1'b1;
+    ring_rst_n  = 1'b1;
+    repeat (2) @(posedge ring_edge);
+    #(RING_DRIVE_NS);
+    ring_update = 1'b0;
+  endtask
+
   // ring_so shows the last bit before the first shift edge, so every edge is
   // sampled before it shifts. The idle edge ahead of the shift loads the
   // status, which an update edge does not.
@@ -388,6 +466,8 @@
       case (kind)
         EVENT_RING_RESET : ring_reset_pulse(int'(value));
         EVENT_CONFIGURE  : ring_configure(value);
+        EVENT_TIMED      : ring_timed_configure(value);
+        EVENT_HELD_WRITE : ring_held_write(value);
         EVENT_STATUS     : ring_status(value);
         default          : fail($sformatf("ring operation of kind %0d", kind));
       endcase
@@ -477,6 +557,7 @@
       @(posedge bench_clk);
       #(DRIVE_NS);
       t++;
+      cycle_rise_ns = $realtime - DRIVE_NS;
       @(negedge bench_clk);
       if (rxv_ready !== 1'b0 || chest_ready !== 1'b0) begin
         fail($sformatf("ready high in reset (rxv %b, chest %b)", rxv_ready, chest_ready));
@@ -753,6 +834,7 @@
       end
     end
     t = 0;
+    cycle_rise_ns = $realtime - DRIVE_NS;
 
     // The models check every buffer access while armed, with no cell stuck.
     set_lane_phase();
@@ -776,7 +858,7 @@
           EVENT_END, EVENT_MBIST : begin
             closing = 1'b1;
           end
-          EVENT_RING_RESET, EVENT_CONFIGURE, EVENT_STATUS : begin
+          EVENT_RING_RESET, EVENT_CONFIGURE, EVENT_STATUS, EVENT_TIMED, EVENT_HELD_WRITE : begin
             ring_kind.push_back(event_kind(event_next));
             ring_value.push_back(control_records[event_next][63:0]);
           end
@@ -906,6 +988,7 @@
         @(posedge bench_clk);
         #(DRIVE_NS);
         t++;
+        cycle_rise_ns = $realtime - DRIVE_NS;
         set_lane_phase();
       end
     end
@@ -945,9 +1028,14 @@
       fail("no +test given");
       finish_run();
     end
+    cases_folder = case_root();
+    if (cases_folder == "") begin
+      fail($sformatf("bench file %s does not end in tb/shrike_mdet_tb.sv", `__FILE__));
+      finish_run();
+    end
 
     header[0] = '1;
-    $readmemh($sformatf("tests/cases/%s/run.hex", test_name), header);
+    $readmemh($sformatf("%s/%s/run.hex", cases_folder, test_name), header);
     if (header[0] === '1) begin
       fail("run header missing");
       finish_run();
@@ -970,7 +1058,7 @@
       limit = POWER_UP_RESET + 128;
       for (int k = 0; k < segments; k++) begin
         foreach (control_records[i]) control_records[i] = '1;
-        $readmemh($sformatf("tests/cases/%s/seg%0d_control.hex", test_name, k), control_records);
+        $readmemh($sformatf("%s/%s/seg%0d_control.hex", cases_folder, test_name, k), control_records);
         for (int n = 0; n < MAX_EVENTS; n++) begin
           if (control_records[n] === '1) break;
           limit += event_kind(n) == EVENT_MBIST ? MBIST_TIMEOUT : 0;
@@ -1020,6 +1108,42 @@
   end
 
   // ==========================================================================
+  // Error clear crossing
+  // ==========================================================================
+
+  // The core samples ring bits [9] and [19:16] without a ring register when it
+  // takes an update. Between the update edge and the core's last possible
+  // take no ring edge may come, or the take could see the status that an idle
+  // ring edge loads over them.
+  always @(posedge ring_edge) begin
+    if (take_limit_ns >= 0.0 && $realtime <= take_limit_ns) begin
+      fail($sformatf("ring edge at %0.3f ns, before the take of the update by %0.3f ns",
+                     $realtime, take_limit_ns));
+    end
+    take_limit_ns = -1.0;
+    if (ring_rst_n && ring_update && !ring_shift) begin
+      take_limit_ns = core_rise_ns + real'(TAKE_EDGES) * period_ns;
+    end
+  end
+
+  // ==========================================================================
+  // Case folder
+  // ==========================================================================
+
+  // The cases sit in tests/cases beside the folder that holds this file, so
+  // that a patched copy of the bench reads the cases written with it.
+  function automatic string case_root();
+    string file;
+    string tail;
+    file = `__FILE__;
+    tail = "tb/shrike_mdet_tb.sv";
+    if (file.len() < tail.len() || file.substr(file.len() - tail.len(), file.len() - 1) != tail) begin
+      return "";
+    end
+    return {file.substr(0, file.len() - tail.len() - 1), "tests/cases"};
+  endfunction
+
+  // ==========================================================================
   // Watchdog
   // ==========================================================================
 
