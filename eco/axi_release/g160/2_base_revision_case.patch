--- a/tb/nbt_tb.sv
+++ b/tb/nbt_tb.sv
@@ -40,7 +40,7 @@
   localparam logic [15:0] REG_AMPLITUDE_HISTORY_TONE = 16'h4800;
   localparam logic [15:0] REG_AMPLITUDE_HISTORY_POINTER = 16'h4804;
   localparam logic [15:0] REG_AMPLITUDE_HISTORY_CONTROL = 16'h4808;
-  localparam logic [31:0] ID_VALUE = 32'h4E42_5404;
+  localparam logic [31:0] ID_VALUE = 32'h4E42_5406;
 
   localparam logic [1:0] CHECK_EXACT = 2'd0;
   localparam logic [1:0] CHECK_SAMPLE = 2'd1;
