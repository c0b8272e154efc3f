--- a/rtl/register_ring.sv
+++ b/rtl/register_ring.sv
@@ -100,6 +100,7 @@
   // FRAME RECOGNITION
   logic [39:0] shift;
   logic [5:0]  body_count;
+  logic        frame_boundary;
   logic        frame_start;
   logic        frame_take;
   logic        frame_write;
@@ -108,18 +109,21 @@
   logic [15:0] read_value;
   logic [6:0]  control;
 
-  assign frame_start = shift[39] && body_count == 6'd0 && settled && port_open;
+  assign frame_boundary = shift[39] && body_count == 6'd0;
+  assign frame_start = frame_boundary && settled && port_open;
   assign frame_take = frame_start && shift[37:32] == NodeAddress && !shift[7];
   assign frame_write = shift[38];
   assign frame_address = shift[31:24];
   assign frame_data = shift[23:8];
   assign ring_out = shift[39];
 
-  always_ff @(posedge ring_clk or negedge ring_logic_rst_n) begin
-    if (!ring_logic_rst_n) begin
-      body_count <= 6'd0;
-    end else if (frame_start) begin
+  // Frames keep passing while the node is in reset, so the body count has no reset and follows them through it. With the
+  // last 39 stages all 0 no start bit can be missed, so the count clears there, which also settles it after power-up.
+  always_ff @(posedge ring_clk) begin
+    if (frame_boundary) begin
       body_count <= 6'd39;
+    end else if (shift[39:1] == 39'd0) begin
+      body_count <= 6'd0;
     end else if (body_count != 6'd0) begin
       body_count <= body_count - 6'd1;
     end
