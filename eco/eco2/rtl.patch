--- a/rtl/tss.sv
+++ b/rtl/tss.sv
@@ -146,6 +146,7 @@
   logic [ADDR_W-1:0] pitch;
   logic [ADDR_W-1:0] pix_base;
   logic [3:0] rec_size;
+  logic [3:0] axi_cache;
   logic [2:0] sched_err_record;
   logic [1:0] sched_err_resp;
   logic [2:0] sched_err_source;
@@ -335,7 +336,8 @@
     .pix_base            (pix_base),
     .scr_base            (scr_base),
     .pitch               (pitch),
-    .rec_size            (rec_size)
+    .rec_size            (rec_size),
+    .axi_cache           (axi_cache)
   );
 
   tss_hazard_table u_hazard_table (
@@ -635,6 +637,7 @@
 `endif
     .scan_en             (scan_en),
     .bist_active         (bist_active),
+    .axi_cache           (axi_cache),
     .aw_valid            (aw_valid),
     .aw_ready            (aw_ready),
     .aw_addr             (aw_addr),
--- a/rtl/tss_axi_master.sv
+++ b/rtl/tss_axi_master.sv
@@ -13,6 +13,7 @@
 `endif
   input  logic              scan_en,
   input  logic              bist_active,
+  input  logic [3:0]        axi_cache,
 
   input  logic              aw_valid,
   output logic              aw_ready,
@@ -138,7 +139,7 @@
   assign m_axi_awlen   = aw_out_len_q;
   assign m_axi_awsize  = AXI_SIZE_32B;
   assign m_axi_awburst = AXI_BURST_INCR;
-  assign m_axi_awcache = AXI_CACHE;
+  assign m_axi_awcache = axi_cache;
   assign m_axi_awprot  = AXI_PROT;
 
   assign aw_ready = ~aw_skid_valid_q;
@@ -344,7 +345,7 @@
   assign m_axi_arlen   = ar_out_len_q;
   assign m_axi_arsize  = AXI_SIZE_32B;
   assign m_axi_arburst = AXI_BURST_INCR;
-  assign m_axi_arcache = AXI_CACHE;
+  assign m_axi_arcache = axi_cache;
   assign m_axi_arprot  = AXI_PROT;
 
   assign ar_ready = ~ar_skid_valid_q;
--- a/rtl/tss_cmd_decoder.sv
+++ b/rtl/tss_cmd_decoder.sv
@@ -68,7 +68,8 @@
   output logic [ADDR_W-1:0]     pix_base,
   output logic [ADDR_W-1:0]     scr_base,
   output logic [ADDR_W-1:0]     pitch,
-  output logic [3:0]            rec_size
+  output logic [3:0]            rec_size,
+  output logic [3:0]            axi_cache
 );
 
   // skid buffer
@@ -100,6 +101,7 @@
   logic                  base_legal;
   logic                  pitch_legal;
   logic                  size_legal;
+  logic                  cache_legal;
   logic                  config_refused;
 
   // errors
@@ -193,6 +195,8 @@
   assign base_legal   = config_value[14:0] == '0;
   assign pitch_legal  = (config_value[14:0] == '0) && (config_value[39:32] == '0) && (config_value != '0);
   assign size_legal   = (config_value[39:4] == '0) && (config_value[1:0] != 2'd3) && (config_value[3:2] != 2'd3);
+  // AXI4 memory types: the allocate bits [3:2] need the modifiable bit [1]
+  assign cache_legal  = (config_value[39:4] == '0) && ((config_value[3:2] == 2'd0) || config_value[1]);
 
   always_comb begin
     case (config_reg)
@@ -200,6 +204,8 @@
       REG_SCR_BASE: config_refused = !base_legal || !scr_spilled_none;
       REG_PITCH:    config_refused = !pitch_legal || !pix_spilled_none || !scr_spilled_none;
       REG_REC_SIZE: config_refused = !size_legal || !pix_spilled_none || !scr_spilled_none || !table_empty;
+      // A record is read back with the attribute that it was written with.
+      REG_AXI_CACHE: config_refused = !cache_legal || !pix_spilled_none || !scr_spilled_none;
       default:      config_refused = 1'b1;
     endcase
   end
@@ -210,12 +216,15 @@
       scr_base <= SCR_BASE_RESET;
       pitch    <= PITCH_RESET;
       rec_size <= REC_SIZE_RESET;
+      axi_cache <= AXI_CACHE;
     end else if (config_go && !config_refused) begin
       case (config_reg)
-        REG_PIX_BASE: pix_base <= config_value;
-        REG_SCR_BASE: scr_base <= config_value;
-        REG_PITCH:    pitch    <= config_value;
-        default:      rec_size <= config_value[3:0];
+        REG_PIX_BASE:  pix_base  <= config_value;
+        REG_SCR_BASE:  scr_base  <= config_value;
+        REG_PITCH:     pitch     <= config_value;
+        REG_REC_SIZE:  rec_size  <= config_value[3:0];
+        REG_AXI_CACHE: axi_cache <= config_value[3:0];
+        default:       ;
       endcase
     end
   end
--- a/rtl/tss_pkg.sv
+++ b/rtl/tss_pkg.sv
@@ -31,7 +31,8 @@
     REG_PIX_BASE = 4'h0,
     REG_SCR_BASE = 4'h1,
     REG_PITCH    = 4'h2,
-    REG_REC_SIZE = 4'h3
+    REG_REC_SIZE = 4'h3,
+    REG_AXI_CACHE = 4'h4
   } config_reg_e;
 
   parameter logic [ADDR_W-1:0] PIX_BASE_RESET = 40'h00_0000_0000;
@@ -72,6 +73,7 @@
   parameter logic [3:0] AXI_READ_ID  = 4'd1;
   parameter logic [2:0] AXI_SIZE_32B = 3'd5;
   parameter logic [1:0] AXI_BURST_INCR = 2'd1;
+  // reset value of AXI_CACHE, the AxCACHE attribute of every burst
   parameter logic [3:0] AXI_CACHE = 4'b0011;
   parameter logic [2:0] AXI_PROT  = 3'd0;
   parameter logic [1:0] AXI_OKAY  = 2'd0;
