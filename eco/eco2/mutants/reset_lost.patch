--- a/rtl/tss_cmd_decoder.sv
+++ b/rtl/tss_cmd_decoder.sv
@@ -216,7 +216,6 @@
       scr_base <= SCR_BASE_RESET;
       pitch    <= PITCH_RESET;
       rec_size <= REC_SIZE_RESET;
-      axi_cache <= AXI_CACHE;
     end else if (config_go && !config_refused) begin
       case (config_reg)
         REG_PIX_BASE:  pix_base  <= config_value;
