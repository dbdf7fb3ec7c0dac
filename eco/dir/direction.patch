diff --git a/rtl/ingress/ing_parse.sv b/rtl/ingress/ing_parse.sv
index 6483c2e..2c96ae0 100644
--- a/rtl/ingress/ing_parse.sv
+++ b/rtl/ingress/ing_parse.sv
@@ -37,13 +37,17 @@ module ing_parse (
   output logic [7:0]   row_dims,
   output logic [31:0]  scale,
   output logic [31:0]  coefficient_scale,
-  output logic [31:0]  column_base
+  output logic [31:0]  column_base,
+  output logic         direction_rows,
+  output logic         direction_columns
 );
 
   localparam logic [3:0] TYPE_CONFIG = 4'd1;
   localparam logic [3:0] TYPE_BLOCK = 4'd2;
   localparam logic [3:0] TYPE_ROW = 4'd3;
   localparam logic [3:0] TYPE_DRAIN = 4'd4;
+  localparam logic [3:0] TYPE_DIRECTION = 4'd5;
+  localparam logic [31:0] DIRECTION_KEY = 32'h0D1EC7ED;
 
   // Pin registers
   logic         valid_q;
@@ -69,6 +73,40 @@ module ing_parse (
   logic [31:0] row_count;
   logic       divider_busy;
 
+  // Loss direction
+  // A type-5 packet acts only with the key in bits 63:32. Such a header is
+  // hidden from the decode below until the config barrier has cleared, and
+  // is then taken at once as an ignored packet, while the direction takes
+  // its code. An unkeyed type-5 packet is ignored and taken at once, as
+  // before. The key is compared on the way into the pin register and the
+  // barrier is taken a cycle late, so that the hold costs the header decode
+  // one gate. The barrier cannot fall in that cycle, since a header is never
+  // visible within two cycles of a take.
+  logic header_unkeyed_q;
+  logic barrier_clear_q;
+  logic direction_wait;
+  logic direction_load;
+  logic valid_seen;
+
+  always_ff @(posedge clk) begin
+    header_unkeyed_q <= !((w_data[3:0] == TYPE_DIRECTION) && (w_data[63:32] == DIRECTION_KEY));
+    barrier_clear_q  <= config_clear;
+  end
+
+  assign direction_wait = !header_unkeyed_q && !in_body && !barrier_clear_q;
+  assign valid_seen = valid_q && !direction_wait;
+  assign direction_load = !header_unkeyed_q && valid_seen && !in_body && !ready_q && !w_ready;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      direction_rows    <= 1'b0;
+      direction_columns <= 1'b0;
+    end else if (direction_load) begin
+      direction_rows    <= data_q[9:8] == 2'd1;
+      direction_columns <= data_q[9:8] == 2'd2;
+    end
+  end
+
   // Header decode
   logic [3:0] header_type;
   logic       header_visible;
@@ -79,7 +117,7 @@ module ing_parse (
   logic       take_drain;
 
   assign header_type = data_q[3:0];
-  assign header_visible = !in_body && valid_q && !ready_q && !w_ready;
+  assign header_visible = !in_body && valid_seen && !ready_q && !w_ready;
   assign take_config = (header_type == TYPE_CONFIG) && config_clear;
   assign take_block = (header_type == TYPE_BLOCK) && !block_hold;
   assign take_row = (header_type == TYPE_ROW) && slot_free;
@@ -111,7 +149,7 @@ module ing_parse (
   logic       body_open;
   logic       body_next;
 
-  assign body_fire = valid_q && ready_body_q;
+  assign body_fire = valid_seen && ready_body_q;
   assign body_open = !body_is_row || !pass_busy || toggle;
   assign body_next = in_body && (outstanding > ({8'd0, body_fire} + {8'd0, ready_body})) && body_open;
 
diff --git a/rtl/ingress/ing_prob.sv b/rtl/ingress/ing_prob.sv
index 6919367..169c64f 100644
--- a/rtl/ingress/ing_prob.sv
+++ b/rtl/ingress/ing_prob.sv
@@ -13,6 +13,8 @@ module ing_prob (
 
   input  logic [31:0]  scale,
   input  logic [31:0]  coefficient_scale,
+  input  logic         direction_rows,
+  input  logic         direction_columns,
 
   input  logic         context_push,
   input  logic [31:0]  context_lse,
@@ -177,6 +179,14 @@ module ing_prob (
     endcase
   end
 
+  // Loss direction
+  // Rows only gives both items of a column the row's LSE, so u = e_r + e_r,
+  // and columns only gives both the column's, so u = e_c + e_c. Only the
+  // LSE select changes: the item kind still steers the pair below.
+  logic item_select;
+
+  assign item_select = direction_columns || (item_kind && !direction_rows);
+
   // Exponent arguments, x - lse
   logic [31:0] term_logit;
   logic [31:0] term_lse;
@@ -187,7 +197,7 @@ module ing_prob (
 
   always_ff @(posedge clk) begin
     term_logit <= logit_hold[item_column];
-    term_lse   <= item_kind ? {~lse_column[31], lse_column[30:0]} : {~row_lse[31], row_lse[30:0]};
+    term_lse   <= item_select ? {~lse_column[31], lse_column[30:0]} : {~row_lse[31], row_lse[30:0]};
   end
 
   always_ff @(posedge clk) begin
diff --git a/rtl/ingress/sge_ingress.sv b/rtl/ingress/sge_ingress.sv
index ce4ae1f..d0251c5 100644
--- a/rtl/ingress/sge_ingress.sv
+++ b/rtl/ingress/sge_ingress.sv
@@ -69,6 +69,8 @@ module sge_ingress #(
   logic [31:0]  scale;
   logic [31:0]  coefficient_scale;
   logic [31:0]  column_base;
+  logic         direction_rows;
+  logic         direction_columns;
 
   ing_parse u_parse (
     .clk               (clk),
@@ -83,6 +85,8 @@ module sge_ingress #(
     .slot_free         (slot_free),
     .block_hold        (block_hold),
     .config_clear      (config_clear),
+    .direction_rows    (direction_rows),
+    .direction_columns (direction_columns),
     .drain_go          (drain_go),
     .beat_data         (beat_data),
     .row_header        (row_header),
@@ -222,6 +226,8 @@ module sge_ingress #(
     .sum               (sum),
     .scale             (scale),
     .coefficient_scale (coefficient_scale),
+    .direction_rows    (direction_rows),
+    .direction_columns (direction_columns),
     .context_push      (context_push),
     .context_lse       (context_lse),
     .context_index     (context_index),
