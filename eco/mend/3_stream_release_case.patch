--- a/tb/nbt_tb.sv
+++ b/tb/nbt_tb.sv
@@ -11,8 +11,8 @@
   localparam int FRAME_LIMIT = 64;
   localparam int SWEEP_CYCLES = 256;
   localparam int IDLE_CYCLES = 300;
-  localparam int RELEASE_FIRST_DELAY = 30;
-  localparam int RELEASE_LAST_DELAY = 50;
+  localparam int RELEASE_FIRST_DELAY = 6;
+  localparam int RELEASE_LAST_DELAY = 30;
 
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
@@ -227,6 +227,12 @@
   int release_after;
   int frame_pace [0:MAX_FRAMES-1];
   event frame_end;
+  longint ready_samples;
+  longint ready_low_cycles;
+  longint ready_rises [$];
+  longint last_answer;
+  bit ready_seen;
+  bit answer_seen;
 
   // register port
   bit axi_busy;
@@ -508,6 +514,19 @@
     end
   end
 
+  // ready and answer edges, sampled between the clock edges
+  always @(negedge core_clk) begin
+    ready_samples++;
+    if (!s_axis_tready)
+      ready_low_cycles++;
+    else if (!ready_seen)
+      ready_rises.push_back(cycle);
+    ready_seen = s_axis_tready;
+    if (s_axi_bvalid && !answer_seen)
+      last_answer = cycle;
+    answer_seen = s_axi_bvalid;
+  end
+
   // register master
   // One process drives the port and the tasks only post requests to it, so the
   // access code is built once instead of at every call.
@@ -1156,17 +1175,80 @@
     wait_cycles(idle);
   endtask
 
-  // FREQUENCY[t] is raised by a step and PHASE[t] lowered by it between frames
-  // 1 and 2, so the rebuild phase theta + w of update 2, and with it the
-  // residuals of frame 3, stay those of the case only if update 2 reads both
-  // written words. The first two updates after a core reset see the cleared
-  // estimates, so they hold whenever LOCK_THRESHOLD is not zero. The loop then
-  // adds FREQUENCY to PHASE and leaves FREQUENCY, whichever side of the loop's
-  // read the FREQUENCY write falls.
-  task automatic early_read_trial(input int tone, input int delay, input logic [31:0] step);
+  // Update n reads theta and w of tone t at issue count 4t + 1. For tones 0
+  // to 4 the read comes before the release, in cycle R + 4t + 44 with R the
+  // release of update n-1, also while the source pauses. For tones 5 to 15 it
+  // comes in cycle R + 4t - 20 with R the update's own release. A release
+  // comes 12 cycles before s_axis_tready rises after the last beat of its
+  // frame. A PHASE or FREQUENCY write shows in update n only if it reaches the
+  // RAM before that read. Otherwise update n keeps the words that it has read
+  // and update n+1, whose loop step starts from the written word, is the first
+  // to show it. BVALID rises 4 or 5 cycles after the RAM write, and a write
+  // that meets the read waits one cycle, so update n shows the write exactly
+  // when BVALID rises no later than 4 cycles after the read.
+  localparam int RELEASE_COUNT = 21;
+  localparam int RELEASE_TO_READY = 12;
+  localparam int READ_TO_ANSWER = 4;
+  localparam int LOOP_WRITE_BACK = 18;
+
+  // update n's read of tone t, counted from the s_axis_tready rise after
+  // frame n's last beat
+  function automatic int read_after_ready(input int tone);
+    return 4 * tone + 1 - RELEASE_COUNT - RELEASE_TO_READY;
+  endfunction
+
+  // frames of a source that always has data, from the third on
+  function automatic void frame_spacing(input string label, input int frames);
+    int wrong;
+    int first;
+    wrong = 0;
+    first = 0;
+    for (int f = 2; f < frames; f++) begin
+      if (frame_start[f] - frame_start[f - 1] != FRAME_LIMIT) begin
+        if (wrong == 0)
+          first = f;
+        wrong++;
+      end
+    end
+    if (wrong > 0)
+      fail($sformatf("%s: %0d of %0d frames start other than %0d cycles after the one before, first frame %0d after %0d",
+                     label, wrong, frames - 2, FRAME_LIMIT, first, frame_start[first] - frame_start[first - 1]));
+  endfunction
+
+  task automatic reset_core_at(input bit late);
+    @(posedge axi_clk);
+    if (late)
+      @(posedge core_clk);
+    #(period_ns / 4.0);
+    pulse_reset(1'b1, 1'b0);
+  endtask
+
+  // Update 2 reads tones 0 to 4 4t + 32 cycles after s_axis_tready rises
+  // after frame 1's last beat, so it shows a write whose BVALID rises at most
+  // 4t + 36 cycles after that rise. Tone 5 it reads after its own release.
+  // One word of tone t is written at the delay after frame 1's last beat,
+  // while the source pauses before frame 2, and FREQUENCY[t] once before it,
+  // so that the rebuild phase theta + w of update 2, and with it the residuals
+  // of frame 3, are those of the case in one outcome only. With match_shown
+  // the earlier FREQUENCY makes up for the delayed word, so update 2 must read
+  // both. Without it FREQUENCY is written as it stands, so update 2 must miss
+  // the delayed word. The first two updates after a core reset see the
+  // cleared estimates, so they hold whenever LOCK_THRESHOLD is not zero. The
+  // loop then adds FREQUENCY to PHASE and leaves FREQUENCY. A PHASE write at
+  // the delay replaces the loop's result, whichever side of the loop's read
+  // the FREQUENCY write falls. Before a FREQUENCY write at the delay, FREQUENCY
+  // is written during the pause, after update 1 has read the tone, so that
+  // its loop adds the word to PHASE and keeps the theta that update 2
+  // demodulates with.
+  task automatic early_read_trial(input int tone, input int word, input int delay, input bit match_shown,
+                                  input logic [31:0] step, output bit shown, output int answer_after);
     logic [31:0] phase;
     logic [31:0] frequency;
+    logic [31:0] earlier;
+    logic [31:0] written;
     longint last_beat;
+    longint ready_cycle;
+    longint answer_cycle;
     int errors_before;
 
     errors_before = errors;
@@ -1176,71 +1258,137 @@
     wait_settled(100);
     read_value(loop_address(WORD_PHASE, tone), phase);
     read_value(loop_address(WORD_FREQUENCY, tone), frequency);
+    if (word == WORD_PHASE) begin
+      earlier = match_shown ? frequency + step : frequency;
+      written = phase + frequency - step;
+    end else begin
+      earlier = match_shown ? frequency - step : frequency;
+      written = frequency + step;
+      write_expect(loop_address(WORD_FREQUENCY, tone), earlier, 4'hF, 100);
+    end
 
     push_frames(1, 1, PACE_ALWAYS, CHECK_EXACT);
     @(frame_end);
     last_beat = cycle;
-    wait_cycles(6);
-    write_expect(loop_address(WORD_FREQUENCY, tone), frequency + step, 4'hF, 100);
-    while (cycle < last_beat + delay)
-      @(posedge core_clk);
-    write_expect(loop_address(WORD_PHASE, tone), phase + frequency - step, 4'hF, 100);
-    read_expect(loop_address(WORD_FREQUENCY, tone), frequency + step);
-    read_expect(loop_address(WORD_PHASE, tone), phase + frequency - step);
+    fork
+      begin
+        @(negedge core_clk);
+        while (!s_axis_tready)
+          @(negedge core_clk);
+        ready_cycle = cycle;
+      end
+      begin
+        if (word == WORD_PHASE) begin
+          wait_cycles(6);
+          write_expect(loop_address(WORD_FREQUENCY, tone), earlier, 4'hF, 100);
+        end
+        while (cycle < last_beat + delay)
+          @(posedge core_clk);
+        fork
+          begin
+            @(negedge core_clk);
+            while (!s_axi_bvalid)
+              @(negedge core_clk);
+            answer_cycle = cycle;
+          end
+          write_expect(loop_address(word, tone), written, 4'hF, 100);
+        join
+      end
+    join
+    if (word == WORD_PHASE) begin
+      read_expect(loop_address(WORD_FREQUENCY, tone), earlier);
+      read_expect(loop_address(WORD_PHASE, tone), written);
+    end else begin
+      read_expect(loop_address(WORD_FREQUENCY, tone), written);
+      read_expect(loop_address(WORD_PHASE, tone), phase + earlier);
+    end
     if (cycle > last_beat + 240)
-      fail($sformatf("early-read trial of tone %0d, PHASE write issued %0d cycles after the last beat: accesses ended after %0d",
-                     tone, delay, cycle - last_beat));
+      fail($sformatf("early-read trial of %s[%0d], write issued %0d cycles after the last beat: accesses ended after %0d",
+                     word_name(word), tone, delay, cycle - last_beat));
 
+    // Frame 3 is compared only where the outcome that the answer predicts is
+    // the case's, and the sweep repeats the trial for the other one.
+    answer_after = int'(answer_cycle - ready_cycle);
+    shown = 4 * tone + 1 >= RELEASE_COUNT || answer_after <= read_after_ready(tone) + FRAME_LIMIT + READ_TO_ANSWER;
     while (cycle < last_beat + 250)
       @(posedge core_clk);
-    push_frames(2, 2, PACE_ALWAYS, CHECK_EXACT);
+    push_frames(2, 1, PACE_ALWAYS, CHECK_EXACT);
+    push_frames(3, 1, PACE_ALWAYS, shown == match_shown ? CHECK_EXACT : CHECK_LAST);
     wait_settled(20);
     if (errors > errors_before)
-      $display("errors above in the early-read trial of tone %0d, PHASE write issued %0d cycles after the last beat",
-               tone, delay);
+      $display("errors above in the early-read trial of %s[%0d], written %0d cycles after the last beat, BVALID %0d cycles after s_axis_tready rises, %s",
+               word_name(word), tone, delay, answer_after, shown ? "shown by update 2" : "first shown by update 3");
   endtask
 
-  // The next update reads theta and w of tones 0 to 5 while the source pauses,
-  // 44 to 64 cycles after a release. The delays carry the PHASE write from
-  // before these reads to the wait at count 21, and keep it clear of the
-  // tone's loop read in update 1. Requests reach the core only in every second
-  // core cycle, so the trials run after core resets released on either core
-  // edge of an AXI cycle.
+  // The delays carry the write from after the tone's loop step in update 1
+  // across update 2's read. Update 1 reads tone 5 only after the pause, so
+  // tone 5 is tried with PHASE alone, as a tone that update 2 reads after its
+  // release. Requests reach the core only in every second core cycle, so the
+  // trials run after core resets released on either core edge of an AXI
+  // cycle.
   task automatic early_read_writes();
     int first;
+    int last_tone;
+    int shown_until;
+    int missed_from;
+    int answer_after;
+    bit match_shown;
+    bit shown;
+    bit again;
+    string missed;
+    string edge_name;
     if (config_value(REG_LOCK_THRESHOLD, 0) == 0)
       fail("early-read trials need a case with a nonzero LOCK_THRESHOLD");
     for (int late = 0; late < 2; late++) begin
-      for (int tone = 0; tone < 6; tone++) begin
-        first = 4 * tone + 20 > 30 ? 4 * tone + 20 : 30;
-        for (int delay = first; delay < 60; delay += 2) begin
-          @(posedge axi_clk);
-          if (late == 1)
-            @(posedge core_clk);
-          #(period_ns / 4.0);
-          pulse_reset(1'b1, 1'b0);
-          early_read_trial(tone, delay, 32'h4000_0000 + 32'($urandom_range(32'h00FF_FFFF)));
+      edge_name = late ? "second" : "first";
+      for (int word = WORD_PHASE; word <= WORD_FREQUENCY; word++) begin
+        last_tone = word == WORD_PHASE ? 5 : 4;
+        for (int tone = 0; tone <= last_tone; tone++) begin
+          first = 4 * tone + 28 > 30 ? 4 * tone + 28 : 30;
+          shown_until = -1000;
+          missed_from = 1000;
+          match_shown = 1'b1;
+          for (int delay = first; delay <= 4 * tone + 46; delay += 2) begin
+            reset_core_at(late);
+            early_read_trial(tone, word, delay, match_shown, 32'h4000_0000 + 32'($urandom_range(32'h00FF_FFFF)),
+                             shown, answer_after);
+            if (shown != match_shown) begin
+              match_shown = shown;
+              reset_core_at(late);
+              early_read_trial(tone, word, delay, match_shown, 32'h4000_0000 + 32'($urandom_range(32'h00FF_FFFF)),
+                               again, answer_after);
+              if (again != shown)
+                fail($sformatf("early-read trial of %s[%0d], delay %0d: BVALID moved between two runs of the trial",
+                               word_name(word), tone, delay));
+            end
+            if (shown && answer_after > shown_until)
+              shown_until = answer_after;
+            if (!shown && answer_after < missed_from)
+              missed_from = answer_after;
+          end
+          missed = missed_from == 1000 ? "never first by update 3" : $sformatf("first by update 3 from %0d", missed_from);
+          $display("early-read trials of %s[%0d], %s core edge: shown by update 2 with BVALID up to %0d cycles after s_axis_tready rises after frame 1, %s",
+                   word_name(word), tone, edge_name, shown_until, missed);
+          if (tone <= 4 && (shown_until == -1000 || missed_from == 1000))
+            fail($sformatf("early-read trials of %s[%0d]: the delays do not reach both outcomes", word_name(word), tone));
         end
       end
     end
   endtask
 
-  // A PHASE or FREQUENCY write to a tone that the update has already read,
-  // reaching the core in the cycle that releases the update, must not restart
-  // the reads of an update that is being broadcast. Frames are sent back to
-  // back, so the next frame's beats are waiting and a restarted update would be
-  // released again 24 cycles into its own broadcast. The case holds two
-  // outcomes of each write: the update takes the word (written before the
-  // release), or it keeps its phasors and its loop step takes the word
-  // (written at the release or later). The release comes 12 cycles before
-  // s_axis_tready rises after the frame's last beat, and BVALID rises 4 or 5
-  // cycles after the write reaches the core, so BVALID leads that rise by at
-  // most 8 cycles for a write at the release or later, and by at least 8 for
-  // an earlier one.
-  task automatic release_write_trial(input int write, input int delay, inout bit loop_took);
+  // Frames are sent back to back, so update n reads tone t 4t - 32 cycles
+  // after s_axis_tready rises after frame n's last beat, and takes a PHASE or
+  // FREQUENCY write to the tone exactly when BVALID leads that rise by 28 - 4t
+  // cycles or more. The case holds two outcomes of each write: the update
+  // takes the word, or it keeps its phasors and its loop step takes the word,
+  // so that update n+1 is the first to show it. Only the frame holds off a
+  // release, so every frame starts 64 cycles after the one before.
+  task automatic release_write_trial(input int write, input int delay, inout bit loop_took, inout int taken_from,
+                                     inout int loop_until);
     logic [15:0] address;
     logic [31:0] data;
     int update;
+    int least_lead;
     longint last_beat;
     longint ready_cycle;
     longint answer_cycle;
@@ -1251,11 +1399,14 @@
     update = int'(case_writes[write][55:48]);
     address = case_writes[write][47:32];
     data = case_writes[write][31:0];
+    least_lead = -(read_after_ready(int'(address[5:2])) + READ_TO_ANSWER);
     wait_core_ready();
     apply_config(REG_PHASE, 16'h10FF);
     outcome_base = 2 * write * beat_count;
     outcome_match = 2'b11;
-    push_frames(0, frame_count, PACE_ALWAYS, CHECK_OUTCOME);
+    for (int f = 0; f < frame_count; f++)
+      frame_start[f] = 0;
+    push_frames(0, frame_count, PACE_ALWAYS, CHECK_OUTCOME, 0);
     repeat (update + 1)
       @(frame_end);
     last_beat = cycle;
@@ -1283,23 +1434,29 @@
     lead = ready_cycle - answer_cycle;
     wait_drain(2000);
     check_case_registers();
+    frame_spacing($sformatf("release-write trial %0d, delay %0d", write, delay), frame_count);
 
     if (outcome_match == 2'b11)
       fail($sformatf("release-write trial %0d, delay %0d: residuals match both outcomes", write, delay));
     else if (outcome_match[0] && loop_took)
       fail($sformatf("release-write trial %0d, delay %0d: update %0d takes the word after a shorter delay left it to the loop",
                      write, delay, update));
-    else if (outcome_match[0] && lead <= 7)
-      fail($sformatf("release-write trial %0d, delay %0d: update %0d takes the word, but BVALID leads s_axis_tready by %0d cycles",
-                     write, delay, update, lead));
-    else if (outcome_match[1] && lead >= 9)
-      fail($sformatf("release-write trial %0d, delay %0d: the loop takes the word, but BVALID leads s_axis_tready by %0d cycles",
-                     write, delay, lead));
-    if (outcome_match == 2'b01)
+    else if (outcome_match[0] && lead < least_lead)
+      fail($sformatf("release-write trial %0d, delay %0d: update %0d takes the word, but BVALID leads s_axis_tready by %0d cycles, under %0d",
+                     write, delay, update, lead, least_lead));
+    else if (outcome_match[1] && lead >= least_lead)
+      fail($sformatf("release-write trial %0d, delay %0d: the loop takes the word, but BVALID leads s_axis_tready by %0d cycles, %0d or more",
+                     write, delay, lead, least_lead));
+    if (outcome_match == 2'b01) begin
       release_before++;
+      if (lead < taken_from)
+        taken_from = int'(lead);
+    end
     if (outcome_match == 2'b10) begin
       release_after++;
       loop_took = 1'b1;
+      if (lead > loop_until)
+        loop_until = int'(lead);
     end
     $display("release-write trial %0d, delay %0d: %s, BVALID %0d cycles after the last beat of frame %0d and %0d before s_axis_tready",
              write, delay, outcome_match == 2'b01 ? "taken by the update" : outcome_match == 2'b10 ? "taken by its loop step" : "no outcome",
@@ -1309,15 +1466,19 @@
                write, delay, update);
   endtask
 
-  // The delays carry each write from before the tone's theta and w read, or
-  // from the restart window, to 11 cycles past the release, short of the loop
-  // read of tones 0 and 4. Requests reach the core only in every second core
-  // cycle, so each sweep is made after core resets released on either core
-  // edge of an AXI cycle.
+  // The delays carry each write from after the tone's loop step in the
+  // update before across the tone's read, short of its loop read in the
+  // update. Requests reach the core only in every second core cycle, so each
+  // sweep is made after core resets released on either core edge of an AXI
+  // cycle.
   task automatic release_writes(input string name);
     string folder;
     int writes;
+    int tone;
+    int taken_from;
+    int loop_until;
     bit loop_took;
+    string edge_name;
 
     load_case(name);
     folder = {cases_folder, "/", name, "/"};
@@ -1343,16 +1504,18 @@
     release_before = 0;
     release_after = 0;
     for (int write = 0; write < writes; write++) begin
+      tone = int'(case_writes[write][37:34]);
       for (int late = 0; late < 2; late++) begin
+        edge_name = late ? "second" : "first";
         loop_took = 1'b0;
-        for (int delay = RELEASE_FIRST_DELAY; delay <= RELEASE_LAST_DELAY; delay += 2) begin
-          @(posedge axi_clk);
-          if (late == 1)
-            @(posedge core_clk);
-          #(period_ns / 4.0);
-          pulse_reset(1'b1, 1'b0);
-          release_write_trial(write, delay, loop_took);
+        taken_from = 1000;
+        loop_until = -1000;
+        for (int delay = 4 * tone + RELEASE_FIRST_DELAY; delay <= 4 * tone + RELEASE_LAST_DELAY; delay += 2) begin
+          reset_core_at(late);
+          release_write_trial(write, delay, loop_took, taken_from, loop_until);
         end
+        $display("release-write trials %0d, tone %0d, %s core edge: taken by the update with BVALID from %0d cycles before s_axis_tready, by its loop step up to %0d",
+                 write, tone, edge_name, taken_from, loop_until);
       end
     end
     $display("release-write trials: %0d with the word taken by the released update, %0d by its loop step",
@@ -1362,10 +1525,13 @@
   endtask
 
   // The clipping case runs here because the bench is at its limit of runs.
+  // The bench has twelve runs, so register traffic runs on the clipping case
+  // here too.
   task automatic run_offset();
     run_case();
     case_name = "clipping";
     run_case();
+    run_register_traffic();
   endtask
 
   task automatic run_phasor();
@@ -1376,6 +1542,186 @@
     release_writes("release_write");
   endtask
 
+  // register traffic
+  // A write that gives a loop word the value it holds meets the issue counts
+  // of every update and changes nothing, so the residuals stay those of the
+  // case. Tone 0 of the case has FREQUENCY zero and its loop gains are zero,
+  // so PHASE[0] stays zero as well. With the source always valid each frame
+  // must start 64 cycles after the one before, since only the frame holds off
+  // a release. The short gap puts a write between every read of the tone and
+  // the release that follows it.
+  localparam int TRAFFIC_CYCLES = 3000;
+  localparam int TRAFFIC_GAP = 20;
+  localparam int TRAFFIC_SHORT_GAP = 4;
+  localparam int TRAFFIC_LEAD_FRAMES = 30;
+  localparam int TRAFFIC_FRAMES = 40;
+  logic [31:0] held_frequency [0:15];
+  longint traffic_start;
+  longint traffic_samples;
+  longint traffic_low;
+
+  function automatic string word_name(input int word);
+    case (word)
+      WORD_PHASE: return "PHASE";
+      WORD_FREQUENCY: return "FREQUENCY";
+      WORD_DRIFT: return "DRIFT";
+      default: return "LAST_ERROR";
+    endcase
+  endfunction
+
+  // The window's length and its cycles with s_axis_tready low are both
+  // counted between the edges, so that they agree.
+  function automatic void traffic_begin();
+    traffic_start = cycle;
+    traffic_samples = ready_samples;
+    traffic_low = ready_low_cycles;
+  endfunction
+
+  // Updates in a window are the frames that start in it. Lateness is counted
+  // against one start per 64 cycles from the last frame before the window,
+  // up to the first frame after it.
+  task automatic traffic_window(input string label, input int frames, input int writes);
+    longint start;
+    longint finish;
+    longint length;
+    longint low_cycles;
+    longint late;
+    longint latest;
+    int updates;
+    int reference;
+
+    start = traffic_start;
+    finish = cycle;
+    length = ready_samples - traffic_samples;
+    low_cycles = ready_low_cycles - traffic_low;
+    @(frame_end);
+    updates = 0;
+    reference = -1;
+    latest = 0;
+    for (int f = 0; f < frames; f++) begin
+      if (frame_start[f] > 0 && frame_start[f] < start)
+        reference = f;
+      if (frame_start[f] >= start && frame_start[f] < finish)
+        updates++;
+    end
+    for (int f = reference + 1; reference >= 0 && f < frames && frame_start[f] > 0; f++) begin
+      late = frame_start[f] - frame_start[reference] - longint'(FRAME_LIMIT) * (f - reference);
+      if (late > latest)
+        latest = late;
+    end
+    $display("register traffic, %s: %0d writes in %0d cycles, %0d updates, s_axis_tready low in %0d cycles, frames up to %0d cycles late",
+             label, writes, length, updates, low_cycles, latest);
+    if (reference < 0 || updates < length / FRAME_LIMIT || latest > 0)
+      fail($sformatf("register traffic, %s: %0d updates in %0d cycles and frames up to %0d cycles late, expected one update per %0d cycles",
+                     label, updates, length, latest, FRAME_LIMIT));
+  endtask
+
+  // case A, one word written again and again
+  task automatic traffic_repeat(input int word, input int tone, input logic [31:0] value, input int gap,
+                                input int frames, input string edge_name);
+    int writes;
+    traffic_begin();
+    writes = 0;
+    while (cycle < traffic_start + TRAFFIC_CYCLES) begin
+      write_expect(loop_address(word, tone), value, 4'hF, 100);
+      writes++;
+      wait_cycles(gap);
+    end
+    traffic_window($sformatf("%s[%0d] again %0d cycles after each answer, %s", word_name(word), tone, gap, edge_name),
+                   frames, writes);
+  endtask
+
+  task automatic run_register_traffic();
+    logic [31:0] phase_written [0:15];
+    longint phase_answer [0:15];
+    string edge_name;
+    int gap;
+    int steps;
+
+    load_case(case_name);
+    if (config_value(REG_LOOP_GAIN, 1) != 0 || config_value(REG_FREQUENCY, 1) != 0 || config_value(REG_PHASE, 0) != 0
+        || config_value(REG_DRIFT, 0) != 0 || frame_count < TRAFFIC_LEAD_FRAMES + 6 * TRAFFIC_CYCLES / FRAME_LIMIT + 30)
+      fail($sformatf("case %s: register traffic needs loop gains zero, tone 0 at phase and frequency zero and more frames",
+                     case_name));
+    if (errors > 0)
+      finish_run();
+
+    for (int late = 0; late < 2; late++) begin
+      edge_name = late ? "second core edge" : "first core edge";
+      for (int spacing = 0; spacing < 2; spacing++) begin
+        gap = spacing == 0 ? TRAFFIC_GAP : TRAFFIC_SHORT_GAP;
+        @(posedge axi_clk);
+        if (late)
+          @(posedge core_clk);
+        #(period_ns / 4.0);
+        pulse_reset(1'b1, 1'b1);
+        wait_core_ready();
+        apply_config();
+        for (int t = 0; t < 16; t++)
+          read_value(loop_address(WORD_FREQUENCY, t), held_frequency[t]);
+
+        // writes that keep the function
+        for (int f = 0; f < frame_count; f++)
+          frame_start[f] = 0;
+        push_frames(0, frame_count, PACE_ALWAYS, CHECK_EXACT, 0);
+        repeat (TRAFFIC_LEAD_FRAMES)
+          @(frame_end);
+        traffic_repeat(WORD_PHASE, 0, 0, gap, frame_count, edge_name);
+        for (int tone = 0; tone < 5; tone++)
+          traffic_repeat(WORD_FREQUENCY, tone, held_frequency[tone], gap, frame_count, edge_name);
+
+        // case B, back to back from two points of the frame
+        for (int pass = 0; pass < 2; pass++) begin
+          @(frame_end);
+          wait_cycles(32 * pass);
+          traffic_begin();
+          for (int t = 0; t < 16; t++) begin
+            write_expect(loop_address(WORD_FREQUENCY, t), held_frequency[t], 4'hF, 100);
+            write_expect(loop_address(WORD_FREQUENCY, t), held_frequency[t], 4'hF, 100);
+          end
+          traffic_window($sformatf("FREQUENCY[0] to [15] twice each, back to back from %0d cycles after a last beat, %s",
+                                   32 * pass, edge_name), frame_count, 32);
+        end
+        wait_drain();
+        check_case_registers();
+        read_expect(REG_FRAME_COUNT, frame_count);
+        frame_spacing($sformatf("register traffic, case %s, gap %0d, %s", case_name, gap, edge_name), frame_count);
+      end
+
+      // Case B with new PHASE words. These change the residuals, which are
+      // therefore not compared, and the run checks the rate, the answers and
+      // the loop words afterwards. PHASE[t] steps by FREQUENCY[t] in each later
+      // update whose loop write-back of the tone, in cycle R + 4t + 18, comes
+      // after BVALID.
+      for (int f = 0; f < TRAFFIC_FRAMES; f++)
+        frame_start[f] = 0;
+      ready_rises.delete();
+      push_frames(0, TRAFFIC_FRAMES, PACE_ALWAYS, CHECK_LAST, 0);
+      repeat (4)
+        @(frame_end);
+      traffic_begin();
+      for (int t = 0; t < 16; t++) begin
+        phase_written[t] = $urandom;
+        write_expect(loop_address(WORD_PHASE, t), phase_written[t], 4'hF, 100);
+        phase_answer[t] = last_answer;
+        write_expect(loop_address(WORD_FREQUENCY, t), held_frequency[t], 4'hF, 100);
+      end
+      traffic_window($sformatf("PHASE[t] and FREQUENCY[t] for t = 0 to 15, back to back, %s", edge_name),
+                     TRAFFIC_FRAMES, 32);
+      wait_drain();
+      for (int t = 0; t < 16; t++) begin
+        steps = 0;
+        foreach (ready_rises[i])
+          if (phase_answer[t] < ready_rises[i] - RELEASE_TO_READY + 4 * t + LOOP_WRITE_BACK)
+            steps++;
+        read_expect(loop_address(WORD_PHASE, t), phase_written[t] + steps * held_frequency[t]);
+        read_expect(loop_address(WORD_FREQUENCY, t), held_frequency[t]);
+      end
+      read_expect(REG_FRAME_COUNT, frame_count + TRAFFIC_FRAMES);
+      frame_spacing($sformatf("register traffic, new PHASE words, %s", edge_name), TRAFFIC_FRAMES);
+    end
+  endtask
+
   task automatic run_backpressure();
     int half;
     load_case(case_name);
@@ -2798,7 +3144,8 @@
 
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     if (!$value$plusargs("case=%s", case_name))
-      case_name = test_name == "backpressure" || test_name == "resets" ? "workload" : test_name;
+      case_name = test_name == "backpressure" || test_name == "resets" ? "workload"
+                : test_name == "register_traffic" ? "clipping" : test_name;
     if (!$value$plusargs("cases=%s", cases_folder)) cases_folder = "tests/cases";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     void'($urandom(seed));
@@ -2819,6 +3166,7 @@
         "registers": run_registers();
         "round_trip": run_round_trip();
         "phasor": run_phasor();
+        "register_traffic": run_register_traffic();
         "offset": run_offset();
         default: run_case();
       endcase
