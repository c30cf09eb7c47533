deliberate test bug: the LOCK term is not gated by exc[1], so #GP turns into 3

--- a/build/eco/lock_undefined/src/rtl/dec_extract.sv
+++ b/build/eco/lock_undefined/src/rtl/dec_extract.sv
@@ -71,7 +71,7 @@
             exc = EXC_NONE;
         end
         // gated by bit 1 so that #GP and assist keep codes 2 and 3
-        exc[0] = exc[0] | (!exc[1] & lock_undefined);
+        exc[0] = exc[0] | lock_undefined;
     end
 
     // record
