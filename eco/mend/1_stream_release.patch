--- a/rtl/nbt_frame_sequencer.v
+++ b/rtl/nbt_frame_sequencer.v
@@ -7,8 +7,6 @@
     input  wire        frame_ready,
     output wire        frame_taken,
     output wire        slot_open,
-    input  wire        phasor_flush,
-    input  wire [3:0]  phasor_flush_tone,
 
     input  wire [15:0] tone_enable,
     input  wire [15:0] notch_enable,
@@ -45,7 +43,6 @@
     reg [5:0]  issue_count;
     reg        issue_running;
     reg        issue_pending;
-    reg        flush_pending;
 
     reg        broadcast_active;
     reg [5:0]  broadcast_count;
@@ -65,7 +62,6 @@
     wire at_release;
     wire release_update;
     wire stall;
-    wire restart;
     wire sample_config;
     wire word_cycle;
 
@@ -80,33 +76,23 @@
     end
 
     // issue side
+    // Only the frame holds off a release. A register write to a tone whose
+    // theta and w this update has already read takes effect from the next
+    // update that reads the tone.
     assign at_release = issue_running & issue_pending & (issue_count == RELEASE_COUNT);
-    assign release_update = at_release & frame_ready & ~flush_pending & (grid == 2'd0);
+    assign release_update = at_release & frame_ready & (grid == 2'd0);
     assign stall = at_release & ~release_update;
 
-    // A register write to a tone whose theta and w the generator has already
-    // read restarts the reads. The restart keeps the count's phase within the
-    // tone, so pairs of the previous update that are still in the generator
-    // stay aligned. During a stall the generator holds only pairs of the
-    // update being restarted. A write in the cycle of a release is too late
-    // for that update, which is already being broadcast, so it restarts
-    // nothing and the update's loop step starts from the written word.
-    assign restart = flush_pending & ((issue_count[1:0] == 2'd3) | stall);
-
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             issue_count <= 6'd0;
             issue_running <= 1'b0;
             issue_pending <= 1'b0;
-            flush_pending <= 1'b0;
         end else begin
             if (!issue_running) begin
                 issue_running <= sweep_done;
                 issue_pending <= sweep_done;
                 issue_count <= 6'd0;
-            end else if (restart) begin
-                issue_count <= 6'd0;
-                issue_pending <= 1'b1;
             end else if (release_update) begin
                 issue_count <= issue_count + 6'd1;
                 issue_pending <= 1'b0;
@@ -116,12 +102,6 @@
                     issue_pending <= 1'b1;
                 end
             end
-
-            if (restart) begin
-                flush_pending <= 1'b0;
-            end else if (phasor_flush && issue_pending && !release_update && issue_count > {phasor_flush_tone, 2'd1}) begin
-                flush_pending <= 1'b1;
-            end
         end
     end
 
--- a/rtl/nbt_loop_memory.v
+++ b/rtl/nbt_loop_memory.v
@@ -38,8 +38,6 @@
     output reg  [31:0]  access_read_data,
     output wire         access_busy,
 
-    output wire         phasor_flush,
-    output wire [3:0]   phasor_flush_tone,
     output wire         ports_active,
 
     output reg          phase_enable,
@@ -101,11 +99,6 @@
     assign read_finish = (access_state == READING) & (read_delay == 2'd0);
     assign kind_select = 4'b0001 << access_kind;
 
-    // A write to PHASE or FREQUENCY can restart the phasor reads of an
-    // update that has not been broadcast yet, so that it uses the new value.
-    assign phasor_flush = write_now & ~access_kind[1];
-    assign phasor_flush_tone = access_tone;
-
     always @(posedge gated_clk or negedge rst_n) begin
         if (!rst_n) begin
             access_state <= IDLE;
--- a/rtl/nbt_top.v
+++ b/rtl/nbt_top.v
@@ -187,8 +187,6 @@
     );
 
     // frame sequencer
-    wire        phasor_flush;
-    wire [3:0]  phasor_flush_tone;
     wire        phasor_advance;
     wire        phasor_read;
     wire [3:0]  phasor_read_tone;
@@ -214,8 +212,6 @@
         .frame_ready         (frame_ready),
         .frame_taken         (frame_taken),
         .slot_open           (slot_open),
-        .phasor_flush        (phasor_flush),
-        .phasor_flush_tone   (phasor_flush_tone),
         .tone_enable         (tone_enable),
         .notch_enable        (notch_enable),
         .loop_shifts         ({loop_gain[28:24], loop_gain[20:16], loop_gain[12:8], loop_gain[4:0]}),
@@ -583,8 +579,6 @@
         .access_done          (loop_access_done),
         .access_read_data     (loop_access_data),
         .access_busy          (loop_access_busy),
-        .phasor_flush         (phasor_flush),
-        .phasor_flush_tone    (phasor_flush_tone),
         .ports_active         (loop_ports_active),
         .phase_enable         (phase_enable),
         .phase_write          (phase_write),
--- a/model/nbt_model.py
+++ b/model/nbt_model.py
@@ -1,8 +1,11 @@
 """Bit-exact reference model of Yellowlegs-NBT.
 
 The model is fed with register writes and sample beats in the order in which
-the block accepts them. Every beat returns its residual beat at once, because
-the results depend only on the sequence of beats and never on their pacing.
+the block takes them into its updates. A PHASE or FREQUENCY write belongs
+before the first update that reads the tone's theta and w after the write is
+executed, which the block decides by the cycle (the interface, section
+Ordering and collisions). Every beat returns its residual beat at once, because
+the results depend only on that sequence and never on the pacing of the beats.
 """
 
 import math
