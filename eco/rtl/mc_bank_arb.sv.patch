--- a/rtl/mc_bank_arb.sv
+++ b/rtl/mc_bank_arb.sv
@@ -25,27 +25,55 @@
 );
 
   // --------------------------------------------------------------------------
-  // Base revision: the fill write wins every conflict
+  // ECO revision: the filter read wins a conflict
   // --------------------------------------------------------------------------
   // A window row reads all its banks in one cycle, so a conflict on any bank
-  // holds the whole row for a cycle. The loss counter of the revised
-  // arbitration needs clk, rst_n and fill_count, which this revision leaves
-  // unused.
+  // holds the whole row or the fill beat for a cycle. The scheduler keeps
+  // read_enable set while its head row waits for lines, so only a read that
+  // can be made counts as a conflict. Otherwise a fill would wait behind a
+  // read that never comes, and the row behind it would wait for that fill.
   logic [7:0] fill_banks;
+  logic [7:0] write_banks;
   logic       conflict;
+  logic       fill_force;
+  logic [1:0] loss_count;
 
-  assign fill_banks = fill_valid ? (fill_half ? 8'hF0 : 8'h0F) : 8'h00;
-  assign conflict   = |(fill_banks & read_enable);
-  assign fill_grant = fill_valid;
-  assign read_grant = read_valid & ~conflict;
+  assign fill_banks  = fill_valid ? (fill_half ? 8'hF0 : 8'h0F) : 8'h00;
+  assign conflict    = read_valid & (|(fill_banks & read_enable));
+  assign fill_force  = (fill_count >= 3'd3) | (loss_count == 2'd3);
+  assign fill_grant  = fill_valid & (~conflict | fill_force);
+  assign read_grant  = read_valid & ~(conflict & fill_force);
+  assign write_banks = fill_grant ? fill_banks : 8'h00;
+
+  // Losses in a row, counted only where a read is granted over a valid fill
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      loss_count <= 2'd0;
+    end else if (fill_grant) begin
+      loss_count <= 2'd0;
+    end else if (fill_valid & (loss_count != 2'd3)) begin
+      loss_count <= loss_count + 2'd1;
+    end
+  end
 
   always_comb begin
     for (int b = 0; b < 8; b++) begin
-      bank_ce[b]    = fill_banks[b] | (read_grant & read_enable[b]);
-      bank_we[b]    = fill_banks[b];
-      bank_addr[b]  = fill_banks[b] ? fill_addr : read_addr[b];
+      bank_ce[b]    = write_banks[b] | (read_grant & read_enable[b]);
+      bank_we[b]    = write_banks[b];
+      bank_addr[b]  = write_banks[b] ? fill_addr : read_addr[b];
       bank_wdata[b] = fill_data[64 * (b % 4) +: 64];
     end
   end
 
+  // --------------------------------------------------------------------------
+  // Simulation check
+  // --------------------------------------------------------------------------
+`ifndef SYNTHESIS
+  always @(posedge clk) begin
+    if (rst_n & fill_valid & ~fill_grant) begin
+      assert (read_grant) else $error("fill beat refused with no bank read granted");
+    end
+  end
+`endif
+
 endmodule
