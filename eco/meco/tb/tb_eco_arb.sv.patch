--- a/tb/tb_eco_arb.sv
+++ b/tb/tb_eco_arb.sv
@@ -1,5 +1,5 @@
 // ============================================================================
-// tb_eco_arb.sv : bank arbiter and fill queue bench, ECO rule
+// tb_eco_arb.sv : bank arbiter and fill queue bench, ECO rule and fill_first
 // ============================================================================
 
 `timescale 1ns/1ps
@@ -53,6 +53,7 @@
   logic [255:0]    fill_data;
   logic            fill_grant;
   logic [2:0]      fill_count;
+  logic            fill_first;
   logic            fill_done;
   logic [5:0]      fill_done_entry;
   logic            fill_done_error;
@@ -95,6 +96,7 @@
     .fill_addr   (fill_addr),
     .fill_data   (fill_data),
     .fill_count  (fill_count),
+    .fill_first  (fill_first),
     .fill_grant  (fill_grant),
     .read_valid  (read_valid),
     .read_enable (read_enable),
@@ -152,9 +154,17 @@
       expect_fill_banks = head.entry[2] ? HIGH_BANKS : LOW_BANKS;
     end
     expect_conflict   = read_valid && (expect_fill_banks & read_enable) != 8'h00;
-    expect_force      = model_queue.size() >= FORCE_COUNT || model_losses == LOSS_LIMIT;
-    expect_fill_grant = expect_fill_valid && (!expect_conflict || expect_force);
-    expect_read_grant = read_valid && !(expect_conflict && expect_fill_grant);
+
+    // fill_first set: the base revision's rule
+    if (fill_first) begin
+      expect_force      = 1'b1;
+      expect_fill_grant = expect_fill_valid;
+      expect_read_grant = read_valid && !expect_conflict;
+    end else begin
+      expect_force      = model_queue.size() >= FORCE_COUNT || model_losses == LOSS_LIMIT;
+      expect_fill_grant = expect_fill_valid && (!expect_conflict || expect_force);
+      expect_read_grant = read_valid && !(expect_conflict && expect_fill_grant);
+    end
   endfunction
 
   // --------------------------------------------------------------------------
@@ -192,6 +202,13 @@
                      fill_grant, read_grant, expect_fill_grant, expect_read_grant, model_queue.size(),
                      model_losses, read_valid, read_enable, expect_fill_banks));
     end
+    if (fill_first === 1'b1 && fill_valid === 1'b1 && fill_grant !== 1'b1) begin
+      fail($sformatf("fill beat refused with fill_first set (count %0d, losses %0d)", fill_count, model_losses));
+    end
+    if (fill_first === 1'b1 && expect_conflict && read_grant !== 1'b0) begin
+      fail($sformatf("read granted over a fill with fill_first set (read_enable 0x%02h, fill banks 0x%02h)",
+                     read_enable, expect_fill_banks));
+    end
 
     // Line done
     if (fill_done !== (expect_fill_grant && head.last && expect_fill_valid)) begin
@@ -241,6 +258,15 @@
   int conflict_after_reset;
   int full_offers;
   int deepest;
+  int first_wins;
+  int first_rise_conflict;
+  int first_fall_conflict;
+  int first_rise_losses;
+  int first_fall_queued;
+  int first_reset;
+
+  // fill_first in the cycle before
+  logic first_before;
 
   // Cycles since rst_n was last released, and the losses at that reset
   logic in_reset;
@@ -283,6 +309,23 @@
     if (since_release <= 2 && losses_at_reset >= 2 && expect_conflict) begin
       conflict_after_reset++;
     end
+
+    // fill_first
+    if (fill_first && expect_conflict && count < FORCE_COUNT && model_losses < LOSS_LIMIT) begin
+      first_wins++;
+    end
+    if (fill_first && !first_before && expect_conflict) begin
+      first_rise_conflict++;
+    end
+    if (!fill_first && first_before && expect_conflict) begin
+      first_fall_conflict++;
+    end
+    if (fill_first && !first_before && expect_fill_valid && model_losses > 0) begin
+      first_rise_losses++;
+    end
+    if (!fill_first && first_before && count >= 2) begin
+      first_fall_queued++;
+    end
   endfunction
 
   // --------------------------------------------------------------------------
@@ -299,9 +342,14 @@
     end
     cycle <= cycle + 1;
 
+    first_before = fill_first;
+
     if (!rst_n) begin
       if (!in_reset) begin
         losses_at_reset = model_losses;
+        if (fill_first) begin
+          first_reset++;
+        end
         if (model_queue.size() >= 2) begin
           reset_with_beats++;
         end
@@ -385,11 +433,14 @@
 
   typedef enum {SOURCE_RULE13, SOURCE_DIRECT, SOURCE_OFF} source_t;
   typedef enum {READS_FREE, READS_CONFLICT, READS_HELD, READS_OFF} reads_t;
+  typedef enum {FIRST_CLEAR, FIRST_SET, FIRST_RANDOM, FIRST_CONFLICT} first_t;
 
   source_t source_mode;
   int      source_percent;
   reads_t  reads_mode;
   int      read_percent;
+  first_t  first_mode;
+  int      first_percent;
 
   // --------------------------------------------------------------------------
   // Stimulus
@@ -470,6 +521,27 @@
         beat_valid = 1'b0;
       end
     endcase
+
+    // fill_first
+    case (first_mode)
+      FIRST_CLEAR: begin
+        fill_first = 1'b0;
+      end
+      FIRST_SET: begin
+        fill_first = 1'b1;
+      end
+      FIRST_RANDOM: begin
+        if ($urandom_range(0, 99) < first_percent) begin
+          fill_first = ~fill_first;
+        end
+      end
+      default: begin
+        if (fill_valid && read_valid && ((fill_half ? HIGH_BANKS : LOW_BANKS) & read_enable) != 8'h00 &&
+            $urandom_range(0, 99) < first_percent) begin
+          fill_first = ~fill_first;
+        end
+      end
+    endcase
   endtask
 
   // The capture register loads at the edge from the fabric's beat, and
@@ -531,6 +603,15 @@
     end
   endtask
 
+  // One cycle as drive, with fill_first changed in the same cycle
+  task automatic drive_first(input logic first, input logic offer, input logic [5:0] entry, input logic [2:0] row,
+                             input logic valid, input logic [7:0] enable);
+    @(negedge clk);
+    fill_first = first;
+    set_inputs(offer, entry, row, 1'b0, valid, enable);
+    #(PERIOD_NS / 4.0);
+  endtask
+
   task automatic core_reset(input int cycles);
     @(negedge clk);
     rst_n = 1'b0;
@@ -671,6 +752,60 @@
     quiet(2);
   endtask
 
+  // With fill_first set every conflict goes to the fill. The bit rises on
+  // the third conflict of a beat that has lost two, and falls in a conflict
+  // with one and with two beats queued, where the read wins again.
+  task automatic directed_fill_first();
+    phase = "fill_first set and changed in conflicts";
+    core_reset(2);
+    drive_first(1'b1, 1'b1, ENTRY_LOW, 3'd0, 1'b0, 8'h00);
+    drive_first(1'b1, 1'b1, ENTRY_LOW, 3'd1, 1'b1, 8'h01);
+    expect_grants("bit set, one beat queued, conflict", 1, 1'b1, 1'b0);
+    drive_first(1'b1, 1'b0, ENTRY_LOW, 3'd0, 1'b1, 8'h0F);
+    expect_grants("bit set, second beat, conflict", 1, 1'b1, 1'b0);
+
+    // Two losses, then the bit rises
+    drive_first(1'b0, 1'b1, ENTRY_LOW, 3'd2, 1'b0, 8'h00);
+    drive_first(1'b0, 1'b0, ENTRY_LOW, 3'd0, 1'b1, 8'h02);
+    expect_grants("bit clear, first loss", 1, 1'b0, 1'b1);
+    drive_first(1'b0, 1'b0, ENTRY_LOW, 3'd0, 1'b1, 8'h02);
+    expect_grants("bit clear, second loss", 1, 1'b0, 1'b1);
+    drive_first(1'b1, 1'b0, ENTRY_LOW, 3'd0, 1'b1, 8'h02);
+    expect_grants("bit rises in the third conflict", 1, 1'b1, 1'b0);
+
+    // The ECO rule again from no losses
+    drive_first(1'b0, 1'b1, ENTRY_LOW, 3'd3, 1'b0, 8'h00);
+    drive_first(1'b0, 1'b1, ENTRY_LOW, 3'd4, 1'b1, 8'h04);
+    expect_grants("bit clear again, first loss", 1, 1'b0, 1'b1);
+    drive_first(1'b0, 1'b0, ENTRY_LOW, 3'd0, 1'b1, 8'h04);
+    expect_grants("bit clear again, second loss", 2, 1'b0, 1'b1);
+    drive_first(1'b0, 1'b0, ENTRY_LOW, 3'd0, 1'b1, 8'h04);
+    expect_grants("bit clear again, third loss", 2, 1'b0, 1'b1);
+    drive_first(1'b0, 1'b0, ENTRY_LOW, 3'd0, 1'b1, 8'h04);
+    expect_grants("bit clear again, forced by losses", 2, 1'b1, 1'b0);
+    drive_first(1'b1, 1'b0, ENTRY_LOW, 3'd0, 1'b1, 8'h04);
+    expect_grants("bit set, last beat queued", 1, 1'b1, 1'b0);
+
+    // Beats back to back under conflicts, the bit falling with one and two
+    // beats queued
+    drive_first(1'b1, 1'b1, ENTRY_HIGH, 3'd0, 1'b1, 8'hFF);
+    expect_grants("bit set, queue empty", 0, 1'b0, 1'b1);
+    drive_first(1'b1, 1'b1, ENTRY_HIGH, 3'd1, 1'b1, 8'hFF);
+    expect_grants("bit set, beats back to back", 1, 1'b1, 1'b0);
+    drive_first(1'b1, 1'b1, ENTRY_HIGH, 3'd2, 1'b1, 8'hFF);
+    expect_grants("bit set, beats back to back, second", 1, 1'b1, 1'b0);
+    drive_first(1'b0, 1'b1, ENTRY_HIGH, 3'd3, 1'b1, 8'hFF);
+    expect_grants("bit falls, one beat queued", 1, 1'b0, 1'b1);
+    drive_first(1'b0, 1'b0, ENTRY_HIGH, 3'd0, 1'b1, 8'hFF);
+    expect_grants("bit clear, two beats queued", 2, 1'b0, 1'b1);
+    drive_first(1'b1, 1'b0, ENTRY_HIGH, 3'd0, 1'b1, 8'hFF);
+    expect_grants("bit rises, two beats queued", 2, 1'b1, 1'b0);
+    drive_first(1'b0, 1'b0, ENTRY_HIGH, 3'd0, 1'b1, 8'hFF);
+    expect_grants("bit falls, losses cleared", 1, 1'b0, 1'b1);
+    drive_first(1'b0, 1'b0, ENTRY_HIGH, 3'd0, 1'b0, 8'h00);
+    quiet(2);
+  endtask
+
   // --------------------------------------------------------------------------
   // Random phases
   // --------------------------------------------------------------------------
@@ -703,8 +838,17 @@
         default: reads_mode = READS_FREE;
       endcase
       read_percent = $urandom_range(20, 100);
-      phase = $sformatf("random, source %s at %0d%%, reads %s at %0d%%", source_mode.name(), source_percent,
-                        reads_mode.name(), read_percent);
+
+      // Half of the phases keep fill_first clear, for the ECO rule's coverage.
+      case ($urandom_range(0, 7))
+        0, 1, 2, 3: first_mode = FIRST_CLEAR;
+        4:          first_mode = FIRST_SET;
+        5, 6:       first_mode = FIRST_RANDOM;
+        default:    first_mode = FIRST_CONFLICT;
+      endcase
+      first_percent = (first_mode == FIRST_RANDOM) ? $urandom_range(1, 30) : $urandom_range(20, 80);
+      phase = $sformatf("random, source %s at %0d%%, reads %s at %0d%%, %s at %0d%%", source_mode.name(),
+                        source_percent, reads_mode.name(), read_percent, first_mode.name(), first_percent);
       for (int i = 0; i < PHASE_CYCLES; i++) begin
         random_cycle();
         if ($urandom_range(0, 1499) == 0) begin
@@ -756,6 +900,10 @@
     read_valid      = 1'b0;
     read_enable     = '0;
     read_addr       = '0;
+    fill_first      = 1'b0;
+    first_before    = 1'b0;
+    first_mode      = FIRST_CLEAR;
+    first_percent   = 0;
     for (int line = 0; line < LINES_IN_FLIGHT; line++) begin
       line_busy[line] = 1'b0;
     end
@@ -779,6 +927,7 @@
     directed_unqualified();
     directed_reset(2);
     directed_reset(3);
+    directed_fill_first();
     random_phases(cycles);
     source_mode = SOURCE_OFF;
     reads_mode  = READS_OFF;
@@ -796,6 +945,12 @@
     require("rst_n with two or more losses", reset_with_losses);
     require("read in the first cycle after rst_n", read_after_reset);
     require("conflict just after rst_n with losses before", conflict_after_reset);
+    require("fill wins by fill_first alone", first_wins);
+    require("fill_first rises in a conflict", first_rise_conflict);
+    require("fill_first falls in a conflict", first_fall_conflict);
+    require("fill_first rises with losses counted", first_rise_losses);
+    require("fill_first falls, two or more beats queued", first_fall_queued);
+    require("rst_n with fill_first set", first_reset);
     $display("tb_eco_arb: %0d cycles, %0d beats, at most %0d beats queued, %0d offers to a full queue",
              cycle, next_serial - 1, deepest, full_offers);
     if (errors == 0) begin
