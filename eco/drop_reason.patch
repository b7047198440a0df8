--- a/rtl/merino_slice.v
+++ b/rtl/merino_slice.v
@@ -592,7 +592,7 @@
   always @(posedge response_clock) begin
     response[23:8] <= winner_tag;
     response[7:6] <= winner_found ? {1'b0, winner_drop} : 2'd2;
-    response[5:0] <= (winner_found & ~winner_drop) ? winner_attachment : 6'd0;
+    response[5:0] <= winner_found ? winner_attachment : 6'd0;
   end
 
   assign rsp_valid = response_valid;
