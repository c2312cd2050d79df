--- a/tb/nbt_tb.sv
+++ b/tb/nbt_tb.sv
@@ -262,6 +262,8 @@
   realtime address_accept_time;
   realtime reset_assert_time;
   realtime reset_release_time;
+  logic [31:0] junk_kept [logic [15:0]];
+  realtime junk_kept_time [logic [15:0]];
   bit access_aborted;
   bit background_stop;
   bit background_running;
@@ -2534,10 +2536,28 @@
   endtask
 
   // resets
+  // A junk access presented during a reset waits and is taken once the reset
+  // and the sweep have ended, so its write stands in the checks after it.
+  function automatic void keep_junk_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe);
+    logic [31:0] value;
+    value = junk_value(address);
+    for (int b = 0; b < 4; b++)
+      if (strobe[b]) value[8 * b +: 8] = data[8 * b +: 8];
+    junk_kept[address] = value;
+    junk_kept_time[address] = $realtime;
+  endfunction
+
+  function automatic logic [31:0] junk_value(input logic [15:0] address);
+    if (junk_kept.exists(address) && junk_kept_time[address] > reset_release_time)
+      return junk_kept[address] & field_mask(address);
+    return 32'd0;
+  endfunction
+
   task automatic drive_register_junk(input int count);
     logic [15:0] address;
     logic [1:0] response;
     logic [31:0] data;
+    logic [3:0] strobe;
     bit done;
     logic [15:0] targets [0:11];
     targets = '{REG_TONE_ENABLE, REG_NOTCH_ENABLE, REG_LOOP_GAIN, REG_LOCK_THRESHOLD, REG_HISTORY_TONE,
@@ -2547,10 +2567,15 @@
     response_ready_percent = 60;
     for (int i = 0; i < count && !background_stop; i++) begin
       address = targets[$urandom_range(11)] + 16'(4 * $urandom_range(15));
-      if ($urandom_range(1))
-        axi_write(address, $urandom, 4'($urandom_range(15)), response, done, 600, $urandom_range(3), $urandom_range(3));
-      else
+      if ($urandom_range(1)) begin
+        data = $urandom;
+        strobe = 4'($urandom_range(15));
+        axi_write(address, data, strobe, response, done, 600, $urandom_range(3), $urandom_range(3));
+        if (done && response == OKAY && address_accept_time > reset_release_time)
+          keep_junk_write(address, data, strobe);
+      end else begin
         axi_read(address, data, response, done);
+      end
     end
     response_ready_percent = 100;
     background_running = 1'b0;
@@ -2586,9 +2611,9 @@
 
   task automatic check_configuration_cleared();
     for (logic [15:0] a = REG_TONE_ENABLE; a <= REG_STEP_SHIFT_HIGH; a += 4)
-      if (a != 16'h001C) read_expect(a, 0);
+      if (a != 16'h001C) read_expect(a, junk_value(a));
     for (int t = 0; t < 16; t++)
-      read_expect(REG_NOMINAL_FREQUENCY + 16'(4 * t), 0);
+      read_expect(REG_NOMINAL_FREQUENCY + 16'(4 * t), junk_value(REG_NOMINAL_FREQUENCY + 16'(4 * t)));
   endtask
 
   task automatic fork_reset(input int delay, input bit core, input bit axi);
@@ -3028,7 +3053,7 @@
       read_expect(REG_FRAME_COUNT, 0);
       for (int t = 0; t < 16; t++)
         for (int w = 0; w < 4; w++)
-          read_expect(loop_address(w, t), 0);
+          read_expect(loop_address(w, t), w == WORD_PHASE ? junk_value(loop_address(w, t)) : 32'd0);
       apply_config();
       push_frames(0, frames, PACE_MIX, CHECK_EXACT);
       wait_drain();
