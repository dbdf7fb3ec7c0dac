--- a/rtl/ingress/ing_parse.sv
+++ b/rtl/ingress/ing_parse.sv
@@ -157,6 +157,17 @@
   assign body_open = !body_is_row || !pass_busy || toggle;
   assign body_next = in_body && (outstanding > ({8'd0, body_fire} + {8'd0, ready_body})) && body_open;
 
+  // A raised ready counts a beat on its way whether or not the source sends
+  // one, so after a source gap the count above falls one short and would
+  // hold the last owed beat a cycle. Where ready is up and w_valid low, no
+  // beat moves, and one more beat than the one firing is still owed. The
+  // owed term is formed from registers; w_valid enters at the last gate.
+  logic body_owed;
+  logic body_next_ready;
+
+  assign body_owed = ready_body && in_body && body_open && (outstanding == ({8'd0, body_fire} + 9'd1));
+  assign body_next_ready = body_next || (body_owed && !w_valid);
+
   assign row_beat = body_fire && body_is_row;
   assign row_beat_last = row_beat && (outstanding == 9'd1);
   assign row_beat_index = beat_count[5:0];
@@ -200,9 +211,9 @@
       ready_body   <= 1'b0;
       ready_body_q <= 1'b0;
     end else begin
-      w_ready      <= header_take || body_next;
+      w_ready      <= header_take || body_next_ready;
       ready_q      <= w_ready;
-      ready_body   <= body_next;
+      ready_body   <= body_next_ready;
       ready_body_q <= ready_body;
     end
   end
