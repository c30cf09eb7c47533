deliberate test bug: bit 2 of the configuration resets to 1 again, as released

--- a/build/eco/decode_rules/1ghz/top_change/src/rtl/dec_window_in.sv
+++ b/build/eco/decode_rules/1ghz/top_change/src/rtl/dec_window_in.sv
@@ -79,7 +79,7 @@
     // configuration
     // compatibility mode with REX2 and EVEX off, set here and not in dec_pkg so that the tile's
     // sources stay as released
-    localparam logic [2:0] CONFIG_RESET = 3'b000;
+    localparam logic [2:0] CONFIG_RESET = 3'b100;
     logic [2:0] config_q;
 
     always_ff @(posedge clk) begin
