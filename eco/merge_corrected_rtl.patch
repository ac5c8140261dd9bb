diff -ru a/rtl/quad/llc_quad.sv b/rtl/quad/llc_quad.sv
--- a/rtl/quad/llc_quad.sv	2026-12-22 12:16:48.282603286 +0000
+++ b/rtl/quad/llc_quad.sv	2026-12-22 12:16:48.287059974 +0000
@@ -175,7 +175,6 @@
       .rd_way6        (rd_way6),
       .rd_valid7      (rd_valid7),
       .rd_valid8      (rd_valid8),
-      .merge8         (merge8),
       .merge9         (merge9),
       .rd_code        (rd_code[72*word +: 72]),
       .rd_ce          (rd_ce[word]),
diff -ru a/rtl/quad/llc_quad_slice.sv b/rtl/quad/llc_quad_slice.sv
--- a/rtl/quad/llc_quad_slice.sv	2026-12-22 12:16:48.281993806 +0000
+++ b/rtl/quad/llc_quad_slice.sv	2026-12-22 12:16:48.284944345 +0000
@@ -10,7 +10,6 @@
   input  logic [3:0]       rd_way6,
   input  logic             rd_valid7,
   input  logic             rd_valid8,
-  input  logic             merge8,
   input  logic             merge9,
   output logic [71:0]      rd_code,
   output logic             rd_ce,
@@ -29,12 +28,10 @@
 
   logic          raw8_clk;
   logic          rd_clk;
-  logic          raw9_clk;
   logic          merge10_clk;
   logic [3:0]    rd_way7;
   logic [71:0]   selected;
   logic [71:0]   raw8;
-  logic [71:0]   raw9;
   ecc72_result_t corrected;
   logic [71:0]   merge10_code;
   logic          merge10_ue;
@@ -59,13 +56,6 @@
     .gclk    (rd_clk)
   );
 
-  llc_icg u_icg_raw9 (
-    .clk     (clk),
-    .en      (merge8),
-    .scan_en (scan_en),
-    .gclk    (raw9_clk)
-  );
-
   llc_icg u_icg_merge10 (
     .clk     (clk),
     .en      (merge9),
@@ -98,14 +88,10 @@
     rd_ue <= corrected.ue;
   end
 
-  // the merge takes the raw word on purpose; rd_code is loaded on the same edge,
-  // so the corrected word can replace raw9 at the merge register with no change in timing
-  always_ff @(posedge raw9_clk) begin
-    raw9 <= raw8;
-  end
-
+  // a partial write merges into the corrected word, so that a single-bit error
+  // found by its read is not written back
   always_ff @(posedge merge10_clk) begin
-    merge10_code <= raw9;
+    merge10_code <= rd_code;
     merge10_ue <= rd_ue;
   end
 
