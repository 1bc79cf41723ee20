--- a/tb/tb_sumbing_mc.sv
+++ b/tb/tb_sumbing_mc.sv
@@ -48,6 +48,8 @@
   localparam logic [3:0] OP_HELD_RESET  = 4'd11;
   localparam logic [3:0] OP_TAKEN_RESET = 4'd12;
   localparam logic [3:0] OP_FAST_RESET  = 4'd13;
+  localparam logic [3:0] OP_FILL_RESET  = 4'd14;
+  localparam logic [3:0] OP_FIRST_BEAT  = 4'd15;
 
   localparam logic [31:0] UNCHECKED = 32'hFFFF_FFFF;
 
@@ -730,6 +732,14 @@
           fast_port_reset(argument[15:0], argument[31:16], argument[63:32], int'(argument[79:64]),
                           int'(argument[95:80]));
         end
+        OP_FILL_RESET: begin
+          fill_reset(int'(argument[15:0]), int'(argument[31:16]), int'(argument[47:32]));
+        end
+        OP_FIRST_BEAT: begin
+          watch_block = u_desc.next_block;
+          watch_limit = int'(argument[31:0]);
+          watch_on    = 1'b1;
+        end
         default: begin
           fail($sformatf("command %0d has unknown op %0d", stim_index, op));
           return;
@@ -1008,6 +1018,68 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // Fill beats of the ECO revision
+  // --------------------------------------------------------------------------
+  // A beat lost, repeated or overwritten in the fill queue leaves its line
+  // wrong or never valid, which the prediction check or the watchdog finds.
+  // The port check of axi_rready is in tb_axi_mem.
+  //
+  // From the ports a fill loses at most one conflict in a row, and the queue
+  // is empty in the first cycle after rst_n. A read that wins with two beats
+  // queued, the writes forced by three beats or three losses, and a conflict
+  // in that first cycle are therefore checked in tb_eco_arb instead.
+
+  // rst_n a set number of cycles after an R beat, so that it meets beats
+  // waiting in the fill queue
+  task automatic fill_reset(input int beats, input int delay, input int hold);
+    int target;
+    if (reset_too_short("rst_n", real'(hold + 1) * period_ns)) begin
+      return;
+    end
+    target = u_mem.beat_count + beats;
+    while (u_mem.beat_count < target && !stopping) begin
+      @(posedge clk);
+    end
+    repeat (delay) begin
+      @(posedge clk);
+    end
+    #(offset_ns);
+    assert_core_reset();
+    u_pred.next_segment();
+    u_desc.flush();
+    u_desc.next_block = u_pred.block;
+    shadow_clear();
+    count_base[0] = '0;
+    count_base[1] = '0;
+    repeat (hold) begin
+      @(posedge clk);
+      heartbeat++;
+    end
+    @(posedge clk);
+    #(offset_ns);
+    rst_n = 1'b1;
+  endtask
+
+  // The first beat of the watched block must leave within a limit of the
+  // last R beat before it, so that no fill has waited without a read.
+  logic watch_on;
+  int   watch_block;
+  int   watch_limit;
+
+  always @(negedge clk) begin
+    longint latency;
+    if (watch_on && !stopping && watch_block < MAX_BLOCKS && u_pred.first_cycle[watch_block] >= 0) begin
+      watch_on = 1'b0;
+      latency  = u_pred.first_cycle[watch_block] - u_mem.last_beat_at;
+      $display("run %s: block %0d first beat %0d cycles after the last R beat", test, watch_block, latency);
+      if (u_mem.last_beat_at < 0 || latency > longint'(watch_limit)) begin
+        fail($sformatf("block %0d: first beat %0d cycles after the last R beat, at most %0d allowed",
+                       watch_block, latency, watch_limit));
+      end
+    end
+  end
+
+  // --------------------------------------------------------------------------
   // Extra core reset checks
   // --------------------------------------------------------------------------
   // An 8x8 luma block at the origin with zero vectors. The register file is
@@ -1284,6 +1356,7 @@
     fall_pred_valid = 0.0;
     fall_reg_ack    = 0.0;
     guard_on        = 1'b0;
+    watch_on        = 1'b0;
     idle_known      = 1'b0;
     idle_accepted   = 0;
     idle_resets     = 0;
@@ -1306,7 +1379,8 @@
     if ($value$plusargs("seed=%d", value)) begin
       void'($urandom(value));
     end
-    folder = {"tests/cases/", test, "/"};
+    // The ECO revision's own runs keep their cases apart.
+    folder = {(test.substr(0, 3) == "eco_") ? "eco/tests/cases/" : "tests/cases/", test, "/"};
     $display("run %s: case folder %s, stalls %0d", test, folder, stalls);
 
     // Case files
