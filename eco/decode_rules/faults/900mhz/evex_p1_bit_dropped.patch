deliberate test bug: EVEX with P1[2] clear is not #UD

--- a/build/eco/decode_rules/900mhz/src/rtl/dec_prefix_scan.sv
+++ b/build/eco/decode_rules/900mhz/src/rtl/dec_prefix_scan.sv
@@ -358,7 +358,7 @@
               | (rex2 & rex_counts)
               | d5_ud
               | (evex & !evex_enable)
-              | (evex & (n1[3] | !n2[2]))
+              | (evex & n1[3])
               | bad_map;
 
     // S3 register
