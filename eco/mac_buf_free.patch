--- a/rtl/mac_if.sv
+++ b/rtl/mac_if.sv
@@ -29,9 +29,9 @@
 
   localparam int unsigned DEPTH = 16;
 
-  // Free entries at which mac_buf_free falls, counting the captured word and
-  // one more that may already be at the pins
-  localparam int unsigned FREE_LIMIT = 5;
+  // Free entries at which mac_buf_free falls: the word in the capture
+  // register and the six that the MAC may still send after the fall
+  localparam int unsigned FREE_LIMIT = 7;
   localparam int unsigned USED_LIMIT = DEPTH - FREE_LIMIT - 1;
 
   logic [17:0] storage [DEPTH];
