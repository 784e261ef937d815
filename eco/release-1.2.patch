diff --git a/rtl/capture.sv b/rtl/capture.sv
index b631f36..57a3727 100644
--- a/rtl/capture.sv
+++ b/rtl/capture.sv
@@ -6,6 +6,7 @@ module capture (
   input  logic        sample_valid,
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
   input  logic        clear,
   output logic [14:0] wr_pos,
   input  logic [14:0] keep_pos,
@@ -140,6 +141,7 @@ module capture (
   sample_buffer u_buffer (
     .clk        (clk),
     .rst_n      (rst_n),
+    .scan_en    (scan_en),
     .wr_en      (word_valid),
     .wr_addr    (word_addr),
     .wr_data    (word_data),
diff --git a/rtl/carrier_loop.sv b/rtl/carrier_loop.sv
index af2c0d1..738ece3 100644
--- a/rtl/carrier_loop.sv
+++ b/rtl/carrier_loop.sv
@@ -1,6 +1,7 @@
 module carrier_loop (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
   input  logic        clear,
   input  logic        start,
   input  logic [1:0]  mode,
@@ -224,6 +225,7 @@ module carrier_loop (
   soft_buffer u_soft_buffer (
     .clk             (clk),
     .rst_n           (rst_n),
+    .scan_en         (scan_en),
     .soft_wr_en      (soft_wr_en),
     .soft_wr_addr    (soft_wr_addr),
     .soft_wr_data    (soft_wr_data),
diff --git a/rtl/helston_core.sv b/rtl/helston_core.sv
index d45d693..a2a65c6 100644
--- a/rtl/helston_core.sv
+++ b/rtl/helston_core.sv
@@ -52,6 +52,7 @@ module helston_core (
   logic        overflow_flag;
 
   // register ring
+  logic        ring_output;
   logic        request_toggle;
   logic [31:0] command;
   logic        acknowledge_toggle;
@@ -68,6 +69,8 @@ module helston_core (
 
   // memory bist
   logic        bist_en_sync;
+  logic        memory_bist_done;
+  logic        memory_bist_fail;
   logic [10:0] bist_port_start;
   logic [10:0] bist_port_done;
   logic [10:0] bist_port_fail;
@@ -147,6 +150,10 @@ module helston_core (
 
   // output
   logic        slot_free;
+  logic        port_clk;
+  logic [7:0]  port_data;
+  logic        port_valid;
+  logic        port_sof;
   logic        frame_flag;
   logic        written;
   logic        read_valid;
@@ -305,7 +312,7 @@ module helston_core (
     .ring_rst_n         (ring_rst_n),
     .ring_sdi           (ring_sdi),
     .ring_load          (ring_load),
-    .ring_sdo           (ring_sdo),
+    .ring_sdo           (ring_output),
     .request_toggle     (request_toggle),
     .command            (command),
     .acknowledge_toggle (acknowledge_toggle),
@@ -331,8 +338,8 @@ module helston_core (
     .lock               (lock),
     .port_flag          (port_flag),
     .overflow_flag      (overflow_flag),
-    .bist_done          (bist_done),
-    .bist_fail          (bist_fail),
+    .bist_done          (memory_bist_done),
+    .bist_fail          (memory_bist_fail),
     .in_frame           (in_frame),
     .bist_result        (bist_result),
     .frame_written      (frame_written),
@@ -361,8 +368,8 @@ module helston_core (
     .port_start    (bist_port_start),
     .port_done     (bist_port_done),
     .port_fail     (bist_port_fail),
-    .bist_done     (bist_done),
-    .bist_fail     (bist_fail),
+    .bist_done     (memory_bist_done),
+    .bist_fail     (memory_bist_fail),
     .bist_result   (bist_result),
     .datapath_hold (datapath_hold)
   );
@@ -376,6 +383,7 @@ module helston_core (
     .sample_valid    (sample_valid),
     .clk             (group_clk[3]),
     .rst_n           (core_rst_n),
+    .scan_en         (scan_en),
     .clear           (capture_clear),
     .wr_pos          (wr_pos),
     .keep_pos        (keep_pos),
@@ -394,6 +402,7 @@ module helston_core (
   carrier_loop u_carrier (
     .clk             (group_clk[1]),
     .rst_n           (core_rst_n),
+    .scan_en         (scan_en),
     .clear           (unit_clear),
     .start           (carrier_start),
     .mode            (carrier_mode),
@@ -440,6 +449,7 @@ module helston_core (
     .clk              (viterbi_clk),
     .clk_acs          (acs_clk),
     .rst_n            (core_rst_n),
+    .scan_en          (scan_en),
     .clear            (unit_clear),
     .start            (viterbi_start),
     .mode             (viterbi_mode),
@@ -477,6 +487,7 @@ module helston_core (
     .clk              (rs_clk),
     .clk_syndrome     (syndrome_clk),
     .rst_n            (core_rst_n),
+    .scan_en          (scan_en),
     .clear            (unit_clear),
     .region           (rs_region),
     .byte_valid       (viterbi_byte_valid),
@@ -584,6 +595,7 @@ module helston_core (
   output_buffer u_output_buffer (
     .clk            (group_clk[0]),
     .rst_n          (core_rst_n),
+    .scan_en        (scan_en),
     .clear          (datapath_clear),
     .slot_free      (slot_free),
     .ob_valid       (ob_valid),
@@ -606,14 +618,14 @@ module helston_core (
   out_clock_divider u_out_clock_divider (
     .clk     (group_clk[0]),
     .rst_n   (core_rst_n),
-    .out_clk (out_clk)
+    .out_clk (port_clk)
   );
 
   output_port u_output_port (
     .clk        (group_clk[0]),
     .rst_n      (core_rst_n),
     .clear      (datapath_clear),
-    .out_clk    (out_clk),
+    .out_clk    (port_clk),
     .read_valid (read_valid),
     .read_data  (read_data),
     .read_first (read_first),
@@ -621,9 +633,9 @@ module helston_core (
     .read_flag  (read_flag),
     .read_take  (read_take),
     .frame_sent (frame_sent),
-    .out_data   (out_data),
-    .out_valid  (out_valid),
-    .out_sof    (out_sof),
+    .out_data   (port_data),
+    .out_valid  (port_valid),
+    .out_sof    (port_sof),
     .out_ready  (out_ready),
     .port_flag  (port_flag)
   );
@@ -636,8 +648,17 @@ module helston_core (
     .clk_out        (status[0])
   );
 
-  assign status[1] = port_flag;
-  assign status[2] = overflow_flag;
+  assign status[1] = port_flag && !scan_en;
+  assign status[2] = overflow_flag && !scan_en;
   assign scan_out = '0;
 
+  // functional outputs held at 0 while scan chains shift
+  assign out_data = port_data & {8{!scan_en}};
+  assign out_valid = port_valid && !scan_en;
+  assign out_sof = port_sof && !scan_en;
+  assign out_clk = port_clk && !scan_en;
+  assign ring_sdo = ring_output && !scan_en;
+  assign bist_done = memory_bist_done && !scan_en;
+  assign bist_fail = memory_bist_fail && !scan_en;
+
 endmodule
diff --git a/rtl/output_buffer.sv b/rtl/output_buffer.sv
index 68f68c9..81a759e 100644
--- a/rtl/output_buffer.sv
+++ b/rtl/output_buffer.sv
@@ -1,6 +1,7 @@
 module output_buffer (
   input  logic       clk,
   input  logic       rst_n,
+  input  logic       scan_en,
   input  logic       clear,
 
   output logic       slot_free,
@@ -73,6 +74,7 @@ module output_buffer (
   sram_sp_512x16 u_out (
     .clk        (clk),
     .rst_n      (rst_n),
+    .scan_en    (scan_en),
     .men        (memory_enable),
     .wen        (write_request),
     .ren        (memory_read),
diff --git a/rtl/rs_unit.sv b/rtl/rs_unit.sv
index 316f790..d7f0047 100644
--- a/rtl/rs_unit.sv
+++ b/rtl/rs_unit.sv
@@ -2,6 +2,7 @@ module rs_unit (
   input  logic        clk,
   input  logic        clk_syndrome,
   input  logic        rst_n,
+  input  logic        scan_en,
   input  logic        clear,
   input  logic        region,
   input  logic        byte_valid,
@@ -254,6 +255,7 @@ module rs_unit (
   sram_dp_512x32 u_cw (
     .clk          (clk),
     .rst_n        (rst_n),
+    .scan_en      (scan_en),
     .a_men        (writer_write),
     .a_wen        (writer_write),
     .a_ren        (1'b0),
@@ -278,6 +280,7 @@ module rs_unit (
   sram_sp_512x32 u_known (
     .clk        (clk),
     .rst_n      (rst_n),
+    .scan_en    (scan_en),
     .men        (known_write || known_rd_en),
     .wen        (known_write),
     .ren        (known_rd_en && !known_write),
diff --git a/rtl/sample_buffer.sv b/rtl/sample_buffer.sv
index 3f9c223..2f27697 100644
--- a/rtl/sample_buffer.sv
+++ b/rtl/sample_buffer.sv
@@ -1,6 +1,7 @@
 module sample_buffer (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
   input  logic        wr_en,
   input  logic [11:0] wr_addr,
   input  logic [59:0] wr_data,
@@ -53,6 +54,7 @@ module sample_buffer (
   sram_sp_1024x64 u_smem0 (
     .clk        (clk),
     .rst_n      (rst_n),
+    .scan_en    (scan_en),
     .men        (men[0]),
     .wen        (write_select[0]),
     .ren        (read_select[0]),
@@ -67,6 +69,7 @@ module sample_buffer (
   sram_sp_1024x64 u_smem1 (
     .clk        (clk),
     .rst_n      (rst_n),
+    .scan_en    (scan_en),
     .men        (men[1]),
     .wen        (write_select[1]),
     .ren        (read_select[1]),
@@ -81,6 +84,7 @@ module sample_buffer (
   sram_sp_1024x64 u_smem2 (
     .clk        (clk),
     .rst_n      (rst_n),
+    .scan_en    (scan_en),
     .men        (men[2]),
     .wen        (write_select[2]),
     .ren        (read_select[2]),
@@ -95,6 +99,7 @@ module sample_buffer (
   sram_sp_1024x64 u_smem3 (
     .clk        (clk),
     .rst_n      (rst_n),
+    .scan_en    (scan_en),
     .men        (men[3]),
     .wen        (write_select[3]),
     .ren        (read_select[3]),
diff --git a/rtl/soft_buffer.sv b/rtl/soft_buffer.sv
index 225b8b9..6120170 100644
--- a/rtl/soft_buffer.sv
+++ b/rtl/soft_buffer.sv
@@ -1,6 +1,7 @@
 module soft_buffer (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
   input  logic        soft_wr_en,
   input  logic [9:0]  soft_wr_addr,
   input  logic [29:0] soft_wr_data,
@@ -33,6 +34,7 @@ module soft_buffer (
   sram_sp_1024x32 u_soft (
     .clk        (clk),
     .rst_n      (rst_n),
+    .scan_en    (scan_en),
     .men        (soft_wr_en || soft_rd_req),
     .wen        (soft_wr_en),
     .ren        (soft_rd_gnt),
diff --git a/rtl/sram_dp_512x32.sv b/rtl/sram_dp_512x32.sv
index daf2f1c..ec60ac6 100644
--- a/rtl/sram_dp_512x32.sv
+++ b/rtl/sram_dp_512x32.sv
@@ -1,6 +1,7 @@
 module sram_dp_512x32 (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
   input  logic        a_men,
   input  logic        a_wen,
   input  logic        a_ren,
@@ -70,11 +71,12 @@ module sram_dp_512x32 (
     .mem_dout (b_dout)
   );
 
+  // no access and no BIST data toggling while scan chains shift
   RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
     .A_CLK       (clk),
     .A_MEN       (a_men),
-    .A_WEN       (a_wen),
-    .A_REN       (a_ren),
+    .A_WEN       (a_wen && !scan_en),
+    .A_REN       (a_ren && !scan_en),
     .A_ADDR      (a_addr),
     .A_DIN       (a_din),
     .A_DLY       (1'b1),
@@ -83,15 +85,15 @@ module sram_dp_512x32 (
     .A_BIST_CLK  (clk),
     .A_BIST_EN   (a_bist_en),
     .A_BIST_MEN  (a_bist_men),
-    .A_BIST_WEN  (a_bist_wen),
-    .A_BIST_REN  (a_bist_ren),
+    .A_BIST_WEN  (a_bist_wen && !scan_en),
+    .A_BIST_REN  (a_bist_ren && !scan_en),
     .A_BIST_ADDR (a_bist_addr),
-    .A_BIST_DIN  (a_bist_din),
+    .A_BIST_DIN  (a_bist_din & {32{!scan_en}}),
     .A_BIST_BM   ({32{1'b1}}),
     .B_CLK       (clk),
     .B_MEN       (b_men),
-    .B_WEN       (b_wen),
-    .B_REN       (b_ren),
+    .B_WEN       (b_wen && !scan_en),
+    .B_REN       (b_ren && !scan_en),
     .B_ADDR      (b_addr),
     .B_DIN       (b_din),
     .B_DLY       (1'b1),
@@ -100,10 +102,10 @@ module sram_dp_512x32 (
     .B_BIST_CLK  (clk),
     .B_BIST_EN   (b_bist_en),
     .B_BIST_MEN  (b_bist_men),
-    .B_BIST_WEN  (b_bist_wen),
-    .B_BIST_REN  (b_bist_ren),
+    .B_BIST_WEN  (b_bist_wen && !scan_en),
+    .B_BIST_REN  (b_bist_ren && !scan_en),
     .B_BIST_ADDR (b_bist_addr),
-    .B_BIST_DIN  (b_bist_din),
+    .B_BIST_DIN  (b_bist_din & {32{!scan_en}}),
     .B_BIST_BM   ({32{1'b1}})
   );
 
diff --git a/rtl/sram_sp_1024x32.sv b/rtl/sram_sp_1024x32.sv
index 734a80a..5bebe14 100644
--- a/rtl/sram_sp_1024x32.sv
+++ b/rtl/sram_sp_1024x32.sv
@@ -1,6 +1,7 @@
 module sram_sp_1024x32 (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
   input  logic        men,
   input  logic        wen,
   input  logic        ren,
@@ -37,11 +38,12 @@ module sram_sp_1024x32 (
     .mem_dout (dout)
   );
 
+  // no access and no BIST data toggling while scan chains shift
   RM_IHPSG13_1P_1024x32_c2_bm_bist u_macro (
     .A_CLK       (clk),
     .A_MEN       (men),
-    .A_WEN       (wen),
-    .A_REN       (ren),
+    .A_WEN       (wen && !scan_en),
+    .A_REN       (ren && !scan_en),
     .A_ADDR      (addr),
     .A_DIN       (din),
     .A_DLY       (1'b1),
@@ -50,10 +52,10 @@ module sram_sp_1024x32 (
     .A_BIST_CLK  (clk),
     .A_BIST_EN   (bist_en),
     .A_BIST_MEN  (bist_men),
-    .A_BIST_WEN  (bist_wen),
-    .A_BIST_REN  (bist_ren),
+    .A_BIST_WEN  (bist_wen && !scan_en),
+    .A_BIST_REN  (bist_ren && !scan_en),
     .A_BIST_ADDR (bist_addr),
-    .A_BIST_DIN  (bist_din),
+    .A_BIST_DIN  (bist_din & {32{!scan_en}}),
     .A_BIST_BM   ({32{1'b1}})
   );
 
diff --git a/rtl/sram_sp_1024x64.sv b/rtl/sram_sp_1024x64.sv
index 854b97c..03b8d15 100644
--- a/rtl/sram_sp_1024x64.sv
+++ b/rtl/sram_sp_1024x64.sv
@@ -1,6 +1,7 @@
 module sram_sp_1024x64 (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
   input  logic        men,
   input  logic        wen,
   input  logic        ren,
@@ -37,11 +38,12 @@ module sram_sp_1024x64 (
     .mem_dout (dout)
   );
 
+  // no access and no BIST data toggling while scan chains shift
   RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
     .A_CLK       (clk),
     .A_MEN       (men),
-    .A_WEN       (wen),
-    .A_REN       (ren),
+    .A_WEN       (wen && !scan_en),
+    .A_REN       (ren && !scan_en),
     .A_ADDR      (addr),
     .A_DIN       (din),
     .A_DLY       (1'b1),
@@ -50,10 +52,10 @@ module sram_sp_1024x64 (
     .A_BIST_CLK  (clk),
     .A_BIST_EN   (bist_en),
     .A_BIST_MEN  (bist_men),
-    .A_BIST_WEN  (bist_wen),
-    .A_BIST_REN  (bist_ren),
+    .A_BIST_WEN  (bist_wen && !scan_en),
+    .A_BIST_REN  (bist_ren && !scan_en),
     .A_BIST_ADDR (bist_addr),
-    .A_BIST_DIN  (bist_din),
+    .A_BIST_DIN  (bist_din & {64{!scan_en}}),
     .A_BIST_BM   ({64{1'b1}})
   );
 
diff --git a/rtl/sram_sp_256x64.sv b/rtl/sram_sp_256x64.sv
index 903d246..9e8d1b2 100644
--- a/rtl/sram_sp_256x64.sv
+++ b/rtl/sram_sp_256x64.sv
@@ -1,6 +1,7 @@
 module sram_sp_256x64 (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
   input  logic        men,
   input  logic        wen,
   input  logic        ren,
@@ -37,11 +38,12 @@ module sram_sp_256x64 (
     .mem_dout (dout)
   );
 
+  // no access and no BIST data toggling while scan chains shift
   RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
     .A_CLK       (clk),
     .A_MEN       (men),
-    .A_WEN       (wen),
-    .A_REN       (ren),
+    .A_WEN       (wen && !scan_en),
+    .A_REN       (ren && !scan_en),
     .A_ADDR      (addr),
     .A_DIN       (din),
     .A_DLY       (1'b1),
@@ -50,10 +52,10 @@ module sram_sp_256x64 (
     .A_BIST_CLK  (clk),
     .A_BIST_EN   (bist_en),
     .A_BIST_MEN  (bist_men),
-    .A_BIST_WEN  (bist_wen),
-    .A_BIST_REN  (bist_ren),
+    .A_BIST_WEN  (bist_wen && !scan_en),
+    .A_BIST_REN  (bist_ren && !scan_en),
     .A_BIST_ADDR (bist_addr),
-    .A_BIST_DIN  (bist_din),
+    .A_BIST_DIN  (bist_din & {64{!scan_en}}),
     .A_BIST_BM   ({64{1'b1}})
   );
 
diff --git a/rtl/sram_sp_512x16.sv b/rtl/sram_sp_512x16.sv
index 194b2eb..58a8dd0 100644
--- a/rtl/sram_sp_512x16.sv
+++ b/rtl/sram_sp_512x16.sv
@@ -1,6 +1,7 @@
 module sram_sp_512x16 (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
   input  logic        men,
   input  logic        wen,
   input  logic        ren,
@@ -37,11 +38,12 @@ module sram_sp_512x16 (
     .mem_dout (dout)
   );
 
+  // no access and no BIST data toggling while scan chains shift
   RM_IHPSG13_1P_512x16_c2_bm_bist u_macro (
     .A_CLK       (clk),
     .A_MEN       (men),
-    .A_WEN       (wen),
-    .A_REN       (ren),
+    .A_WEN       (wen && !scan_en),
+    .A_REN       (ren && !scan_en),
     .A_ADDR      (addr),
     .A_DIN       (din),
     .A_DLY       (1'b1),
@@ -50,10 +52,10 @@ module sram_sp_512x16 (
     .A_BIST_CLK  (clk),
     .A_BIST_EN   (bist_en),
     .A_BIST_MEN  (bist_men),
-    .A_BIST_WEN  (bist_wen),
-    .A_BIST_REN  (bist_ren),
+    .A_BIST_WEN  (bist_wen && !scan_en),
+    .A_BIST_REN  (bist_ren && !scan_en),
     .A_BIST_ADDR (bist_addr),
-    .A_BIST_DIN  (bist_din),
+    .A_BIST_DIN  (bist_din & {16{!scan_en}}),
     .A_BIST_BM   ({16{1'b1}})
   );
 
diff --git a/rtl/sram_sp_512x32.sv b/rtl/sram_sp_512x32.sv
index eb77c26..62f0962 100644
--- a/rtl/sram_sp_512x32.sv
+++ b/rtl/sram_sp_512x32.sv
@@ -1,6 +1,7 @@
 module sram_sp_512x32 (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
   input  logic        men,
   input  logic        wen,
   input  logic        ren,
@@ -37,11 +38,12 @@ module sram_sp_512x32 (
     .mem_dout (dout)
   );
 
+  // no access and no BIST data toggling while scan chains shift
   RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
     .A_CLK       (clk),
     .A_MEN       (men),
-    .A_WEN       (wen),
-    .A_REN       (ren),
+    .A_WEN       (wen && !scan_en),
+    .A_REN       (ren && !scan_en),
     .A_ADDR      (addr),
     .A_DIN       (din),
     .A_DLY       (1'b1),
@@ -50,10 +52,10 @@ module sram_sp_512x32 (
     .A_BIST_CLK  (clk),
     .A_BIST_EN   (bist_en),
     .A_BIST_MEN  (bist_men),
-    .A_BIST_WEN  (bist_wen),
-    .A_BIST_REN  (bist_ren),
+    .A_BIST_WEN  (bist_wen && !scan_en),
+    .A_BIST_REN  (bist_ren && !scan_en),
     .A_BIST_ADDR (bist_addr),
-    .A_BIST_DIN  (bist_din),
+    .A_BIST_DIN  (bist_din & {32{!scan_en}}),
     .A_BIST_BM   ({32{1'b1}})
   );
 
diff --git a/rtl/viterbi_decoder.sv b/rtl/viterbi_decoder.sv
index 3a5f9e3..d5771f9 100644
--- a/rtl/viterbi_decoder.sv
+++ b/rtl/viterbi_decoder.sv
@@ -4,6 +4,7 @@ module viterbi_decoder #(
   input  logic        clk,
   input  logic        clk_acs,
   input  logic        rst_n,
+  input  logic        scan_en,
   input  logic        clear,
   input  logic        start,
   input  logic        mode,
@@ -379,6 +380,7 @@ module viterbi_decoder #(
   sram_sp_256x64 u_surv0 (
     .clk        (clk),
     .rst_n      (rst_n),
+    .scan_en    (scan_en),
     .men        (bank_write[0] | bank_read[0]),
     .wen        (bank_write[0]),
     .ren        (bank_read[0]),
@@ -393,6 +395,7 @@ module viterbi_decoder #(
   sram_sp_256x64 u_surv1 (
     .clk        (clk),
     .rst_n      (rst_n),
+    .scan_en    (scan_en),
     .men        (bank_write[1] | bank_read[1]),
     .wen        (bank_write[1]),
     .ren        (bank_read[1]),
diff --git a/tb/helston_tb.sv b/tb/helston_tb.sv
index fdd38bc..ffbc10e 100644
--- a/tb/helston_tb.sv
+++ b/tb/helston_tb.sv
@@ -2426,6 +2426,7 @@ module helston_tb;
     decode_case("clean", 2, 1'b0, session);
     expect_port_frames(session, 1);
     expect_counters(session_case[session], 1, 0, 0);
+    check_scan_hold();
   endtask
 
   // a stuck bit on the read data of one macro port is caught and named; without it BIST passes again
@@ -2624,6 +2625,86 @@ module helston_tb;
     $display("FIGURE power_to_ns %0d", longint'(power_to));
   endtask
 
+  // Scan shift hold: while scan_en is high with test_mode at 0 the chip runs on, but every functional output other
+  // than status[0] and scan_out stays at 0 and no macro port is accessed. The bench sees the macro ports through the
+  // models' reads, since it does not reach inside the design. The window comes with out_data on the last byte of
+  // the frame sent before, status[2] high after an overflow, samples coming in and a ring read under way. A netlist
+  // with scan chains shifts them in the window, so nothing but the end of the run follows it, and the pin monitors
+  // of functional mode stop for it.
+  localparam int HELD_OUTPUTS = 9;
+  localparam int SCAN_HOLD_CYCLES = 800;
+
+  task automatic check_scan_hold();
+    string       names [HELD_OUTPUTS];
+    logic [HELD_OUTPUTS-1:0] held;
+    int          active [HELD_OUTPUTS];
+    int          misses;
+    logic [31:0] commands [$];
+    int          gaps [$];
+    names = '{"out_data", "out_valid", "out_sof", "out_clk", "ring_sdo", "status[1]", "status[2]", "bist_done",
+              "bist_fail"};
+    foreach (active[index]) begin
+      active[index] = 0;
+    end
+
+    // an overflow, then samples and a read of ID
+    overflow_expected = 1'b1;
+    start_noise(60, 1);
+    #(200.0);
+    core_clock_running = 1'b0;
+    #(600.0);
+    core_clock_running = 1'b1;
+    wait_stream_done();
+    start_noise(1000, 2);
+    #(20000.0);
+    monitors_on = 1'b0;
+    port_checking = 1'b0;
+    port_discard();
+    commands.push_back({1'b0, ADDRESS_ID, 24'h0});
+    gaps.push_back(0);
+    ring_start(commands, gaps);
+    wait_ring_edge(ring_schedule[0] + 8);
+
+    // every core_clk edge of the window
+    @(posedge core_clk);
+    #(core_period / 4.0);
+    sram_fault_pkg::watched_reads.delete();
+    sram_fault_pkg::watch_reads = 1'b1;
+    scan_en = 1'b1;
+    for (int edge_number = 0; edge_number < 2 * SCAN_HOLD_CYCLES; edge_number++) begin
+      @(core_clk);
+      held = {out_data !== 8'h0, out_valid !== 1'b0, out_sof !== 1'b0, out_clk !== 1'b0, ring_sdo !== 1'b0,
+              status[1] !== 1'b0, status[2] !== 1'b0, bist_done !== 1'b0, bist_fail !== 1'b0};
+      for (int index = 0; index < HELD_OUTPUTS; index++) begin
+        if (held[HELD_OUTPUTS - 1 - index]) begin
+          active[index]++;
+        end
+      end
+    end
+    #(core_period / 4.0);
+    scan_en = 1'b0;
+    sram_fault_pkg::watch_reads = 1'b0;
+
+    misses = 0;
+    for (int index = 0; index < HELD_OUTPUTS; index++) begin
+      if (active[index] > 0) begin
+        note($sformatf("scan hold: %s not 0 at %0d of %0d core_clk edges", names[index], active[index],
+                       2 * SCAN_HOLD_CYCLES));
+        misses++;
+      end
+    end
+    foreach (sram_fault_pkg::watched_reads[port]) begin
+      note($sformatf("scan hold: %0d reads of %s", sram_fault_pkg::watched_reads[port], port));
+      misses++;
+    end
+    if (misses > 0) begin
+      fail("functional outputs or macro reads while scan_en was high");
+    end else begin
+      note($sformatf("scan hold: functional outputs at 0 and no macro read through %0d core_clk cycles",
+                     SCAN_HOLD_CYCLES));
+    end
+  endtask
+
   // main
   initial begin : main
     if (!$value$plusargs("test=%s", test_name)) begin
diff --git a/tb/models/sram_fault_pkg.sv b/tb/models/sram_fault_pkg.sv
index e7f8562..1d540fc 100644
--- a/tb/models/sram_fault_pkg.sv
+++ b/tb/models/sram_fault_pkg.sv
@@ -10,10 +10,17 @@ package sram_fault_pkg;
   int    bist_enable_violations = 0;
   int    port_collisions = 0;
 
+  // reads of each port while watch_reads is set, counted here since every read of a model passes stuck_matches
+  bit    watch_reads = 1'b0;
+  int    watched_reads [string];
+
   // port names are the model's hierarchical name followed by .A_DOUT or .B_DOUT
   function automatic bit stuck_matches(string port_name);
     int name_length;
     int path_length;
+    if (watch_reads) begin
+      watched_reads[port_name]++;
+    end
     if (!stuck_enable) begin
       return 1'b0;
     end
diff --git a/tb/unit/bist_tb.sv b/tb/unit/bist_tb.sv
index 60227c1..cad85c9 100644
--- a/tb/unit/bist_tb.sv
+++ b/tb/unit/bist_tb.sv
@@ -61,6 +61,7 @@ module bist_tb;
     sram_sp_1024x64 u_smem (
       .clk        (clk),
       .rst_n      (rst_n),
+      .scan_en    (1'b0),
       .men        (1'b0),
       .wen        (1'b0),
       .ren        (1'b0),
@@ -76,6 +77,7 @@ module bist_tb;
   sram_sp_1024x32 u_soft (
     .clk        (clk),
     .rst_n      (rst_n),
+    .scan_en    (1'b0),
     .men        (1'b0),
     .wen        (1'b0),
     .ren        (1'b0),
@@ -91,6 +93,7 @@ module bist_tb;
     sram_sp_256x64 u_surv (
       .clk        (clk),
       .rst_n      (rst_n),
+      .scan_en    (1'b0),
       .men        (1'b0),
       .wen        (1'b0),
       .ren        (1'b0),
@@ -106,6 +109,7 @@ module bist_tb;
   sram_sp_512x32 u_known (
     .clk        (clk),
     .rst_n      (rst_n),
+    .scan_en    (1'b0),
     .men        (1'b0),
     .wen        (1'b0),
     .ren        (1'b0),
@@ -120,6 +124,7 @@ module bist_tb;
   sram_dp_512x32 u_cw (
     .clk          (clk),
     .rst_n        (rst_n),
+    .scan_en      (1'b0),
     .a_men        (1'b0),
     .a_wen        (1'b0),
     .a_ren        (1'b0),
@@ -143,6 +148,7 @@ module bist_tb;
   sram_sp_512x16 u_out (
     .clk        (clk),
     .rst_n      (rst_n),
+    .scan_en    (1'b0),
     .men        (out_men),
     .wen        (out_wen),
     .ren        (out_ren),
diff --git a/tb/unit/capture_tb.sv b/tb/unit/capture_tb.sv
index c5a2f9f..87a67d4 100644
--- a/tb/unit/capture_tb.sv
+++ b/tb/unit/capture_tb.sv
@@ -36,6 +36,7 @@ module capture_tb;
     .sample_valid    (sample_valid),
     .clk             (clk),
     .rst_n           (rst_n),
+    .scan_en         (1'b0),
     .clear           (clear),
     .wr_pos          (wr_pos),
     .keep_pos        (keep_pos),
diff --git a/tb/unit/carrier_tb.sv b/tb/unit/carrier_tb.sv
index 074895e..a7f8b22 100644
--- a/tb/unit/carrier_tb.sv
+++ b/tb/unit/carrier_tb.sv
@@ -60,6 +60,7 @@ module carrier_tb #(
   carrier_loop dut (
     .clk             (clk),
     .rst_n           (rst_n),
+    .scan_en         (1'b0),
     .clear           (clear),
     .start           (start),
     .mode            (mode),
diff --git a/tb/unit/output_tb.sv b/tb/unit/output_tb.sv
index c4796a5..31f444d 100644
--- a/tb/unit/output_tb.sv
+++ b/tb/unit/output_tb.sv
@@ -54,6 +54,7 @@ module output_tb;
   output_buffer u_output_buffer (
     .clk            (clk),
     .rst_n          (rst_n),
+    .scan_en        (1'b0),
     .clear          (clear),
     .slot_free      (slot_free),
     .ob_valid       (ob_valid),
diff --git a/tb/unit/rs_tb.sv b/tb/unit/rs_tb.sv
index 2c59be6..4ed71c1 100644
--- a/tb/unit/rs_tb.sv
+++ b/tb/unit/rs_tb.sv
@@ -39,6 +39,7 @@ module rs_tb;
     .clk              (clk),
     .clk_syndrome     (clk),
     .rst_n            (rst_n),
+    .scan_en          (1'b0),
     .clear            (clear),
     .region           (region),
     .byte_valid       (byte_valid),
diff --git a/tb/unit/viterbi_tb.sv b/tb/unit/viterbi_tb.sv
index db53e4a..36ba440 100644
--- a/tb/unit/viterbi_tb.sv
+++ b/tb/unit/viterbi_tb.sv
@@ -46,6 +46,7 @@ module viterbi_tb;
     .clk              (clk),
     .clk_acs          (clk),
     .rst_n            (rst_n),
+    .scan_en          (1'b0),
     .clear            (clear),
     .start            (start),
     .mode             (mode),
