--- a/rtl/mc_cache.sv
+++ b/rtl/mc_cache.sv
@@ -37,6 +37,7 @@
   input  logic                              inv_valid,
   input  logic                              inv_all,
   input  logic [2:0]                        inv_slot,
+  input  logic                              fill_first,
   output logic                              fetch_idle,
 
   output logic                              axi_error_set,
@@ -401,6 +402,7 @@
     .fill_addr   (fill_addr),
     .fill_data   (fill_data),
     .fill_count  (fill_count),
+    .fill_first  (fill_first),
     .fill_grant  (fill_grant),
     .read_valid  (read_valid),
     .read_enable (read_enable),
