diff --git a/rtl/frame_scheduler.sv b/rtl/frame_scheduler.sv
index 4e5de0a..e37f273 100644
--- a/rtl/frame_scheduler.sv
+++ b/rtl/frame_scheduler.sv
@@ -290,7 +290,7 @@ module frame_scheduler (
       if (hold || overflow) begin
         state <= RESTART;
         unit_abort <= capture_clear || (overflow && !hold);
-        overflow_event <= overflow && !hold;
+        overflow_event <= overflow && !capture_clear;
         lock <= 1'b0;
         in_frame <= 1'b0;
         keep_valid <= 1'b0;
diff --git a/tb/helston_tb.sv b/tb/helston_tb.sv
index 497f5b5..fdd38bc 100644
--- a/tb/helston_tb.sv
+++ b/tb/helston_tb.sv
@@ -1932,6 +1932,7 @@ module helston_tb;
     int      set_load;
     int      clear_load;
     int      value;
+    int      rises_before;
     realtime sent_time;
     logic [23:0] values [$];
     watchdog_ns = 5.0e6;
@@ -2009,6 +2010,25 @@ module helston_tb;
     expect_register_range(ADDRESS_OVERFLOW_COUNT, 3, 3, "OVERFLOW_COUNT");
     expect_register_range(ADDRESS_FRAME_COUNT, 1, 1, "FRAME_COUNT");
     expect_register_range(ADDRESS_LOCK_COUNT, 2, 2, "LOCK_COUNT");
+
+    // a full FIFO while a datapath reset is held raises status[2] and counts one more overflow
+    wait_stream_done();
+    ring_write(ADDRESS_CONTROL, CONTROL_DATAPATH, CONTROL_DATAPATH);
+    overflow_expected = 1'b1;
+    rises_before = overflow_rises;
+    start_noise(60, 1);
+    #(200.0);
+    core_clock_running = 1'b0;
+    #(600.0);
+    core_clock_running = 1'b1;
+    wait_stream_done();
+    #(2000.0);
+    if (overflow_rises != rises_before + 1 || status[2] !== 1'b1) begin
+      fail("status[2] not raised by an overflow in a datapath reset");
+    end
+    expect_register_range(ADDRESS_OVERFLOW_COUNT, 4, 4, "OVERFLOW_COUNT after an overflow in a datapath reset");
+    ring_write(ADDRESS_CONTROL, 24'h0, 24'h0);
+    expect_register(ADDRESS_STATUS, 24'h000004, "STATUS after the datapath reset");
   endtask
 
   // each reset alone in mid-traffic, followed at once by the first access it allows
