--- a/rtl/nbt_register_block.v
+++ b/rtl/nbt_register_block.v
@@ -281,7 +281,9 @@
     // The ready outputs clear as soon as axi_rst_n falls, so that the port
     // takes nothing while it is asserted. The record follows copies that clear
     // with it, because a ready cleared from the pin just ahead of an edge could
-    // let each record flop take or miss the same handshake.
+    // let each record flop take or miss the same handshake. axi_reset_n leaves
+    // reset two edges before axi_reset_sync_n, so the ready outputs are held
+    // low until the copies leave reset too, and both load the same value.
     assign write_data_ready = s_axi_wvalid & ~write_data_held & ~wready_record;
 
     always @(posedge axi_clk or negedge axi_reset_n) begin
@@ -290,9 +292,9 @@
             awready_register <= 1'b0;
             wready_register <= 1'b0;
         end else begin
-            arready_register <= grant_read;
-            awready_register <= grant_write;
-            wready_register <= write_data_ready;
+            arready_register <= grant_read & axi_reset_sync_n;
+            awready_register <= grant_write & axi_reset_sync_n;
+            wready_register <= write_data_ready & axi_reset_sync_n;
         end
     end
 
--- a/rtl/nbt_reset_control.v
+++ b/rtl/nbt_reset_control.v
@@ -1,5 +1,5 @@
-// Each raw reset feeds an asynchronous and a synchronous-assertion synchronizer
-// on purpose.
+// A reset net that clears flops asynchronously and also feeds the data input of
+// a synchronizer does so on purpose.
 /* verilator lint_off SYNCASYNCNET */
 module nbt_reset_control (
     input  wire core_clk,
@@ -60,11 +60,15 @@
         .reset_out_n (axi_reset_n)
     );
 
+    // The clear follows axi_reset_n rather than the pin, so that it always
+    // leaves reset two edges after it. Two synchronizers of one pin can leave
+    // reset one edge apart in either order, and the port's ready registers and
+    // its access record must leave reset in a known order.
     nbt_reset_sync #(
         .SYNCHRONOUS_ASSERTION (1)
     ) u_axi_clear_sync (
         .clock       (axi_clk),
-        .reset_in_n  (axi_rst_n),
+        .reset_in_n  (axi_reset_n),
         .test_mode   (test_mode),
         .reset_out_n (axi_reset_sync_n)
     );
