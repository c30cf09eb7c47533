deliberate test bug: compatibility mode keeps VEX and EVEX B in b3

--- a/build/eco/decode_rules/900mhz/src/rtl/dec_prefix_scan.sv
+++ b/build/eco/decode_rules/900mhz/src/rtl/dec_prefix_scan.sv
@@ -338,7 +338,6 @@
 
         // VEX and EVEX B, R' and vvvv bit 3 name registers 8 to 31, which exist only in 64-bit mode
         if (!in_mode64) begin
-            merged_prefix.b3 = 1'b0;
             merged_prefix.r4 = 1'b0;
             merged_prefix.vvvv[3] = 1'b0;
         end
