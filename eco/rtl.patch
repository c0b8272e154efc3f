diff --git a/rtl/rs_engine.sv b/rtl/rs_engine.sv
index f71af26..5ee6890 100644
--- a/rtl/rs_engine.sv
+++ b/rtl/rs_engine.sv
@@ -256,8 +256,9 @@ module rs_engine (
             for (int i = 0; i < 16; i++) begin
               evaluator[i] <= '0;
             end
-            fallback <= erasure_count > double_t;
-            erasure_total <= (erasure_count > double_t) ? 5'd0 : erasure_count;
+            // At most 2t - 1 erasures, so that one check byte is left to detect a further error.
+            fallback <= erasure_count >= double_t;
+            erasure_total <= (erasure_count >= double_t) ? 5'd0 : erasure_count;
             codeword <= full_codeword;
             codeword_length <= take_length;
             gamma <= 8'd1;
@@ -673,4 +674,12 @@ module rs_engine (
     end
   end
 
+  // The take never passes on 2t erasures, so the jump from ERASE straight to OMEGA is no longer reached.
+  always_ff @(posedge clk) begin
+    if (rst_n) begin
+      assert (!(phase == ERASE && erasure_total >= double_t))
+        else $error("rs_engine: 2t or more erasures taken");
+    end
+  end
+
 endmodule
