--- a/tb/tss_ref_model.sv
+++ b/tb/tss_ref_model.sv
@@ -12,6 +12,9 @@
     TILE_FILL_PREFETCH
   } tile_state_e;
 
+  // AXI_CACHE after rst_n: normal, non-cacheable, bufferable
+  localparam logic [3:0] AXI_CACHE_RESET = 4'b0011;
+
   // record geometry
   function automatic int size_beats(logic [1:0] code);
     return 32 << code;
@@ -69,6 +72,7 @@
       0, 1: return value[14:0] == 0;
       2: return value[14:0] == 0 && value[39:32] == 0 && value != 0;
       3: return value[39:4] == 0 && value[1:0] != 2'd3 && value[3:2] != 2'd3;
+      4: return value[39:4] == 0 && (value[3:2] == 2'd0 || value[1]);
       default: return 1'b0;
     endcase
   endfunction
@@ -106,6 +110,7 @@
     int         version;
     bit         complete;
     bit         failed;
+    logic [3:0] cache;
   } written_t;
 
   typedef struct {
@@ -170,6 +175,7 @@
     logic [39:0] scr_base;
     logic [39:0] pitch;
     logic [3:0]  rec_size;
+    logic [3:0]  axi_cache;
 
     // hazard-table view
     tile_state_e state [8192];
@@ -217,6 +223,7 @@
     spill_t  spill_for_w [$];
     logic [39:0] aw_addr [$];
     logic [7:0]  aw_len [$];
+    logic [3:0]  aw_cache [$];
     write_t  writes [$];
     int      w_beat;
     fill_t   fills [$];
@@ -255,6 +262,8 @@
     int fills_done;
     int flagged_fills;
     int victims;
+    int aw_cache_count [16];
+    int ar_cache_count [16];
 
     function new();
       errors = 0;
@@ -288,6 +297,7 @@
       scr_base = SCR_BASE_RESET;
       pitch = PITCH_RESET;
       rec_size = REC_SIZE_RESET;
+      axi_cache = AXI_CACHE_RESET;
       for (int tile = 0; tile < 8192; tile++) begin
         state[tile] = TILE_FREE;
         distance[tile] = 0;
@@ -325,6 +335,7 @@
       spill_for_w.delete();
       aw_addr.delete();
       aw_len.delete();
+      aw_cache.delete();
       writes.delete();
       w_beat = 0;
       fills.delete();
@@ -783,6 +794,7 @@
         1: refuse |= scratch_spilled != 0;
         2: refuse |= pixel_spilled + scratch_spilled != 0;
         3: refuse |= pixel_spilled + scratch_spilled != 0 || entries_used != 0;
+        4: refuse |= pixel_spilled + scratch_spilled != 0;
         default: ;
       endcase
       if (status != (refuse ? RSP_REFUSED : RSP_OK)) begin
@@ -798,6 +810,7 @@
         1: scr_base = answer.value;
         2: pitch = answer.value;
         3: rec_size = answer.value[3:0];
+        4: axi_cache = answer.value[3:0];
         default: ;
       endcase
     endfunction
@@ -940,9 +953,16 @@
     endfunction
 
     // AXI write side
-    function void on_aw(logic [39:0] addr, logic [7:0] len);
+    function void on_aw(logic [39:0] addr, logic [7:0] len, logic [3:0] cache);
+      if (cache !== axi_cache) begin
+        fail($sformatf("AW at %h with cache %b, expected AXI_CACHE %b", addr, cache, axi_cache));
+      end
+      if (!$isunknown(cache)) begin
+        aw_cache_count[cache]++;
+      end
       aw_addr.push_back(addr);
       aw_len.push_back(len);
+      aw_cache.push_back(cache);
       pair_writes();
     endfunction
 
@@ -956,6 +976,7 @@
         spill = spill_for_aw.pop_front();
         addr = aw_addr.pop_front();
         len = aw_len.pop_front();
+        entry.cache = aw_cache.pop_front();
         if (addr != record_addr(spill.tile, spill.record)) begin
           fail($sformatf("AW address %h for tile %0d record %0d, expected %h", addr, spill.tile,
                          spill.record, record_addr(spill.tile, spill.record)));
@@ -1055,11 +1076,17 @@
     endfunction
 
     // AXI read side
-    function void on_ar(logic [39:0] addr, logic [7:0] len);
+    function void on_ar(logic [39:0] addr, logic [7:0] len, logic [3:0] cache);
       written_t entry;
       fill_t fill;
       int tile;
       int record;
+      if (cache !== axi_cache) begin
+        fail($sformatf("AR at %h with cache %b, expected AXI_CACHE %b", addr, cache, axi_cache));
+      end
+      if (!$isunknown(cache)) begin
+        ar_cache_count[cache]++;
+      end
       if (!written.exists(addr)) begin
         fail($sformatf("AR address %h was never written", addr));
         return;
@@ -1077,6 +1104,10 @@
       if (int'(len) != size_beats(entry.size) - 1) begin
         fail($sformatf("AR length %0d for tile %0d record %0d", len, tile, record));
       end
+      if (cache !== entry.cache) begin
+        fail($sformatf("tile %0d record %0d read with cache %b, written with %b", tile, record, cache,
+                       entry.cache));
+      end
       if (!bits[tile][record]) begin
         fail($sformatf("AR for tile %0d record %0d, which is not spilled", tile, record));
       end
