--- a/tb/tb_sumbing_mc.sv
+++ b/tb/tb_sumbing_mc.sv
@@ -250,6 +250,7 @@
   task automatic verdict();
     stopping = 1'b1;
     summary();
+    fill_summary();
     $display("FIGURE cycles %0d", cycle);
     if (error_total() == 0) begin
       $display("BENCH PASS");
@@ -323,6 +324,8 @@
     asserted = $realtime;
     rst_n    = 1'b0;
     core_resets++;
+    first_written = 1'b0;
+    first_known   = 1'b1;
     u_mem.clear_planes();
     #0.001;
     check_fall("desc_ready",  was[4], desc_ready,  fall_desc_ready, asserted);
@@ -493,6 +496,9 @@
   int   idle_accepted;
   int   idle_resets;
 
+  // The stimulus and the fill_first toggles share the register port.
+  logic reg_busy;
+
   // Acknowledge edges are counted from the edge after reg_req rises. The
   // interface loads reg_ack at its edge 4 or 5, and four edges later for a
   // request raised in the first cycle after a register port reset.
@@ -501,7 +507,11 @@
     logic   completed;
     int     resets;
     longint since_release;
-    resets = core_resets;
+    while (reg_busy) begin
+      @(posedge reg_clk);
+    end
+    reg_busy = 1'b1;
+    resets   = core_resets;
     if (draining(write, address, data)) begin
       guard_blocks = u_desc.next_block;
       guard_resets = core_resets;
@@ -510,10 +520,14 @@
     end
     u_reg.access(write, address, data, rdata, completed);
     guard_on = 1'b0;
+    reg_busy = 1'b0;
     if (!completed) begin
       fail($sformatf("%s of 0x%04h was not completed", write ? "write" : "read", address));
       return;
     end
+    if (address[15:2] == ADDR_STATUS[15:2]) begin
+      status_access(write, data, rdata, resets == core_resets && rst_n);
+    end
     if (resets != core_resets || !rst_n) begin
       return;
     end
@@ -686,7 +700,11 @@
         end
         OP_WRITE: begin
           wait_descriptors();
-          reg_write_word(argument[47:32], argument[31:0]);
+          if (argument[47:34] == ADDR_STATUS[15:2]) begin
+            status_write(argument[31:0]);
+          end else begin
+            reg_write_word(argument[47:32], argument[31:0]);
+          end
         end
         OP_DESCRIPTOR: begin
           u_desc.push(argument);
@@ -696,7 +714,11 @@
         end
         OP_READ: begin
           wait_descriptors();
-          reg_read_check(argument[47:32], argument[31:0]);
+          if (argument[47:34] == ADDR_STATUS[15:2]) begin
+            reg_read_check(argument[47:32], {argument[31:3], first_written, argument[1:0]});
+          end else begin
+            reg_read_check(argument[47:32], argument[31:0]);
+          end
         end
         OP_CORE_RESET: begin
           core_reset(int'(argument[15:0]), int'(argument[31:16]));
@@ -1080,6 +1102,191 @@
   end
 
   // --------------------------------------------------------------------------
+  // fill_first of the metal-only revision
+  // --------------------------------------------------------------------------
+  // +fill_first=B writes bit 2 as B by a read-modify-write of STATUS before
+  // the stimulus, and +toggle=N inverts it the same way while the stimulus
+  // runs. Built with BASE_RTL, the bench runs on the base revision's
+  // sources, where bit 2 reads 0. The checks inside the design and the
+  // +trace listing are in tb_meco_probe, which the metal-only revision's
+  // top-level builds bind to this bench.
+  logic   first_written;
+  logic   first_known;
+  int     first_at_start;
+  int     toggle_gap;
+  logic   toggle_stop;
+  logic   toggle_done;
+  int     toggle_writes;
+  int     status_writes_running;
+
+  localparam int TOGGLE_WAIT    = 400;
+  localparam int TOGGLE_LATENCY = 17;
+
+  function automatic void first_options();
+    int value;
+    first_at_start        = -1;
+    if ($value$plusargs("fill_first=%d", value)) begin
+      first_at_start = (value != 0) ? 1 : 0;
+    end
+    toggle_gap            = 0;
+    toggle_stop           = 1'b0;
+    toggle_done           = 1'b1;
+    toggle_writes         = 0;
+    status_writes_running = 0;
+    if ($value$plusargs("toggle=%d", value)) begin
+      toggle_gap = value;
+    end
+  endfunction
+
+  // Every STATUS read is judged in bit 2 against the last write. A write
+  // cut by a core reset leaves the bit unknown until the next write.
+  function automatic void status_access(input logic write, input logic [31:0] data, input logic [31:0] rdata,
+                                        input logic whole);
+`ifndef BASE_RTL
+    if (write) begin
+      first_written = data[2];
+      first_known   = whole;
+      return;
+    end
+`endif
+    if (!write && whole && first_known && rdata[2] != first_written) begin
+      fail($sformatf("STATUS read 0x%08h, bit 2 should be %0d", rdata, first_written));
+    end
+  endfunction
+
+  task automatic set_fill_first(input logic value);
+    logic [31:0] status;
+    reg_read_word(ADDR_STATUS, status);
+    reg_write_word(ADDR_STATUS, {status[31:3], value, status[1], 1'b0});
+  endtask
+
+  // A STATUS write does not drain the core, so blocks that run when it is
+  // made must still be running when it is acknowledged.
+  task automatic status_write(input logic [31:0] data);
+    int   blocks;
+    logic running;
+    blocks  = u_desc.next_block;
+    running = u_pred.block < blocks;
+    reg_write_word(ADDR_STATUS, data);
+    if (running) begin
+      status_writes_running++;
+      if (drained(blocks, ack_rise_cycle)) begin
+        fail($sformatf("write of 0x%08h to STATUS acknowledged at cycle %0d, after block %0d had left and the core had drained",
+                       data, ack_rise_cycle, blocks - 1));
+      end
+    end
+  endtask
+
+  // Addresses taken, for the aimed toggles. An address one luma tile row
+  // below the one before it is the second line of a window that crosses a
+  // tile row, whose beats tend to meet the rows that the first line has
+  // just released.
+  int          below_seen;
+  logic [3:0]  below_id;
+  logic [39:0] ar_last;
+
+  initial begin
+    below_seen = 0;
+    below_id   = '0;
+    ar_last    = '0;
+  end
+
+  always @(posedge clk) begin
+    if (axi_arvalid && axi_arready) begin
+      if (axi_araddr == ar_last + 40'(shadow[ADDR_PITCH[15:2]][9:0]) * 40'd256) begin
+        below_seen++;
+        below_id = axi_arid;
+      end
+      ar_last = axi_araddr;
+    end
+  end
+
+  // Half of the toggles follow a random gap of up to 2N cycles. The others
+  // are timed from the next such address, so that the bit changes while its
+  // R burst reaches the banks. A write takes effect some TOGGLE_LATENCY
+  // cycles after the task starts it.
+  task automatic toggle_loop();
+    logic [31:0] status;
+    longint      start;
+    longint      target;
+    int          seen;
+    while (!toggle_stop && !stopping) begin
+      reg_read_word(ADDR_STATUS, status);
+      if ($urandom_range(0, 1) == 0) begin
+        repeat ($urandom_range(0, 2 * toggle_gap)) begin
+          @(posedge clk);
+        end
+      end else begin
+        seen  = below_seen;
+        start = cycle;
+        while (below_seen == seen && cycle - start < TOGGLE_WAIT && !toggle_stop) begin
+          @(posedge clk);
+        end
+        @(negedge clk);
+        target = u_mem.burst_due[below_id] + longint'($urandom_range(2, 11)) - longint'(TOGGLE_LATENCY);
+        while (cycle < target && !toggle_stop) begin
+          @(posedge clk);
+        end
+      end
+      if (toggle_stop || stopping) begin
+        break;
+      end
+      reg_write_word(ADDR_STATUS, {status[31:3], ~status[2], status[1], 1'b0});
+      toggle_writes++;
+    end
+    toggle_done = 1'b1;
+  endtask
+
+  // The toggles share the register port with the stimulus, which must hold
+  // no reset command, because those drive the port directly.
+  task automatic first_start();
+    logic [31:0] status;
+    if (first_at_start >= 0) begin
+      set_fill_first(first_at_start[0]);
+      reg_read_word(ADDR_STATUS, status);
+      $display("run %s: fill_first written as %0d, STATUS reads 0x%08h", test, first_at_start, status);
+    end
+    if (toggle_gap > 0) begin
+      for (int i = 0; i < STIM_LINES && stim[i][131:128] != OP_END; i++) begin
+        if (stim[i][131:128] inside {OP_CORE_RESET, OP_REG_RESET, OP_HELD_RESET, OP_TAKEN_RESET, OP_FAST_RESET,
+                                     OP_FILL_RESET}) begin
+          fail($sformatf("+toggle with reset command %0d at line %0d of the stimulus", stim[i][131:128], i));
+          return;
+        end
+      end
+      toggle_done = 1'b0;
+      fork
+        toggle_loop();
+      join_none
+    end
+  endtask
+
+  task automatic first_stop();
+    toggle_stop = 1'b1;
+    while (!toggle_done) begin
+      @(posedge clk);
+    end
+  endtask
+
+  // R beats taken
+  int beats_taken;
+
+  initial begin
+    beats_taken = 0;
+  end
+
+  always @(posedge clk) begin
+    if (rst_n && axi_rvalid && axi_rready) begin
+      beats_taken++;
+    end
+  end
+
+  function automatic void fill_summary();
+    $display("run %s: %0d R beats taken, %0d STATUS writes with blocks running, %0d toggles of fill_first", test,
+             beats_taken, status_writes_running, toggle_writes);
+  endfunction
+
+  // --------------------------------------------------------------------------
   // Extra core reset checks
   // --------------------------------------------------------------------------
   // An 8x8 luma block at the origin with zero vectors. The register file is
@@ -1357,6 +1564,9 @@
     fall_reg_ack    = 0.0;
     guard_on        = 1'b0;
     watch_on        = 1'b0;
+    reg_busy        = 1'b0;
+    first_written   = 1'b0;
+    first_known     = 1'b1;
     idle_known      = 1'b0;
     idle_accepted   = 0;
     idle_resets     = 0;
@@ -1379,8 +1589,13 @@
     if ($value$plusargs("seed=%d", value)) begin
       void'($urandom(value));
     end
-    // The ECO revision's own runs keep their cases apart.
+    // The ECO revision's own runs keep their cases apart, and so do those of
+    // the metal-only revision.
     folder = {(test.substr(0, 3) == "eco_") ? "eco/tests/cases/" : "tests/cases/", test, "/"};
+    if (test.substr(0, 4) == "meco_") begin
+      folder = {"eco/meco/tests/cases/", test, "/"};
+    end
+    first_options();
     $display("run %s: case folder %s, stalls %0d", test, folder, stalls);
 
     // Case files
@@ -1438,7 +1653,9 @@
       $display("run %s: LANES %0d, %0d expected beats in %0d blocks", test, lanes, u_pred.total, u_pred.total_blocks);
     end
     if (error_total() == 0) begin
+      first_start();
       run_stimulus();
+      first_stop();
       drain();
       if (test == "reset_core") begin
         extra_core_reset_checks();
