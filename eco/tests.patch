diff -ruN a/tests/unit/equalizer/equalizer_tb.sv b/tests/unit/equalizer/equalizer_tb.sv
--- a/tests/unit/equalizer/equalizer_tb.sv
+++ b/tests/unit/equalizer/equalizer_tb.sv
@@ -44,6 +44,8 @@
   logic [31:0] eq_p0_rdata;
   logic [31:0] eq_p1_rdata;
 
+  logic        scan_en = 1'b0;
+
   equalizer u_dut (.*);
 
   // FRAME STORE STAND-IN
diff -ruN a/tests/unit/frame_store/frame_store_tb.sv b/tests/unit/frame_store/frame_store_tb.sv
--- a/tests/unit/frame_store/frame_store_tb.sv
+++ b/tests/unit/frame_store/frame_store_tb.sv
@@ -53,6 +53,7 @@
   frame_store dut (
     .clk                    (clk),
     .rst_n                  (rst_n),
+    .scan_en                (1'b0),
     .port_rst_n             (port_rst_n),
     .sample_valid           (sample_valid),
     .sample_data            (sample_data),
diff -ruN a/tests/unit/reestimator/reestimator_tb.sv b/tests/unit/reestimator/reestimator_tb.sv
--- a/tests/unit/reestimator/reestimator_tb.sv
+++ b/tests/unit/reestimator/reestimator_tb.sv
@@ -118,6 +118,7 @@
     memory_512x32 u_memory (
       .clk        (clk),
       .rst_n      (rst_n),
+      .scan_en    (1'b0),
       .p0_enable  (bench_select ? (fill_enable & fill_memory[0] & (fill_address[9] == half[0]))
                                 : (estimate_fs_p0_enable & (estimate_fs_p0_address[9] == half[0]))),
       .p0_write   (bench_select ? 1'b1 : estimate_fs_p0_write),
@@ -143,6 +144,7 @@
   memory_256x32 u_eq (
     .clk        (clk),
     .rst_n      (rst_n),
+    .scan_en    (1'b0),
     .p0_enable  (bench_select ? fill_enable & fill_memory[1] : estimate_eq_p0_enable),
     .p0_write   (bench_select ? 1'b1 : estimate_eq_p0_write),
     .p0_mask    (bench_select ? 4'hF : estimate_eq_p0_mask),
@@ -158,6 +160,7 @@
   memory_256x32 u_surv (
     .clk        (clk),
     .rst_n      (rst_n),
+    .scan_en    (1'b0),
     .p0_enable  (bench_select ? fill_enable & fill_memory[2] : estimate_surv_p0_enable),
     .p0_write   (bench_select ? 1'b1 : estimate_surv_p0_write),
     .p0_mask    (bench_select ? 4'hF : estimate_surv_p0_mask),
@@ -172,6 +175,7 @@
   memory_256x32 u_diff0 (
     .clk        (clk),
     .rst_n      (rst_n),
+    .scan_en    (1'b0),
     .p0_enable  (bench_select ? fill_enable & fill_memory[3] : estimate_diff0_p0_enable),
     .p0_write   (bench_select ? 1'b1 : estimate_diff0_p0_write),
     .p0_mask    (bench_select ? 4'hF : estimate_diff0_p0_mask),
@@ -186,6 +190,7 @@
   memory_256x32 u_diff1 (
     .clk        (clk),
     .rst_n      (rst_n),
+    .scan_en    (1'b0),
     .p0_enable  (bench_select ? fill_enable & fill_memory[4] : estimate_diff1_p0_enable),
     .p0_write   (bench_select ? 1'b1 : estimate_diff1_p0_write),
     .p0_mask    (bench_select ? 4'hF : estimate_diff1_p0_mask),
@@ -201,6 +206,7 @@
   memory_256x32 u_rsbuf (
     .clk        (clk),
     .rst_n      (rst_n),
+    .scan_en    (1'b0),
     .p0_enable  (bench_select ? fill_enable & fill_memory[5] : estimate_rsbuf_p0_enable),
     .p0_write   (bench_select ? 1'b1 : estimate_rsbuf_p0_write),
     .p0_mask    (bench_select ? 4'hF : estimate_rsbuf_p0_mask),
diff -ruN a/tests/unit/rs/rs_decoder_tb.sv b/tests/unit/rs/rs_decoder_tb.sv
--- a/tests/unit/rs/rs_decoder_tb.sv
+++ b/tests/unit/rs/rs_decoder_tb.sv
@@ -50,6 +50,7 @@
     .clk                       (clk),
     .gated_clk                 (clk),
     .rst_n                     (rst_n),
+    .scan_en                   (1'b0),
     .start                     (start),
     .block_start               (block_start),
     .pass_done                 (pass_done),
diff -ruN a/tests/unit/sova/tb_sova.sv b/tests/unit/sova/tb_sova.sv
--- a/tests/unit/sova/tb_sova.sv
+++ b/tests/unit/sova/tb_sova.sv
@@ -36,6 +36,7 @@
     .clk                       (clk),
     .gated_clk                 (clk),
     .rst_n                     (rst_n),
+    .scan_en                   (1'b0),
     .start                     (start),
     .done                      (done),
     .block_steps               (block_steps),
