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
@@ -1080,6 +1102,358 @@
   end
 
   // --------------------------------------------------------------------------
+  // fill_first of the metal-only revision
+  // --------------------------------------------------------------------------
+  // +fill_first=B writes bit 2 as B by a read-modify-write of STATUS before
+  // the stimulus, and +toggle=N inverts it the same way while the stimulus
+  // runs. +trace=FILE lists every transfer on the descriptor, AXI and
+  // prediction ports with its cycle. Built with BASE_RTL, the bench runs on
+  // the base revision's sources, where bit 2 reads 0 and the arbiter has
+  // neither the bit nor a loss count.
+  logic   first_written;
+  logic   first_known;
+  int     first_at_start;
+  int     toggle_gap;
+  logic   toggle_stop;
+  logic   toggle_done;
+  int     toggle_writes;
+  int     status_writes_running;
+  int     trace_file;
+  string  trace_name;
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
+    trace_file            = 0;
+    if ($value$plusargs("toggle=%d", value)) begin
+      toggle_gap = value;
+    end
+    if ($value$plusargs("trace=%s", trace_name)) begin
+      trace_file = $fopen(trace_name, "w");
+      if (trace_file == 0) begin
+        fail({"cannot write the trace ", trace_name});
+      end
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
+  // Port transfers for the comparison with the base revision
+  always @(posedge clk) begin
+    if (trace_file != 0 && rst_n && !stopping) begin
+      if (desc_valid && desc_ready) begin
+        $fdisplay(trace_file, "%0d desc 0x%032h", cycle, desc_data);
+      end
+      if (axi_arvalid && axi_arready) begin
+        $fdisplay(trace_file, "%0d ar 0x%010h id %0d", cycle, axi_araddr, axi_arid);
+      end
+      if (axi_rvalid && axi_rready) begin
+        $fdisplay(trace_file, "%0d r id %0d", cycle, axi_rid);
+      end
+      if (pred_valid && pred_ready) begin
+        $fdisplay(trace_file, "%0d pred 0x%010h last %0d", cycle, pred_data, pred_last);
+      end
+    end
+  end
+
+  // --------------------------------------------------------------------------
+  // Fill beats from the R channel to the banks
+  // --------------------------------------------------------------------------
+  // Every beat taken on R must be written into the banks once, in order,
+  // with its own data and row. A core reset drops the beats in flight.
+  typedef struct {
+    logic [255:0] data;
+    logic [2:0]   row;
+    int           serial;
+  } fill_beat_t;
+
+  fill_beat_t fill_expect [$];
+  int         beats_taken;
+  int         beats_written;
+  int         beats_dropped;
+  logic [2:0] burst_row [16];
+
+  always @(posedge clk) begin
+    fill_beat_t beat;
+    if (!rst_n) begin
+      beats_dropped += fill_expect.size();
+      fill_expect.delete();
+      for (int id = 0; id < 16; id++) begin
+        burst_row[id] = 3'd0;
+      end
+    end else begin
+      if (dut.u_cache.fill_valid && dut.u_cache.fill_grant) begin
+        beats_written++;
+        if (fill_expect.size() == 0) begin
+          fail("fill beat written into the banks with no beat taken on R");
+        end else begin
+          beat = fill_expect.pop_front();
+          if (dut.u_cache.fill_data !== beat.data || dut.u_cache.fill_addr[2:0] !== beat.row) begin
+            fail($sformatf("fill write of row %0d, expected R beat %0d (row %0d): lost, repeated or reordered",
+                           dut.u_cache.fill_addr[2:0], beat.serial, beat.row));
+          end
+          if (dut.u_cache.bank_we !== (dut.u_cache.fill_half ? 8'hF0 : 8'h0F)) begin
+            fail($sformatf("fill write of R beat %0d with bank_we 0x%02h", beat.serial, dut.u_cache.bank_we));
+          end
+        end
+      end
+      if (axi_rvalid && axi_rready) begin
+        beats_taken++;
+        beat.data   = axi_rdata;
+        beat.row    = burst_row[axi_rid];
+        beat.serial = beats_taken;
+        fill_expect.push_back(beat);
+        burst_row[axi_rid] = axi_rlast ? 3'd0 : burst_row[axi_rid] + 3'd1;
+      end
+    end
+  end
+
+  // --------------------------------------------------------------------------
+  // Arbitration with fill_first
+  // --------------------------------------------------------------------------
+  // The queue holds at most two beats and the loss count stays below 2 for
+  // any sequence of the bit. axi_rready is high from the third cycle after
+  // the edge that sets the bit for as long as it stays set.
+  int   conflicts;
+  int   first_wins;
+  int   first_changes;
+  int   change_in_conflict;
+  int   change_after_conflict;
+  int   change_with_loss;
+  int   change_with_queue;
+  int   first_run;
+  logic first_before;
+  logic conflict_before;
+
+  initial begin
+    conflicts             = 0;
+    first_wins            = 0;
+    first_changes         = 0;
+    change_in_conflict    = 0;
+    change_after_conflict = 0;
+    change_with_loss      = 0;
+    change_with_queue     = 0;
+    first_run             = 0;
+    first_before          = 1'b0;
+    conflict_before       = 1'b0;
+    beats_taken           = 0;
+    beats_written         = 0;
+    beats_dropped         = 0;
+  end
+
+  always @(posedge clk) begin
+    logic first;
+    logic conflict;
+    logic [1:0] losses;
+`ifdef BASE_RTL
+    first  = 1'b0;
+    losses = 2'd0;
+`else
+    first  = dut.u_cache.u_bank_arb.fill_first;
+    losses = dut.u_cache.u_bank_arb.loss_count;
+`endif
+    conflict = dut.u_cache.u_bank_arb.conflict && dut.u_cache.u_bank_arb.read_valid;
+    if (rst_n && check_en) begin
+      conflicts += int'(conflict);
+      first_wins += int'(conflict && first);
+      if (first != first_before) begin
+        first_changes++;
+        change_in_conflict    += int'(conflict);
+        change_after_conflict += int'(conflict_before);
+        change_with_loss      += int'(losses != 2'd0);
+        change_with_queue     += int'(dut.u_cache.fill_count >= 3'd2);
+      end
+      if (dut.u_cache.fill_count > 3'd2) begin
+        fail($sformatf("fill queue holds %0d beats", dut.u_cache.fill_count));
+      end
+      if (losses > 2'd1) begin
+        fail($sformatf("fill beat refused %0d times in a row", losses));
+      end
+      first_run = first ? first_run + 1 : 0;
+      if (first_run >= 3 && !axi_rready) begin
+        fail($sformatf("axi_rready low in cycle %0d after fill_first was set", first_run));
+      end
+    end else begin
+      first_run = 0;
+    end
+    first_before    = first;
+    conflict_before = conflict;
+  end
+
+  function automatic void fill_summary();
+    $display("run %s: %0d R beats taken, %0d written into the banks, %0d dropped by resets", test, beats_taken,
+             beats_written, beats_dropped);
+    $display("run %s: %0d bank conflicts, %0d decided by fill_first, %0d STATUS writes with blocks running",
+             test, conflicts, first_wins, status_writes_running);
+    $display("run %s: fill_first changed %0d times by %0d toggles, %0d in a conflict, %0d after one, %0d with a loss counted, %0d with two beats queued",
+             test, first_changes, toggle_writes, change_in_conflict, change_after_conflict, change_with_loss,
+             change_with_queue);
+    if (trace_file != 0) begin
+      $fclose(trace_file);
+      trace_file = 0;
+    end
+
+    // Also reached from the watchdog, where a beat left in the queue is the
+    // likely cause of the stall
+    if (fill_expect.size() != 0) begin
+      fail($sformatf("%0d R beats never written into the banks, the first R beat %0d", fill_expect.size(),
+                     fill_expect[0].serial));
+    end
+  endfunction
+
+  // A run that sets or changes the bit must have met conflicts with it.
+  task automatic fill_check();
+`ifndef BASE_RTL
+    if (first_at_start == 1 && first_wins == 0) begin
+      fail("no bank conflict met with fill_first set");
+    end
+    if (toggle_gap > 0 && (change_in_conflict == 0 || change_after_conflict == 0)) begin
+      fail($sformatf("fill_first changed %0d times, %0d of them in a bank conflict and %0d just after one, both needed",
+                     first_changes, change_in_conflict, change_after_conflict));
+    end
+`endif
+  endtask
+
+  // --------------------------------------------------------------------------
   // Extra core reset checks
   // --------------------------------------------------------------------------
   // An 8x8 luma block at the origin with zero vectors. The register file is
@@ -1357,6 +1731,9 @@
     fall_reg_ack    = 0.0;
     guard_on        = 1'b0;
     watch_on        = 1'b0;
+    reg_busy        = 1'b0;
+    first_written   = 1'b0;
+    first_known     = 1'b1;
     idle_known      = 1'b0;
     idle_accepted   = 0;
     idle_resets     = 0;
@@ -1379,8 +1756,13 @@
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
@@ -1438,8 +1820,11 @@
       $display("run %s: LANES %0d, %0d expected beats in %0d blocks", test, lanes, u_pred.total, u_pred.total_blocks);
     end
     if (error_total() == 0) begin
+      first_start();
       run_stimulus();
+      first_stop();
       drain();
+      fill_check();
       if (test == "reset_core") begin
         extra_core_reset_checks();
       end
