deliberate test bug: the gated next states of bits 0 and 2 drive each other's register

--- a/build/eco/decode_rules/1ghz/top_change/src/rtl/dec_window_in.sv
+++ b/build/eco/decode_rules/1ghz/top_change/src/rtl/dec_window_in.sv
@@ -86,7 +86,9 @@
         if (!rst_n_q) begin
             config_q <= CONFIG_RESET;
         end else if (s0_config_q) begin
-            config_q <= s0_bytes_q[2:0];
+            config_q <= {s0_bytes_q[0], s0_bytes_q[1], s0_bytes_q[2]};
+        end else begin
+            config_q <= {config_q[0], config_q[1], config_q[2]};
         end
     end
 
