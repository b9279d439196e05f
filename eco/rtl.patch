diff -ruN a/rtl/umve.sv b/rtl/umve.sv
--- a/rtl/umve.sv
+++ b/rtl/umve.sv
@@ -86,6 +86,7 @@
   logic [4:0]  cand_ox;
   logic [4:0]  cand_oy;
   logic        cand_costed;
+  logic        cand_framed;
   logic [14:0] cand_rate;
   logic        cand_last;
 
@@ -235,6 +236,7 @@
     .cand_ox     (cand_ox),
     .cand_oy     (cand_oy),
     .cand_costed (cand_costed),
+    .cand_framed (cand_framed),
     .cand_rate   (cand_rate),
     .cand_last   (cand_last)
   );
@@ -284,6 +286,7 @@
     .cand_ox            (cand_ox),
     .cand_oy            (cand_oy),
     .cand_costed        (cand_costed),
+    .cand_framed        (cand_framed),
     .cand_rate          (cand_rate),
     .cand_last          (cand_last),
     .advance            (advance),
diff -ruN a/rtl/umve_cand_gen.sv b/rtl/umve_cand_gen.sv
--- a/rtl/umve_cand_gen.sv
+++ b/rtl/umve_cand_gen.sv
@@ -22,6 +22,7 @@
   output logic [4:0]  cand_ox,
   output logic [4:0]  cand_oy,
   output logic        cand_costed,
+  output logic        cand_framed,
   output logic [14:0] cand_rate,
   output logic        cand_last
 );
@@ -112,6 +113,10 @@
     framed_held <= framed;
   end
 
+  // The framing of the CU whose candidates are being issued. It is taken at the CU's start and holds
+  // until the next start, which comes only after the last candidate of this CU has left the issue stage.
+  assign cand_framed = framed_held;
+
   // Step through the candidate order
   logic       move;
   logic       issuing;
diff -ruN a/rtl/umve_issue.sv b/rtl/umve_issue.sv
--- a/rtl/umve_issue.sv
+++ b/rtl/umve_issue.sv
@@ -23,6 +23,7 @@
   input  logic [4:0]      cand_ox,
   input  logic [4:0]      cand_oy,
   input  logic            cand_costed,
+  input  logic            cand_framed,
   input  logic [14:0]     cand_rate,
   input  logic            cand_last,
   output logic            advance,
@@ -122,7 +123,9 @@
   assign load_candidate = boundary & !slot_wanted & cand_valid;
   assign continue_candidate = issue_valid & !issue_last;
   assign advance = load_candidate;
-  assign invalid_candidate = load_candidate & !cand_costed;
+  // A candidate is counted as invalid only where it fell outside the window of a correctly framed CU:
+  // a misframed CU's candidates are reported by the frame error alone.
+  assign invalid_candidate = load_candidate & !cand_costed & cand_framed;
 
   always_ff @(posedge clk) begin
     if (rst) begin
diff -ruN a/rtl/umve_revision.sv b/rtl/umve_revision.sv
--- a/rtl/umve_revision.sv
+++ b/rtl/umve_revision.sv
@@ -7,8 +7,9 @@
   // Give each bit a low and a high tie cell side by side
   // The bit is wired to one of the pair, so that a change in metal alone flips it by moving that one
   // connection. Both cells are kept through synthesis and every repair.
-  TIELOx1_ASAP7_75t_R u_bit0_low (.L (metal_revision[0]));
-  TIEHIx1_ASAP7_75t_R u_bit0_high (.H ());
+  // Metal revision 1: bit 0 moves to its high tie
+  TIELOx1_ASAP7_75t_R u_bit0_low (.L ());
+  TIEHIx1_ASAP7_75t_R u_bit0_high (.H (metal_revision[0]));
   TIELOx1_ASAP7_75t_R u_bit1_low (.L (metal_revision[1]));
   TIEHIx1_ASAP7_75t_R u_bit1_high (.H ());
   TIELOx1_ASAP7_75t_R u_bit2_low (.L (metal_revision[2]));
