diff --git a/rtl/sram_dp_512x32.sv b/rtl/sram_dp_512x32.sv
index ec60ac6..7a9692e 100644
--- a/rtl/sram_dp_512x32.sv
+++ b/rtl/sram_dp_512x32.sv
@@ -71,10 +71,10 @@ module sram_dp_512x32 (
     .mem_dout (b_dout)
   );
 
-  // no access and no BIST data toggling while scan chains shift
+  // every port deselected and no BIST data toggling while scan chains shift
   RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
     .A_CLK       (clk),
-    .A_MEN       (a_men),
+    .A_MEN       (a_men && !scan_en),
     .A_WEN       (a_wen && !scan_en),
     .A_REN       (a_ren && !scan_en),
     .A_ADDR      (a_addr),
@@ -84,14 +84,14 @@ module sram_dp_512x32 (
     .A_BM        ({32{1'b1}}),
     .A_BIST_CLK  (clk),
     .A_BIST_EN   (a_bist_en),
-    .A_BIST_MEN  (a_bist_men),
+    .A_BIST_MEN  (a_bist_men && !scan_en),
     .A_BIST_WEN  (a_bist_wen && !scan_en),
     .A_BIST_REN  (a_bist_ren && !scan_en),
     .A_BIST_ADDR (a_bist_addr),
     .A_BIST_DIN  (a_bist_din & {32{!scan_en}}),
     .A_BIST_BM   ({32{1'b1}}),
     .B_CLK       (clk),
-    .B_MEN       (b_men),
+    .B_MEN       (b_men && !scan_en),
     .B_WEN       (b_wen && !scan_en),
     .B_REN       (b_ren && !scan_en),
     .B_ADDR      (b_addr),
@@ -101,7 +101,7 @@ module sram_dp_512x32 (
     .B_BM        ({32{1'b1}}),
     .B_BIST_CLK  (clk),
     .B_BIST_EN   (b_bist_en),
-    .B_BIST_MEN  (b_bist_men),
+    .B_BIST_MEN  (b_bist_men && !scan_en),
     .B_BIST_WEN  (b_bist_wen && !scan_en),
     .B_BIST_REN  (b_bist_ren && !scan_en),
     .B_BIST_ADDR (b_bist_addr),
diff --git a/rtl/sram_sp_1024x32.sv b/rtl/sram_sp_1024x32.sv
index 5bebe14..02de95b 100644
--- a/rtl/sram_sp_1024x32.sv
+++ b/rtl/sram_sp_1024x32.sv
@@ -38,10 +38,10 @@ module sram_sp_1024x32 (
     .mem_dout (dout)
   );
 
-  // no access and no BIST data toggling while scan chains shift
+  // every port deselected and no BIST data toggling while scan chains shift
   RM_IHPSG13_1P_1024x32_c2_bm_bist u_macro (
     .A_CLK       (clk),
-    .A_MEN       (men),
+    .A_MEN       (men && !scan_en),
     .A_WEN       (wen && !scan_en),
     .A_REN       (ren && !scan_en),
     .A_ADDR      (addr),
@@ -51,7 +51,7 @@ module sram_sp_1024x32 (
     .A_BM        ({32{1'b1}}),
     .A_BIST_CLK  (clk),
     .A_BIST_EN   (bist_en),
-    .A_BIST_MEN  (bist_men),
+    .A_BIST_MEN  (bist_men && !scan_en),
     .A_BIST_WEN  (bist_wen && !scan_en),
     .A_BIST_REN  (bist_ren && !scan_en),
     .A_BIST_ADDR (bist_addr),
diff --git a/rtl/sram_sp_1024x64.sv b/rtl/sram_sp_1024x64.sv
index 03b8d15..620682b 100644
--- a/rtl/sram_sp_1024x64.sv
+++ b/rtl/sram_sp_1024x64.sv
@@ -38,10 +38,10 @@ module sram_sp_1024x64 (
     .mem_dout (dout)
   );
 
-  // no access and no BIST data toggling while scan chains shift
+  // every port deselected and no BIST data toggling while scan chains shift
   RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
     .A_CLK       (clk),
-    .A_MEN       (men),
+    .A_MEN       (men && !scan_en),
     .A_WEN       (wen && !scan_en),
     .A_REN       (ren && !scan_en),
     .A_ADDR      (addr),
@@ -51,7 +51,7 @@ module sram_sp_1024x64 (
     .A_BM        ({64{1'b1}}),
     .A_BIST_CLK  (clk),
     .A_BIST_EN   (bist_en),
-    .A_BIST_MEN  (bist_men),
+    .A_BIST_MEN  (bist_men && !scan_en),
     .A_BIST_WEN  (bist_wen && !scan_en),
     .A_BIST_REN  (bist_ren && !scan_en),
     .A_BIST_ADDR (bist_addr),
diff --git a/rtl/sram_sp_256x64.sv b/rtl/sram_sp_256x64.sv
index 9e8d1b2..3b032a3 100644
--- a/rtl/sram_sp_256x64.sv
+++ b/rtl/sram_sp_256x64.sv
@@ -38,10 +38,10 @@ module sram_sp_256x64 (
     .mem_dout (dout)
   );
 
-  // no access and no BIST data toggling while scan chains shift
+  // every port deselected and no BIST data toggling while scan chains shift
   RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
     .A_CLK       (clk),
-    .A_MEN       (men),
+    .A_MEN       (men && !scan_en),
     .A_WEN       (wen && !scan_en),
     .A_REN       (ren && !scan_en),
     .A_ADDR      (addr),
@@ -51,7 +51,7 @@ module sram_sp_256x64 (
     .A_BM        ({64{1'b1}}),
     .A_BIST_CLK  (clk),
     .A_BIST_EN   (bist_en),
-    .A_BIST_MEN  (bist_men),
+    .A_BIST_MEN  (bist_men && !scan_en),
     .A_BIST_WEN  (bist_wen && !scan_en),
     .A_BIST_REN  (bist_ren && !scan_en),
     .A_BIST_ADDR (bist_addr),
diff --git a/rtl/sram_sp_512x16.sv b/rtl/sram_sp_512x16.sv
index 58a8dd0..92d91ca 100644
--- a/rtl/sram_sp_512x16.sv
+++ b/rtl/sram_sp_512x16.sv
@@ -38,10 +38,10 @@ module sram_sp_512x16 (
     .mem_dout (dout)
   );
 
-  // no access and no BIST data toggling while scan chains shift
+  // every port deselected and no BIST data toggling while scan chains shift
   RM_IHPSG13_1P_512x16_c2_bm_bist u_macro (
     .A_CLK       (clk),
-    .A_MEN       (men),
+    .A_MEN       (men && !scan_en),
     .A_WEN       (wen && !scan_en),
     .A_REN       (ren && !scan_en),
     .A_ADDR      (addr),
@@ -51,7 +51,7 @@ module sram_sp_512x16 (
     .A_BM        ({16{1'b1}}),
     .A_BIST_CLK  (clk),
     .A_BIST_EN   (bist_en),
-    .A_BIST_MEN  (bist_men),
+    .A_BIST_MEN  (bist_men && !scan_en),
     .A_BIST_WEN  (bist_wen && !scan_en),
     .A_BIST_REN  (bist_ren && !scan_en),
     .A_BIST_ADDR (bist_addr),
diff --git a/rtl/sram_sp_512x32.sv b/rtl/sram_sp_512x32.sv
index 62f0962..6c1303e 100644
--- a/rtl/sram_sp_512x32.sv
+++ b/rtl/sram_sp_512x32.sv
@@ -38,10 +38,10 @@ module sram_sp_512x32 (
     .mem_dout (dout)
   );
 
-  // no access and no BIST data toggling while scan chains shift
+  // every port deselected and no BIST data toggling while scan chains shift
   RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
     .A_CLK       (clk),
-    .A_MEN       (men),
+    .A_MEN       (men && !scan_en),
     .A_WEN       (wen && !scan_en),
     .A_REN       (ren && !scan_en),
     .A_ADDR      (addr),
@@ -51,7 +51,7 @@ module sram_sp_512x32 (
     .A_BM        ({32{1'b1}}),
     .A_BIST_CLK  (clk),
     .A_BIST_EN   (bist_en),
-    .A_BIST_MEN  (bist_men),
+    .A_BIST_MEN  (bist_men && !scan_en),
     .A_BIST_WEN  (bist_wen && !scan_en),
     .A_BIST_REN  (bist_ren && !scan_en),
     .A_BIST_ADDR (bist_addr),
diff --git a/tb/helston_tb.sv b/tb/helston_tb.sv
index ffbc10e..0239656 100644
--- a/tb/helston_tb.sv
+++ b/tb/helston_tb.sv
@@ -2507,6 +2507,8 @@ module helston_tb;
       fail("bist_done or bist_fail held 1 us after bist_en fell in test mode");
     end
 
+    check_scan_macros();
+
     // back to functional mode
     rst_n = 1'b0;
     #(50.0);
@@ -2705,6 +2707,58 @@ module helston_tb;
     end
   endtask
 
+  // Scan shift with toggling data, at the end of the test-mode part of the scan_clock run. As in a tester's first
+  // load, scan_en rises while rst_n is low, so the shift starts from the reset state with no clock edge before it.
+  // Random bits then enter every scan_in pin at each scan_clk edge for longer than the longest chain, so that they
+  // pass through the BIST engines' state flops and the sources of the macro selects whatever the chain order. Zeros
+  // flush every chain before scan_en falls. The macro models count each access around a change of BIST_EN and each
+  // write collision, and neither count may grow from the second shift to the end. The RTL has no chains, so there
+  // the window checks the selects' hold alone.
+  localparam int SCAN_TOGGLE_SHIFTS = 1200;
+  localparam int SCAN_FLUSH_SHIFTS = 700;
+
+  task automatic check_scan_macros();
+    int violations_start;
+    int collisions_start;
+    int violations;
+    int collisions;
+    rst_n = 1'b0;
+    #(50.0);
+    scan_en = 1'b1;
+    pulse_reset(300.0 + $urandom_range(0, 100));
+    monitors_on = 1'b0;
+    port_checking = 1'b0;
+    port_discard();
+
+    // the models' first two edges after the reset compare with the state before it
+    repeat (8) begin
+      @(posedge scan_clk);
+    end
+    #(2.0);
+    violations_start = sram_fault_pkg::bist_enable_violations;
+    collisions_start = sram_fault_pkg::port_collisions;
+    for (int edge_number = 0; edge_number < 4 * (SCAN_TOGGLE_SHIFTS + SCAN_FLUSH_SHIFTS); edge_number++) begin
+      scan_in = (edge_number < 4 * SCAN_TOGGLE_SHIFTS) ? 8'($urandom()) : 8'h0;
+      @(posedge scan_clk);
+      #(2.0);
+    end
+    scan_en = 1'b0;
+    repeat (40) begin
+      @(posedge scan_clk);
+    end
+
+    violations = sram_fault_pkg::bist_enable_violations - violations_start;
+    collisions = sram_fault_pkg::port_collisions - collisions_start;
+    if (violations != 0 || collisions != 0) begin
+      fail($sformatf("scan macros: %0d macro accesses around a change of BIST_EN, %0d write collisions", violations,
+                     collisions));
+    end else begin
+      note($sformatf("scan macros: no macro access around a change of BIST_EN through %0d shifts of toggling data",
+                     SCAN_TOGGLE_SHIFTS));
+    end
+    monitors_on = 1'b1;
+  endtask
+
   // main
   initial begin : main
     if (!$value$plusargs("test=%s", test_name)) begin
