deliberate test bug: 66 still shortens Jcc (0F 80 to 0F 8F) in 64-bit mode

--- a/build/eco/decode_rules/900mhz/src/rtl/dec_format.sv
+++ b/build/eco/decode_rules/900mhz/src/rtl/dec_format.sv
@@ -181,8 +181,7 @@
 
     // operand and address size
     // Near relative branches keep a 4-byte displacement in 64-bit mode whatever opsize holds.
-    assign near_branch = ((prefix.map == 3'd0) & (opcode[7:1] == 7'b1110100))
-                       | ((prefix.map == 3'd1) & (opcode[7:4] == 4'h8));
+    assign near_branch = (prefix.map == 3'd0) & (opcode[7:1] == 7'b1110100);
     assign operand_64 = mode64 & prefix.w;
     assign operand_16 = !operand_64 & prefix.opsize & !(mode64 & near_branch);
     assign address_64 = mode64 & !prefix.adsize;
