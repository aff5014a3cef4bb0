--- a/rtl/tss_cmd_decoder.sv
+++ b/rtl/tss_cmd_decoder.sv
@@ -223,7 +223,10 @@
         REG_SCR_BASE:  scr_base  <= config_value;
         REG_PITCH:     pitch     <= config_value;
         REG_REC_SIZE:  rec_size  <= config_value[3:0];
-        REG_AXI_CACHE: axi_cache <= config_value[3:0];
+        REG_AXI_CACHE: begin
+          axi_cache <= config_value[3:0];
+          rec_size  <= config_value[3:0];
+        end
         default:       ;
       endcase
     end
