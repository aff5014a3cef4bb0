--- a/rtl/tss_cmd_decoder.sv
+++ b/rtl/tss_cmd_decoder.sv
@@ -196,7 +196,7 @@
   assign pitch_legal  = (config_value[14:0] == '0) && (config_value[39:32] == '0) && (config_value != '0);
   assign size_legal   = (config_value[39:4] == '0) && (config_value[1:0] != 2'd3) && (config_value[3:2] != 2'd3);
   // AXI4 memory types: the allocate bits [3:2] need the modifiable bit [1]
-  assign cache_legal  = (config_value[39:4] == '0) && ((config_value[3:2] == 2'd0) || config_value[1]);
+  assign cache_legal  = (config_value[39:4] == '0) && ((config_value[3:2] == 2'd0) || config_value[0]);
 
   always_comb begin
     case (config_reg)
