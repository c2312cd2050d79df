--- a/rtl/nbt_register_block.v
+++ b/rtl/nbt_register_block.v
@@ -129,7 +129,12 @@
     reg  [1:0]  rresp_register;
     reg  [31:0] rdata_register;
 
-    // record of the access in service, cleared by the axi reset only
+    // ready copies that the record follows
+    reg         arready_record;
+    reg         awready_record;
+    reg         wready_record;
+
+    // record of the access in service
     reg  [2:0]  access_state;
     reg         access_write;
     reg  [15:2] access_address;
@@ -162,6 +167,7 @@
     wire        read_handshake;
     wire        write_handshake;
     wire        response_handshake;
+    wire        write_data_ready;
     wire        access_core_side;
     wire        cancel_now;
     wire        write_ready;
@@ -187,11 +193,11 @@
     assign core_side_open = core_ready_seen & axi_handshake_reset_n;
     assign read_allowed = s_axi_arvalid & (~core_side(read_class) | core_side_open);
     assign write_allowed = s_axi_awvalid & (~core_side(write_class) | core_side_open);
-    assign address_free = (access_state == STATE_IDLE) & ~arready_register & ~awready_register;
+    assign address_free = (access_state == STATE_IDLE) & ~arready_record & ~awready_record;
     assign grant_read = address_free & read_allowed & (~write_allowed | read_priority);
     assign grant_write = address_free & write_allowed & ~grant_read;
-    assign read_handshake = arready_register & s_axi_arvalid;
-    assign write_handshake = awready_register & s_axi_awvalid;
+    assign read_handshake = arready_record & s_axi_arvalid;
+    assign write_handshake = awready_record & s_axi_awvalid;
     assign response_handshake = (bvalid_register & s_axi_bready) | (rvalid_register & s_axi_rready);
 
     // execution
@@ -240,8 +246,12 @@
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
@@ -268,19 +278,44 @@
     end
 
     // address and data channels
+    // The ready outputs clear as soon as axi_rst_n falls, so that the port
+    // takes nothing while it is asserted. The record follows copies that clear
+    // with it, because a ready cleared from the pin just ahead of an edge could
+    // let each record flop take or miss the same handshake.
+    assign write_data_ready = s_axi_wvalid & ~write_data_held & ~wready_record;
+
     always @(posedge axi_clk or negedge axi_reset_n) begin
         if (!axi_reset_n) begin
             arready_register <= 1'b0;
             awready_register <= 1'b0;
             wready_register <= 1'b0;
+        end else begin
+            arready_register <= grant_read;
+            awready_register <= grant_write;
+            wready_register <= write_data_ready;
+        end
+    end
+
+    always @(posedge axi_clk or negedge axi_reset_sync_n) begin
+        if (!axi_reset_sync_n) begin
+            arready_record <= 1'b0;
+            awready_record <= 1'b0;
+            wready_record <= 1'b0;
+        end else begin
+            arready_record <= grant_read;
+            awready_record <= grant_write;
+            wready_record <= write_data_ready;
+        end
+    end
+
+    // write data
+    always @(posedge axi_clk or negedge axi_reset_sync_n) begin
+        if (!axi_reset_sync_n) begin
             write_data_held <= 1'b0;
             write_data <= 32'd0;
             write_strobe <= 4'd0;
         end else begin
-            arready_register <= grant_read;
-            awready_register <= grant_write;
-            wready_register <= s_axi_wvalid & ~write_data_held & ~wready_register;
-            if (wready_register & s_axi_wvalid) begin
+            if (wready_record & s_axi_wvalid) begin
                 write_data_held <= 1'b1;
                 write_data <= s_axi_wdata;
                 write_strobe <= s_axi_wstrb;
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
