--- a/rtl/csi_combiner.sv
+++ b/rtl/csi_combiner.sv
@@ -138,8 +138,11 @@
     logic signed [10:0] scaled;
     above = 11'(total) - 11'(offset_copy);
     scaled = above >>> step_copy;
-    if (total_erased || scaled < 0) begin
+    // The combined weight is 0 only when all four branches are erased.
+    if (total_erased) begin
       combined_3 <= 6'd0;
+    end else if (scaled < 11'sd1) begin
+      combined_3 <= 6'd1;
     end else if (scaled > 11'sd63) begin
       combined_3 <= 6'd63;
     end else begin
--- a/rtl/csi_pkg.sv
+++ b/rtl/csi_pkg.sv
@@ -6,6 +6,7 @@
   localparam int HALF_TAPS = (WINDOW_TAPS - 1) / 2;
   localparam int NUM_COEFS = HALF_TAPS + 1;
   localparam int NUM_BRANCHES = 4;
+  localparam int REVISION = 1;                       // CONFIG[11:8]: the revision with weight 0 kept for erasures
   localparam int LATENCY = 21 + 3 * HALF_TAPS;       // input cycle to output cycle
   localparam int CLEAR_DEPTH = 3 * HALF_TAPS + 3;    // carriers cleared before an error
 
--- a/rtl/csi_regfile.sv
+++ b/rtl/csi_regfile.sv
@@ -26,7 +26,7 @@
   input  logic [31:0] segcount_value
 );
 
-  localparam logic [31:0] CONFIG_VALUE = {24'd0, 4'(NUM_BRANCHES), 4'(WINDOW_TAPS)};
+  localparam logic [31:0] CONFIG_VALUE = {20'd0, 4'(REVISION), 4'(NUM_BRANCHES), 4'(WINDOW_TAPS)};
   localparam int COEF_BITS = 8 * NUM_COEFS;  // C4 is stored but not used below 9 taps
 
   // BRIDGE HANDSHAKE
--- a/rtl/csi_weight.sv
+++ b/rtl/csi_weight.sv
@@ -98,8 +98,9 @@
     logic signed [10:0] scaled;
     above = 11'(snr_held) - 11'(offset_copy);
     scaled = above >>> step_copy;
-    if (scaled < 0) begin
-      weight_next = 5'd0;
+    // A branch that is not erased gets at least 1: weight 0 marks an erasure.
+    if (scaled < 11'sd1) begin
+      weight_next = 5'd1;
     end else if (scaled > 11'sd31) begin
       weight_next = 5'd31;
     end else begin
