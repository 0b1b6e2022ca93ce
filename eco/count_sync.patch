diff --git a/rtl/rdt_host_if.sv b/rtl/rdt_host_if.sv
index 0a49d0f..d08c4d1 100644
--- a/rtl/rdt_host_if.sv
+++ b/rtl/rdt_host_if.sv
@@ -111,7 +111,7 @@ module rdt_host_if #(
   logic [15:0] overrun_binary;
   logic [15:0] overrun_count;       // overrun_binary one cycle later
   logic [1:0]  clamp_previous;
-  logic [2:0]  count_settle;        // ones shift in after the fabric reset
+  logic        count_settled;       // 0 until the first edge after the fabric reset
   logic        clamp_change;
   logic        overrun_change;
   logic        status_late;
@@ -390,12 +390,14 @@ module rdt_host_if #(
     end
   end
 
+  // The fabric reset leaves this synchronizer running, like the core's
+  // counts, so that the first edge after the reset loads them.
   rdt_sync #(
     .WIDTH  (18),
     .STAGES (2)
   ) u_count_sync (
     .clk      (hclk),
-    .rst_n    (hresetn),
+    .rst_n    (1'b1),
     .clear    (core_in_reset),
     .data_in  ({clamp_gray, overrun_gray}),
     .data_out ({clamp_seen, overrun_seen})
@@ -403,14 +405,13 @@ module rdt_host_if #(
 
   assign overrun_binary = gray_to_binary(overrun_seen);
 
-  // A fabric reset clears the synchronizer but not the core's counts. Until
-  // the synchronizer has delivered them, for its depth plus one edge, the
-  // previous counts are loaded and no change is flagged.
+  // At the first edge after the fabric reset the counts are loaded as the
+  // reference, and no change is flagged.
   always_ff @(posedge hclk or negedge hresetn) begin
     if (!hresetn)
-      count_settle <= '0;
+      count_settled <= 1'b0;
     else
-      count_settle <= {count_settle[1:0], 1'b1};
+      count_settled <= 1'b1;
   end
 
   // A count moves at most two steps between hclk edges, so its two low binary
@@ -428,7 +429,7 @@ module rdt_host_if #(
       overrun_count  <= '0;
       clamp_change   <= 1'b0;
       overrun_change <= 1'b0;
-    end else if (!count_settle[2]) begin
+    end else if (!count_settled) begin
       clamp_previous <= clamp_seen;
       overrun_count  <= overrun_binary;
       clamp_change   <= 1'b0;
