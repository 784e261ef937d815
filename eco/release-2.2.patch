diff --git a/rtl/frame_scheduler.sv b/rtl/frame_scheduler.sv
index 960d64c..628a271 100644
--- a/rtl/frame_scheduler.sv
+++ b/rtl/frame_scheduler.sv
@@ -33,10 +33,11 @@ module frame_scheduler (
   input  logic        viterbi_start_ok,
   input  logic        viterbi_start_inv,
   input  logic        viterbi_start_tie,
+  input  logic        viterbi_start_turned,
   input  logic        viterbi_done,
   input  logic        viterbi_end_ok,
   input  logic        viterbi_end_inv,
-  input  logic        viterbi_end_near,
+  input  logic        viterbi_end_tie,
   input  logic [9:0]  viterbi_slip_byte,
   input  logic        viterbi_busy,
 
@@ -54,6 +55,7 @@ module frame_scheduler (
   input  logic [1:0]  rs_cw_ok,
   input  logic [1:0]  rs_cw_decoded,
   input  logic [1:0]  rs_complement,
+  input  logic        rs_conflict,
   input  logic        rs_repaired,
   input  logic [5:0]  rs_errors,
 
@@ -124,9 +126,10 @@ module frame_scheduler (
   logic        pass_start_ok;
   logic        pass_start_inv;
   logic        pass_start_tie;
+  logic        pass_start_turned;
   logic        pass_end_ok;
   logic        pass_end_inv;
-  logic        pass_end_near;
+  logic        pass_end_tie;
   logic        pass_slip;
   logic        pass_decided;
   logic        one_start_ok;
@@ -134,11 +137,13 @@ module frame_scheduler (
   logic [1:0]  one_cw_ok;
   logic [1:0]  one_cw_decoded;
   logic        one_repaired;
+  logic        one_conflict;
   logic [5:0]  one_errors;
   logic        two_start_ok;
   logic [1:0]  two_cw_ok;
   logic [1:0]  two_cw_decoded;
   logic        two_repaired;
+  logic        two_conflict;
   logic [5:0]  two_errors;
   logic [1:0]  pick_one;
   logic [1:0]  pick_two;
@@ -176,17 +181,19 @@ module frame_scheduler (
   assign bad_frame = !one_start_ok && !two_start_ok && (one_cw_decoded == 2'b00) && (two_cw_decoded == 2'b00);
   assign errors_sum = {1'b0, one_errors} + {1'b0, two_errors};
 
-  // polarity of a pass from its markers: an end marker that is not found may not lie near the other
-  // polarity, and a start marker that is not found must lean to the end marker's, since the bytes were
-  // written in its polarity
+  // polarity of a pass from its markers: a marker that is not found must lean to the found one's polarity,
+  // since the bytes were written in the start marker's. A pi turn right after the start marker leaves its
+  // last six bits turned, and the bytes after it may all be turned, so such a marker leaves it open.
   assign pass_slip = pass_start_ok && pass_end_ok && (pass_start_inv != pass_end_inv);
-  assign pass_decided = (pass_start_ok && pass_end_ok)
-                     || (pass_start_ok && !pass_end_ok && !(pass_end_near && (pass_end_inv != pass_start_inv)))
-                     || (!pass_start_ok && pass_end_ok && !pass_start_tie && (pass_start_inv == pass_end_inv));
+  assign pass_decided = !pass_start_turned
+                     && ((pass_start_ok && pass_end_ok)
+                         || (pass_start_ok && !pass_end_ok && !pass_end_tie && (pass_end_inv == pass_start_inv))
+                         || (!pass_start_ok && pass_end_ok && !pass_start_tie && (pass_start_inv == pass_end_inv)));
 
-  // a codeword that both passes took, once as the complement of the other, is taken from neither
-  assign pick_two = two_cw_ok & ~(one_cw_ok & rs_complement);
-  assign pick_one = one_cw_ok & ~(two_cw_ok & rs_complement);
+  // a codeword that both passes took, once as the complement of the other, is taken from neither, and a
+  // complement rule that fired in either pass vetoes both
+  assign pick_two = (one_conflict || two_conflict) ? 2'b00 : two_cw_ok & ~(one_cw_ok & rs_complement);
+  assign pick_one = (one_conflict || two_conflict) ? 2'b00 : one_cw_ok & ~(two_cw_ok & rs_complement);
 
   // one soft symbol per sample in acquisition, so sample_seen is the sample of symbol count_seen
   always_ff @(posedge clk or negedge rst_n) begin
@@ -221,25 +228,28 @@ module frame_scheduler (
       pass_start_ok <= 1'b0;
       pass_start_inv <= 1'b0;
       pass_start_tie <= 1'b0;
+      pass_start_turned <= 1'b0;
       pass_end_ok <= 1'b0;
       pass_end_inv <= 1'b0;
-      pass_end_near <= 1'b0;
+      pass_end_tie <= 1'b0;
       rs_slip_byte <= '0;
     end else if (hold) begin
       pass_start_ok <= 1'b0;
       pass_start_inv <= 1'b0;
       pass_start_tie <= 1'b0;
+      pass_start_turned <= 1'b0;
       pass_end_ok <= 1'b0;
       pass_end_inv <= 1'b0;
-      pass_end_near <= 1'b0;
+      pass_end_tie <= 1'b0;
       rs_slip_byte <= '0;
     end else if (viterbi_done) begin
       pass_start_ok <= viterbi_start_ok;
       pass_start_inv <= viterbi_start_inv;
       pass_start_tie <= viterbi_start_tie;
+      pass_start_turned <= viterbi_start_turned;
       pass_end_ok <= viterbi_end_ok;
       pass_end_inv <= viterbi_end_inv;
-      pass_end_near <= viterbi_end_near;
+      pass_end_tie <= viterbi_end_tie;
       rs_slip_byte <= viterbi_slip_byte;
     end
   end
@@ -282,11 +292,13 @@ module frame_scheduler (
       one_cw_ok <= '0;
       one_cw_decoded <= '0;
       one_repaired <= 1'b0;
+      one_conflict <= 1'b0;
       one_errors <= '0;
       two_start_ok <= 1'b0;
       two_cw_ok <= '0;
       two_cw_decoded <= '0;
       two_repaired <= 1'b0;
+      two_conflict <= 1'b0;
       two_errors <= '0;
       output_written <= 1'b0;
       output_done <= 1'b0;
@@ -462,6 +474,7 @@ module frame_scheduler (
               one_cw_ok <= rs_cw_ok;
               one_cw_decoded <= rs_cw_decoded;
               one_repaired <= rs_repaired;
+              one_conflict <= rs_conflict;
               one_errors <= rs_errors;
               rs_reencode <= 1'b1;
               state <= REENCODE;
@@ -488,6 +501,7 @@ module frame_scheduler (
               two_cw_ok <= rs_cw_ok;
               two_cw_decoded <= rs_cw_decoded;
               two_repaired <= rs_repaired;
+              two_conflict <= rs_conflict;
               two_errors <= rs_errors;
               state <= CHOOSE;
             end
diff --git a/rtl/helston_core.sv b/rtl/helston_core.sv
index 8b9ee15..38de976 100644
--- a/rtl/helston_core.sv
+++ b/rtl/helston_core.sv
@@ -125,10 +125,11 @@ module helston_core (
   logic        viterbi_start_ok;
   logic        viterbi_start_inv;
   logic        viterbi_start_tie;
+  logic        viterbi_start_turned;
   logic        viterbi_done;
   logic        viterbi_end_ok;
   logic        viterbi_end_inv;
-  logic        viterbi_end_near;
+  logic        viterbi_end_tie;
   logic [9:0]  viterbi_slip_byte;
   logic        viterbi_busy;
 
@@ -147,6 +148,7 @@ module helston_core (
   logic [1:0]  rs_cw_ok;
   logic [1:0]  rs_cw_decoded;
   logic [1:0]  rs_complement;
+  logic        rs_conflict;
   logic        rs_repaired;
   logic [5:0]  rs_errors;
   logic        ob_valid;
@@ -475,10 +477,11 @@ module helston_core (
     .start_ok         (viterbi_start_ok),
     .start_inv        (viterbi_start_inv),
     .start_tie        (viterbi_start_tie),
+    .start_turned     (viterbi_start_turned),
     .done             (viterbi_done),
     .end_ok           (viterbi_end_ok),
     .end_inv          (viterbi_end_inv),
-    .end_near         (viterbi_end_near),
+    .end_tie          (viterbi_end_tie),
     .slip_byte        (viterbi_slip_byte),
     .busy             (viterbi_busy),
     .surv0_bist_start (bist_port_start[5]),
@@ -512,7 +515,7 @@ module helston_core (
     .cw_ok            (rs_cw_ok),
     .cw_decoded       (rs_cw_decoded),
     .complement       (rs_complement),
-    .conflict         (),
+    .conflict         (rs_conflict),
     .repaired         (rs_repaired),
     .errors           (rs_errors),
     .known_cw_ok      (known_cw_ok),
@@ -566,10 +569,11 @@ module helston_core (
     .viterbi_start_ok   (viterbi_start_ok),
     .viterbi_start_inv  (viterbi_start_inv),
     .viterbi_start_tie  (viterbi_start_tie),
+    .viterbi_start_turned (viterbi_start_turned),
     .viterbi_done       (viterbi_done),
     .viterbi_end_ok     (viterbi_end_ok),
     .viterbi_end_inv    (viterbi_end_inv),
-    .viterbi_end_near   (viterbi_end_near),
+    .viterbi_end_tie    (viterbi_end_tie),
     .viterbi_slip_byte  (viterbi_slip_byte),
     .viterbi_busy       (viterbi_busy),
     .rs_active          (rs_active),
@@ -586,6 +590,7 @@ module helston_core (
     .rs_cw_ok           (rs_cw_ok),
     .rs_cw_decoded      (rs_cw_decoded),
     .rs_complement      (rs_complement),
+    .rs_conflict        (rs_conflict),
     .rs_repaired        (rs_repaired),
     .rs_errors          (rs_errors),
     .slot_free          (slot_free),
diff --git a/rtl/rs_unit.sv b/rtl/rs_unit.sv
index d662dd4..2b03edc 100644
--- a/rtl/rs_unit.sv
+++ b/rtl/rs_unit.sv
@@ -71,6 +71,8 @@ module rs_unit (
   logic [4:0]  first_corrected;
   logic        second_start;
   logic        second_end;
+  logic        start_side;
+  logic        end_side;
   logic        edges_fired;
   logic        taken;
   logic [1:0]  compare_step;
@@ -310,13 +312,13 @@ module rs_unit (
     .bist_fail  (known_bist_fail)
   );
 
-  // corrections next to the markers: a codeword decoded to its complement has them at both ends, and after
-  // a slip repair placed at the wrong end at either
+  // corrections next to the markers: a codeword decoded to its complement has them next to one marker or
+  // both, as do genuine errors there, which cannot be told apart
   assign second_start = decoder_ok && decoder_start_corrected;
   assign second_end = decoder_ok && decoder_end_corrected;
-  assign edges_fired = slip_used
-                     ? ((first_ok && (first_start || first_end)) || second_start || second_end)
-                     : ((first_ok && first_start && (second_end || first_end)) || (second_start && second_end));
+  assign start_side = (first_ok && first_start) || second_start;
+  assign end_side = (first_ok && first_end) || second_end;
+  assign edges_fired = start_side || end_side;
   assign taken = trust_used && !edges_fired;
 
   // command sequence
diff --git a/rtl/viterbi_decoder.sv b/rtl/viterbi_decoder.sv
index d2c1cb4..abdfb6e 100644
--- a/rtl/viterbi_decoder.sv
+++ b/rtl/viterbi_decoder.sv
@@ -25,10 +25,11 @@ module viterbi_decoder #(
   output logic        start_ok,
   output logic        start_inv,
   output logic        start_tie,
+  output logic        start_turned,
   output logic        done,
   output logic        end_ok,
   output logic        end_inv,
-  output logic        end_near,
+  output logic        end_tie,
   output logic [9:0]  slip_byte,
   output logic        busy,
   input  logic        surv0_bist_start,
@@ -102,6 +103,9 @@ module viterbi_decoder #(
 
   logic           realign;
   logic [METRIC_WIDTH-1:0] end_difference;
+  logic [5:0]     marker_state;
+  logic [METRIC_WIDTH-1:0] marker_metric;
+  logic [METRIC_WIDTH-1:0] best_difference;
   logic [5:0]     end_state;
   logic [1:0]     bank_write;
   logic [1:0]     bank_read;
@@ -222,9 +226,13 @@ module viterbi_decoder #(
     end
   end
 
-  // traceback orders: periodic from the best state, then the end in two parts from the marker state
+  // traceback orders: periodic from the best state, then the end in two parts from the better marker
+  // state, or from the best state where a bit error in the marker's last six bits left it strictly better
   assign end_difference = metrics[END_STATE_INVERTED] - metrics[END_STATE];
-  assign end_state = end_difference[METRIC_WIDTH-1] ? END_STATE_INVERTED : END_STATE;
+  assign marker_state = end_difference[METRIC_WIDTH-1] ? END_STATE_INVERTED : END_STATE;
+  assign marker_metric = end_difference[METRIC_WIDTH-1] ? metrics[END_STATE_INVERTED] : metrics[END_STATE];
+  assign best_difference = best_metric - marker_metric;
+  assign end_state = best_difference[METRIC_WIDTH-1] ? best_state : marker_state;
 
   always_comb begin
     trace_start = 1'b0;
@@ -359,10 +367,11 @@ module viterbi_decoder #(
     .start_ok      (start_ok),
     .start_inv     (start_inv),
     .start_tie     (start_tie),
+    .start_turned  (start_turned),
     .done          (done),
     .end_ok        (end_ok),
     .end_inv       (end_inv),
-    .end_near      (end_near),
+    .end_tie       (end_tie),
     .found         (found),
     .found_sym     (found_sym),
     .found_inv     (found_inv),
diff --git a/rtl/viterbi_marker.sv b/rtl/viterbi_marker.sv
index 817f5ec..7f02638 100644
--- a/rtl/viterbi_marker.sv
+++ b/rtl/viterbi_marker.sv
@@ -16,10 +16,11 @@ module viterbi_marker (
   output logic        start_ok,
   output logic        start_inv,
   output logic        start_tie,
+  output logic        start_turned,
   output logic        done,
   output logic        end_ok,
   output logic        end_inv,
-  output logic        end_near,
+  output logic        end_tie,
   output logic        found,
   output logic [15:0] found_sym,
   output logic        found_inv,
@@ -29,9 +30,6 @@ module viterbi_marker (
   localparam logic [31:0] MARKER = 32'h1ACF_FC1D;
   localparam logic [12:0] SEARCH_BITS = 13'd4160;
 
-  // random bits lie this near to a marker in about one trial of a thousand
-  localparam logic [5:0] NEAR_ERRORS = 6'd8;
-
   logic [31:0] window;
   logic [15:0] next_symbol;
   logic [2:0]  bit_position;
@@ -53,7 +51,7 @@ module viterbi_marker (
   logic        matched;
   logic        inverted;
   logic        tied;
-  logic        near;
+  logic        turned;
   logic        search_hit;
   logic [12:0] trial_bits;
 
@@ -68,7 +66,6 @@ module viterbi_marker (
   assign matched = (distance <= {2'b00, marker_errors}) | (distance >= 6'd32 - {2'b00, marker_errors});
   assign inverted = distance > 6'd16;
   assign tied = distance == 6'd16;
-  assign near = (distance <= NEAR_ERRORS) | (distance >= 6'd32 - NEAR_ERRORS);
   assign search_hit = check_full & matched;
 
   // bit window, symbol of the pair behind each bit, distance, acquisition search
@@ -130,6 +127,7 @@ module viterbi_marker (
       check_full <= 1'b0;
       check_byte <= '0;
       distance <= '0;
+      turned <= 1'b0;
     end else if (data_clear) begin
       window <= '0;
       shift_byte_end <= 1'b0;
@@ -142,6 +140,7 @@ module viterbi_marker (
       check_full <= 1'b0;
       check_byte <= '0;
       distance <= '0;
+      turned <= 1'b0;
     end else begin
       if (bit_valid) begin
         window <= {window[30:0], bit_value};
@@ -152,6 +151,7 @@ module viterbi_marker (
       end
       if (shift_valid) begin
         distance <= distance_sum;
+        turned <= ((window ^ MARKER) == 32'h0000_003F) | ((window ^ MARKER) == 32'hFFFF_FFC0);
         check_byte_end <= shift_byte_end;
         check_index <= shift_index;
         check_symbol <= shift_symbol;
@@ -184,26 +184,29 @@ module viterbi_marker (
       start_ok <= 1'b0;
       start_inv <= 1'b0;
       start_tie <= 1'b0;
+      start_turned <= 1'b0;
       end_ok <= 1'b0;
       end_inv <= 1'b0;
-      end_near <= 1'b0;
+      end_tie <= 1'b0;
     end else if (clear | start) begin
       start_ok <= 1'b0;
       start_inv <= 1'b0;
       start_tie <= 1'b0;
+      start_turned <= 1'b0;
       end_ok <= 1'b0;
       end_inv <= 1'b0;
-      end_near <= 1'b0;
+      end_tie <= 1'b0;
     end else if (check_valid & check_byte_end & pass_mode) begin
       if (check_index == 10'd3) begin
         start_ok <= matched;
         start_inv <= inverted;
         start_tie <= tied;
+        start_turned <= turned;
       end
       if (check_index == 10'd517) begin
         end_ok <= matched;
         end_inv <= inverted;
-        end_near <= near;
+        end_tie <= tied;
       end
     end
   end
diff --git a/tb/helston_tb.sv b/tb/helston_tb.sv
index 868ab7a..cfbc335 100644
--- a/tb/helston_tb.sv
+++ b/tb/helston_tb.sv
@@ -12,7 +12,7 @@ module helston_tb;
   localparam int FRAME_CYCLES_BOUND = 160000;
   localparam int MAX_SAMPLES = 98304;
   localparam int MAX_FRAMES = 12;
-  localparam int MAX_CASES = 4;
+  localparam int MAX_CASES = 5;
   localparam int MAX_PORT_LINES = 16;
   localparam int MAX_SESSIONS = 8;
   localparam int MAX_OUTPUTS = 24;
@@ -304,6 +304,10 @@ module helston_tb;
       end
     end
     slot = case_count;
+    if (slot >= MAX_CASES) begin
+      fail($sformatf("case %s: more than %0d cases in one run", name, MAX_CASES));
+      finish_run();
+    end
     case_count++;
     case_name[slot] = name;
     base = {case_directory, "/", name};
@@ -316,7 +320,7 @@ module helston_tb;
       finish_run();
     end
 
-    // the mended files give the outcome under the rules of release 2.1 where it differs
+    // the mended files give the outcome under the compact part's decoder rules where it differs
     frames_file = {base, ".frames.hex"};
     expect_file = {base, ".expect.txt"};
     if (file_exists({base, ".mended.frames.hex"}) != file_exists({base, ".mended.expect.txt"})) begin
@@ -1689,8 +1693,9 @@ module helston_tb;
   endtask
 
   // inverted lock decoded upright in pass two, then the clean case after a datapath reset, then the inverted case
-  // turned upright in the middle of frame 2, then pi turns next to markers with 5 bit errors and next to intact
-  // markers in the first and last data bytes, whose frames must leave exact or flagged, never inverted
+  // turned upright in the middle of frame 2, then pi turns next to markers with 5 bit errors, next to intact
+  // markers in the first and last data bytes, and in the first data bytes with an end marker in error in its last
+  // six bits, whose frames must leave exact or flagged, never inverted
   task automatic test_polarity();
     int session_inverted;
     int session_clean;
@@ -1699,7 +1704,7 @@ module helston_tb;
     int clear_load;
     logic [23:0] values [$];
     string names [$];
-    watchdog_ns = 20.0e6;
+    watchdog_ns = 38.0e6;
     chip_reset(300.0 + $urandom_range(0, 300));
     decode_case("inverted", 2, 1'b0, session_inverted);
     expect_port_frames(session_inverted, 1);
@@ -1740,7 +1745,7 @@ module helston_tb;
     expect_register_range(ADDRESS_FLAGGED_COUNT, 0, 0, "FLAGGED_COUNT");
     expect_register_range(ADDRESS_SLIP_COUNT, 1, 1, "SLIP_COUNT");
     expect_register_range(ADDRESS_LOCK_COUNT, 3, 3, "LOCK_COUNT");
-    names = '{"turn_markers", "turn_ends"};
+    names = '{"turn_markers", "turn_ends", "turn_end_errors"};
     decode_cases(names, session_turned);
   endtask
 
@@ -1894,14 +1899,15 @@ module helston_tb;
     end
   endtask
 
-  // pi slip in frame 2 repaired, then jumps near both ends of frame 2, then abrupt slips without noise in five frames
+  // pi slip in frame 2 repaired, then jumps near both ends of frame 2, then abrupt slips without noise in five frames,
+  // then turns that return inside a frame, one of them at a marker or both
   task automatic test_slip();
     int session;
     int slot;
     int set_load;
     int clear_load;
     string names [$];
-    watchdog_ns = 20.0e6;
+    watchdog_ns = 52.0e6;
     chip_reset(300.0 + $urandom_range(0, 300));
     decode_case("slip", 2, 1'b0, session);
     slot = session_case[session];
@@ -1916,14 +1922,15 @@ module helston_tb;
     expect_port_frames(session, case_port_count[session_case[session]]);
     expect_counters(session_case[session], case_port_count[session_case[session]], slot, case_port_count[slot]);
     expect_register_range(ADDRESS_LOCK_COUNT, 2, 2, "LOCK_COUNT");
-    names = '{"slip_clean"};
+    names = '{"slip_clean", "turn_return", "turn_both"};
     decode_cases(names, session);
   endtask
 
   // burst case: frame 2 flagged, frame 3 correct, with random stalls on the port; then the lowsnr case, where only
-  // pass two corrects codeword A of frame 3; then 0xFF byte errors next to the markers, which RS corrects, and low
-  // SNR frames whose start markers are not found. Samples come at random gaps from a front end 0.04% slow, so that
-  // capture writes meet carrier reads on one sample macro in every phase.
+  // pass two corrects codeword A of frame 3; then 0xFF byte errors next to the markers, which RS corrects, low SNR
+  // frames whose start markers are not found, and end markers 16 and 20 bits off after a slip repaired before an end
+  // marker in error in its last six bits. Samples come at random gaps from a front end 0.04% slow, so that capture
+  // writes meet carrier reads on one sample macro in every phase.
   task automatic test_flagged();
     int session;
     int slot;
@@ -1931,7 +1938,7 @@ module helston_tb;
     int set_load;
     int clear_load;
     string names [$];
-    watchdog_ns = 24.0e6;
+    watchdog_ns = 32.0e6;
     sample_half_period = 10.004;
     chip_reset(300.0 + $urandom_range(0, 300));
     ready_mode = READY_STALLS;
@@ -1958,7 +1965,7 @@ module helston_tb;
     slot = session_case[session];
     expect_port_frames(session, case_port_count[slot]);
     expect_counters(slot, case_port_count[slot], burst_slot, case_port_count[burst_slot]);
-    names = '{"edge_bytes", "lowsnr_polarity"};
+    names = '{"edge_bytes", "lowsnr_polarity", "end_markers"};
     decode_cases(names, session);
   endtask
 
diff --git a/tb/unit/rs_tb.sv b/tb/unit/rs_tb.sv
index 7fc81ba..8516011 100644
--- a/tb/unit/rs_tb.sv
+++ b/tb/unit/rs_tb.sv
@@ -523,13 +523,13 @@ module rs_tb;
     check_memory(1'b0, "0xff at both ends");
     note_decode();
 
-    // the same next to the start marker only, then in a0 and a1 alone
+    // the same next to the start marker only, then in a0 and a1 alone, then in a1 and b1 alone
     new_frame();
     expected[0] = sent;
     for (int j = 0; j < 4; j++) sent[j] ^= 8'hFF;
     stream_fast(1'b0, 1'b0);
     decode_region(1'b0, 1'b0, 0, "0xff errors next to the start marker");
-    check((cw_ok == 2'b11) && !conflict && (errors == 6'd4), "0xff at the start: status");
+    check((cw_decoded == 2'b11) && (cw_ok == 2'b00) && conflict && (errors == 6'd0), "0xff at the start: status");
     check_memory(1'b0, "0xff at the start");
     new_frame();
     expected[0] = sent;
@@ -537,8 +537,17 @@ module rs_tb;
     sent[2] ^= 8'hFF;
     stream_fast(1'b0, 1'b0);
     decode_region(1'b0, 1'b0, 0, "0xff errors in a0 and a1");
-    check((cw_ok == 2'b11) && !conflict && (errors == 6'd2), "0xff in a0 and a1: status");
+    check((cw_decoded == 2'b11) && (cw_ok == 2'b00) && conflict && (errors == 6'd0), "0xff in a0 and a1: status");
     check_memory(1'b0, "0xff in a0 and a1");
+    new_frame();
+    expected[0] = sent;
+    sent[2] ^= 8'hFF;
+    sent[3] ^= 8'hFF;
+    sent[506] ^= 8'h5A;
+    stream_fast(1'b0, 1'b0);
+    decode_region(1'b0, 1'b0, 0, "errors in a1, b1 and a253");
+    check((cw_ok == 2'b11) && !conflict && (errors == 6'd3), "a1, b1 and a253: status");
+    check_memory(1'b0, "a1, b1 and a253");
 
     // after a slip repair a correction next to either marker is enough
     new_frame();
@@ -549,16 +558,35 @@ module rs_tb;
     check((cw_decoded == 2'b11) && (cw_ok == 2'b00) && conflict && repaired, "repair with an end correction: status");
     check_memory(1'b0, "repair with an end correction");
 
-    // complement at the start only passes without a repair
+    // a complement that ends at the end marker leaves corrections next to the start marker only
     new_frame();
     for (int i = 2; i < 255; i++) sent[2 * i] = ~sent[2 * i];
     for (int j = 0; j < 510; j++) expected[0][j] = (j % 2) ? code[1][j / 2] : ~code[0][j / 2];
     stream_fast(1'b0, 1'b0);
     decode_region(1'b0, 1'b0, 0, "complement at the start only");
-    check((cw_ok == 2'b11) && !conflict && (errors == 6'd2), "complement start: status");
+    check((cw_decoded == 2'b11) && (cw_ok == 2'b00) && conflict && (errors == 6'd0), "complement start: status");
     check_memory(1'b0, "complement start");
     note_decode();
 
+    // a correction of b254 alone, and a0 of a codeword a that did not decode
+    new_frame();
+    expected[0] = sent;
+    sent[509] ^= 8'h5A;
+    add_errors(0, 3);
+    stream_fast(1'b0, 1'b0);
+    decode_region(1'b0, 1'b0, 0, "b254 corrected");
+    check((cw_decoded == 2'b11) && (cw_ok == 2'b00) && conflict && (errors == 6'd0), "end side: status");
+    check_memory(1'b0, "end side");
+    new_frame();
+    expected[0] = sent;
+    sent[0] ^= 8'h33;
+    add_errors(0, 16);
+    for (int j = 0; j < 510; j += 2) expected[0][j] = sent[j];
+    stream_fast(1'b0, 1'b0);
+    decode_region(1'b0, 1'b0, 0, "a0 among 17 errors");
+    check((cw_ok == 2'b10) && !conflict && (errors == 6'd0), "a0 of an undecoded a: status");
+    check_memory(1'b0, "a0 of an undecoded a");
+
     // a pass whose polarity is open keeps its corrections out of the results
     new_frame();
     expected[0] = sent;
diff --git a/tb/unit/viterbi_tb.sv b/tb/unit/viterbi_tb.sv
index 5f5a60c..ce3ebe1 100644
--- a/tb/unit/viterbi_tb.sv
+++ b/tb/unit/viterbi_tb.sv
@@ -150,6 +150,9 @@ module viterbi_tb;
   real carrier_start;
   real carrier_offset;
 
+  // bits of the end marker sent in error, in the marker's bit order
+  logic [31:0] end_marker_flips;
+
   function automatic int quantised_soft(input int code_bit, input real phase, input real carrier);
     real sign;
     int  sample_i;
@@ -428,7 +431,7 @@ module viterbi_tb;
     code_bits.delete();
     for (int i = 0; i < 4; i++) begin
       expected[i] = MARKER[31 - 8 * i -: 8];
-      expected[514 + i] = MARKER[31 - 8 * i -: 8];
+      expected[514 + i] = MARKER[31 - 8 * i -: 8] ^ end_marker_flips[31 - 8 * i -: 8];
     end
     for (int i = 4; i < 514; i++) begin
       expected[i] = 8'(next_random());
@@ -488,7 +491,8 @@ module viterbi_tb;
     check(read_errors == 0, {name, ": reads only of written words"});
     check(byte_errors == 0, {name, ": bytes decoded"});
     check(start_ok && start_inv == invert, {name, ": start marker and polarity"});
-    check(end_ok && end_inv == (invert ^ (slip_symbol >= 0)), {name, ": end marker and polarity"});
+    check(end_ok == ($countones(end_marker_flips) <= marker_errors), {name, ": end marker found"});
+    check(end_inv == (invert ^ (slip_symbol >= 0)), {name, ": end marker polarity"});
     check(tail <= TAIL_LIMIT, {name, ": tail after the last symbol"});
     check(!busy, {name, ": idle after done"});
     check(int'(slip_byte) == expected_slip, {name, ": slip byte as the reference trellis"});
@@ -567,6 +571,7 @@ module viterbi_tb;
     feeding = 1'b0;
     soft_count = '0;
     marker_errors = 4'd2;
+    end_marker_flips = '0;
     write_cycle = 1'b0;
     random_block = 1'b0;
     soft_rd_valid = 1'b0;
@@ -612,6 +617,14 @@ module viterbi_tb;
     end
     quantised_channel = 1'b0;
 
+    // five errors in the end marker, one in its last six bits, so the pass ends off the marker state
+    end_marker_flips = 32'h4042_00A0;
+    run_pass("end marker errors at bits 1 9 14 24 26", 1'b0, -1, 0, 0.0);
+    run_pass("end marker errors at bits 1 9 14 24 26, inverted", 1'b1, -1, 0, 0.0);
+    end_marker_flips = 32'h0000_0004;
+    run_pass("end marker error at bit 29", 1'b0, -1, 0, 4.0);
+    end_marker_flips = '0;
+
     check(unknown_outputs == 0, "outputs never unknown");
     if (failures == 0) begin
       $display("PASS viterbi_tb NUM_ACS=%0d", NUM_ACS);
