diff -ruN a/rtl/top/cfg_ring.sv b/rtl/top/cfg_ring.sv
--- a/rtl/top/cfg_ring.sv
+++ b/rtl/top/cfg_ring.sv
@@ -17,7 +17,8 @@
 
   output logic [3:0]  cfg_lms_shift,
   output logic [3:0]  cfg_llr_shift,
-  output logic        cfg_lms_enable
+  output logic        cfg_lms_enable,
+  output logic [3:0]  error_clear
 );
 
   // ==========================================================================
@@ -126,6 +127,25 @@
   end
 
   // ==========================================================================
+  // Error clear (release 1.3)
+  // ==========================================================================
+
+  // A take caused by the update toggle, and not by the end of a core reset,
+  // clears the sticky errors whose ring bits [19:16] were shifted in as 1,
+  // when ring bit 9 (error_clear) is 1. The ring bits are sampled here
+  // without a ring register: they hold from the last shift through the update
+  // cycle until the next ring edge, and the take comes within three core
+  // cycles of the update edge. No reset: the take is low in a core reset,
+  // so the register is 0 from the first core edge of a reset on.
+  logic clear_take;
+
+  assign clear_take = take && !load_pending && ring_bits[9];
+
+  always_ff @(posedge clk) begin
+    error_clear <= clear_take ? ring_bits[19:16] : 4'd0;
+  end
+
+  // ==========================================================================
   // Status to the ring
   // ==========================================================================
 
diff -ruN a/rtl/top/llr_collect.sv b/rtl/top/llr_collect.sv
--- a/rtl/top/llr_collect.sv
+++ b/rtl/top/llr_collect.sv
@@ -20,7 +20,10 @@
   output logic [3:0]        llr_last,
 
   output logic              unloaded_error,
-  output logic              chest_partial_error
+  output logic              chest_partial_error,
+
+  // {unloaded, chest_partial} clear from the ring (release 1.3)
+  input  logic [1:0]        error_clear
 );
 
   // ==========================================================================
@@ -49,6 +52,15 @@
   logic [3:0] unloaded_q;
   logic [3:0] chest_partial_q;
 
+  // The ring's clear is registered again beside the sticky flops, so that the
+  // wire from the ring is a path between registers. No reset: the clear is 0
+  // from the ring's side through a core reset.
+  logic [1:0] error_clear_q;
+
+  always_ff @(posedge clk) begin
+    error_clear_q <= error_clear;
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       unloaded_q          <= '0;
@@ -58,11 +70,16 @@
     end else begin
       unloaded_q      <= part_unloaded;
       chest_partial_q <= part_chest_partial;
+      // An error event in the cycle of its clear sets the bit.
       if (|unloaded_q) begin
         unloaded_error <= 1'b1;
+      end else if (error_clear_q[1]) begin
+        unloaded_error <= 1'b0;
       end
       if (|chest_partial_q) begin
         chest_partial_error <= 1'b1;
+      end else if (error_clear_q[0]) begin
+        chest_partial_error <= 1'b0;
       end
     end
   end
diff -ruN a/rtl/top/rxv_ingress.sv b/rtl/top/rxv_ingress.sv
--- a/rtl/top/rxv_ingress.sv
+++ b/rtl/top/rxv_ingress.sv
@@ -30,7 +30,10 @@
   output logic         accept_first,
 
   output logic         last_error,
-  output logic         gap_error
+  output logic         gap_error,
+
+  // {gap, last} clear from the ring (release 1.3)
+  input  logic [1:0]   error_clear
 );
 
   // ==========================================================================
@@ -332,6 +335,19 @@
   end
 
   // ==========================================================================
+  // Error clear from the ring (release 1.3)
+  // ==========================================================================
+
+  // Registered beside the sticky flops, so that the wire from the ring is a
+  // path between registers. No reset: the clear is 0 from the ring's side
+  // through a core reset.
+  logic [1:0] error_clear_q;
+
+  always_ff @(posedge clk) begin
+    error_clear_q <= error_clear;
+  end
+
+  // ==========================================================================
   // State update
   // ==========================================================================
 
@@ -374,11 +390,16 @@
         count[b]  <= now_count[b];
       end
 
+      // An error event in the cycle of its clear sets the bit.
       if (close && now_has_last[now_bank] && close_padded) begin
         last_error <= 1'b1;
+      end else if (error_clear_q[0]) begin
+        last_error <= 1'b0;
       end
       if (close_gap) begin
         gap_error <= 1'b1;
+      end else if (error_clear_q[1]) begin
+        gap_error <= 1'b0;
       end
 
       // frame and start history
diff -ruN a/rtl/top/shrike_mdet.sv b/rtl/top/shrike_mdet.sv
--- a/rtl/top/shrike_mdet.sv
+++ b/rtl/top/shrike_mdet.sv
@@ -144,6 +144,7 @@
   logic         accept_first;
   logic         rxv_last_error;
   logic         rxv_gap_error;
+  logic [3:0]   error_clear;
 
   rxv_ingress #(
     .LANES (LANES)
@@ -169,7 +170,8 @@
     .accept_pulse   (accept_pulse),
     .accept_first   (accept_first),
     .last_error     (rxv_last_error),
-    .gap_error      (rxv_gap_error)
+    .gap_error      (rxv_gap_error),
+    .error_clear    (error_clear[1:0])
   );
 
   // ==========================================================================
@@ -218,7 +220,8 @@
     .status         (status),
     .cfg_lms_shift  (cfg_lms_shift),
     .cfg_llr_shift  (cfg_llr_shift),
-    .cfg_lms_enable (cfg_lms_enable)
+    .cfg_lms_enable (cfg_lms_enable),
+    .error_clear    (error_clear)
   );
 
   // ==========================================================================
@@ -478,7 +481,8 @@
     .llr_seq             (collect_seq),
     .llr_last            (collect_last),
     .unloaded_error      (unloaded_error),
-    .chest_partial_error (chest_partial_error)
+    .chest_partial_error (chest_partial_error),
+    .error_clear         (error_clear[3:2])
   );
 
   logic       read_issue;
