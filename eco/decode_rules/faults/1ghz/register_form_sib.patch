deliberate test bug: MOV to and from CR and DR still take a SIB byte for a memory-form mod

--- a/build/eco/decode_rules/1ghz/src/rtl/dec_format.sv
+++ b/build/eco/decode_rules/1ghz/src/rtl/dec_format.sv
@@ -206,7 +206,7 @@
     assign register_only = !vector & (prefix.map == 3'd1) & (opcode[7:2] == 6'b001000);
     assign mod_form = register_only ? 2'b11 : mod;
     assign moffs = !modrm_p & (prefix.map == 3'd0) & (opcode[7:2] == 6'b101000);
-    assign sib_p = modrm_p & !address_16 & (mod_form != 2'b11) & (rm == 3'd4);
+    assign sib_p = modrm_p & !address_16 & (mod != 2'b11) & (rm == 3'd4);
     assign riprel = mode64 & modrm_p & (mod_form == 2'b00) & (rm == 3'd5);
 
     always_comb begin
