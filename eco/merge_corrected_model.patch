diff -ru a/model/llc_ref_pkg.sv b/model/llc_ref_pkg.sv
--- a/model/llc_ref_pkg.sv	2026-12-22 16:34:52.819757549 +0000
+++ b/model/llc_ref_pkg.sv	2026-12-22 16:34:52.987007248 +0000
@@ -47,8 +47,8 @@
     longint read_cycle[bit [45:0]];
     longint write_cycle[bit [45:0]];
 
-    // the quadrant merge of the frozen design starts from the raw words
-    bit home_merge_raw = 1;
+    // the quadrant merge starts from the corrected words
+    bit home_merge_raw = 0;
 
     function bit [511:0] initial_data(bit [45:0] line);
       bit [63:0] x;
