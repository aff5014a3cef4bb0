--- a/rtl/tss_axi_master.sv
+++ b/rtl/tss_axi_master.sv
@@ -345,7 +345,7 @@
   assign m_axi_arlen   = ar_out_len_q;
   assign m_axi_arsize  = AXI_SIZE_32B;
   assign m_axi_arburst = AXI_BURST_INCR;
-  assign m_axi_arcache = axi_cache;
+  assign m_axi_arcache = AXI_CACHE;
   assign m_axi_arprot  = AXI_PROT;
 
   assign ar_ready = ~ar_skid_valid_q;
