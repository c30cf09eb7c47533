deliberate test bug: the LOCK term reads ModRM bit 7 alone as mod = 3

--- a/build/eco/lock_undefined/src/rtl/dec_extract.sv
+++ b/build/eco/lock_undefined/src/rtl/dec_extract.sv
@@ -57,7 +57,7 @@
     end
 
     // lock without a memory operand
-    assign lock_undefined = prefix.lock & (!layout.modrm_p | (opc_bytes[1][7:6] == 2'b11));
+    assign lock_undefined = prefix.lock & (!layout.modrm_p | opc_bytes[1][7]);
 
     // exception priority
     always_comb begin
