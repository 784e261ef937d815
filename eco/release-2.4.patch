diff --git a/rtl/viterbi_slip.sv b/rtl/viterbi_slip.sv
index 9d2374a..79305ff 100644
--- a/rtl/viterbi_slip.sv
+++ b/rtl/viterbi_slip.sv
@@ -16,11 +16,15 @@ module viterbi_slip #(
   output logic                    short_trace
 );
 
-  // excess of an abrupt pi turn on a clean channel: six symbols against their sign at soft values 2 and 5;
-  // the window sums stop at 31, above both thresholds
+  // excess of an abrupt pi turn on a clean channel: six symbols against their sign at soft values 2 and 5
   localparam logic [5:0] TURN_EXCESS = 6'd18;
   localparam logic [5:0] SHORT_EXCESS = 6'd9;
+
+  // A window sum that stops at 31 is above both figures, so the stop changes no trace. The pass's sum stops at
+  // 1,023, above 32 times 31, and a six-byte trace whose comparison that stop could change is at least 48, which
+  // the fixed figure shows anyway.
   localparam logic [4:0] EXCESS_CEILING = 5'd31;
+  localparam logic [9:0] PASS_CEILING = 10'd1023;
 
   logic [2:0]              near_floor;
   logic [2:0]              far_floor;
@@ -52,6 +56,12 @@ module viterbi_slip #(
   logic [6:0]              marker_sum;
   logic [6:0]              head_sum;
   logic [6:0]              tail_sum;
+  logic [9:0]              pass_excess;
+  logic [10:0]             pass_sum;
+  logic [5:0]              wide_excess;
+  logic                    head_above;
+  logic                    wide_above;
+  logic                    tail_above;
 
   // Five times the growth less these penalties is five times the excess over the floor plus weights of 0, 3, 4
   // and 8, so one accumulator serves both terms.
@@ -93,10 +103,20 @@ module viterbi_slip #(
   assign head_sum = 7'(head_excess) + 7'(byte_excess);
   assign tail_sum = 7'(tail_excess) + 7'(byte_excess);
 
-  assign head_trace = 6'(head_excess) >= TURN_EXCESS;
-  assign wide_trace = 6'(head_excess) + 6'(marker_excess) >= TURN_EXCESS;
-  assign tail_trace = 6'(tail_excess) >= TURN_EXCESS;
-  assign short_trace = 6'(tail_excess) >= SHORT_EXCESS;
+  assign pass_sum = 11'(pass_excess) + 11'(byte_excess);
+
+  // Without a decision error the excess comes only from turns, so the pass's sum is the turns' own. A window is
+  // above the pass when its excess a byte is more than four times the pass's, 518 bytes: 32 times the sum of a
+  // window of four bytes, and 64 times that of six bytes over 3, exceed the pass's sum.
+  assign wide_excess = 6'(head_excess) + 6'(marker_excess);
+  assign head_above = {head_excess, 5'd0} > pass_excess;
+  assign wide_above = {wide_excess, 6'd0} > 12'(pass_excess) + {1'b0, pass_excess, 1'b0};
+  assign tail_above = {tail_excess, 5'd0} > pass_excess;
+
+  assign head_trace = (6'(head_excess) >= TURN_EXCESS) | head_above;
+  assign wide_trace = (wide_excess >= TURN_EXCESS) | wide_above;
+  assign tail_trace = (6'(tail_excess) >= TURN_EXCESS) | tail_above;
+  assign short_trace = (6'(tail_excess) >= SHORT_EXCESS) | tail_above;
 
   // score of the window that ends with this byte
   assign score = window_score + 11'(byte_score);
@@ -148,21 +168,24 @@ module viterbi_slip #(
     end
   end
 
-  // excess next to the markers
+  // excess next to the markers and over the pass
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       byte_floor <= '0;
       marker_excess <= '0;
       head_excess <= '0;
       tail_excess <= '0;
+      pass_excess <= '0;
     end else if (clear) begin
       byte_floor <= '0;
       marker_excess <= '0;
       head_excess <= '0;
       tail_excess <= '0;
+      pass_excess <= '0;
     end else begin
       if (sample) begin
         byte_floor <= '0;
+        pass_excess <= (pass_sum > 11'(PASS_CEILING)) ? PASS_CEILING : pass_sum[9:0];
         if (in_marker) begin
           marker_excess <= (marker_sum > 7'(EXCESS_CEILING)) ? EXCESS_CEILING : marker_sum[4:0];
         end
diff --git a/tb/helston_tb.sv b/tb/helston_tb.sv
index c0cb9c0..cb85b0a 100644
--- a/tb/helston_tb.sv
+++ b/tb/helston_tb.sv
@@ -12,7 +12,7 @@ module helston_tb;
   localparam int FRAME_CYCLES_BOUND = 160000;
   localparam int MAX_SAMPLES = 98304;
   localparam int MAX_FRAMES = 12;
-  localparam int MAX_CASES = 6;
+  localparam int MAX_CASES = 8;
   localparam int MAX_PORT_LINES = 16;
   localparam int MAX_SESSIONS = 8;
   localparam int MAX_OUTPUTS = 24;
@@ -261,6 +261,7 @@ module helston_tb;
   int          case_port_corrected [MAX_CASES][MAX_PORT_LINES];
   bit          case_port_slip [MAX_CASES][MAX_PORT_LINES];
   int          case_lock_count [MAX_CASES];
+  logic [23:0] case_loop_gain [MAX_CASES];
 
   logic [15:0] load_words [MAX_SAMPLES];
   logic [32:0] load_frames [MAX_FRAMES + 1];
@@ -296,6 +297,7 @@ module helston_tb;
     int    corrected;
     int    position;
     int    count;
+    int    loop_gain;
     string frames_file;
     string expect_file;
     for (int index = 0; index < case_count; index++) begin
@@ -370,6 +372,7 @@ module helston_tb;
     // port lines and counters of the reference run
     case_port_count[slot] = 0;
     case_lock_count[slot] = -1;
+    case_loop_gain[slot] = LOOP_GAIN_RESET;
     handle = $fopen(expect_file, "r");
     while (!$feof(handle)) begin
       line = "";
@@ -394,6 +397,8 @@ module helston_tb;
         case_port_count[slot]++;
       end else if (text_after(line, "slip repair from frame byte") >= 0 && case_port_count[slot] > 0) begin
         case_port_slip[slot][case_port_count[slot] - 1] = 1'b1;
+      end else if ($sscanf(line, "receiver: LOOP_GAIN 0x%h", loop_gain) == 1) begin
+        case_loop_gain[slot] = 24'(loop_gain);
       end else if (text_after(line, "counters after the run:") >= 0) begin
         position = text_after(line, "LOCK_COUNT ");
         if (position < 0 || $sscanf(line.substr(position, line.len() - 1), "%d", case_lock_count[slot]) != 1) begin
@@ -1704,7 +1709,7 @@ module helston_tb;
     int clear_load;
     logic [23:0] values [$];
     string names [$];
-    watchdog_ns = 60.0e6;
+    watchdog_ns = 80.0e6;
     chip_reset(300.0 + $urandom_range(0, 300));
     decode_case("inverted", 2, 1'b0, session_inverted);
     expect_port_frames(session_inverted, 1);
@@ -1745,7 +1750,7 @@ module helston_tb;
     expect_register_range(ADDRESS_FLAGGED_COUNT, 0, 0, "FLAGGED_COUNT");
     expect_register_range(ADDRESS_SLIP_COUNT, 1, 1, "SLIP_COUNT");
     expect_register_range(ADDRESS_LOCK_COUNT, 3, 3, "LOCK_COUNT");
-    names = '{"turn_markers", "turn_ends", "turn_end_errors", "turn_near"};
+    names = '{"turn_markers", "turn_ends", "turn_end_errors", "turn_near", "slow_turns"};
     decode_cases(names, session_turned);
   endtask
 
@@ -1908,7 +1913,7 @@ module helston_tb;
     int set_load;
     int clear_load;
     string names [$];
-    watchdog_ns = 68.0e6;
+    watchdog_ns = 80.0e6;
     chip_reset(300.0 + $urandom_range(0, 300));
     decode_case("slip", 2, 1'b0, session);
     slot = session_case[session];
@@ -1923,7 +1928,7 @@ module helston_tb;
     expect_port_frames(session, case_port_count[session_case[session]]);
     expect_counters(session_case[session], case_port_count[session_case[session]], slot, case_port_count[slot]);
     expect_register_range(ADDRESS_LOCK_COUNT, 2, 2, "LOCK_COUNT");
-    names = '{"slip_clean", "turn_return", "turn_both", "return_turn"};
+    names = '{"slip_clean", "turn_return", "turn_both", "return_turn", "noisy_turns", "soft_turns"};
     decode_cases(names, session);
   endtask
 
@@ -1970,8 +1975,8 @@ module helston_tb;
     decode_cases(names, session);
   endtask
 
-  // Cases in turn from sample 0, each after a datapath reset that ends the session before it, with the reset values
-  // of LOOP_GAIN and LOCK_CONFIG as in their reference runs. The counters keep counting through the resets, so each
+  // Cases in turn from sample 0, each after a datapath reset that ends the session before it, with the LOOP_GAIN
+  // that the case's reference run names and the reset value of LOCK_CONFIG. The counters keep counting through the resets, so each
   // case is checked by their growth.
   task automatic decode_cases(input string names [$], inout int session);
     logic [6:0] addresses [5];
@@ -1985,7 +1990,8 @@ module helston_tb;
                   ADDRESS_LOCK_COUNT};
     foreach (names[index]) begin
       wait_stream_done();
-      ring_write(ADDRESS_LOOP_GAIN, LOOP_GAIN_RESET, LOOP_GAIN_RESET);
+      slot = load_case(names[index]);
+      ring_write(ADDRESS_LOOP_GAIN, case_loop_gain[slot], case_loop_gain[slot]);
       ring_write(ADDRESS_LOCK_CONFIG, LOCK_CONFIG_RESET, LOCK_CONFIG_RESET);
       control_pulse(CONTROL_DATAPATH, $urandom_range(0, 20), set_load, clear_load);
       close_session(session);
diff --git a/tb/unit/viterbi_tb.sv b/tb/unit/viterbi_tb.sv
index 928ba58..629883d 100644
--- a/tb/unit/viterbi_tb.sv
+++ b/tb/unit/viterbi_tb.sv
@@ -10,6 +10,8 @@ module viterbi_tb;
   localparam int TAIL_LIMIT = 400;
   localparam int TRACE_THRESHOLD = 18;
   localparam int INEXACT_TRACE_THRESHOLD = 9;
+  localparam int WINDOW_CEILING = 31;
+  localparam int PASS_CEILING = 1023;
   localparam real PI = 3.14159265358979;
 
   logic        clk;
@@ -160,10 +162,24 @@ module viterbi_tb;
   logic [31:0] start_marker_flips;
   logic [31:0] end_marker_flips;
 
-  // Bytes with one symbol, at the byte's third bit, received on the wrong side at a level that raises the sent
-  // path's excess by the given 1, 3, 5 or 7. Use them only without noise, so that every other soft value is on the
-  // right side.
+  // Bytes with one symbol, at the byte's third bit (seventh bit for late_wrong_bytes), received on the wrong side at
+  // a level that raises the sent path's excess by the given 1, 3, 5 or 7. Use them only without noise, so that
+  // every other soft value is on the right side. The trellis starts from any state, so another start state can take
+  // part of a wrong symbol in the first six steps, and a symbol at the seventh bit can leave part of its excess in
+  // the next byte. Put one in byte 0 only at the seventh bit, and none at the seventh bit of a window's last byte.
   int wrong_bytes[int];
+  int late_wrong_bytes[int];
+
+  // wrong symbols from a byte on, 7 a byte and the rest of 1 to 6 in the last one or two
+  task automatic add_excess(input int first, input int total);
+    int place;
+    place = first;
+    while (total > 0) begin
+      wrong_bytes[place] = (total >= 7) ? 7 : total - 1 + total % 2;
+      total -= wrong_bytes[place];
+      place++;
+    end
+  endtask
 
   function automatic int quantised_soft(input int code_bit, input real phase, input real carrier);
     real sign;
@@ -468,6 +484,10 @@ module viterbi_tb;
       level = soft_values[16 * i + 4];
       soft_values[16 * i + 4] = (level < 4) ? (7 + wrong_bytes[i]) / 2 : (7 - wrong_bytes[i]) / 2;
     end
+    foreach (late_wrong_bytes[i]) begin
+      level = soft_values[16 * i + 12];
+      soft_values[16 * i + 12] = (level < 4) ? (7 + late_wrong_bytes[i]) / 2 : (7 - late_wrong_bytes[i]) / 2;
+    end
   endtask
 
   task automatic decode_frame();
@@ -492,12 +512,57 @@ module viterbi_tb;
     return distance == 0 || distance == 32;
   endfunction
 
+  function automatic int window_ceiling(input int sum);
+    return (sum > WINDOW_CEILING) ? WINDOW_CEILING : sum;
+  endfunction
+
+  function automatic int window_excess(input int excess[519], input int first, input int last);
+    return window_ceiling(excess[last + 1] - excess[first]);
+  endfunction
+
+  function automatic int pass_excess(input int excess[519]);
+    return (excess[518] - excess[0] > PASS_CEILING) ? PASS_CEILING : excess[518] - excess[0];
+  endfunction
+
+  // window of each trace: bytes 4-7 after an exact start marker, else bytes 2-7
+  function automatic int start_window(input int excess[519]);
+    if (marker_exact(0)) begin
+      return window_excess(excess, 4, 7);
+    end
+    return window_excess(excess, 2, 3) + window_excess(excess, 4, 7);
+  endfunction
+
+  function automatic int end_window(input int excess[519]);
+    return window_excess(excess, 514, 517);
+  endfunction
+
+  // fixed rule
+  function automatic bit start_fixed(input int excess[519]);
+    return start_window(excess) >= TRACE_THRESHOLD;
+  endfunction
+
+  function automatic bit end_fixed(input int excess[519]);
+    return end_window(excess) >= (marker_exact(514) ? TRACE_THRESHOLD : INEXACT_TRACE_THRESHOLD);
+  endfunction
+
+  // relative rule, which shows a trace when its margin is above 0
+  function automatic int start_margin(input int excess[519]);
+    if (marker_exact(0)) begin
+      return 32 * start_window(excess) - pass_excess(excess);
+    end
+    return 64 * start_window(excess) - 3 * pass_excess(excess);
+  endfunction
+
+  function automatic int end_margin(input int excess[519]);
+    return 32 * end_window(excess) - pass_excess(excess);
+  endfunction
+
   function automatic bit reference_start_trace(input int excess[519]);
-    return (marker_exact(0) ? excess[8] - excess[4] : excess[8] - excess[2]) >= TRACE_THRESHOLD;
+    return start_fixed(excess) || start_margin(excess) > 0;
   endfunction
 
   function automatic bit reference_end_trace(input int excess[519]);
-    return excess[518] - excess[514] >= (marker_exact(514) ? TRACE_THRESHOLD : INEXACT_TRACE_THRESHOLD);
+    return end_fixed(excess) || end_margin(excess) > 0;
   endfunction
 
   // pass: one frame with its markers, optional inversion and a slip at a symbol
@@ -565,6 +630,19 @@ module viterbi_tb;
     end
   endtask
 
+  // sums of the last trace pass before the ceilings, the pass sum after its ceiling, and both rules
+  int trace_marker_excess;
+  int trace_head_excess;
+  int trace_tail_excess;
+  int trace_total;
+  int trace_pass;
+  int trace_start_window;
+  int trace_end_window;
+  bit trace_start_fixed;
+  bit trace_end_fixed;
+  int trace_start_margin;
+  int trace_end_margin;
+
   // trace pass: turns or wrong symbols near the markers, bytes left unchecked
   task automatic run_trace_pass(input string name, input bit invert, input int turn_symbol, input int return_symbol,
                                 input bit wanted_start_trace, input bit wanted_end_trace);
@@ -582,6 +660,17 @@ module viterbi_tb;
     decode_frame();
     expected_start_trace = reference_start_trace(excess);
     expected_end_trace = reference_end_trace(excess);
+    trace_marker_excess = excess[4] - excess[2];
+    trace_head_excess = excess[8] - excess[4];
+    trace_tail_excess = excess[518] - excess[514];
+    trace_total = excess[518] - excess[0];
+    trace_pass = pass_excess(excess);
+    trace_start_window = start_window(excess);
+    trace_end_window = end_window(excess);
+    trace_start_fixed = start_fixed(excess);
+    trace_end_fixed = end_fixed(excess);
+    trace_start_margin = start_margin(excess);
+    trace_end_margin = end_margin(excess);
 
     bit_errors = 0;
     for (int i = 0; i < 518; i++) begin
@@ -594,10 +683,11 @@ module viterbi_tb;
     end
     tail = done_cycle - last_write_cycle;
 
-    $display("%s: bytes %0d, bits off %0d, start exact %0d, end exact %0d, excess over bytes 2-7 %0d, 4-7 %0d, 514-517 %0d, traces %0d/%0d (reference %0d/%0d), tail %0d cycles",
-             name, captured_count, bit_errors, marker_exact(0), marker_exact(514), excess[8] - excess[2],
-             excess[8] - excess[4], excess[518] - excess[514], done_start_trace, done_end_trace, expected_start_trace,
-             expected_end_trace, tail);
+    $display("%s: bytes %0d, bits off %0d, start exact %0d, end exact %0d, excess over bytes 2-3 %0d, 4-7 %0d, 514-517 %0d, pass %0d (%0d after the ceiling), windows %0d/%0d, fixed %0d/%0d, margins %0d/%0d, traces %0d/%0d (reference %0d/%0d), tail %0d cycles",
+             name, captured_count, bit_errors, marker_exact(0), marker_exact(514), trace_marker_excess,
+             trace_head_excess, trace_tail_excess, trace_total, trace_pass, trace_start_window, trace_end_window,
+             trace_start_fixed, trace_end_fixed, trace_start_margin, trace_end_margin, done_start_trace,
+             done_end_trace, expected_start_trace, expected_end_trace, tail);
     check(done_count == 1, {name, ": one done pulse"});
     check(captured_count == 518, {name, ": 518 bytes"});
     check(order_errors == 0, {name, ": bytes in order, start flags by byte 3"});
@@ -610,6 +700,26 @@ module viterbi_tb;
     check(done_end_trace == expected_end_trace, {name, ": end trace as the reference trellis"});
   endtask
 
+  // wrong symbols only, windows under the fixed figures and a chosen margin from the relative boundary
+  task automatic run_margin_pass(input string name, input bit invert, input int wanted_start_margin,
+                                 input int wanted_end_margin);
+    run_trace_pass(name, invert, -1, -1, wanted_start_margin > 0, wanted_end_margin > 0);
+    check(!trace_start_fixed && !trace_end_fixed, {name, ": windows under the fixed figures"});
+    check(trace_start_margin == wanted_start_margin, {name, ": start margin"});
+    check(trace_end_margin == wanted_end_margin, {name, ": end margin"});
+  endtask
+
+  // wrong symbols only, chosen window sums and margins, the relative rule off
+  task automatic run_fixed_pass(input string name, input bit invert, input int wanted_start_window,
+                                input int wanted_end_window, input int wanted_start_margin,
+                                input int wanted_end_margin, input bit wanted_start_trace, input bit wanted_end_trace);
+    run_trace_pass(name, invert, -1, -1, wanted_start_trace, wanted_end_trace);
+    check(trace_start_window == wanted_start_window, {name, ": start window"});
+    check(trace_end_window == wanted_end_window, {name, ": end window"});
+    check(trace_start_margin == wanted_start_margin && trace_start_margin <= 0, {name, ": start margin"});
+    check(trace_end_margin == wanted_end_margin && trace_end_margin <= 0, {name, ": end margin"});
+  endtask
+
   // acquisition: a continuous stream of frames from a random place, symbol alignment even or odd
   task automatic run_acquisition(input string name, input bit odd, input bit invert, input real sigma);
     int prefix;
@@ -736,8 +846,8 @@ module viterbi_tb;
     run_pass("end marker error at bit 29", 1'b0, -1, 0, 4.0);
     end_marker_flips = '0;
 
-    // turns by pi at data bit 6 and back at end marker bit 6, at data bit 0 and back at end marker bit 0, and one
-    // turn at data bit 6 that stays
+    // turns by pi at data bit 6 and back at end marker bit 6, at data bit 0 and back at end marker bit 0, and
+    // single turns at data bit 6 and at end marker bit 6 that stay
     quantised_channel = 1'b1;
     carrier_start = 1.1;
     run_trace_pass("trace turn at bit 38, back at bit 4118", 1'b0, 2 * 38, 2 * 4118, 1'b1, 1'b1);
@@ -745,23 +855,100 @@ module viterbi_tb;
     run_trace_pass("trace turn at bit 32, back at bit 4112, inverted", 1'b1, 2 * 32, 2 * 4112, 1'b1, 1'b1);
     carrier_start = 2.6;
     run_trace_pass("trace turn at bit 38", 1'b0, 2 * 38, -1, 1'b1, 1'b0);
+    carrier_start = 0.7;
+    run_trace_pass("trace turn at bit 4118, inverted", 1'b1, 2 * 4118, -1, 1'b0, 1'b1);
     quantised_channel = 1'b0;
 
-    // excess at each trace threshold and one below it, next to the edges of the windows
+    // Relative boundaries, at each and one past it, with windows under the fixed figures, so that only the pass
+    // sum decides. The wrong symbols sit next to the edges of the windows.
+    late_wrong_bytes = '{0: 7};
+    wrong_bytes = '{3: 7, 4: 1, 7: 7, 8: 7, 513: 7, 514: 7, 517: 1};
+    add_excess(20, 212);
+    run_margin_pass("trace excess 8 in bytes 4-7 and 514-517, pass excess 256", 1'b0, 0, 0);
+    wrong_bytes = '{3: 7, 4: 1, 7: 7, 8: 7, 513: 7, 514: 7, 517: 1};
+    add_excess(20, 211);
+    run_margin_pass("trace excess 8 in bytes 4-7 and 514-517, pass excess 255, inverted", 1'b1, 1, 1);
+    late_wrong_bytes.delete();
+    start_marker_flips = 32'h1000_0000;
+    end_marker_flips = 32'h0008_0000;
+    wrong_bytes = '{1: 7, 2: 3, 4: 5, 7: 1, 8: 7, 513: 7, 514: 5, 517: 1};
+    add_excess(20, 156);
+    run_margin_pass("trace marker errors, excess 9 in bytes 2-7 and 6 in 514-517, pass excess 192", 1'b0, 0, 0);
+    wrong_bytes = '{1: 7, 2: 3, 4: 5, 7: 1, 8: 7, 513: 7, 514: 5, 517: 1};
+    add_excess(20, 155);
+    run_margin_pass("trace marker errors, excess 9 in bytes 2-7 and 6 in 514-517, pass excess 191, inverted", 1'b1,
+                    3, 1);
+    wrong_bytes = '{1: 7, 2: 1, 3: 3, 5: 3, 8: 7, 513: 7, 514: 3, 517: 1};
+    add_excess(20, 117);
+    run_margin_pass("trace marker errors, excess 7 in bytes 2-7 and 4 in 514-517, pass excess 149", 1'b0, 1, -21);
+
+    // Fixed boundaries, at each figure and one under it. The pass sums keep the relative rule at or under its
+    // boundary, so the traces that show do so by the fixed figures alone.
+    start_marker_flips = '0;
+    end_marker_flips = '0;
     wrong_bytes = '{4: 7, 5: 3, 6: 1, 7: 7, 514: 7, 515: 3, 516: 1, 517: 7};
-    run_trace_pass("trace excess 18 in bytes 4-7 and 514-517", 1'b0, -1, -1, 1'b1, 1'b1);
+    add_excess(20, 540);
+    run_fixed_pass("trace excess 18 in bytes 4-7 and 514-517, pass excess 576", 1'b0, 18, 18, 0, 0, 1'b1, 1'b1);
     wrong_bytes = '{3: 1, 4: 7, 5: 3, 6: 7, 8: 1, 513: 1, 514: 7, 515: 3, 516: 7};
-    run_trace_pass("trace excess 17 in bytes 4-7 and 514-517, inverted", 1'b1, -1, -1, 1'b0, 1'b0);
+    add_excess(20, 507);
+    run_fixed_pass("trace excess 17 in bytes 4-7 and 514-517, pass excess 544, inverted", 1'b1, 17, 17, 0, 0, 1'b0,
+                   1'b0);
     start_marker_flips = 32'h1000_0000;
     end_marker_flips = 32'h0008_0000;
     wrong_bytes = '{2: 7, 4: 3, 5: 1, 7: 7, 514: 1, 515: 1, 517: 7};
-    run_trace_pass("trace marker errors, excess 18 in bytes 2-7 and 9 in 514-517", 1'b0, -1, -1, 1'b1, 1'b1);
+    add_excess(20, 357);
+    run_fixed_pass("trace marker errors, excess 18 in bytes 2-7 and 9 in 514-517, pass excess 384", 1'b0, 18, 9, 0,
+                   -96, 1'b1, 1'b1);
     wrong_bytes = '{1: 1, 2: 7, 4: 3, 7: 7, 8: 1, 513: 1, 514: 7, 516: 1};
-    run_trace_pass("trace marker errors, excess 17 in bytes 2-7 and 8 in 514-517, inverted", 1'b1, -1, -1, 1'b0,
-                   1'b0);
-    wrong_bytes.delete();
+    add_excess(20, 335);
+    run_fixed_pass("trace marker errors, excess 17 in bytes 2-7 and 8 in 514-517, pass excess 363, inverted", 1'b1,
+                   17, 8, -1, -107, 1'b0, 1'b0);
+
+    // Pass sums past their ceiling, with windows under the fixed figures. A sum that wrapped instead of stopping
+    // would show both traces.
     start_marker_flips = '0;
     end_marker_flips = '0;
+    wrong_bytes = '{3: 7, 4: 1, 7: 7, 8: 7, 513: 7, 514: 7, 517: 1};
+    add_excess(20, 1063);
+    run_margin_pass("trace excess 8 in bytes 4-7 and 514-517, pass excess 1100", 1'b0, -767, -767);
+    check(trace_total > PASS_CEILING && trace_pass == PASS_CEILING,
+          "trace pass excess 1100: pass sum at the ceiling");
+    check(32 * trace_start_window > trace_total % (PASS_CEILING + 1)
+          && 32 * trace_end_window > trace_total % (PASS_CEILING + 1),
+          "trace pass excess 1100: a pass sum that wraps would show both traces");
+    start_marker_flips = 32'h1000_0000;
+    end_marker_flips = 32'h0008_0000;
+    wrong_bytes = '{1: 7, 2: 3, 4: 5, 7: 1, 8: 7, 513: 7, 514: 5, 517: 1};
+    add_excess(20, 1064);
+    run_margin_pass("trace marker errors, excess 9 in bytes 2-7 and 6 in 514-517, pass excess 1100, inverted", 1'b1,
+                    -2493, -831);
+    check(trace_total > PASS_CEILING && trace_pass == PASS_CEILING,
+          "trace marker errors, pass excess 1100: pass sum at the ceiling");
+    check(64 * trace_start_window > 3 * (trace_total % (PASS_CEILING + 1))
+          && 32 * trace_end_window > trace_total % (PASS_CEILING + 1),
+          "trace marker errors, pass excess 1100: a pass sum that wraps would show both traces");
+
+    // Window sums past their ceiling, a second wrong symbol in most of their bytes. The wrong symbols are close
+    // enough for the odd decision error, which moves the sums by a few, so the traces and the sums' ranges are
+    // checked instead of the margins.
+    start_marker_flips = '0;
+    end_marker_flips = '0;
+    wrong_bytes = '{4: 7, 5: 7, 6: 7, 7: 7, 514: 7, 515: 7, 516: 7, 517: 7};
+    late_wrong_bytes = '{4: 5, 5: 3, 6: 5, 514: 5, 515: 3, 516: 5};
+    add_excess(20, 830);
+    run_trace_pass("trace excess past 31 in bytes 4-7 and 514-517, pass excess near 900", 1'b0, -1, -1, 1'b1, 1'b1);
+    check(trace_head_excess > WINDOW_CEILING && trace_tail_excess > WINDOW_CEILING,
+          "trace pass excess near 900: window sums past the ceiling");
+
+    // the same above 992, 32 times the ceiling, where the fixed figures alone show the traces
+    add_excess(20, 960);
+    run_trace_pass("trace excess past 31 in bytes 4-7 and 514-517, pass excess near 1040, inverted", 1'b1, -1, -1,
+                   1'b1, 1'b1);
+    check(trace_head_excess > WINDOW_CEILING && trace_tail_excess > WINDOW_CEILING
+          && trace_start_margin <= 0 && trace_end_margin <= 0,
+          "trace pass excess near 1040: window sums past the ceiling, relative rule off");
+    wrong_bytes.delete();
+    late_wrong_bytes.delete();
 
     check(unknown_outputs == 0, "outputs never unknown");
     check(trace_changes == 0, "traces held from done to the next start");
