--- a/rtl/merino_select.v
+++ b/rtl/merino_select.v
@@ -18,7 +18,7 @@
   output out_drop,
   output [5:0] out_attachment
 );
-  localparam KEY_WIDTH = 10;
+  localparam KEY_WIDTH = 11;
 
   wire [127-17*CANDIDATES:0] ignored_unused = result_word[127:17*CANDIDATES];
 
@@ -93,7 +93,8 @@
   genvar second;
   generate
     for (first = 0; first < CANDIDATES; first = first + 1) begin : g_key
-      assign key[KEY_WIDTH*first +: KEY_WIDTH] = {candidate_eligible[first], candidate_length[6*first +: 6], candidate_preferred[first], ~candidate_rank[2*first +: 2]};
+      assign key[KEY_WIDTH*first +: KEY_WIDTH] = {candidate_eligible[first], candidate_length[6*first +: 6], candidate_preferred[first],
+        candidate_blackhole[first], ~candidate_rank[2*first +: 2]};
       assign beats[CANDIDATES*first+first] = 1'b1;
     end
 
