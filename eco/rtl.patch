diff -ruN a/rtl/equalizer.sv b/rtl/equalizer.sv
--- a/rtl/equalizer.sv
+++ b/rtl/equalizer.sv
@@ -3,6 +3,7 @@
   input  logic        clk,        // free clock of EQ and its port 0 requests
   input  logic        gated_clk,
   input  logic        rst_n,
+  input  logic        scan_en,    // holds the SRAM ports deselected in shift
 
   input  logic        start,
   output logic        done,
@@ -345,6 +346,7 @@
   memory_256x32 u_eq_memory (
     .clk        (clk),
     .rst_n      (rst_n),
+    .scan_en    (scan_en),
     .p0_enable  (eq_p0_enable),
     .p0_write   (eq_p0_write),
     .p0_mask    (eq_p0_mask),
diff -ruN a/rtl/frame_store.sv b/rtl/frame_store.sv
--- a/rtl/frame_store.sv
+++ b/rtl/frame_store.sv
@@ -2,6 +2,7 @@
 module frame_store (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,    // holds the SRAM ports deselected in shift
   input  logic        port_rst_n,
 
   // SAMPLE AND DESCRIPTOR PORTS
@@ -232,6 +233,7 @@
     memory_512x32 u_memory (
       .clk        (clk),
       .rst_n      (rst_n),
+      .scan_en    (scan_en),
       .p0_enable  (p0_enable),
       .p0_write   (p0_write),
       .p0_mask    (p0_mask),
diff -ruN a/rtl/ihp/memory_256x32.sv b/rtl/ihp/memory_256x32.sv
--- a/rtl/ihp/memory_256x32.sv
+++ b/rtl/ihp/memory_256x32.sv
@@ -2,6 +2,7 @@
 module memory_256x32 (
   input  logic          clk,
   input  logic          rst_n,
+  input  logic          scan_en,
   input  logic          p0_enable,
   input  logic          p0_write,
   input  logic [3:0]    p0_mask,
@@ -16,6 +17,8 @@
   logic [31:0] p0_dout;
   logic [31:0] p1_dout;
   logic [31:0] p0_bit_mask;
+  logic        p0_select;
+  logic        p1_select;
   logic        p0_reading;
   logic        p1_reading;
   logic        p0_clk;
@@ -23,19 +26,25 @@
 
   assign p0_bit_mask = {{8{p0_mask[3]}}, {8{p0_mask[2]}}, {8{p0_mask[1]}}, {8{p0_mask[0]}}};
 
+  // TEST HOLD
+  // While scan_en is 1 (shift) both ports are deselected and their clock gates stay closed, whatever the scanned selects
+  // hold, so the SRAM keeps its contents over shift and the macro is not clocked. The hold keys on scan_en alone: with
+  // test_mode at 1 and scan_en at 0 (the reset bypass, and capture) both ports work as in the functional mode.
+  assign p0_select = p0_enable & ~scan_en;
+  assign p1_select = p1_enable & ~scan_en;
+
   // PORT CLOCK GATES
-  // Each port is clocked only in cycles where it is selected. The test enable is tied low, so in shift a port is clocked
-  // exactly when its scrambled select is high, as an ungated port would access the macro, and its contents are not kept.
+  // Each port is clocked only in cycles where it is selected. The test enable is tied low, so no port is clocked in shift.
   clock_gate u_p0_gate (
     .clk         (clk),
-    .enable      (p0_enable),
+    .enable      (p0_select),
     .test_enable (1'b0),
     .gated_clk   (p0_clk)
   );
 
   clock_gate u_p1_gate (
     .clk         (clk),
-    .enable      (p1_enable),
+    .enable      (p1_select),
     .test_enable (1'b0),
     .gated_clk   (p1_clk)
   );
@@ -43,9 +52,9 @@
   // Port A reads and writes, port B only reads. Both delay pins are tied high as the macro's datasheet asks.
   RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
     .A_CLK       (p0_clk),
-    .A_MEN       (p0_enable),
-    .A_WEN       (p0_enable & p0_write),
-    .A_REN       (p0_enable & ~p0_write),
+    .A_MEN       (p0_select),
+    .A_WEN       (p0_select & p0_write),
+    .A_REN       (p0_select & ~p0_write),
     .A_ADDR      (p0_address),
     .A_DIN       (p0_wdata),
     .A_DLY       (1'b1),
@@ -60,9 +69,9 @@
     .A_BIST_DIN  (32'd0),
     .A_BIST_BM   (32'd0),
     .B_CLK       (p1_clk),
-    .B_MEN       (p1_enable),
+    .B_MEN       (p1_select),
     .B_WEN       (1'b0),
-    .B_REN       (p1_enable),
+    .B_REN       (p1_select),
     .B_ADDR      (p1_address),
     .B_DIN       (32'd0),
     .B_DLY       (1'b1),
@@ -101,7 +110,7 @@
   // Neither port resolves a write and a read of one address in one cycle.
   always_ff @(posedge clk) begin
     if (rst_n) begin
-      assert (!(p0_enable && p0_write && p1_enable && p0_address == p1_address))
+      assert (!(p0_select && p0_write && p1_select && p0_address == p1_address))
         else $error("memory_256x32: write and read of address %0d in one cycle", p0_address);
     end
   end
diff -ruN a/rtl/ihp/memory_512x32.sv b/rtl/ihp/memory_512x32.sv
--- a/rtl/ihp/memory_512x32.sv
+++ b/rtl/ihp/memory_512x32.sv
@@ -2,6 +2,7 @@
 module memory_512x32 (
   input  logic          clk,
   input  logic          rst_n,
+  input  logic          scan_en,
   input  logic          p0_enable,
   input  logic          p0_write,
   input  logic [3:0]    p0_mask,
@@ -16,6 +17,8 @@
   logic [31:0] p0_dout;
   logic [31:0] p1_dout;
   logic [31:0] p0_bit_mask;
+  logic        p0_select;
+  logic        p1_select;
   logic        p0_reading;
   logic        p1_reading;
   logic        p0_clk;
@@ -23,19 +26,25 @@
 
   assign p0_bit_mask = {{8{p0_mask[3]}}, {8{p0_mask[2]}}, {8{p0_mask[1]}}, {8{p0_mask[0]}}};
 
+  // TEST HOLD
+  // While scan_en is 1 (shift) both ports are deselected and their clock gates stay closed, whatever the scanned selects
+  // hold, so the SRAM keeps its contents over shift and the macro is not clocked. The hold keys on scan_en alone: with
+  // test_mode at 1 and scan_en at 0 (the reset bypass, and capture) both ports work as in the functional mode.
+  assign p0_select = p0_enable & ~scan_en;
+  assign p1_select = p1_enable & ~scan_en;
+
   // PORT CLOCK GATES
-  // Each port is clocked only in cycles where it is selected. The test enable is tied low, so in shift a port is clocked
-  // exactly when its scrambled select is high, as an ungated port would access the macro, and its contents are not kept.
+  // Each port is clocked only in cycles where it is selected. The test enable is tied low, so no port is clocked in shift.
   clock_gate u_p0_gate (
     .clk         (clk),
-    .enable      (p0_enable),
+    .enable      (p0_select),
     .test_enable (1'b0),
     .gated_clk   (p0_clk)
   );
 
   clock_gate u_p1_gate (
     .clk         (clk),
-    .enable      (p1_enable),
+    .enable      (p1_select),
     .test_enable (1'b0),
     .gated_clk   (p1_clk)
   );
@@ -43,9 +52,9 @@
   // Port A reads and writes, port B only reads. Both delay pins are tied high as the macro's datasheet asks.
   RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
     .A_CLK       (p0_clk),
-    .A_MEN       (p0_enable),
-    .A_WEN       (p0_enable & p0_write),
-    .A_REN       (p0_enable & ~p0_write),
+    .A_MEN       (p0_select),
+    .A_WEN       (p0_select & p0_write),
+    .A_REN       (p0_select & ~p0_write),
     .A_ADDR      (p0_address),
     .A_DIN       (p0_wdata),
     .A_DLY       (1'b1),
@@ -60,9 +69,9 @@
     .A_BIST_DIN  (32'd0),
     .A_BIST_BM   (32'd0),
     .B_CLK       (p1_clk),
-    .B_MEN       (p1_enable),
+    .B_MEN       (p1_select),
     .B_WEN       (1'b0),
-    .B_REN       (p1_enable),
+    .B_REN       (p1_select),
     .B_ADDR      (p1_address),
     .B_DIN       (32'd0),
     .B_DLY       (1'b1),
@@ -101,7 +110,7 @@
   // Neither port resolves a write and a read of one address in one cycle.
   always_ff @(posedge clk) begin
     if (rst_n) begin
-      assert (!(p0_enable && p0_write && p1_enable && p0_address == p1_address))
+      assert (!(p0_select && p0_write && p1_select && p0_address == p1_address))
         else $error("memory_512x32: write and read of address %0d in one cycle", p0_address);
     end
   end
diff -ruN a/rtl/iliamna_fec.sv b/rtl/iliamna_fec.sv
--- a/rtl/iliamna_fec.sv
+++ b/rtl/iliamna_fec.sv
@@ -204,6 +204,7 @@
   frame_store u_frame_store (
     .clk                    (clk),
     .rst_n                  (logic_rst_n),
+    .scan_en                (scan_en),
     .port_rst_n             (port_rst_n),
     .sample_valid           (sample_valid),
     .sample_data            (sample_data),
@@ -313,6 +314,7 @@
     .clk                    (clk),
     .gated_clk              (clk),
     .rst_n                  (logic_rst_n),
+    .scan_en                (scan_en),
     .start                  (pass_start),
     .done                   (equalizer_done),
     .block_modulation       (block_modulation),
@@ -351,6 +353,7 @@
     .clk                       (clk),
     .gated_clk                 (clk),
     .rst_n                     (logic_rst_n),
+    .scan_en                   (scan_en),
     .start                     (pass_start),
     .done                      (sova_done),
     .block_steps               (block_steps),
@@ -397,6 +400,7 @@
     .clk                       (clk),
     .gated_clk                 (clk),
     .rst_n                     (logic_rst_n),
+    .scan_en                   (scan_en),
     .start                     (pass_start),
     .block_start               (block_start),
     .pass_done                 (rs_pass_done),
diff -ruN a/rtl/rs_decoder.sv b/rtl/rs_decoder.sv
--- a/rtl/rs_decoder.sv
+++ b/rtl/rs_decoder.sv
@@ -3,6 +3,7 @@
   input  logic        clk,        // free clock of RSBUF
   input  logic        gated_clk,
   input  logic        rst_n,
+  input  logic        scan_en,    // holds the SRAM ports deselected in shift
 
   input  logic        start,
   input  logic        block_start,
@@ -295,6 +296,7 @@
   memory_256x32 u_rsbuf (
     .clk        (clk),
     .rst_n      (rst_n),
+    .scan_en    (scan_en),
     .p0_enable  (p0_enable),
     .p0_write   (p0_write),
     .p0_mask    (p0_mask),
diff -ruN a/rtl/sky130/memory_256x32.sv b/rtl/sky130/memory_256x32.sv
--- a/rtl/sky130/memory_256x32.sv
+++ b/rtl/sky130/memory_256x32.sv
@@ -2,6 +2,7 @@
 module memory_256x32 (
   input  logic          clk,
   input  logic          rst_n,
+  input  logic          scan_en,
   input  logic          p0_enable,
   input  logic          p0_write,
   input  logic [3:0]    p0_mask,
@@ -15,24 +16,32 @@
 
   logic [31:0] p0_dout;
   logic [31:0] p1_dout;
+  logic        p0_select;
+  logic        p1_select;
   logic        p0_reading;
   logic        p1_reading;
   logic        p0_clk;
   logic        p1_clk;
 
+  // TEST HOLD
+  // While scan_en is 1 (shift) both ports are deselected and their clock gates stay closed, whatever the scanned selects
+  // hold, so the SRAM keeps its contents over shift and the macro is not clocked. The hold keys on scan_en alone: with
+  // test_mode at 1 and scan_en at 0 (the reset bypass, and capture) both ports work as in the functional mode.
+  assign p0_select = p0_enable & ~scan_en;
+  assign p1_select = p1_enable & ~scan_en;
+
   // PORT CLOCK GATES
-  // Each port is clocked only in cycles where it is selected. The test enable is tied low, so in shift a port is clocked
-  // exactly when its scrambled select is high, as an ungated port would access the macro, and its contents are not kept.
+  // Each port is clocked only in cycles where it is selected. The test enable is tied low, so no port is clocked in shift.
   clock_gate u_p0_gate (
     .clk         (clk),
-    .enable      (p0_enable),
+    .enable      (p0_select),
     .test_enable (1'b0),
     .gated_clk   (p0_clk)
   );
 
   clock_gate u_p1_gate (
     .clk         (clk),
-    .enable      (p1_enable),
+    .enable      (p1_select),
     .test_enable (1'b0),
     .gated_clk   (p1_clk)
   );
@@ -41,14 +50,14 @@
     .VERBOSE(0)
   ) u_macro (
     .clk0   (p0_clk),
-    .csb0   (~p0_enable),
+    .csb0   (~p0_select),
     .web0   (~p0_write),
     .wmask0 (p0_mask),
     .addr0  (p0_address),
     .din0   (p0_wdata),
     .dout0  (p0_dout),
     .clk1   (p1_clk),
-    .csb1   (~p1_enable),
+    .csb1   (~p1_select),
     .addr1  (p1_address),
     .dout1  (p1_dout)
   );
@@ -77,7 +86,7 @@
   // Neither port resolves a write and a read of one address in one cycle.
   always_ff @(posedge clk) begin
     if (rst_n) begin
-      assert (!(p0_enable && p0_write && p1_enable && p0_address == p1_address))
+      assert (!(p0_select && p0_write && p1_select && p0_address == p1_address))
         else $error("memory_256x32: write and read of address %0d in one cycle", p0_address);
     end
   end
diff -ruN a/rtl/sky130/memory_512x32.sv b/rtl/sky130/memory_512x32.sv
--- a/rtl/sky130/memory_512x32.sv
+++ b/rtl/sky130/memory_512x32.sv
@@ -2,6 +2,7 @@
 module memory_512x32 (
   input  logic          clk,
   input  logic          rst_n,
+  input  logic          scan_en,
   input  logic          p0_enable,
   input  logic          p0_write,
   input  logic [3:0]    p0_mask,
@@ -15,24 +16,32 @@
 
   logic [31:0] p0_dout;
   logic [31:0] p1_dout;
+  logic        p0_select;
+  logic        p1_select;
   logic        p0_reading;
   logic        p1_reading;
   logic        p0_clk;
   logic        p1_clk;
 
+  // TEST HOLD
+  // While scan_en is 1 (shift) both ports are deselected and their clock gates stay closed, whatever the scanned selects
+  // hold, so the SRAM keeps its contents over shift and the macro is not clocked. The hold keys on scan_en alone: with
+  // test_mode at 1 and scan_en at 0 (the reset bypass, and capture) both ports work as in the functional mode.
+  assign p0_select = p0_enable & ~scan_en;
+  assign p1_select = p1_enable & ~scan_en;
+
   // PORT CLOCK GATES
-  // Each port is clocked only in cycles where it is selected. The test enable is tied low, so in shift a port is clocked
-  // exactly when its scrambled select is high, as an ungated port would access the macro, and its contents are not kept.
+  // Each port is clocked only in cycles where it is selected. The test enable is tied low, so no port is clocked in shift.
   clock_gate u_p0_gate (
     .clk         (clk),
-    .enable      (p0_enable),
+    .enable      (p0_select),
     .test_enable (1'b0),
     .gated_clk   (p0_clk)
   );
 
   clock_gate u_p1_gate (
     .clk         (clk),
-    .enable      (p1_enable),
+    .enable      (p1_select),
     .test_enable (1'b0),
     .gated_clk   (p1_clk)
   );
@@ -41,14 +50,14 @@
     .VERBOSE(0)
   ) u_macro (
     .clk0   (p0_clk),
-    .csb0   (~p0_enable),
+    .csb0   (~p0_select),
     .web0   (~p0_write),
     .wmask0 (p0_mask),
     .addr0  (p0_address),
     .din0   (p0_wdata),
     .dout0  (p0_dout),
     .clk1   (p1_clk),
-    .csb1   (~p1_enable),
+    .csb1   (~p1_select),
     .addr1  (p1_address),
     .dout1  (p1_dout)
   );
@@ -77,7 +86,7 @@
   // Neither port resolves a write and a read of one address in one cycle.
   always_ff @(posedge clk) begin
     if (rst_n) begin
-      assert (!(p0_enable && p0_write && p1_enable && p0_address == p1_address))
+      assert (!(p0_select && p0_write && p1_select && p0_address == p1_address))
         else $error("memory_512x32: write and read of address %0d in one cycle", p0_address);
     end
   end
diff -ruN a/rtl/sova_decoder.sv b/rtl/sova_decoder.sv
--- a/rtl/sova_decoder.sv
+++ b/rtl/sova_decoder.sv
@@ -5,6 +5,7 @@
   input  logic        clk,        // free clock of SURV, DIFF0 and DIFF1
   input  logic        gated_clk,
   input  logic        rst_n,
+  input  logic        scan_en,    // holds the SRAM ports deselected in shift
   input  logic        start,
   output logic        done,
   input  logic [11:0] block_steps,
@@ -241,6 +242,7 @@
   memory_256x32 u_surv (
     .clk        (clk),
     .rst_n      (rst_n),
+    .scan_en    (scan_en),
     .p0_enable  (surv_p0_enable),
     .p0_write   (surv_p0_write),
     .p0_mask    (surv_p0_mask),
@@ -255,6 +257,7 @@
   memory_256x32 u_diff0 (
     .clk        (clk),
     .rst_n      (rst_n),
+    .scan_en    (scan_en),
     .p0_enable  (diff0_p0_enable),
     .p0_write   (diff0_p0_write),
     .p0_mask    (diff0_p0_mask),
@@ -269,6 +272,7 @@
   memory_256x32 u_diff1 (
     .clk        (clk),
     .rst_n      (rst_n),
+    .scan_en    (scan_en),
     .p0_enable  (diff1_p0_enable),
     .p0_write   (diff1_p0_write),
     .p0_mask    (diff1_p0_mask),
