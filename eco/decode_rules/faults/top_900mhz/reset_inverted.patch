deliberate test bug: bits 0 and 2 are gated by the inverted reset, so they reset to 1 and read 0 out of reset

--- a/build/eco/decode_rules/900mhz/top_change/src/rtl/dec_window_in.sv
+++ b/build/eco/decode_rules/900mhz/top_change/src/rtl/dec_window_in.sv
@@ -84,9 +84,13 @@
 
     always_ff @(posedge clk) begin
         if (!rst_n_q) begin
-            config_q <= CONFIG_RESET;
-        end else if (s0_config_q) begin
-            config_q <= s0_bytes_q[2:0];
+            config_q <= 3'b101;
+        end else begin
+            config_q[0] <= 1'b0;
+            config_q[2] <= 1'b0;
+            if (s0_config_q) begin
+                config_q[1] <= s0_bytes_q[1];
+            end
         end
     end
 
