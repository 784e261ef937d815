diff --git a/rtl/frame_scheduler.sv b/rtl/frame_scheduler.sv
index 628a271..06386d6 100644
--- a/rtl/frame_scheduler.sv
+++ b/rtl/frame_scheduler.sv
@@ -33,12 +33,13 @@ module frame_scheduler (
   input  logic        viterbi_start_ok,
   input  logic        viterbi_start_inv,
   input  logic        viterbi_start_tie,
-  input  logic        viterbi_start_turned,
   input  logic        viterbi_done,
   input  logic        viterbi_end_ok,
   input  logic        viterbi_end_inv,
   input  logic        viterbi_end_tie,
   input  logic [9:0]  viterbi_slip_byte,
+  input  logic        viterbi_start_trace,
+  input  logic        viterbi_end_trace,
   input  logic        viterbi_busy,
 
   output logic        rs_active,
@@ -126,24 +127,26 @@ module frame_scheduler (
   logic        pass_start_ok;
   logic        pass_start_inv;
   logic        pass_start_tie;
-  logic        pass_start_turned;
+  logic        pass_start_trace;
   logic        pass_end_ok;
   logic        pass_end_inv;
   logic        pass_end_tie;
+  logic        pass_end_trace;
   logic        pass_slip;
+  logic        pass_turns;
   logic        pass_decided;
   logic        one_start_ok;
   logic        one_start_inv;
   logic [1:0]  one_cw_ok;
   logic [1:0]  one_cw_decoded;
   logic        one_repaired;
-  logic        one_conflict;
+  logic        one_veto;
   logic [5:0]  one_errors;
   logic        two_start_ok;
   logic [1:0]  two_cw_ok;
   logic [1:0]  two_cw_decoded;
   logic        two_repaired;
-  logic        two_conflict;
+  logic        two_veto;
   logic [5:0]  two_errors;
   logic [1:0]  pick_one;
   logic [1:0]  pick_two;
@@ -182,18 +185,20 @@ module frame_scheduler (
   assign errors_sum = {1'b0, one_errors} + {1'b0, two_errors};
 
   // polarity of a pass from its markers: a marker that is not found must lean to the found one's polarity,
-  // since the bytes were written in the start marker's. A pi turn right after the start marker leaves its
-  // last six bits turned, and the bytes after it may all be turned, so such a marker leaves it open.
+  // since the bytes were written in the start marker's. A turn next to each marker, or next to the end marker
+  // after a slip repaired from data byte 0, can turn every data byte and leave no error in reach of RS, so the
+  // decode's trace of a turn there leaves the polarity open.
   assign pass_slip = pass_start_ok && pass_end_ok && (pass_start_inv != pass_end_inv);
-  assign pass_decided = !pass_start_turned
+  assign pass_turns = pass_end_trace && (pass_start_trace || (pass_slip && (rs_slip_byte == 10'd4)));
+  assign pass_decided = !pass_turns
                      && ((pass_start_ok && pass_end_ok)
                          || (pass_start_ok && !pass_end_ok && !pass_end_tie && (pass_end_inv == pass_start_inv))
                          || (!pass_start_ok && pass_end_ok && !pass_start_tie && (pass_start_inv == pass_end_inv)));
 
   // a codeword that both passes took, once as the complement of the other, is taken from neither, and a
-  // complement rule that fired in either pass vetoes both
-  assign pick_two = (one_conflict || two_conflict) ? 2'b00 : two_cw_ok & ~(one_cw_ok & rs_complement);
-  assign pick_one = (one_conflict || two_conflict) ? 2'b00 : one_cw_ok & ~(two_cw_ok & rs_complement);
+  // complement rule that fired or turns next to the markers in either pass veto both
+  assign pick_two = (one_veto || two_veto) ? 2'b00 : two_cw_ok & ~(one_cw_ok & rs_complement);
+  assign pick_one = (one_veto || two_veto) ? 2'b00 : one_cw_ok & ~(two_cw_ok & rs_complement);
 
   // one soft symbol per sample in acquisition, so sample_seen is the sample of symbol count_seen
   always_ff @(posedge clk or negedge rst_n) begin
@@ -228,28 +233,31 @@ module frame_scheduler (
       pass_start_ok <= 1'b0;
       pass_start_inv <= 1'b0;
       pass_start_tie <= 1'b0;
-      pass_start_turned <= 1'b0;
+      pass_start_trace <= 1'b0;
       pass_end_ok <= 1'b0;
       pass_end_inv <= 1'b0;
       pass_end_tie <= 1'b0;
+      pass_end_trace <= 1'b0;
       rs_slip_byte <= '0;
     end else if (hold) begin
       pass_start_ok <= 1'b0;
       pass_start_inv <= 1'b0;
       pass_start_tie <= 1'b0;
-      pass_start_turned <= 1'b0;
+      pass_start_trace <= 1'b0;
       pass_end_ok <= 1'b0;
       pass_end_inv <= 1'b0;
       pass_end_tie <= 1'b0;
+      pass_end_trace <= 1'b0;
       rs_slip_byte <= '0;
     end else if (viterbi_done) begin
       pass_start_ok <= viterbi_start_ok;
       pass_start_inv <= viterbi_start_inv;
       pass_start_tie <= viterbi_start_tie;
-      pass_start_turned <= viterbi_start_turned;
+      pass_start_trace <= viterbi_start_trace;
       pass_end_ok <= viterbi_end_ok;
       pass_end_inv <= viterbi_end_inv;
       pass_end_tie <= viterbi_end_tie;
+      pass_end_trace <= viterbi_end_trace;
       rs_slip_byte <= viterbi_slip_byte;
     end
   end
@@ -292,13 +300,13 @@ module frame_scheduler (
       one_cw_ok <= '0;
       one_cw_decoded <= '0;
       one_repaired <= 1'b0;
-      one_conflict <= 1'b0;
+      one_veto <= 1'b0;
       one_errors <= '0;
       two_start_ok <= 1'b0;
       two_cw_ok <= '0;
       two_cw_decoded <= '0;
       two_repaired <= 1'b0;
-      two_conflict <= 1'b0;
+      two_veto <= 1'b0;
       two_errors <= '0;
       output_written <= 1'b0;
       output_done <= 1'b0;
@@ -474,7 +482,7 @@ module frame_scheduler (
               one_cw_ok <= rs_cw_ok;
               one_cw_decoded <= rs_cw_decoded;
               one_repaired <= rs_repaired;
-              one_conflict <= rs_conflict;
+              one_veto <= rs_conflict || pass_turns;
               one_errors <= rs_errors;
               rs_reencode <= 1'b1;
               state <= REENCODE;
@@ -501,7 +509,7 @@ module frame_scheduler (
               two_cw_ok <= rs_cw_ok;
               two_cw_decoded <= rs_cw_decoded;
               two_repaired <= rs_repaired;
-              two_conflict <= rs_conflict;
+              two_veto <= rs_conflict || pass_turns;
               two_errors <= rs_errors;
               state <= CHOOSE;
             end
diff --git a/rtl/helston_core.sv b/rtl/helston_core.sv
index 38de976..09e2ba7 100644
--- a/rtl/helston_core.sv
+++ b/rtl/helston_core.sv
@@ -125,12 +125,13 @@ module helston_core (
   logic        viterbi_start_ok;
   logic        viterbi_start_inv;
   logic        viterbi_start_tie;
-  logic        viterbi_start_turned;
   logic        viterbi_done;
   logic        viterbi_end_ok;
   logic        viterbi_end_inv;
   logic        viterbi_end_tie;
   logic [9:0]  viterbi_slip_byte;
+  logic        viterbi_start_trace;
+  logic        viterbi_end_trace;
   logic        viterbi_busy;
 
   // rs unit
@@ -477,12 +478,13 @@ module helston_core (
     .start_ok         (viterbi_start_ok),
     .start_inv        (viterbi_start_inv),
     .start_tie        (viterbi_start_tie),
-    .start_turned     (viterbi_start_turned),
     .done             (viterbi_done),
     .end_ok           (viterbi_end_ok),
     .end_inv          (viterbi_end_inv),
     .end_tie          (viterbi_end_tie),
     .slip_byte        (viterbi_slip_byte),
+    .start_trace      (viterbi_start_trace),
+    .end_trace        (viterbi_end_trace),
     .busy             (viterbi_busy),
     .surv0_bist_start (bist_port_start[5]),
     .surv0_bist_done  (bist_port_done[5]),
@@ -569,12 +571,13 @@ module helston_core (
     .viterbi_start_ok   (viterbi_start_ok),
     .viterbi_start_inv  (viterbi_start_inv),
     .viterbi_start_tie  (viterbi_start_tie),
-    .viterbi_start_turned (viterbi_start_turned),
     .viterbi_done       (viterbi_done),
     .viterbi_end_ok     (viterbi_end_ok),
     .viterbi_end_inv    (viterbi_end_inv),
     .viterbi_end_tie    (viterbi_end_tie),
     .viterbi_slip_byte  (viterbi_slip_byte),
+    .viterbi_start_trace (viterbi_start_trace),
+    .viterbi_end_trace  (viterbi_end_trace),
     .viterbi_busy       (viterbi_busy),
     .rs_active          (rs_active),
     .rs_region          (rs_region),
diff --git a/rtl/viterbi_decoder.sv b/rtl/viterbi_decoder.sv
index abdfb6e..eb7684f 100644
--- a/rtl/viterbi_decoder.sv
+++ b/rtl/viterbi_decoder.sv
@@ -25,12 +25,13 @@ module viterbi_decoder #(
   output logic        start_ok,
   output logic        start_inv,
   output logic        start_tie,
-  output logic        start_turned,
   output logic        done,
   output logic        end_ok,
   output logic        end_inv,
   output logic        end_tie,
   output logic [9:0]  slip_byte,
+  output logic        start_trace,
+  output logic        end_trace,
   output logic        busy,
   input  logic        surv0_bist_start,
   output logic        surv0_bist_done,
@@ -111,6 +112,12 @@ module viterbi_decoder #(
   logic [1:0]     bank_read;
   logic [7:0]     write_row;
   logic [7:0]     read_row;
+  logic           start_exact;
+  logic           end_exact;
+  logic           head_trace;
+  logic           wide_trace;
+  logic           tail_trace;
+  logic           short_trace;
 
   // an attempt restarts on start, stop and realignment
   assign stop_search = stop & ~pass_mode & (control_state != IDLE);
@@ -325,9 +332,18 @@ module viterbi_decoder #(
     .sample         (search_done & pass_mode),
     .best_metric    (best_metric),
     .byte_count     (steps_done[12:3]),
-    .slip_byte      (slip_byte)
+    .slip_byte      (slip_byte),
+    .head_trace     (head_trace),
+    .wide_trace     (wide_trace),
+    .tail_trace     (tail_trace),
+    .short_trace    (short_trace)
   );
 
+  // a turn at an exact marker leaves its excess in the bytes on the data side, one inside a marker with errors
+  // may start earlier, and one in an end marker with errors may come too late to leave all of it
+  assign start_trace = start_exact ? head_trace : wide_trace;
+  assign end_trace = end_exact ? tail_trace : short_trace;
+
   viterbi_traceback u_traceback (
     .clk            (clk),
     .rst_n          (rst_n),
@@ -367,11 +383,12 @@ module viterbi_decoder #(
     .start_ok      (start_ok),
     .start_inv     (start_inv),
     .start_tie     (start_tie),
-    .start_turned  (start_turned),
+    .start_exact   (start_exact),
     .done          (done),
     .end_ok        (end_ok),
     .end_inv       (end_inv),
     .end_tie       (end_tie),
+    .end_exact     (end_exact),
     .found         (found),
     .found_sym     (found_sym),
     .found_inv     (found_inv),
diff --git a/rtl/viterbi_marker.sv b/rtl/viterbi_marker.sv
index 7f02638..7a64fd3 100644
--- a/rtl/viterbi_marker.sv
+++ b/rtl/viterbi_marker.sv
@@ -16,11 +16,12 @@ module viterbi_marker (
   output logic        start_ok,
   output logic        start_inv,
   output logic        start_tie,
-  output logic        start_turned,
+  output logic        start_exact,
   output logic        done,
   output logic        end_ok,
   output logic        end_inv,
   output logic        end_tie,
+  output logic        end_exact,
   output logic        found,
   output logic [15:0] found_sym,
   output logic        found_inv,
@@ -51,7 +52,7 @@ module viterbi_marker (
   logic        matched;
   logic        inverted;
   logic        tied;
-  logic        turned;
+  logic        exact;
   logic        search_hit;
   logic [12:0] trial_bits;
 
@@ -66,6 +67,7 @@ module viterbi_marker (
   assign matched = (distance <= {2'b00, marker_errors}) | (distance >= 6'd32 - {2'b00, marker_errors});
   assign inverted = distance > 6'd16;
   assign tied = distance == 6'd16;
+  assign exact = (distance == 6'd0) | (distance == 6'd32);
   assign search_hit = check_full & matched;
 
   // bit window, symbol of the pair behind each bit, distance, acquisition search
@@ -127,7 +129,6 @@ module viterbi_marker (
       check_full <= 1'b0;
       check_byte <= '0;
       distance <= '0;
-      turned <= 1'b0;
     end else if (data_clear) begin
       window <= '0;
       shift_byte_end <= 1'b0;
@@ -140,7 +141,6 @@ module viterbi_marker (
       check_full <= 1'b0;
       check_byte <= '0;
       distance <= '0;
-      turned <= 1'b0;
     end else begin
       if (bit_valid) begin
         window <= {window[30:0], bit_value};
@@ -151,7 +151,6 @@ module viterbi_marker (
       end
       if (shift_valid) begin
         distance <= distance_sum;
-        turned <= ((window ^ MARKER) == 32'h0000_003F) | ((window ^ MARKER) == 32'hFFFF_FFC0);
         check_byte_end <= shift_byte_end;
         check_index <= shift_index;
         check_symbol <= shift_symbol;
@@ -184,29 +183,32 @@ module viterbi_marker (
       start_ok <= 1'b0;
       start_inv <= 1'b0;
       start_tie <= 1'b0;
-      start_turned <= 1'b0;
+      start_exact <= 1'b0;
       end_ok <= 1'b0;
       end_inv <= 1'b0;
       end_tie <= 1'b0;
+      end_exact <= 1'b0;
     end else if (clear | start) begin
       start_ok <= 1'b0;
       start_inv <= 1'b0;
       start_tie <= 1'b0;
-      start_turned <= 1'b0;
+      start_exact <= 1'b0;
       end_ok <= 1'b0;
       end_inv <= 1'b0;
       end_tie <= 1'b0;
+      end_exact <= 1'b0;
     end else if (check_valid & check_byte_end & pass_mode) begin
       if (check_index == 10'd3) begin
         start_ok <= matched;
         start_inv <= inverted;
         start_tie <= tied;
-        start_turned <= turned;
+        start_exact <= exact;
       end
       if (check_index == 10'd517) begin
         end_ok <= matched;
         end_inv <= inverted;
         end_tie <= tied;
+        end_exact <= exact;
       end
     end
   end
diff --git a/rtl/viterbi_slip.sv b/rtl/viterbi_slip.sv
index 199951f..9d2374a 100644
--- a/rtl/viterbi_slip.sv
+++ b/rtl/viterbi_slip.sv
@@ -9,9 +9,19 @@ module viterbi_slip #(
   input  logic                    sample,
   input  logic [METRIC_WIDTH-1:0] best_metric,
   input  logic [9:0]              byte_count,
-  output logic [9:0]              slip_byte
+  output logic [9:0]              slip_byte,
+  output logic                    head_trace,
+  output logic                    wide_trace,
+  output logic                    tail_trace,
+  output logic                    short_trace
 );
 
+  // excess of an abrupt pi turn on a clean channel: six symbols against their sign at soft values 2 and 5;
+  // the window sums stop at 31, above both thresholds
+  localparam logic [5:0] TURN_EXCESS = 6'd18;
+  localparam logic [5:0] SHORT_EXCESS = 6'd9;
+  localparam logic [4:0] EXCESS_CEILING = 5'd31;
+
   logic [2:0]              near_floor;
   logic [2:0]              far_floor;
   logic [2:0]              step_floor;
@@ -30,6 +40,18 @@ module viterbi_slip #(
   logic [10:0]             score;
   logic [10:0]             peak_score;
   logic                    in_range;
+  logic [5:0]              byte_floor;
+  logic [6:0]              excess_difference;
+  logic [5:0]              byte_excess;
+  logic                    in_marker;
+  logic                    in_head;
+  logic                    in_tail;
+  logic [4:0]              marker_excess;
+  logic [4:0]              head_excess;
+  logic [4:0]              tail_excess;
+  logic [6:0]              marker_sum;
+  logic [6:0]              head_sum;
+  logic [6:0]              tail_sum;
 
   // Five times the growth less these penalties is five times the excess over the floor plus weights of 0, 3, 4
   // and 8, so one accumulator serves both terms.
@@ -57,6 +79,25 @@ module viterbi_slip #(
   // the best metric grows by at most 7 a step, so 56 a byte is exact modulo the metric width
   assign byte_growth = 6'(best_metric - previous_best);
 
+  // the best metric grows by at least the floor, so the excess is never negative
+  assign excess_difference = {1'b0, byte_growth} - {1'b0, byte_floor};
+  assign byte_excess = excess_difference[6] ? 6'd0 : excess_difference[5:0];
+
+  // trace windows by the count at the sample, one more than the byte: bytes 2 and 3 of the start marker,
+  // data bytes 0 to 3, and the end marker, whose last bit ends the pass and can cut a late turn's excess short
+  assign in_marker = (byte_count == 10'd3) | (byte_count == 10'd4);
+  assign in_head = (byte_count >= 10'd5) & (byte_count <= 10'd8);
+  assign in_tail = byte_count >= 10'd515;
+
+  assign marker_sum = 7'(marker_excess) + 7'(byte_excess);
+  assign head_sum = 7'(head_excess) + 7'(byte_excess);
+  assign tail_sum = 7'(tail_excess) + 7'(byte_excess);
+
+  assign head_trace = 6'(head_excess) >= TURN_EXCESS;
+  assign wide_trace = 6'(head_excess) + 6'(marker_excess) >= TURN_EXCESS;
+  assign tail_trace = 6'(tail_excess) >= TURN_EXCESS;
+  assign short_trace = 6'(tail_excess) >= SHORT_EXCESS;
+
   // score of the window that ends with this byte
   assign score = window_score + 11'(byte_score);
 
@@ -107,4 +148,34 @@ module viterbi_slip #(
     end
   end
 
+  // excess next to the markers
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      byte_floor <= '0;
+      marker_excess <= '0;
+      head_excess <= '0;
+      tail_excess <= '0;
+    end else if (clear) begin
+      byte_floor <= '0;
+      marker_excess <= '0;
+      head_excess <= '0;
+      tail_excess <= '0;
+    end else begin
+      if (sample) begin
+        byte_floor <= '0;
+        if (in_marker) begin
+          marker_excess <= (marker_sum > 7'(EXCESS_CEILING)) ? EXCESS_CEILING : marker_sum[4:0];
+        end
+        if (in_head) begin
+          head_excess <= (head_sum > 7'(EXCESS_CEILING)) ? EXCESS_CEILING : head_sum[4:0];
+        end
+        if (in_tail) begin
+          tail_excess <= (tail_sum > 7'(EXCESS_CEILING)) ? EXCESS_CEILING : tail_sum[4:0];
+        end
+      end else if (step) begin
+        byte_floor <= byte_floor + 6'(step_floor);
+      end
+    end
+  end
+
 endmodule
diff --git a/tb/helston_tb.sv b/tb/helston_tb.sv
index cfbc335..c0cb9c0 100644
--- a/tb/helston_tb.sv
+++ b/tb/helston_tb.sv
@@ -12,7 +12,7 @@ module helston_tb;
   localparam int FRAME_CYCLES_BOUND = 160000;
   localparam int MAX_SAMPLES = 98304;
   localparam int MAX_FRAMES = 12;
-  localparam int MAX_CASES = 5;
+  localparam int MAX_CASES = 6;
   localparam int MAX_PORT_LINES = 16;
   localparam int MAX_SESSIONS = 8;
   localparam int MAX_OUTPUTS = 24;
@@ -1694,8 +1694,8 @@ module helston_tb;
 
   // inverted lock decoded upright in pass two, then the clean case after a datapath reset, then the inverted case
   // turned upright in the middle of frame 2, then pi turns next to markers with 5 bit errors, next to intact
-  // markers in the first and last data bytes, and in the first data bytes with an end marker in error in its last
-  // six bits, whose frames must leave exact or flagged, never inverted
+  // markers in the first and last data bytes, in the first data bytes with an end marker in error in its last six
+  // bits, and turns and returns next to both intact markers, whose frames must leave exact or flagged, never inverted
   task automatic test_polarity();
     int session_inverted;
     int session_clean;
@@ -1704,7 +1704,7 @@ module helston_tb;
     int clear_load;
     logic [23:0] values [$];
     string names [$];
-    watchdog_ns = 38.0e6;
+    watchdog_ns = 60.0e6;
     chip_reset(300.0 + $urandom_range(0, 300));
     decode_case("inverted", 2, 1'b0, session_inverted);
     expect_port_frames(session_inverted, 1);
@@ -1745,7 +1745,7 @@ module helston_tb;
     expect_register_range(ADDRESS_FLAGGED_COUNT, 0, 0, "FLAGGED_COUNT");
     expect_register_range(ADDRESS_SLIP_COUNT, 1, 1, "SLIP_COUNT");
     expect_register_range(ADDRESS_LOCK_COUNT, 3, 3, "LOCK_COUNT");
-    names = '{"turn_markers", "turn_ends", "turn_end_errors"};
+    names = '{"turn_markers", "turn_ends", "turn_end_errors", "turn_near"};
     decode_cases(names, session_turned);
   endtask
 
@@ -1900,14 +1900,15 @@ module helston_tb;
   endtask
 
   // pi slip in frame 2 repaired, then jumps near both ends of frame 2, then abrupt slips without noise in five frames,
-  // then turns that return inside a frame, one of them at a marker or both
+  // then turns that return inside a frame, one of them at a marker or both, then returns at an end marker's last bit
+  // followed by a turn and a return next to the markers of the next frame
   task automatic test_slip();
     int session;
     int slot;
     int set_load;
     int clear_load;
     string names [$];
-    watchdog_ns = 52.0e6;
+    watchdog_ns = 68.0e6;
     chip_reset(300.0 + $urandom_range(0, 300));
     decode_case("slip", 2, 1'b0, session);
     slot = session_case[session];
@@ -1922,7 +1923,7 @@ module helston_tb;
     expect_port_frames(session, case_port_count[session_case[session]]);
     expect_counters(session_case[session], case_port_count[session_case[session]], slot, case_port_count[slot]);
     expect_register_range(ADDRESS_LOCK_COUNT, 2, 2, "LOCK_COUNT");
-    names = '{"slip_clean", "turn_return", "turn_both"};
+    names = '{"slip_clean", "turn_return", "turn_both", "return_turn"};
     decode_cases(names, session);
   endtask
 
diff --git a/tb/unit/viterbi_tb.sv b/tb/unit/viterbi_tb.sv
index ce3ebe1..928ba58 100644
--- a/tb/unit/viterbi_tb.sv
+++ b/tb/unit/viterbi_tb.sv
@@ -8,6 +8,8 @@ module viterbi_tb;
   localparam int SYMBOL_PERIOD = 8;
   localparam int AMPLITUDE = 16;
   localparam int TAIL_LIMIT = 400;
+  localparam int TRACE_THRESHOLD = 18;
+  localparam int INEXACT_TRACE_THRESHOLD = 9;
   localparam real PI = 3.14159265358979;
 
   logic        clk;
@@ -35,6 +37,8 @@ module viterbi_tb;
   logic        end_ok;
   logic        end_inv;
   logic [9:0]  slip_byte;
+  logic        start_trace;
+  logic        end_trace;
   logic        busy;
   logic        surv0_bist_done;
   logic        surv0_bist_fail;
@@ -71,6 +75,8 @@ module viterbi_tb;
     .end_ok           (end_ok),
     .end_inv          (end_inv),
     .slip_byte        (slip_byte),
+    .start_trace      (start_trace),
+    .end_trace        (end_trace),
     .busy             (busy),
     .surv0_bist_start (1'b0),
     .surv0_bist_done  (surv0_bist_done),
@@ -150,9 +156,15 @@ module viterbi_tb;
   real carrier_start;
   real carrier_offset;
 
-  // bits of the end marker sent in error, in the marker's bit order
+  // bits of the markers sent in error, in the marker's bit order
+  logic [31:0] start_marker_flips;
   logic [31:0] end_marker_flips;
 
+  // Bytes with one symbol, at the byte's third bit, received on the wrong side at a level that raises the sent
+  // path's excess by the given 1, 3, 5 or 7. Use them only without noise, so that every other soft value is on the
+  // right side.
+  int wrong_bytes[int];
+
   function automatic int quantised_soft(input int code_bit, input real phase, input real carrier);
     real sign;
     int  sample_i;
@@ -249,11 +261,14 @@ module viterbi_tb;
   int         unknown_outputs;
   logic [15:0] first_found_sym;
   logic        first_found_inv;
+  logic        done_start_trace;
+  logic        done_end_trace;
+  int          trace_changes;
 
   always @(posedge clk) begin
     if (rst_n && ($isunknown({busy, done, found, byte_valid, soft_rd_req, start_ok, end_ok})
                   || (byte_valid && $isunknown({byte_data, byte_index, start_inv}))
-                  || (done && $isunknown({end_inv, slip_byte}))
+                  || (done && $isunknown({end_inv, slip_byte, start_trace, end_trace}))
                   || (found && $isunknown({found_sym, found_inv}))
                   || (soft_rd_req && $isunknown(soft_rd_addr)))) begin
       unknown_outputs <= unknown_outputs + 1;
@@ -273,6 +288,10 @@ module viterbi_tb;
     if (done) begin
       done_count <= done_count + 1;
       done_cycle <= cycle;
+      done_start_trace <= start_trace;
+      done_end_trace <= end_trace;
+    end else if (done_count > 0 && !start && {start_trace, end_trace} != {done_start_trace, done_end_trace}) begin
+      trace_changes <= trace_changes + 1;
     end
     if (found) begin
       if (found_count == 0) begin
@@ -328,7 +347,7 @@ module viterbi_tb;
 
   // reference trellis on the soft values: peak over four bytes of five times the best metric's excess over the
   // sum of each step's smallest branch metric, plus the weights of the soft values
-  function automatic int reference_slip();
+  function automatic int reference_slip(output int excess[519]);
     int         metric[64];
     int         next_metric[64];
     int         best[519];
@@ -378,7 +397,8 @@ module viterbi_tb;
       end
     end
     foreach (score[i]) begin
-      score[i] = 5 * (best[i] - floor_sum[i]) + weight_sum[i];
+      excess[i] = best[i] - floor_sum[i];
+      score[i] = 5 * excess[i] + weight_sum[i];
     end
     peak = 0;
     slip = 4;
@@ -391,8 +411,9 @@ module viterbi_tb;
     return slip;
   endfunction
 
-  // slip: the carrier phase turns by pi over slip_length symbols centred on slip_symbol
-  function automatic real phase_at(input int k, input bit invert, input int slip_symbol, input int slip_length);
+  // slip: the carrier phase turns by pi over slip_length symbols centred on slip_symbol, and back at return_symbol
+  function automatic real phase_at(input int k, input bit invert, input int slip_symbol, input int slip_length,
+                                   input int return_symbol);
     real phase;
     phase = invert ? PI : 0.0;
     if (slip_symbol >= 0) begin
@@ -404,23 +425,18 @@ module viterbi_tb;
         phase += PI * real'(k - slip_symbol + slip_length / 2) / real'(slip_length);
       end
     end
+    if (return_symbol >= 0 && k >= return_symbol) begin
+      phase -= PI;
+    end
     return phase;
   endfunction
 
-  // pass: one frame with its markers, optional inversion and a slip at a symbol
-  task automatic run_pass(input string name, input bit invert, input int slip_symbol, input int slip_length,
-                          input real sigma);
-    logic [7:0] expected[518];
-    int         byte_errors;
-    int         bit_errors;
-    int         slip_at;
-    int         skip_first;
-    int         skip_last;
-    int         tail;
-    int         expected_slip;
-    bit         after_slip;
-    real        phase;
-    real        carrier;
+  // frame: markers and random data, encoded and sent through the channel
+  task automatic send_frame(input bit invert, input int slip_symbol, input int slip_length, input int return_symbol,
+                            input real sigma, output logic [7:0] expected[518]);
+    real phase;
+    real carrier;
+    int  level;
 
     code_bits.delete();
     soft_values.delete();
@@ -430,7 +446,7 @@ module viterbi_tb;
     end
     code_bits.delete();
     for (int i = 0; i < 4; i++) begin
-      expected[i] = MARKER[31 - 8 * i -: 8];
+      expected[i] = MARKER[31 - 8 * i -: 8] ^ start_marker_flips[31 - 8 * i -: 8];
       expected[514 + i] = MARKER[31 - 8 * i -: 8] ^ end_marker_flips[31 - 8 * i -: 8];
     end
     for (int i = 4; i < 514; i++) begin
@@ -440,7 +456,7 @@ module viterbi_tb;
       encode_byte(expected[i]);
     end
     for (int k = 0; k < PASS_SYMBOLS; k++) begin
-      phase = phase_at(k, invert, slip_symbol, slip_length);
+      phase = phase_at(k, invert, slip_symbol, slip_length, return_symbol);
       if (quantised_channel) begin
         carrier = carrier_start + carrier_offset * k;
         soft_values.push_back(quantised_soft(code_bits[k], carrier + phase, carrier));
@@ -448,9 +464,13 @@ module viterbi_tb;
         soft_values.push_back(soft_of(code_bits[k], phase, sigma));
       end
     end
+    foreach (wrong_bytes[i]) begin
+      level = soft_values[16 * i + 4];
+      soft_values[16 * i + 4] = (level < 4) ? (7 + wrong_bytes[i]) / 2 : (7 - wrong_bytes[i]) / 2;
+    end
+  endtask
 
-    expected_slip = reference_slip();
-
+  task automatic decode_frame();
     begin_run(1'b1, 1'b1);
     fork
       begin
@@ -463,6 +483,44 @@ module viterbi_tb;
     disable fork;
     repeat (4) @(posedge clk);
     feeding = 1'b0;
+  endtask
+
+  // a marker is exact when emitted as MARKER or its complement, whatever was sent
+  function automatic bit marker_exact(input int first);
+    int distance;
+    distance = $countones({captured[first], captured[first + 1], captured[first + 2], captured[first + 3]} ^ MARKER);
+    return distance == 0 || distance == 32;
+  endfunction
+
+  function automatic bit reference_start_trace(input int excess[519]);
+    return (marker_exact(0) ? excess[8] - excess[4] : excess[8] - excess[2]) >= TRACE_THRESHOLD;
+  endfunction
+
+  function automatic bit reference_end_trace(input int excess[519]);
+    return excess[518] - excess[514] >= (marker_exact(514) ? TRACE_THRESHOLD : INEXACT_TRACE_THRESHOLD);
+  endfunction
+
+  // pass: one frame with its markers, optional inversion and a slip at a symbol
+  task automatic run_pass(input string name, input bit invert, input int slip_symbol, input int slip_length,
+                          input real sigma);
+    logic [7:0] expected[518];
+    int         excess[519];
+    int         byte_errors;
+    int         bit_errors;
+    int         slip_at;
+    int         skip_first;
+    int         skip_last;
+    int         tail;
+    int         expected_slip;
+    bit         expected_start_trace;
+    bit         expected_end_trace;
+    bit         after_slip;
+
+    send_frame(invert, slip_symbol, slip_length, -1, sigma, expected);
+    expected_slip = reference_slip(excess);
+    decode_frame();
+    expected_start_trace = reference_start_trace(excess);
+    expected_end_trace = reference_end_trace(excess);
 
     slip_at = (slip_symbol >= 0) ? slip_symbol / 16 : 1000;
     skip_first = (slip_symbol - slip_length / 2) / 16 - 2;
@@ -482,9 +540,10 @@ module viterbi_tb;
     end
     tail = done_cycle - last_write_cycle;
 
-    $display("%s: bytes %0d, byte errors %0d (bits %0d), start %0d/%0d, end %0d/%0d, slip byte %0d (reference %0d), tail %0d cycles",
+    $display("%s: bytes %0d, byte errors %0d (bits %0d), start %0d/%0d, end %0d/%0d, slip byte %0d (reference %0d), traces %0d/%0d (reference %0d/%0d), tail %0d cycles",
              name, captured_count, byte_errors, bit_errors, start_ok, start_inv, end_ok, end_inv,
-             slip_byte, expected_slip, tail);
+             slip_byte, expected_slip, done_start_trace, done_end_trace, expected_start_trace,
+             expected_end_trace, tail);
     check(done_count == 1, {name, ": one done pulse"});
     check(captured_count == 518, {name, ": 518 bytes"});
     check(order_errors == 0, {name, ": bytes in order, start flags by byte 3"});
@@ -499,6 +558,56 @@ module viterbi_tb;
     if (slip_symbol >= 0) begin
       check(int'(slip_byte) >= slip_at - 4 && int'(slip_byte) <= slip_at + 4, {name, ": slip located"});
     end
+    check(done_start_trace == expected_start_trace, {name, ": start trace as the reference trellis"});
+    check(done_end_trace == expected_end_trace, {name, ": end trace as the reference trellis"});
+    if (slip_symbol < 0 && !expected_start_trace && !expected_end_trace) begin
+      check(!done_start_trace && !done_end_trace, {name, ": no trace without a turn"});
+    end
+  endtask
+
+  // trace pass: turns or wrong symbols near the markers, bytes left unchecked
+  task automatic run_trace_pass(input string name, input bit invert, input int turn_symbol, input int return_symbol,
+                                input bit wanted_start_trace, input bit wanted_end_trace);
+    logic [7:0] expected[518];
+    int         excess[519];
+    int         bit_errors;
+    int         tail;
+    bit         expected_start_trace;
+    bit         expected_end_trace;
+    int         frame_bit;
+    bit         turned;
+
+    send_frame(invert, turn_symbol, 0, return_symbol, 0.0, expected);
+    void'(reference_slip(excess));
+    decode_frame();
+    expected_start_trace = reference_start_trace(excess);
+    expected_end_trace = reference_end_trace(excess);
+
+    bit_errors = 0;
+    for (int i = 0; i < 518; i++) begin
+      for (int j = 0; j < 8; j++) begin
+        frame_bit = 8 * i + 7 - j;
+        turned = turn_symbol >= 0 && frame_bit >= turn_symbol / 2
+                 && (return_symbol < 0 || frame_bit < return_symbol / 2);
+        bit_errors += int'(captured[i][j] != (expected[i][j] ^ invert ^ turned));
+      end
+    end
+    tail = done_cycle - last_write_cycle;
+
+    $display("%s: bytes %0d, bits off %0d, start exact %0d, end exact %0d, excess over bytes 2-7 %0d, 4-7 %0d, 514-517 %0d, traces %0d/%0d (reference %0d/%0d), tail %0d cycles",
+             name, captured_count, bit_errors, marker_exact(0), marker_exact(514), excess[8] - excess[2],
+             excess[8] - excess[4], excess[518] - excess[514], done_start_trace, done_end_trace, expected_start_trace,
+             expected_end_trace, tail);
+    check(done_count == 1, {name, ": one done pulse"});
+    check(captured_count == 518, {name, ": 518 bytes"});
+    check(order_errors == 0, {name, ": bytes in order, start flags by byte 3"});
+    check(read_errors == 0, {name, ": reads only of written words"});
+    check(tail <= TAIL_LIMIT, {name, ": tail after the last symbol"});
+    check(!busy, {name, ": idle after done"});
+    check(expected_start_trace == wanted_start_trace, {name, ": reference start trace"});
+    check(expected_end_trace == wanted_end_trace, {name, ": reference end trace"});
+    check(done_start_trace == expected_start_trace, {name, ": start trace as the reference trellis"});
+    check(done_end_trace == expected_end_trace, {name, ": end trace as the reference trellis"});
   endtask
 
   // acquisition: a continuous stream of frames from a random place, symbol alignment even or odd
@@ -571,6 +680,7 @@ module viterbi_tb;
     feeding = 1'b0;
     soft_count = '0;
     marker_errors = 4'd2;
+    start_marker_flips = '0;
     end_marker_flips = '0;
     write_cycle = 1'b0;
     random_block = 1'b0;
@@ -578,6 +688,7 @@ module viterbi_tb;
     cycle = 0;
     failures = 0;
     unknown_outputs = 0;
+    trace_changes = 0;
     if ($value$plusargs("seed=%d", random_state)) begin
       random_state = random_state | 1;
     end
@@ -625,7 +736,35 @@ module viterbi_tb;
     run_pass("end marker error at bit 29", 1'b0, -1, 0, 4.0);
     end_marker_flips = '0;
 
+    // turns by pi at data bit 6 and back at end marker bit 6, at data bit 0 and back at end marker bit 0, and one
+    // turn at data bit 6 that stays
+    quantised_channel = 1'b1;
+    carrier_start = 1.1;
+    run_trace_pass("trace turn at bit 38, back at bit 4118", 1'b0, 2 * 38, 2 * 4118, 1'b1, 1'b1);
+    carrier_start = 1.9;
+    run_trace_pass("trace turn at bit 32, back at bit 4112, inverted", 1'b1, 2 * 32, 2 * 4112, 1'b1, 1'b1);
+    carrier_start = 2.6;
+    run_trace_pass("trace turn at bit 38", 1'b0, 2 * 38, -1, 1'b1, 1'b0);
+    quantised_channel = 1'b0;
+
+    // excess at each trace threshold and one below it, next to the edges of the windows
+    wrong_bytes = '{4: 7, 5: 3, 6: 1, 7: 7, 514: 7, 515: 3, 516: 1, 517: 7};
+    run_trace_pass("trace excess 18 in bytes 4-7 and 514-517", 1'b0, -1, -1, 1'b1, 1'b1);
+    wrong_bytes = '{3: 1, 4: 7, 5: 3, 6: 7, 8: 1, 513: 1, 514: 7, 515: 3, 516: 7};
+    run_trace_pass("trace excess 17 in bytes 4-7 and 514-517, inverted", 1'b1, -1, -1, 1'b0, 1'b0);
+    start_marker_flips = 32'h1000_0000;
+    end_marker_flips = 32'h0008_0000;
+    wrong_bytes = '{2: 7, 4: 3, 5: 1, 7: 7, 514: 1, 515: 1, 517: 7};
+    run_trace_pass("trace marker errors, excess 18 in bytes 2-7 and 9 in 514-517", 1'b0, -1, -1, 1'b1, 1'b1);
+    wrong_bytes = '{1: 1, 2: 7, 4: 3, 7: 7, 8: 1, 513: 1, 514: 7, 516: 1};
+    run_trace_pass("trace marker errors, excess 17 in bytes 2-7 and 8 in 514-517, inverted", 1'b1, -1, -1, 1'b0,
+                   1'b0);
+    wrong_bytes.delete();
+    start_marker_flips = '0;
+    end_marker_flips = '0;
+
     check(unknown_outputs == 0, "outputs never unknown");
+    check(trace_changes == 0, "traces held from done to the next start");
     if (failures == 0) begin
       $display("PASS viterbi_tb NUM_ACS=%0d", NUM_ACS);
     end else begin
