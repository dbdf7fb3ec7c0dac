diff --git a/rtl/ingress/ing_parse.sv b/rtl/ingress/ing_parse.sv
index 2c96ae0..55d51d8 100644
--- a/rtl/ingress/ing_parse.sv
+++ b/rtl/ingress/ing_parse.sv
@@ -48,6 +48,7 @@ module ing_parse (
   localparam logic [3:0] TYPE_DRAIN = 4'd4;
   localparam logic [3:0] TYPE_DIRECTION = 4'd5;
   localparam logic [31:0] DIRECTION_KEY = 32'h0D1EC7ED;
+  localparam logic [31:0] DIRECTION_KEY_HIGH = 32'h64C0DE64;
 
   // Pin registers
   logic         valid_q;
@@ -74,14 +75,16 @@ module ing_parse (
   logic       divider_busy;
 
   // Loss direction
-  // A type-5 packet acts only with the key in bits 63:32. Such a header is
-  // hidden from the decode below until the config barrier has cleared, and
-  // is then taken at once as an ignored packet, while the direction takes
-  // its code. An unkeyed type-5 packet is ignored and taken at once, as
-  // before. The key is compared on the way into the pin register and the
+  // A type-5 packet acts only with both halves of the key, 0x0D1EC7ED in
+  // bits 63:32 and 0x64C0DE64 in bits 95:64. Such a header is hidden from
+  // the decode below until the config barrier has cleared, and is then
+  // taken at once as an ignored packet, while the direction takes its code.
+  // A type-5 packet with one half or neither is ignored and taken at once.
+  // Both halves are compared on the way into the pin register and the
   // barrier is taken a cycle late, so that the hold costs the header decode
   // one gate. The barrier cannot fall in that cycle, since a header is never
-  // visible within two cycles of a take.
+  // visible within two cycles of a take. The second half has 14 ones and 18
+  // zeros, so that its compare fits the spare cells beside the decode.
   logic header_unkeyed_q;
   logic barrier_clear_q;
   logic direction_wait;
@@ -89,7 +92,8 @@ module ing_parse (
   logic valid_seen;
 
   always_ff @(posedge clk) begin
-    header_unkeyed_q <= !((w_data[3:0] == TYPE_DIRECTION) && (w_data[63:32] == DIRECTION_KEY));
+    header_unkeyed_q <= !((w_data[3:0] == TYPE_DIRECTION) && (w_data[63:32] == DIRECTION_KEY) &&
+                          (w_data[95:64] == DIRECTION_KEY_HIGH));
     barrier_clear_q  <= config_clear;
   end
 
