--- a/rtl/ncf.v
+++ b/rtl/ncf.v
@@ -132,6 +132,7 @@
     wire                freeze;
     wire [4:0]          mu;
     wire                disturb;
+    wire                packet_error;
     wire                commit;
     wire [TAP_BITS-1:0] stage_taps;
     wire [TAP_BITS-1:0] central_taps;
@@ -157,6 +158,7 @@
         .freeze         (freeze),
         .mu             (mu),
         .disturb        (disturb),
+        .packet_error   (packet_error),
         .commit         (commit),
         .stage_taps     (stage_taps),
         .tap_bus        (tap_bus),
@@ -190,6 +192,7 @@
         .s1_delay       (s1_delay),
         .s1_coef        (s1_coef),
         .disturb        (disturb),
+        .packet_error   (packet_error),
         .commit         (commit),
         .stage_taps     (stage_taps)
     );
--- a/rtl/ncf_config.v
+++ b/rtl/ncf_config.v
@@ -30,6 +30,7 @@
     output wire [4:0]         s1_delay,
     output wire [31:0]        s1_coef,
     output wire               disturb,
+    output wire               packet_error,
     output wire               commit,
     output wire [TAPS*14-1:0] stage_taps
 );
@@ -346,6 +347,8 @@
             status <= (status & ~status_clear) | status_set;
     end
 
+    assign packet_error = status[3];
+
     always @(posedge clk) begin
         if (rst) begin
             applied_count <= 16'd0;
--- a/rtl/ncf_correlator.v
+++ b/rtl/ncf_correlator.v
@@ -13,6 +13,7 @@
     input  wire               freeze,
     input  wire [4:0]         mu,
     input  wire               disturb,
+    input  wire               packet_error,
     input  wire               commit,
     input  wire [TAPS*14-1:0] stage_taps,
     output wire [TAPS*14-1:0] tap_bus,
@@ -389,7 +390,9 @@
     // Disturbances from 32 cycles before each buffer's first capture cycle
     // on, which covers the pins-to-correlator delay, the commit broadcast and
     // the stage-1 delay line. Before the first clear after reset the window
-    // starts at reset.
+    // starts at reset. A standing packet error enters the windows alone, so
+    // it counts up to the cycle before the update cycle: the layout's path
+    // into the decision has no room for a spare gate.
     reg buffer0_disturbed;
     reg buffer1_disturbed;
 
@@ -398,8 +401,8 @@
             buffer0_disturbed <= 1'b0;
             buffer1_disturbed <= 1'b0;
         end else begin
-            buffer0_disturbed <= disturb | (buffer0_disturbed & (frame != 10'd992));
-            buffer1_disturbed <= disturb | (buffer1_disturbed & (frame != 10'd480));
+            buffer0_disturbed <= disturb | packet_error | (buffer0_disturbed & (frame != 10'd992));
+            buffer1_disturbed <= disturb | packet_error | (buffer1_disturbed & (frame != 10'd480));
         end
     end
 
