--- a/rtl/mc_bank_arb.sv
+++ b/rtl/mc_bank_arb.sv
@@ -11,6 +11,7 @@
   input  logic [7:0]      fill_addr,
   input  logic [255:0]    fill_data,
   input  logic [2:0]      fill_count,
+  input  logic            fill_first,
   output logic            fill_grant,
 
   input  logic            read_valid,
@@ -32,6 +33,9 @@
   // read_enable set while its head row waits for lines, so only a read that
   // can be made counts as a conflict. Otherwise a fill would wait behind a
   // read that never comes, and the row behind it would wait for that fill.
+  // fill_first joins the forcing term rather than the grants, so it puts no
+  // gate after conflict. With it set no valid fill is refused and the loss
+  // count stays at 0.
   logic [7:0] fill_banks;
   logic [7:0] write_banks;
   logic       conflict;
@@ -40,7 +44,7 @@
 
   assign fill_banks  = fill_valid ? (fill_half ? 8'hF0 : 8'h0F) : 8'h00;
   assign conflict    = read_valid & (|(fill_banks & read_enable));
-  assign fill_force  = (fill_count >= 3'd3) | (loss_count == 2'd3);
+  assign fill_force  = (fill_count >= 3'd3) | (loss_count == 2'd3) | fill_first;
   assign fill_grant  = fill_valid & (~conflict | fill_force);
   assign read_grant  = read_valid & ~(conflict & fill_force);
   assign write_banks = fill_grant ? fill_banks : 8'h00;
