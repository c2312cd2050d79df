--- a/rtl/nbt_register_block.v
+++ b/rtl/nbt_register_block.v
@@ -53,7 +53,7 @@
     // identifier fields
     localparam [23:0] BLOCK_CODE = 24'h4E4254;
     localparam [3:0] METAL_REVISION = 4'd0;
-    localparam [3:0] BASE_REVISION = 4'd3;
+    localparam [3:0] BASE_REVISION = 4'd5;
     localparam [31:0] IDENTIFIER = {BLOCK_CODE, METAL_REVISION, BASE_REVISION};
 
     localparam [1:0] RESPONSE_OKAY = 2'b00;
--- a/model/nbt_model.py
+++ b/model/nbt_model.py
@@ -20,7 +20,7 @@
 K_CORDIC = 318366
 ATAN = [round(2**32 * math.atan(2.0**-i) / (2 * math.pi)) for i in range(16)]
 
-ID_VALUE = 0x4E425403
+ID_VALUE = 0x4E425405
 SHORT_FRAME = 1
 MISSING_LAST = 2
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -289,7 +289,7 @@
 
 def test_register_map():
     model = NbtModel()
-    assert model.read(0x0000) == (0x4E425403, OKAY)
+    assert model.read(0x0000) == (0x4E425405, OKAY)
     assert model.read(0x0004) == (1, OKAY)
     assert model.write(0x0000, 5) == SLVERR
     assert model.write(0x0008, 0xFFFFFFFF) == OKAY
