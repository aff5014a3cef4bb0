--- a/rtl/tss_tap.sv
+++ b/rtl/tss_tap.sv
@@ -1,9 +1,9 @@
 // IEEE 1149.1 test access port with the memory BIST data registers.
 // The tck registers run on the rising edge and reset asynchronously from
-// trst_n, so the TAP reaches Test-Logic-Reset with tck stopped, and tdo is
-// retimed to the falling edge. MBIST_CTRL holds the BIST start level, and
-// MBIST_STATUS reads the engine's levels through synchronizers beside a result
-// register that loads the pass bits when done rises.
+// trst_n, so the TAP reaches Test-Logic-Reset with tck stopped. tdo is retimed
+// to the falling edge and cleared by trst_n as well. MBIST_CTRL holds the BIST
+// start level, and MBIST_STATUS reads the engine's levels through synchronizers
+// beside a result register that loads the pass bits when done rises.
 module tss_tap #(
   // Manufacturer field [11:1] is left 0 and is set at chip integration.
   parameter logic [31:0] IDCODE = 32'h0A5B_0001
@@ -215,12 +215,14 @@
   end
 
   // tdo on the falling edge
-  // tdo has no reset, because the kit has no falling-edge flop with an
-  // asynchronous reset. After trst_n it reads 0 from the first falling edge of
-  // tck, since the state machine is then in Test-Logic-Reset, and a tester
-  // samples it only in Shift-IR and Shift-DR.
-  always_ff @(negedge tck) begin
-    if (state_q == SHIFT_IR) begin
+  // trst_n clears tdo with tck stopped too. The kit has no falling-edge flop
+  // with an asynchronous reset, so synthesis builds this one from a rising-edge
+  // flop on an inverted tck. The release needs no recovery time, because the
+  // state machine is held in Test-Logic-Reset then and the next state is 0.
+  always_ff @(negedge tck or negedge trst_n) begin
+    if (!trst_n) begin
+      tdo_q <= 1'b0;
+    end else if (state_q == SHIFT_IR) begin
       tdo_q <= ir_shift_q[0];
     end else if (state_q == SHIFT_DR) begin
       tdo_q <= dr_shift_q[0];
