--- a/tb/tb_axi_mem.sv
+++ b/tb/tb_axi_mem.sv
@@ -48,6 +48,17 @@
   // Clock edges since rst_n was released
   int          out_of_reset;
 
+  // Rule 13 of the line protocol, seen from the port. queue_bound is the most
+  // beats that the fill queue can hold, with every head beat losing until
+  // the loss count reaches 3 or three beats wait.
+  int          queue_bound;
+  int          head_losses;
+  logic        captured;
+  logic        rready_due;
+  int          due_bound;
+  logic        due_captured;
+  longint      last_beat_at;
+
   // AR seen waiting for arready at the last edge
   logic        ar_waiting;
   logic [39:0] held_addr;
@@ -215,6 +226,13 @@
     offering       = 1'b0;
     offer_id       = '0;
     out_of_reset   = 0;
+    queue_bound    = 0;
+    head_losses    = 0;
+    captured       = 1'b0;
+    rready_due     = 1'b0;
+    due_bound      = 0;
+    due_captured   = 1'b0;
+    last_beat_at   = -1;
     ar_waiting     = 1'b0;
     held_addr      = '0;
     held_id        = '0;
@@ -268,6 +286,10 @@
       offering     = 1'b0;
       ar_waiting   = 1'b0;
       out_of_reset = 0;
+      queue_bound  = 0;
+      head_losses  = 0;
+      captured     = 1'b0;
+      rready_due   = 1'b0;
       axi_rvalid <= 1'b0;
       axi_rlast  <= 1'b0;
     end else begin
@@ -275,13 +297,34 @@
       logic [3:0] id;
       logic [39:0] address;
 
-      // In the base revision axi_rready rises at the third edge after the
-      // release and then stays high, because the fill queue never fills.
+      // axi_rready rises at the third edge after the release. From then on
+      // it must be high in every cycle in which the beats that the queue can
+      // hold, the captured beat and a beat taken now add up to three or less.
+      // The bound holds for the base revision as well, where every head beat
+      // is written at once.
       out_of_reset++;
-      if (check_en && axi_rready != (out_of_reset > 3)) begin
-        fail($sformatf("axi_rready %0d at clk edge %0d after rst_n was released, expected %0d",
-                       axi_rready, out_of_reset, out_of_reset > 3));
+      if (out_of_reset <= 4) begin
+        if (check_en && axi_rready != (out_of_reset > 3)) begin
+          fail($sformatf("axi_rready %0d at clk edge %0d after rst_n was released, expected %0d",
+                         axi_rready, out_of_reset, out_of_reset > 3));
+        end
+      end else if (check_en && rready_due && !axi_rready) begin
+        fail($sformatf("axi_rready low at clk edge %0d after rst_n was released, with at most %0d beats queued and %0d captured",
+                       out_of_reset, due_bound, due_captured));
+      end
+      rready_due   = queue_bound + int'(captured) + int'(axi_rready) <= 3;
+      due_bound    = queue_bound;
+      due_captured = captured;
+      if (queue_bound > 0) begin
+        if (queue_bound >= 3 || head_losses == 3) begin
+          queue_bound--;
+          head_losses = 0;
+        end else begin
+          head_losses++;
+        end
       end
+      queue_bound += int'(captured);
+      captured = axi_rvalid && axi_rready;
 
       // Address payload rules
       if (check_en) begin
@@ -343,6 +386,7 @@
       // Read beat taken. An ID is free again only after this edge.
       if (axi_rvalid && axi_rready) begin
         beat_count++;
+        last_beat_at = cycle;
         if (burst_beat[offer_id] == 7) begin
           busy[offer_id] = 1'b0;
           bursts_done++;
