--- a/rtl/mc_regs.sv
+++ b/rtl/mc_regs.sv
@@ -26,6 +26,7 @@
   output logic        inv_valid,
   output logic        inv_all,
   output logic [2:0]  inv_slot,
+  output logic        fill_first,
 
   input  logic        fetch_idle,
   input  logic        dp_idle,
@@ -195,6 +196,7 @@
     if (!rst_n) begin
       cfg <= '0;
       axi_error <= 1'b0;
+      fill_first <= 1'b0;
     end else begin
       if (write_strobe && main_page && main_word == WORD_LUMA_SIZE) begin
         cfg.luma_width <= access_wdata[12:0];
@@ -212,6 +214,11 @@
       end else if (write_strobe && main_page && main_word == WORD_STATUS && access_wdata[0]) begin
         axi_error <= 1'b0;
       end
+
+      // Every write to STATUS loads the arbitration fallback
+      if (write_strobe && main_page && main_word == WORD_STATUS) begin
+        fill_first <= access_wdata[2];
+      end
     end
   end
 
@@ -308,7 +315,7 @@
     case (main_word)
       WORD_ID:        main_read = ID_VALUE;
       WORD_CONFIG:    main_read = 32'(LANES);
-      WORD_STATUS:    main_read = {30'b0, units_idle, axi_error};
+      WORD_STATUS:    main_read = {29'b0, fill_first, units_idle, axi_error};
       WORD_LUMA_SIZE: main_read = size_read;
       WORD_PITCH:     main_read = pitch_read;
       WORD_BLOCKS:    main_read = blocks_total;
