diff --git a/design.json b/design.json
index a0af6b8..708c0ee 100644
--- a/design.json
+++ b/design.json
@@ -114,7 +114,8 @@
       "+test=ring +seed=9",
       "+test=bist +seed=10",
       "+test=bist_fault +seed=11",
-      "+test=scan_clock +seed=12"
+      "+test=scan_clock +seed=12",
+      "+test=scan_macros +seed=14"
     ],
     "timescale": "1ns/1ps"
   },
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
index ffbc10e..4279cc0 100644
--- a/tb/helston_tb.sv
+++ b/tb/helston_tb.sv
@@ -2705,6 +2705,60 @@ module helston_tb;
     end
   endtask
 
+  // Scan shift with toggling data in test mode. As in a tester's first load, scan_en rises while rst_n is low, so
+  // the shift starts from the reset state with no clock edge before it. Random bits then enter every scan_in pin at
+  // each scan_clk edge for longer than the longest chain, so that they pass through the BIST engines' state flops
+  // and the sources of the macro selects whatever the chain order. Zeros flush every chain before scan_en falls.
+  // The macro models count each access around a change of BIST_EN and each write collision, and neither count may
+  // grow from the second shift to the end. The RTL has no chains, so there the window checks the selects' hold
+  // alone.
+  localparam int SCAN_TOGGLE_SHIFTS = 1200;
+  localparam int SCAN_FLUSH_SHIFTS = 700;
+
+  task automatic test_scan_macros();
+    int violations_start;
+    int collisions_start;
+    int violations;
+    int collisions;
+    watchdog_ns = 1.0e6;
+    scan_clock_running = 1'b1;
+    fork
+      run_scan_clock(10.0 * $urandom_range(0, 999) / 1000.0);
+    join_none
+    scan_en = 1'b1;
+    pulse_reset(300.0 + $urandom_range(0, 100));
+    monitors_on = 1'b0;
+    port_checking = 1'b0;
+    port_discard();
+
+    // the models' first two edges compare with their random start, as in every run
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
+  endtask
+
   // main
   initial begin : main
     if (!$value$plusargs("test=%s", test_name)) begin
@@ -2740,7 +2794,7 @@ module helston_tb;
     $display("test %s, seed %0d, core_clk period %0.3f ns", test_name, seed, core_period);
 
     // the test-mode runs take their first reset in test mode, and the shift run with only scan_clk running
-    test_mode = (test_name == "scan_clock" || test_name == "shift");
+    test_mode = (test_name == "scan_clock" || test_name == "shift" || test_name == "scan_macros");
     scan_en = (test_name == "shift");
     if (test_name == "shift") begin
       core_clock_running = 1'b0;
@@ -2773,6 +2827,7 @@ module helston_tb;
       "bist_fault": test_bist_fault();
       "scan_clock": test_scan_clock();
       "shift": test_shift();
+      "scan_macros": test_scan_macros();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
