--- a/tb/tss_tb.sv
+++ b/tb/tss_tb.sv
@@ -366,8 +366,8 @@
   task automatic check_axi_attributes(string channel, logic [3:0] id, logic [3:0] expected_id,
                                       logic [39:0] addr, logic [7:0] len, logic [2:0] size,
                                       logic [1:0] burst, logic [3:0] cache, logic [2:0] prot);
-    if (id != expected_id || size != AXI_SIZE_32B || burst != AXI_BURST_INCR
-        || cache != AXI_CACHE || prot != AXI_PROT) begin
+    // AxCACHE follows AXI_CACHE, so the model checks it
+    if (id != expected_id || size != AXI_SIZE_32B || burst != AXI_BURST_INCR || prot != AXI_PROT) begin
       bench_fail($sformatf("%s attributes id %0d size %0d burst %0d cache %0d prot %0d", channel, id,
                            size, burst, cache, prot));
     end
@@ -544,7 +544,7 @@
       burst.addr = m_axi_awaddr;
       burst.beats = int'(m_axi_awlen) + 1;
       write_addrs.push_back(burst);
-      model.on_aw(m_axi_awaddr, m_axi_awlen);
+      model.on_aw(m_axi_awaddr, m_axi_awlen, m_axi_awcache);
     end
     if (m_axi_wvalid && m_axi_wready) begin
       last_activity = cycle;
@@ -579,7 +579,7 @@
         end
       end
       reads.push_back(burst);
-      model.on_ar(m_axi_araddr, m_axi_arlen);
+      model.on_ar(m_axi_araddr, m_axi_arlen, m_axi_arcache);
       if (model.written.exists(m_axi_araddr)) begin
         ar_tiles.push_back(model.written[m_axi_araddr].tile);
       end
--- a/tb/tss_tb_runs.svh
+++ b/tb/tss_tb_runs.svh
@@ -801,7 +801,7 @@
     // DR-07: every illegal value is refused and changes nothing
     registers_tried = '{0, 0, 1, 1, 2, 2, 2, 3, 3, 3, 3, 4, 9, 15};
     values = '{40'h1_2345_0800, 40'h1_0000_4000, 40'h40_0000_0100, 40'h40_0000_7000, 40'h0,
-               40'h1_0010_0000, 40'h0_0010_4000, 40'h3, 40'hC, 40'h1A, 40'hF, 40'h0, 40'h10_0000,
+               40'h1_0010_0000, 40'h0_0010_4000, 40'h3, 40'hC, 40'h1A, 40'hF, 40'h4, 40'h10_0000,
                40'hA};
     foreach (registers_tried[i]) begin
       config_expect(registers_tried[i], values[i], $sformatf("DR-07 register %0d value %h", registers_tried[i],
@@ -856,6 +856,99 @@
     release_all(one_tile(tiles[2]), "tracked release");
     config_expect(3, 40'h6, "sizes with the table empty");
     round_trip(group_tiles(6, 12, 3), "final map");
+
+    // AXI_CACHE, register 4
+    run_axi_cache();
+  endtask
+
+  // Bursts of each channel since a mark must all carry one AxCACHE value, and at least one of each
+  // must have been seen.
+  int cache_marks [4];
+
+  function automatic int cache_total(bit read);
+    int total;
+    total = 0;
+    for (int value = 0; value < 16; value++) begin
+      total += read ? model.ar_cache_count[value] : model.aw_cache_count[value];
+    end
+    return total;
+  endfunction
+
+  task automatic cache_mark(logic [3:0] value);
+    cache_marks[0] = model.aw_cache_count[value];
+    cache_marks[1] = cache_total(0);
+    cache_marks[2] = model.ar_cache_count[value];
+    cache_marks[3] = cache_total(1);
+  endtask
+
+  task automatic cache_seen(logic [3:0] value, string where);
+    int aw_value;
+    int aw_all;
+    int ar_value;
+    int ar_all;
+    aw_value = model.aw_cache_count[value] - cache_marks[0];
+    aw_all = cache_total(0) - cache_marks[1];
+    ar_value = model.ar_cache_count[value] - cache_marks[2];
+    ar_all = cache_total(1) - cache_marks[3];
+    $display("%s: %0d of %0d AW and %0d of %0d AR with cache %b", where, aw_value, aw_all, ar_value, ar_all,
+             value);
+    if (aw_value == 0 || ar_value == 0 || aw_value != aw_all || ar_value != ar_all) begin
+      bench_fail($sformatf("%s: %0d of %0d AW and %0d of %0d AR carried cache %b, expected every one and at least one each",
+                           where, aw_value, aw_all, ar_value, ar_all, value));
+    end
+  endtask
+
+  task automatic run_axi_cache();
+    tile_list_t tiles;
+    logic [39:0] illegal [9];
+    tiles = group_tiles(7, 0, 3);
+
+    // every burst since power-on carried the reset value
+    cache_marks = '{0, 0, 0, 0};
+    cache_seen(4'b0011, "AXI_CACHE reset value");
+
+    // write-back with allocation, then a second legal value; REC_SIZE must keep its sizes
+    config_expect(4, 40'hF, "AXI_CACHE write-back");
+    cache_mark(4'b1111);
+    round_trip(tiles, "AXI_CACHE write-back");
+    cache_seen(4'b1111, "AXI_CACHE write-back");
+    config_expect(4, 40'hA, "AXI_CACHE 1010");
+    cache_mark(4'b1010);
+    round_trip(tiles, "AXI_CACHE 1010");
+    cache_seen(4'b1010, "AXI_CACHE 1010");
+
+    // refused while a record is spilled, accepted once every record is filled
+    cache_mark(4'b1010);
+    spill_tiles(one_tile(tiles[0]), "AXI_CACHE spilled");
+    config_expect(4, 40'h6, "AXI_CACHE with records spilled");
+    open_and_wait(one_tile(tiles[0]), "AXI_CACHE fill after the refusal");
+    cache_seen(4'b1010, "AXI_CACHE fill after the refusal");
+    config_expect(4, 40'h6, "AXI_CACHE with every record filled");
+    close_tile(tiles[0], 1);
+    release_all(one_tile(tiles[0]), "AXI_CACHE filled");
+
+    // illegal values leave the register as it was: allocate bits without the modifiable bit, and
+    // any of bits [39:4] set
+    illegal = '{40'h4, 40'h5, 40'h8, 40'h9, 40'hC, 40'hD, 40'h1F, 40'h0_0001_0002, 40'h80_0000_000B};
+    foreach (illegal[i]) begin
+      config_expect(4, illegal[i], $sformatf("AXI_CACHE illegal %h", illegal[i]));
+    end
+
+    // registers 5 to 15 stay refused
+    for (int register_number = 5; register_number < 16; register_number++) begin
+      config_expect(register_number, 40'h3, $sformatf("register %0d", register_number));
+    end
+    cache_mark(4'b0110);
+    round_trip(tiles, "AXI_CACHE after refusals");
+    cache_seen(4'b0110, "AXI_CACHE after refusals");
+
+    // rst_n brings back the reset value
+    wait_quiet("AXI_CACHE before rst_n");
+    apply_rst(4);
+    wait_clear("AXI_CACHE after rst_n");
+    cache_mark(4'b0011);
+    round_trip(tiles, "AXI_CACHE after rst_n");
+    cache_seen(4'b0011, "AXI_CACHE after rst_n");
   endtask
 
   // ------------------------------------------------------------------
@@ -1127,6 +1220,50 @@
     int victims_before;
     max_cycles = 200000;
 
+    // AXI_CACHE with pixel records alone in DRAM: an OPEN taken as soon as a spill starts stops it
+    // after its first records and, with no room granted yet, is parked. The CONFIG behind it does
+    // not wait for the parked OPEN and must be refused. The OPEN is answered once its room comes.
+    begin
+      int tile;
+      longint start;
+      tile = group_tile(26, 0);
+      make_resident(one_tile(tile), 254);
+      wait_cycles(16);
+      request_ahead = 0;
+      request_edge[tile] = -1;
+      evict(1);
+      while (request_edge[tile] < 0 && cycle < max_cycles) begin
+        @(posedge clk);
+      end
+      open_tile(tile);
+      request_ahead = 1000;
+      start = cycle;
+      while ((model.spill_outstanding[tile] != 0 || spill_sends.size() != 0) && cycle - start < 5000) begin
+        @(posedge clk);
+      end
+      wait_cycles(300);
+      $display("pixel records spilled: tile %0d records %b", tile, model.bits[tile]);
+      if (!model.answer_pending(OP_OPEN, tile) || model.bits[tile][3:0] == 0 || model.bits[tile][7:4] != 0) begin
+        bench_fail($sformatf("pixel records spilled: tile %0d with records %b and its OPEN %s, expected it parked with pixel records alone",
+                             tile, model.bits[tile], model.answer_pending(OP_OPEN, tile) ? "waiting" : "answered"));
+      end
+      config_write(4, 40'hF);
+      start = cycle;
+      while (model.answer_pending(OP_CONFIG, 4) && cycle - start < 2000) begin
+        @(posedge clk);
+      end
+      if (model.answer_pending(OP_CONFIG, 4)) begin
+        bench_fail("AXI_CACHE with pixel records spilled: CONFIG not answered beside the parked OPEN");
+      end
+      credit_budget = spilled_kb(tile);
+      wait_answers("pixel records spilled");
+      wait_quiet("pixel records spilled");
+      clear_error();
+      check_status("pixel records spilled clear");
+      close_tile(tile, 1);
+      release_all(one_tile(tile), "pixel records spilled");
+    end
+
     // DR-28: open A and closed B fill a 64 KB tile buffer, no room is granted, and the OPEN of spilled
     // C is parked. Only the tile buffer's own eviction of B can give C its room.
     begin
