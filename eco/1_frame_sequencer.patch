--- a/rtl/nbt_frame_sequencer.v
+++ b/rtl/nbt_frame_sequencer.v
@@ -88,7 +88,9 @@
     // read restarts the reads. The restart keeps the count's phase within the
     // tone, so pairs of the previous update that are still in the generator
     // stay aligned. During a stall the generator holds only pairs of the
-    // update being restarted.
+    // update being restarted. A write in the cycle of a release is too late
+    // for that update, which is already being broadcast, so it restarts
+    // nothing and the update's loop step starts from the written word.
     assign restart = flush_pending & ((issue_count[1:0] == 2'd3) | stall);
 
     always @(posedge clk or negedge rst_n) begin
@@ -117,7 +119,7 @@
 
             if (restart) begin
                 flush_pending <= 1'b0;
-            end else if (phasor_flush && issue_pending && issue_count > {phasor_flush_tone, 2'd1}) begin
+            end else if (phasor_flush && issue_pending && !release_update && issue_count > {phasor_flush_tone, 2'd1}) begin
                 flush_pending <= 1'b1;
             end
         end
