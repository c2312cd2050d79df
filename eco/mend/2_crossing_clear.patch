--- a/rtl/nbt_register_block.v
+++ b/rtl/nbt_register_block.v
@@ -129,7 +129,7 @@
     reg  [1:0]  rresp_register;
     reg  [31:0] rdata_register;
 
-    // record of the access in service, cleared by the axi reset only
+    // record of the access in service
     reg  [2:0]  access_state;
     reg         access_write;
     reg  [15:2] access_address;
@@ -240,8 +240,12 @@
     end
 
     // access record
-    always @(posedge axi_clk or negedge axi_reset_n) begin
-        if (!axi_reset_n) begin
+    // The record and the write data feed the request registers and the
+    // banks, which the core reads, so they clear on the reset whose assertion
+    // is synchronized. A clear straight from the pin could change an issued
+    // request inside the setup window of the request registers.
+    always @(posedge axi_clk or negedge axi_reset_sync_n) begin
+        if (!axi_reset_sync_n) begin
             access_state <= STATE_IDLE;
             access_write <= 1'b0;
             access_address <= 14'd0;
@@ -273,13 +277,20 @@
             arready_register <= 1'b0;
             awready_register <= 1'b0;
             wready_register <= 1'b0;
-            write_data_held <= 1'b0;
-            write_data <= 32'd0;
-            write_strobe <= 4'd0;
         end else begin
             arready_register <= grant_read;
             awready_register <= grant_write;
             wready_register <= s_axi_wvalid & ~write_data_held & ~wready_register;
+        end
+    end
+
+    // write data
+    always @(posedge axi_clk or negedge axi_reset_sync_n) begin
+        if (!axi_reset_sync_n) begin
+            write_data_held <= 1'b0;
+            write_data <= 32'd0;
+            write_strobe <= 4'd0;
+        end else begin
             if (wready_register & s_axi_wvalid) begin
                 write_data_held <= 1'b1;
                 write_data <= s_axi_wdata;
--- a/rtl/nbt_init_sweep.v
+++ b/rtl/nbt_init_sweep.v
@@ -24,8 +24,9 @@
     end
 
     // The groups raise config_ready when their own sweeps have ended.
-    always @(posedge clk or negedge rst_n) begin
-        if (!rst_n) begin
+    // Cleared through the data input, because core_ready below loads from it.
+    always @(posedge clk) begin
+        if (!reset_sync_n) begin
             core_running <= 1'b0;
         end else if (sweep_done && groups_ready == 4'b1111) begin
             core_running <= 1'b1;
