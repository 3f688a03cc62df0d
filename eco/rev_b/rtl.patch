--- a/rtl/mou_pkg.sv
+++ b/rtl/mou_pkg.sv
@@ -31,7 +31,7 @@
 
   localparam logic [ENTRY_W-1:0] ENTRY_NONE = '1;
 
-  localparam logic [31:0] ID_VALUE = 32'h4D4F_5501;
+  localparam logic [31:0] ID_VALUE = 32'h4D4F_5502;
 
   // ------------------------------------------------------------------------
   // Ordering class
--- a/rtl/mou_ack_lane.sv
+++ b/rtl/mou_ack_lane.sv
@@ -90,7 +90,7 @@
     if (rst)
       drop_pulse <= 1'b0;
     else
-      drop_pulse <= port_valid && !take;
+      drop_pulse <= port_valid && init_done && !take;
   end
 
   // ==========================================================================
