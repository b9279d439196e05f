diff -ruN a/rtl/umve.sv b/rtl/umve.sv
--- a/rtl/umve.sv
+++ b/rtl/umve.sv
@@ -575,6 +575,8 @@
     .cu_count           (cu_count),
     .invalid_count      (invalid_count),
     .dec_count          (dec_count),
+    .res_valid          (res_valid),
+    .res_ready          (res_ready),
     .scan_en            (scan_en)
   );
 
diff -ruN a/rtl/umve_apb.sv b/rtl/umve_apb.sv
--- a/rtl/umve_apb.sv
+++ b/rtl/umve_apb.sv
@@ -23,6 +23,8 @@
   input  logic [31:0] cu_count,
   input  logic [31:0] invalid_count,
   input  logic [31:0] dec_count,
+  input  logic        res_valid,
+  input  logic        res_ready,
   input  logic        scan_en
 );
 
@@ -51,9 +53,22 @@
     end
   end
 
+  // A result waits at the result port, as the core saw it at its last clock edge (metal revision 2).
+  // The port's res_valid is already low while the core is in reset, and the register holds 0 then.
+  logic stalled_held;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      stalled_held <= 1'b0;
+    end else begin
+      stalled_held <= res_valid && !res_ready;
+    end
+  end
+
   // Bring the core reset into the APB domain
   logic core_reset_seen;
   logic idle_seen;
+  logic stalled_seen;
 
   // Keep this synchronizer out of the APB reset. Its output resets the APB side of both handshakes,
   // which keep running through an APB reset so that a counter read right after it is still fresh.
@@ -71,6 +86,15 @@
     .sync_out (idle_seen)
   );
 
+  // Keep this synchronizer out of the APB reset, as the core reset's: apb_rdata is low in an APB reset,
+  // and the level is read only through it.
+  umve_sync u_stalled_sync (
+    .clk      (pclk),
+    .rst      (1'b0),
+    .async_in (stalled_held),
+    .sync_out (stalled_seen)
+  );
+
   // Bring ENABLE into the core domain
   logic control_enable;
 
@@ -196,7 +220,7 @@
   always_comb begin
     case (word)
       CTRL: read_value = {31'd0, control_enable};
-      STATUS: read_value = {30'd0, idle_seen, core_reset_seen};
+      STATUS: read_value = {29'd0, stalled_seen, idle_seen, core_reset_seen};
       ERROR: read_value = {29'd0, error_flags};
       CU_COUNT: read_value = counter_copy[31:0];
       INVALID_COUNT: read_value = counter_copy[63:32];
diff -ruN a/rtl/umve_revision.sv b/rtl/umve_revision.sv
--- a/rtl/umve_revision.sv
+++ b/rtl/umve_revision.sv
@@ -7,11 +7,11 @@
   // Give each bit a low and a high tie cell side by side
   // The bit is wired to one of the pair, so that a change in metal alone flips it by moving that one
   // connection. Both cells are kept through synthesis and every repair.
-  // Metal revision 1: bit 0 moves to its high tie
-  TIELOx1_ASAP7_75t_R u_bit0_low (.L ());
-  TIEHIx1_ASAP7_75t_R u_bit0_high (.H (metal_revision[0]));
-  TIELOx1_ASAP7_75t_R u_bit1_low (.L (metal_revision[1]));
-  TIEHIx1_ASAP7_75t_R u_bit1_high (.H ());
+  // Metal revision 2: bit 0 moves back to its low tie, and bit 1 to its high tie
+  TIELOx1_ASAP7_75t_R u_bit0_low (.L (metal_revision[0]));
+  TIEHIx1_ASAP7_75t_R u_bit0_high (.H ());
+  TIELOx1_ASAP7_75t_R u_bit1_low (.L ());
+  TIEHIx1_ASAP7_75t_R u_bit1_high (.H (metal_revision[1]));
   TIELOx1_ASAP7_75t_R u_bit2_low (.L (metal_revision[2]));
   TIEHIx1_ASAP7_75t_R u_bit2_high (.H ());
   TIELOx1_ASAP7_75t_R u_bit3_low (.L (metal_revision[3]));
