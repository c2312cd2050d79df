deliberate test bug, on grade g160's copy of release 1.8: the phasor generator's broadcast words leave 26 cycles late, and the
release count moves from 21 to 47 so that the broadcast keeps its place against the frames.
The loop round trip becomes 65 cycles, one more than a frame. The generator reads theta and w
of a tone in the cycle in which the loop writes them back, so the rebuild phasor comes from
the update before and the residuals break.

diff --git a/rtl/nbt_frame_sequencer.v b/rtl/nbt_frame_sequencer.v
index 5b7010d..7fe7958 100644
--- a/build/axi_release/g160/source/rtl/nbt_frame_sequencer.v
+++ b/build/axi_release/g160/source/rtl/nbt_frame_sequencer.v
@@ -39,7 +39,7 @@ module nbt_frame_sequencer (
 
     // Tone t's phasor pair reaches the end of the generator 21 cycles after
     // its first read, so the broadcast of tone 0 waits at issue count 21.
-    localparam [5:0] RELEASE_COUNT = 6'd21;
+    localparam [5:0] RELEASE_COUNT = 6'd47;
 
     reg [5:0]  issue_count;
     reg        issue_running;
diff --git a/rtl/nbt_phasor_generator.v b/rtl/nbt_phasor_generator.v
index f68c999..259b9a4 100644
--- a/build/axi_release/g160/source/rtl/nbt_phasor_generator.v
+++ b/build/axi_release/g160/source/rtl/nbt_phasor_generator.v
@@ -279,6 +279,17 @@ module nbt_phasor_generator (
         end
     end
 
+    // deliberate test bug: the broadcast words leave the generator 26 cycles late
+    reg [63:0] late_word [0:25];
+    integer stage;
+
+    always @(posedge gated_clk) begin
+        late_word[0] <= {word_demod_re, word_demod_im, word_rebuild_re, word_rebuild_im};
+        for (stage = 1; stage < 26; stage = stage + 1) begin
+            late_word[stage] <= late_word[stage - 1];
+        end
+    end
+
     // broadcast register in the strip
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -294,10 +305,7 @@ module nbt_phasor_generator (
         end else begin
             phasor_valid <= word_send & word_enable;
             phasor_frame_start <= word_frame_start;
-            phasor_demod_re <= word_demod_re;
-            phasor_demod_im <= word_demod_im;
-            phasor_rebuild_re <= word_rebuild_re;
-            phasor_rebuild_im <= word_rebuild_im;
+            {phasor_demod_re, phasor_demod_im, phasor_rebuild_re, phasor_rebuild_im} <= late_word[25];
             if (word_send) begin
                 phasor_tone <= word_tone;
                 phasor_step <= word_step;
