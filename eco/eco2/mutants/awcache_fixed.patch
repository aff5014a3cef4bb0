--- a/rtl/tss_axi_master.sv
+++ b/rtl/tss_axi_master.sv
@@ -139,7 +139,7 @@
   assign m_axi_awlen   = aw_out_len_q;
   assign m_axi_awsize  = AXI_SIZE_32B;
   assign m_axi_awburst = AXI_BURST_INCR;
-  assign m_axi_awcache = axi_cache;
+  assign m_axi_awcache = AXI_CACHE;
   assign m_axi_awprot  = AXI_PROT;
 
   assign aw_ready = ~aw_skid_valid_q;
