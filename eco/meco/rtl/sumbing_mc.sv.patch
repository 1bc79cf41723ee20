--- a/rtl/sumbing_mc.sv
+++ b/rtl/sumbing_mc.sv
@@ -106,6 +106,7 @@
   logic        inv_valid;
   logic        inv_all;
   logic [2:0]  inv_slot;
+  logic        fill_first;
   logic        fetch_idle;
   logic        dp_idle;
   logic        axi_error_set;
@@ -132,6 +133,7 @@
     .inv_valid     (inv_valid),
     .inv_all       (inv_all),
     .inv_slot      (inv_slot),
+    .fill_first    (fill_first),
     .fetch_idle    (fetch_idle),
     .dp_idle       (dp_idle),
     .axi_error_set (axi_error_set),
@@ -180,6 +182,7 @@
     .inv_valid     (inv_valid),
     .inv_all       (inv_all),
     .inv_slot      (inv_slot),
+    .fill_first    (fill_first),
     .fetch_idle    (fetch_idle),
     .axi_error_set (axi_error_set),
     .hit_count     (hit_count),
