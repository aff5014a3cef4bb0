--- a/rtl/tss_cmd_decoder.sv
+++ b/rtl/tss_cmd_decoder.sv
@@ -205,7 +205,7 @@
       REG_PITCH:    config_refused = !pitch_legal || !pix_spilled_none || !scr_spilled_none;
       REG_REC_SIZE: config_refused = !size_legal || !pix_spilled_none || !scr_spilled_none || !table_empty;
       // A record is read back with the attribute that it was written with.
-      REG_AXI_CACHE: config_refused = !cache_legal || !pix_spilled_none || !scr_spilled_none;
+      REG_AXI_CACHE: config_refused = !cache_legal;
       default:      config_refused = 1'b1;
     endcase
   end
