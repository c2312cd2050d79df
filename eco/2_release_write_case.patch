--- a/tb/nbt_tb.sv
+++ b/tb/nbt_tb.sv
@@ -11,6 +11,8 @@
   localparam int FRAME_LIMIT = 64;
   localparam int SWEEP_CYCLES = 256;
   localparam int IDLE_CYCLES = 300;
+  localparam int RELEASE_FIRST_DELAY = 30;
+  localparam int RELEASE_LAST_DELAY = 50;
 
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
@@ -43,6 +45,7 @@
   localparam logic [1:0] CHECK_EXACT = 2'd0;
   localparam logic [1:0] CHECK_SAMPLE = 2'd1;
   localparam logic [1:0] CHECK_LAST = 2'd2;
+  localparam logic [1:0] CHECK_OUTCOME = 2'd3;
 
   localparam int PACE_ALWAYS = 0;
   localparam int PACE_EVERY_16 = 1;
@@ -164,6 +167,7 @@
   real period_ns;
   string test_name;
   string case_name;
+  string cases_folder;
   longint cycle;
   longint watchdog_limit;
   int errors;
@@ -182,6 +186,10 @@
   int frame_count;
   int frame_first [0:MAX_FRAMES-1];
   int frame_length [0:MAX_FRAMES-1];
+  logic [55:0] case_writes [0:15];
+  logic [131:0] case_outcomes [0:MAX_BEATS-1];
+  int outcome_base;
+  bit [1:0] outcome_match;
 
   // stream source, sink and scoreboard
   beat_t play_queue [$];
@@ -215,6 +223,8 @@
   int tracked_tone;
   int landed_before;
   int landed_after;
+  int release_before;
+  int release_after;
   int frame_pace [0:MAX_FRAMES-1];
   event frame_end;
 
@@ -390,7 +400,21 @@
   function automatic void check_residual(input pending_t entry);
     logic [128:0] expected;
     logic [128:0] seen;
+    bit [1:0] matched;
     seen = {m_axis_tlast, m_axis_tdata};
+    if (entry.check == CHECK_OUTCOME) begin
+      residuals_compared++;
+      matched = outcome_match;
+      for (int k = 0; k < 2; k++)
+        if (seen != case_outcomes[outcome_base + k * beat_count + entry.index][128:0])
+          outcome_match[k] = 1'b0;
+      if (matched != 2'b00 && outcome_match == 2'b00) begin
+        fail($sformatf("residual of beat %0d matches neither outcome of the write: taken by the update %h, by its loop step %h, seen %h",
+                       entry.index, case_outcomes[outcome_base + entry.index][128:0],
+                       case_outcomes[outcome_base + beat_count + entry.index][128:0], seen));
+      end
+      return;
+    end
     case (entry.check)
       CHECK_EXACT: expected = {entry.expect_last, entry.expect_data};
       CHECK_SAMPLE: expected = {entry.last, entry.data};
@@ -741,7 +765,7 @@
   function automatic void load_case(input string name);
     string folder;
     int errors_before;
-    folder = {"tests/cases/", name, "/"};
+    folder = {cases_folder, "/", name, "/"};
     errors_before = errors;
     for (int i = 0; i < 4; i++)
       case_counts[i] = '1;
@@ -1201,6 +1225,142 @@
     end
   endtask
 
+  // A PHASE or FREQUENCY write to a tone that the update has already read,
+  // reaching the core in the cycle that releases the update, must not restart
+  // the reads of an update that is being broadcast. Frames are sent back to
+  // back, so the next frame's beats are waiting and a restarted update would be
+  // released again 24 cycles into its own broadcast. The case holds two
+  // outcomes of each write: the update takes the word (written before the
+  // release), or it keeps its phasors and its loop step takes the word
+  // (written at the release or later). The release comes 12 cycles before
+  // s_axis_tready rises after the frame's last beat, and BVALID rises 4 or 5
+  // cycles after the write reaches the core, so BVALID leads that rise by at
+  // most 8 cycles for a write at the release or later, and by at least 8 for
+  // an earlier one.
+  task automatic release_write_trial(input int write, input int delay, inout bit loop_took);
+    logic [15:0] address;
+    logic [31:0] data;
+    int update;
+    longint last_beat;
+    longint ready_cycle;
+    longint answer_cycle;
+    longint lead;
+    int errors_before;
+
+    errors_before = errors;
+    update = int'(case_writes[write][55:48]);
+    address = case_writes[write][47:32];
+    data = case_writes[write][31:0];
+    wait_core_ready();
+    apply_config(REG_PHASE, 16'h10FF);
+    outcome_base = 2 * write * beat_count;
+    outcome_match = 2'b11;
+    push_frames(0, frame_count, PACE_ALWAYS, CHECK_OUTCOME);
+    repeat (update + 1)
+      @(frame_end);
+    last_beat = cycle;
+
+    // port events sampled between the edges
+    fork
+      begin
+        @(negedge core_clk);
+        while (!s_axis_tready)
+          @(negedge core_clk);
+        ready_cycle = cycle;
+      end
+      begin
+        @(negedge core_clk);
+        while (!s_axi_bvalid)
+          @(negedge core_clk);
+        answer_cycle = cycle;
+      end
+      begin
+        while (cycle < last_beat + delay)
+          @(posedge core_clk);
+        write_expect(address, data, 4'hF, 100);
+      end
+    join
+    lead = ready_cycle - answer_cycle;
+    wait_drain(2000);
+    check_case_registers();
+
+    if (outcome_match == 2'b11)
+      fail($sformatf("release-write trial %0d, delay %0d: residuals match both outcomes", write, delay));
+    else if (outcome_match[0] && loop_took)
+      fail($sformatf("release-write trial %0d, delay %0d: update %0d takes the word after a shorter delay left it to the loop",
+                     write, delay, update));
+    else if (outcome_match[0] && lead <= 7)
+      fail($sformatf("release-write trial %0d, delay %0d: update %0d takes the word, but BVALID leads s_axis_tready by %0d cycles",
+                     write, delay, update, lead));
+    else if (outcome_match[1] && lead >= 9)
+      fail($sformatf("release-write trial %0d, delay %0d: the loop takes the word, but BVALID leads s_axis_tready by %0d cycles",
+                     write, delay, lead));
+    if (outcome_match == 2'b01)
+      release_before++;
+    if (outcome_match == 2'b10) begin
+      release_after++;
+      loop_took = 1'b1;
+    end
+    $display("release-write trial %0d, delay %0d: %s, BVALID %0d cycles after the last beat of frame %0d and %0d before s_axis_tready",
+             write, delay, outcome_match == 2'b01 ? "taken by the update" : outcome_match == 2'b10 ? "taken by its loop step" : "no outcome",
+             answer_cycle - last_beat, update, lead);
+    if (errors > errors_before)
+      $display("errors above in the release-write trial %0d, write issued %0d cycles after the last beat of frame %0d",
+               write, delay, update);
+  endtask
+
+  // The delays carry each write from before the tone's theta and w read, or
+  // from the restart window, to 11 cycles past the release, short of the loop
+  // read of tones 0 and 4. Requests reach the core only in every second core
+  // cycle, so each sweep is made after core resets released on either core
+  // edge of an AXI cycle.
+  task automatic release_writes(input string name);
+    string folder;
+    int writes;
+    bit loop_took;
+
+    load_case(name);
+    folder = {cases_folder, "/", name, "/"};
+    for (int i = 0; i < 16; i++)
+      case_writes[i] = '1;
+    for (int i = 0; i < MAX_BEATS; i++)
+      case_outcomes[i] = '1;
+    $readmemh({folder, "writes.hex"}, case_writes);
+    $readmemh({folder, "outcomes.hex"}, case_outcomes);
+    writes = 0;
+    while (writes < 16 && case_writes[writes] != '1)
+      writes++;
+    if (writes == 0 || 2 * writes * beat_count >= MAX_BEATS) begin
+      fail($sformatf("case %s: %0d release writes", name, writes));
+      finish_run();
+    end
+    for (int i = 0; i < 2 * writes * beat_count; i++)
+      if (case_outcomes[i][131:129] != 0)
+        fail($sformatf("case %s: outcomes.hex line %0d missing or malformed", name, i + 1));
+    if (case_outcomes[2 * writes * beat_count] != '1)
+      fail($sformatf("case %s: outcomes.hex longer than two outcomes of %0d writes", name, writes));
+
+    release_before = 0;
+    release_after = 0;
+    for (int write = 0; write < writes; write++) begin
+      for (int late = 0; late < 2; late++) begin
+        loop_took = 1'b0;
+        for (int delay = RELEASE_FIRST_DELAY; delay <= RELEASE_LAST_DELAY; delay += 2) begin
+          @(posedge axi_clk);
+          if (late == 1)
+            @(posedge core_clk);
+          #(period_ns / 4.0);
+          pulse_reset(1'b1, 1'b0);
+          release_write_trial(write, delay, loop_took);
+        end
+      end
+    end
+    $display("release-write trials: %0d with the word taken by the released update, %0d by its loop step",
+             release_before, release_after);
+    if (release_before == 0 || release_after == 0)
+      fail("release-write trials: the delays do not reach both outcomes");
+  endtask
+
   // The clipping case runs here because the bench is at its limit of runs.
   task automatic run_offset();
     run_case();
@@ -1213,6 +1373,7 @@
     load_case("workload");
     clean_start(1'b1);
     early_read_writes();
+    release_writes("release_write");
   endtask
 
   task automatic run_backpressure();
@@ -2638,6 +2799,7 @@
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     if (!$value$plusargs("case=%s", case_name))
       case_name = test_name == "backpressure" || test_name == "resets" ? "workload" : test_name;
+    if (!$value$plusargs("cases=%s", cases_folder)) cases_folder = "tests/cases";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     void'($urandom(seed));
 
--- a/model/nbt_model.py
+++ b/model/nbt_model.py
@@ -113,6 +113,7 @@
         self.prediction_im = np.zeros(COILS, dtype=np.int64)
         self.frame_count = 0
         self.frame_status = 0
+        self.update_writes = []
 
         # initialization sweep
         self.state_re = np.zeros((COILS, TONES), dtype=np.int64)
@@ -209,6 +210,11 @@
         q_re, q_im = cordic(rebuild_phase)
         self.note_range("phasor", np.hypot(np.concatenate([p_re, q_re]), np.concatenate([p_im, q_im])))
 
+        # writes that missed the phasor reads
+        for address, data in self.update_writes:
+            self.write(address, data)
+        self.update_writes = []
+
         # The update demodulates the residual of the beats that the previous
         # update took, with that frame's phasor, because the prediction for
         # this frame is not complete when the update starts.
@@ -370,6 +376,15 @@
             self.amplitude_history_control[group] = data & 1
         return OKAY
 
+    def write_in_update(self, address, data):
+        """Loop-word write that reaches the core in the cycle that releases the next update.
+
+        The same holds for a write after the release and before the tone's loop
+        read. The update keeps the phasors that it has read and its loop step
+        reads the written word, so the update after it is the first to show it.
+        """
+        self.update_writes.append((address, data))
+
     def read(self, address):
         """Register read, returns (data, response code)."""
         address &= 0xFFFC
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -635,6 +635,91 @@
     return Case("clipping", summary, config, stream(real, imaginary), checks, confirm_clipping)
 
 
+# The writes meet the release of update 3, after the estimates have grown
+# from the cleared state. Tone 4 is the last tone that an update reads before
+# its release, and tone 0 the first.
+RELEASE_UPDATE = 3
+RELEASE_WRITES = ((PHASE, 4, 0x40000000), (FREQUENCY, 0, 0x01000000))
+
+
+class ReleaseCase(Case):
+    """A case with loop-word writes that meet the release of one update.
+
+    Each write has two outcomes: written before the release, when the update
+    takes the word, and written in the cycle of the release or later, when the
+    update keeps its phasors and its loop step takes the word.
+    """
+
+    def run(self):
+        super().run()
+        update_beat = 4 * RELEASE_UPDATE + 3
+        plain = NbtModel()
+        for address, data in self.config:
+            plain.write(address, data)
+        for last, data in self.beats[:update_beat]:
+            plain.beat(last, data)
+
+        self.writes = []
+        self.outcomes = []
+        for base, tone, step in RELEASE_WRITES:
+            address = base + 4 * tone
+            data = (plain.read(address)[0] + step) & MASK32
+            self.writes.append((address, data))
+            for late in (False, True):
+                model = NbtModel()
+                for config_address, config_data in self.config:
+                    model.write(config_address, config_data)
+                residuals = []
+                for index, (last, beat) in enumerate(self.beats):
+                    if index == update_beat:
+                        if late:
+                            model.write_in_update(address, data)
+                        else:
+                            model.write(address, data)
+                    residuals.append(model.beat(last, beat))
+                assert [(a, model.read(a)[0]) for a in self.checks] == self.registers
+                self.outcomes.append(residuals)
+        confirm_release_write(self)
+        return self
+
+    def write(self, folder):
+        super().write(folder)
+        path = Path(folder) / self.name
+        files = {
+            "writes.hex": ["%02x%04x%08x" % (RELEASE_UPDATE, address, data) for address, data in self.writes],
+            "outcomes.hex": ["%x%032x" % item for residuals in self.outcomes for item in residuals],
+        }
+        for name, lines in files.items():
+            (path / name).write_text("".join(line + "\n" for line in lines))
+
+
+def frames_differing(first, second):
+    return sorted({index // 4 for index, (a, b) in enumerate(zip(first, second)) if a != b})
+
+
+def confirm_release_write(case):
+    """Each outcome must be told apart from the other and from no write at all.
+
+    Written before the release, the word changes the rebuild phasor of the
+    update and with it the residuals of the next frame. Written at the
+    release, it changes them only one frame later.
+    """
+    for index, (address, data) in enumerate(case.writes):
+        before, late = case.outcomes[2 * index], case.outcomes[2 * index + 1]
+        label = "%s: write of %08x to %04x" % (case.name, data, address)
+        assert frames_differing(before, case.expected)[:1] == [RELEASE_UPDATE + 1], label
+        assert frames_differing(late, case.expected)[:1] == [RELEASE_UPDATE + 2], label
+        assert frames_differing(before, late)[:1] == [RELEASE_UPDATE + 1], label
+
+
+def release_write():
+    frames = 6
+    base = workload()
+    summary = ("first frames of the workload case, with a PHASE and a FREQUENCY write that meet "
+               "the release of update %d" % RELEASE_UPDATE)
+    return ReleaseCase("release_write", summary, base.config, base.beats[:4 * frames], status_words())
+
+
 CASES = {
     "workload": workload,
     "offset": offset,
@@ -648,6 +733,7 @@
     "phasor": phasor,
     "round_trip": round_trip,
     "clipping": clipping,
+    "release_write": release_write,
 }
 
 
@@ -764,6 +850,11 @@
         "   :header-rows: 1\n\n"
         "   * - Case\n     - Group\n     - Frames\n     - History tone\n     - Frozen frames\n"
         ) + "".join(group_rows)
+    text += (
+        "\nThe ``release_write`` case also holds register writes that meet the release of\n"
+        "one update (``writes.hex``: update, address and data) and, for each write, the\n"
+        "residuals of every beat with the write taken by that update and then with the\n"
+        "write taken by its loop step (``outcomes.hex``).\n")
     (Path(folder) / "README.rst").write_text(text)
 
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -321,6 +321,36 @@
     assert model.read(0x5800) == (0, OKAY) and model.read(0x5808) == (0, OKAY)
 
 
+def test_write_in_update():
+    """A PHASE write at the release misses the update's phasors and is taken by its loop step.
+
+    With every loop gain at zero theta advances by w, so the update after it
+    sees the same words as after a write before the release.
+    """
+    rng = random.Random(5)
+    models = {"plain": NbtModel(), "before": NbtModel(), "at release": NbtModel()}
+    for model in models.values():
+        model.write(0x0008, 0x3)
+        model.write(0x000C, 0x3)
+        model.write(0x1040, 0x0A000000)
+        model.write(0x1044, 0x23000000)
+    phasors = {name: [] for name in models}
+    for frame in range(6):
+        beats = [rng.getrandbits(128) for _ in range(4)]
+        for name, model in models.items():
+            if frame == 3 and name == "before":
+                model.write(0x1004, 0x40000000)
+            if frame == 3 and name == "at release":
+                model.write_in_update(0x1004, 0x40000000)
+            for b, data in enumerate(beats):
+                model.beat(int(b == 3), data)
+            phasors[name].append([np.array(p).tolist() for p in model.phasors])
+    assert phasors["at release"][3] == phasors["plain"][3]
+    assert phasors["before"][3] != phasors["plain"][3]
+    assert phasors["at release"][4:] == phasors["before"][4:]
+    assert models["at release"].read(0x1004) == models["before"].read(0x1004)
+
+
 def test_cases_up_to_date():
     with tempfile.TemporaryDirectory() as folder:
         subprocess.run([sys.executable, str(HERE / "gen_cases.py"), "--output", folder],
