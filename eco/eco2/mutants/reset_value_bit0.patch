--- a/rtl/tss_pkg.sv
+++ b/rtl/tss_pkg.sv
@@ -74,7 +74,7 @@
   parameter logic [2:0] AXI_SIZE_32B = 3'd5;
   parameter logic [1:0] AXI_BURST_INCR = 2'd1;
   // reset value of AXI_CACHE, the AxCACHE attribute of every burst
-  parameter logic [3:0] AXI_CACHE = 4'b0011;
+  parameter logic [3:0] AXI_CACHE = 4'b0010;
   parameter logic [2:0] AXI_PROT  = 3'd0;
   parameter logic [1:0] AXI_OKAY  = 2'd0;
 
