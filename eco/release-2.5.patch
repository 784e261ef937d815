diff --git a/rtl/helston_core.sv b/rtl/helston_core.sv
index 09e2ba7..c9c6bce 100644
--- a/rtl/helston_core.sv
+++ b/rtl/helston_core.sv
@@ -35,6 +35,7 @@ module helston_core (
   logic        ring_domain_clk;
   logic        viterbi_clk;
   logic        acs_clk;
+  logic        search_clk;
   logic        rs_clk;
   logic        syndrome_clk;
   logic        viterbi_enable;
@@ -240,7 +241,8 @@ module helston_core (
     .clk_gated   (viterbi_clk)
   );
 
-  // the add-compare-select array shifts with group 1, so that the groups hold equal register counts
+  // the add-compare-select array and the symbol fetch that feeds it shift with group 1, and the best-state search
+  // with group 3, so that the groups hold equal register counts
   clock_gate u_acs_clock_gate (
     .clk         (group_clk[1]),
     .enable      (viterbi_enable),
@@ -248,6 +250,13 @@ module helston_core (
     .clk_gated   (acs_clk)
   );
 
+  clock_gate u_search_clock_gate (
+    .clk         (group_clk[3]),
+    .enable      (viterbi_enable),
+    .test_enable (scan_en),
+    .clk_gated   (search_clk)
+  );
+
   clock_gate u_rs_clock_gate (
     .clk         (group_clk[2]),
     .enable      (rs_enable),
@@ -456,6 +465,7 @@ module helston_core (
   viterbi_decoder u_viterbi (
     .clk              (viterbi_clk),
     .clk_acs          (acs_clk),
+    .clk_search       (search_clk),
     .rst_n            (core_rst_n),
     .scan_en          (scan_en),
     .clear            (unit_clear),
diff --git a/rtl/viterbi_decoder.sv b/rtl/viterbi_decoder.sv
index eb7684f..6df4c8f 100644
--- a/rtl/viterbi_decoder.sv
+++ b/rtl/viterbi_decoder.sv
@@ -3,6 +3,7 @@ module viterbi_decoder #(
 ) (
   input  logic        clk,
   input  logic        clk_acs,
+  input  logic        clk_search,
   input  logic        rst_n,
   input  logic        scan_en,
   input  logic        clear,
@@ -267,7 +268,7 @@ module viterbi_decoder #(
   end
 
   viterbi_symbol_fetch u_fetch (
-    .clk            (clk),
+    .clk            (clk_acs),
     .rst_n          (rst_n),
     .clear          (clear),
     .data_clear     (data_clear),
@@ -309,7 +310,7 @@ module viterbi_decoder #(
   viterbi_best_search #(
     .METRIC_WIDTH (METRIC_WIDTH)
   ) u_search (
-    .clk         (clk),
+    .clk         (clk_search),
     .rst_n       (rst_n),
     .clear       (clear),
     .data_clear  (data_clear),
@@ -332,6 +333,8 @@ module viterbi_decoder #(
     .sample         (search_done & pass_mode),
     .best_metric    (best_metric),
     .byte_count     (steps_done[12:3]),
+    .bit_valid      (bit_valid & pass_mode),
+    .bit_value      (bit_value),
     .slip_byte      (slip_byte),
     .head_trace     (head_trace),
     .wide_trace     (wide_trace),
diff --git a/rtl/viterbi_slip.sv b/rtl/viterbi_slip.sv
index 79305ff..9af8d00 100644
--- a/rtl/viterbi_slip.sv
+++ b/rtl/viterbi_slip.sv
@@ -9,6 +9,8 @@ module viterbi_slip #(
   input  logic                    sample,
   input  logic [METRIC_WIDTH-1:0] best_metric,
   input  logic [9:0]              byte_count,
+  input  logic                    bit_valid,
+  input  logic                    bit_value,
   output logic [9:0]              slip_byte,
   output logic                    head_trace,
   output logic                    wide_trace,
@@ -26,6 +28,12 @@ module viterbi_slip #(
   localparam logic [4:0] EXCESS_CEILING = 5'd31;
   localparam logic [9:0] PASS_CEILING = 10'd1023;
 
+  // A turn makes the best path cross from the data's path to its complement's, which puts six of its symbols
+  // against their sign without noise, where a channel error that the code corrects puts one. The relative rule
+  // takes a window's excess as a turn only where the decoded bits put this many symbols against their sign.
+  localparam logic [2:0] CROSSING_SYMBOLS = 3'd4;
+  localparam int COUNT_STEPS = 56;
+
   logic [2:0]              near_floor;
   logic [2:0]              far_floor;
   logic [2:0]              step_floor;
@@ -62,6 +70,21 @@ module viterbi_slip #(
   logic                    head_above;
   logic                    wide_above;
   logic                    tail_above;
+  logic                    step_counted;
+  logic [1:0]              step_signs;
+  logic [COUNT_STEPS-1:0][1:0] count_signs;
+  logic [12:0]             bit_count;
+  logic                    bit_counted;
+  logic [5:0]              decoded;
+  logic [6:0]              coder_window;
+  logic [1:0]              coded;
+  logic [1:0]              against;
+  logic [3:0]              start_sum;
+  logic [3:0]              end_sum;
+  logic [2:0]              start_against;
+  logic [2:0]              end_against;
+  logic                    start_crossing;
+  logic                    end_crossing;
 
   // Five times the growth less these penalties is five times the excess over the floor plus weights of 0, 3, 4
   // and 8, so one accumulator serves both terms.
@@ -113,10 +136,29 @@ module viterbi_slip #(
   assign wide_above = {wide_excess, 6'd0} > 12'(pass_excess) + {1'b0, pass_excess, 1'b0};
   assign tail_above = {tail_excess, 5'd0} > pass_excess;
 
-  assign head_trace = (6'(head_excess) >= TURN_EXCESS) | head_above;
-  assign wide_trace = (wide_excess >= TURN_EXCESS) | wide_above;
-  assign tail_trace = (6'(tail_excess) >= TURN_EXCESS) | tail_above;
-  assign short_trace = (6'(tail_excess) >= SHORT_EXCESS) | tail_above;
+  assign start_crossing = start_against >= CROSSING_SYMBOLS;
+  assign end_crossing = end_against >= CROSSING_SYMBOLS;
+
+  assign head_trace = (6'(head_excess) >= TURN_EXCESS) | (head_above & start_crossing);
+  assign wide_trace = (wide_excess >= TURN_EXCESS) | (wide_above & start_crossing);
+  assign tail_trace = (6'(tail_excess) >= TURN_EXCESS) | (tail_above & end_crossing);
+  assign short_trace = (6'(tail_excess) >= SHORT_EXCESS) | (tail_above & end_crossing);
+
+  // Count windows: frame bytes 1 to 7 and 511 to 517, which hold the symbols of a crossing whose excess the
+  // traces read up to 20 bits later. The six bits before the pass are not decoded, so byte 0 is left out.
+  assign step_counted = ((byte_count >= 10'd1) & (byte_count <= 10'd7)) | (byte_count >= 10'd511);
+  assign bit_counted = ((bit_count[12:3] >= 10'd1) & (bit_count[12:3] <= 10'd7)) | (bit_count[12:3] >= 10'd511);
+
+  // received sign of each symbol of a step, 1 for a soft value of 4 or more
+  assign step_signs = {branch_metrics[2] < branch_metrics[0], branch_metrics[1] < branch_metrics[0]};
+
+  // the decoded bit re-encoded, with the window {u[n], ..., u[n-6]}
+  assign coder_window = {bit_value, decoded};
+  assign coded = {^(coder_window & 7'h79), ~^(coder_window & 7'h5B)};
+  assign against = coded ^ count_signs[COUNT_STEPS-1];
+
+  assign start_sum = 4'(start_against) + 4'(against[1]) + 4'(against[0]);
+  assign end_sum = 4'(end_against) + 4'(against[1]) + 4'(against[0]);
 
   // score of the window that ends with this byte
   assign score = window_score + 11'(byte_score);
@@ -168,6 +210,39 @@ module viterbi_slip #(
     end
   end
 
+  // Symbols against their sign in the count windows. The signs of a window's 56 steps are all in before its first
+  // decoded bit leaves, and every bit of the start window leaves before the end window's first step, so each
+  // window refills the signs whole and they need neither a reset nor a clear.
+  always_ff @(posedge clk) begin
+    if (step && step_counted) begin
+      count_signs <= {count_signs[COUNT_STEPS-2:0], step_signs};
+    end else if (bit_valid && bit_counted) begin
+      count_signs <= {count_signs[COUNT_STEPS-2:0], 2'b00};
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      bit_count <= '0;
+      decoded <= '0;
+      start_against <= '0;
+      end_against <= '0;
+    end else if (clear) begin
+      bit_count <= '0;
+      decoded <= '0;
+      start_against <= '0;
+      end_against <= '0;
+    end else if (bit_valid) begin
+      bit_count <= bit_count + 13'd1;
+      decoded <= {bit_value, decoded[5:1]};
+      if (bit_counted && bit_count[12:3] <= 10'd7) begin
+        start_against <= (start_sum > 4'd7) ? 3'd7 : start_sum[2:0];
+      end else if (bit_counted) begin
+        end_against <= (end_sum > 4'd7) ? 3'd7 : end_sum[2:0];
+      end
+    end
+  end
+
   // excess next to the markers and over the pass
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
diff --git a/tb/helston_tb.sv b/tb/helston_tb.sv
index cb85b0a..fb7836f 100644
--- a/tb/helston_tb.sv
+++ b/tb/helston_tb.sv
@@ -14,7 +14,7 @@ module helston_tb;
   localparam int MAX_FRAMES = 12;
   localparam int MAX_CASES = 8;
   localparam int MAX_PORT_LINES = 16;
-  localparam int MAX_SESSIONS = 8;
+  localparam int MAX_SESSIONS = 10;
   localparam int MAX_OUTPUTS = 24;
   localparam int ERROR_LIMIT = 25;
 
@@ -1700,7 +1700,8 @@ module helston_tb;
   // inverted lock decoded upright in pass two, then the clean case after a datapath reset, then the inverted case
   // turned upright in the middle of frame 2, then pi turns next to markers with 5 bit errors, next to intact
   // markers in the first and last data bytes, in the first data bytes with an end marker in error in its last six
-  // bits, and turns and returns next to both intact markers, whose frames must leave exact or flagged, never inverted
+  // bits, and turns and returns next to both intact markers, whose frames must leave exact or flagged, never inverted,
+  // then single samples against their sign next to the markers, whose frames must leave exact
   task automatic test_polarity();
     int session_inverted;
     int session_clean;
@@ -1709,7 +1710,7 @@ module helston_tb;
     int clear_load;
     logic [23:0] values [$];
     string names [$];
-    watchdog_ns = 80.0e6;
+    watchdog_ns = 90.0e6;
     chip_reset(300.0 + $urandom_range(0, 300));
     decode_case("inverted", 2, 1'b0, session_inverted);
     expect_port_frames(session_inverted, 1);
@@ -1750,7 +1751,7 @@ module helston_tb;
     expect_register_range(ADDRESS_FLAGGED_COUNT, 0, 0, "FLAGGED_COUNT");
     expect_register_range(ADDRESS_SLIP_COUNT, 1, 1, "SLIP_COUNT");
     expect_register_range(ADDRESS_LOCK_COUNT, 3, 3, "LOCK_COUNT");
-    names = '{"turn_markers", "turn_ends", "turn_end_errors", "turn_near", "slow_turns"};
+    names = '{"turn_markers", "turn_ends", "turn_end_errors", "turn_near", "slow_turns", "channel_errors"};
     decode_cases(names, session_turned);
   endtask
 
diff --git a/tb/unit/viterbi_tb.sv b/tb/unit/viterbi_tb.sv
index 629883d..725a1df 100644
--- a/tb/unit/viterbi_tb.sv
+++ b/tb/unit/viterbi_tb.sv
@@ -12,6 +12,7 @@ module viterbi_tb;
   localparam int INEXACT_TRACE_THRESHOLD = 9;
   localparam int WINDOW_CEILING = 31;
   localparam int PASS_CEILING = 1023;
+  localparam int CROSSING_SYMBOLS = 4;
   localparam real PI = 3.14159265358979;
 
   logic        clk;
@@ -52,6 +53,7 @@ module viterbi_tb;
   ) dut (
     .clk              (clk),
     .clk_acs          (clk),
+    .clk_search       (clk),
     .rst_n            (rst_n),
     .scan_en          (1'b0),
     .clear            (clear),
@@ -545,7 +547,32 @@ module viterbi_tb;
     return end_window(excess) >= (marker_exact(514) ? TRACE_THRESHOLD : INEXACT_TRACE_THRESHOLD);
   endfunction
 
-  // relative rule, which shows a trace when its margin is above 0
+  // symbols of frame bytes first to last that the decoded bytes, re-encoded, put against their received sign
+  function automatic int reference_against(input int first, input int last);
+    logic [6:0] window;
+    int         count;
+    window = '0;
+    count = 0;
+    for (int n = 8 * first - 6; n < 8 * (last + 1); n++) begin
+      window = {captured[n / 8][7 - n % 8], window[6:1]};
+      if (n >= 8 * first) begin
+        count += int'((^(window & 7'h79)) != (soft_values[2 * n] >= 4));
+        count += int'((~^(window & 7'h5B)) != (soft_values[2 * n + 1] >= 4));
+      end
+    end
+    return count;
+  endfunction
+
+  // count windows: bytes 1-7 and 511-517
+  function automatic int start_against();
+    return reference_against(1, 7);
+  endfunction
+
+  function automatic int end_against();
+    return reference_against(511, 517);
+  endfunction
+
+  // relative rule, which shows a trace when its margin is above 0 and its count window holds a crossing's symbols
   function automatic int start_margin(input int excess[519]);
     if (marker_exact(0)) begin
       return 32 * start_window(excess) - pass_excess(excess);
@@ -558,11 +585,11 @@ module viterbi_tb;
   endfunction
 
   function automatic bit reference_start_trace(input int excess[519]);
-    return start_fixed(excess) || start_margin(excess) > 0;
+    return start_fixed(excess) || (start_margin(excess) > 0 && start_against() >= CROSSING_SYMBOLS);
   endfunction
 
   function automatic bit reference_end_trace(input int excess[519]);
-    return end_fixed(excess) || end_margin(excess) > 0;
+    return end_fixed(excess) || (end_margin(excess) > 0 && end_against() >= CROSSING_SYMBOLS);
   endfunction
 
   // pass: one frame with its markers, optional inversion and a slip at a symbol
@@ -642,6 +669,8 @@ module viterbi_tb;
   bit trace_end_fixed;
   int trace_start_margin;
   int trace_end_margin;
+  int trace_start_count;
+  int trace_end_count;
 
   // trace pass: turns or wrong symbols near the markers, bytes left unchecked
   task automatic run_trace_pass(input string name, input bit invert, input int turn_symbol, input int return_symbol,
@@ -671,6 +700,8 @@ module viterbi_tb;
     trace_end_fixed = end_fixed(excess);
     trace_start_margin = start_margin(excess);
     trace_end_margin = end_margin(excess);
+    trace_start_count = start_against();
+    trace_end_count = end_against();
 
     bit_errors = 0;
     for (int i = 0; i < 518; i++) begin
@@ -683,11 +714,11 @@ module viterbi_tb;
     end
     tail = done_cycle - last_write_cycle;
 
-    $display("%s: bytes %0d, bits off %0d, start exact %0d, end exact %0d, excess over bytes 2-3 %0d, 4-7 %0d, 514-517 %0d, pass %0d (%0d after the ceiling), windows %0d/%0d, fixed %0d/%0d, margins %0d/%0d, traces %0d/%0d (reference %0d/%0d), tail %0d cycles",
+    $display("%s: bytes %0d, bits off %0d, start exact %0d, end exact %0d, excess over bytes 2-3 %0d, 4-7 %0d, 514-517 %0d, pass %0d (%0d after the ceiling), windows %0d/%0d, fixed %0d/%0d, margins %0d/%0d, counts %0d/%0d, traces %0d/%0d (reference %0d/%0d), tail %0d cycles",
              name, captured_count, bit_errors, marker_exact(0), marker_exact(514), trace_marker_excess,
              trace_head_excess, trace_tail_excess, trace_total, trace_pass, trace_start_window, trace_end_window,
-             trace_start_fixed, trace_end_fixed, trace_start_margin, trace_end_margin, done_start_trace,
-             done_end_trace, expected_start_trace, expected_end_trace, tail);
+             trace_start_fixed, trace_end_fixed, trace_start_margin, trace_end_margin, trace_start_count,
+             trace_end_count, done_start_trace, done_end_trace, expected_start_trace, expected_end_trace, tail);
     check(done_count == 1, {name, ": one done pulse"});
     check(captured_count == 518, {name, ": 518 bytes"});
     check(order_errors == 0, {name, ": bytes in order, start flags by byte 3"});
@@ -709,6 +740,17 @@ module viterbi_tb;
     check(trace_end_margin == wanted_end_margin, {name, ": end margin"});
   endtask
 
+  // wrong symbols only, windows under the fixed figures, margins above 0 and chosen counts
+  task automatic run_count_pass(input string name, input bit invert, input int wanted_start_count,
+                                input int wanted_end_count);
+    run_trace_pass(name, invert, -1, -1, wanted_start_count >= CROSSING_SYMBOLS,
+                   wanted_end_count >= CROSSING_SYMBOLS);
+    check(!trace_start_fixed && !trace_end_fixed, {name, ": windows under the fixed figures"});
+    check(trace_start_margin > 0 && trace_end_margin > 0, {name, ": margins above 0"});
+    check(trace_start_count == wanted_start_count, {name, ": start count"});
+    check(trace_end_count == wanted_end_count, {name, ": end count"});
+  endtask
+
   // wrong symbols only, chosen window sums and margins, the relative rule off
   task automatic run_fixed_pass(input string name, input bit invert, input int wanted_start_window,
                                 input int wanted_end_window, input int wanted_start_margin,
@@ -862,26 +904,48 @@ module viterbi_tb;
     // Relative boundaries, at each and one past it, with windows under the fixed figures, so that only the pass
     // sum decides. The wrong symbols sit next to the edges of the windows.
     late_wrong_bytes = '{0: 7};
-    wrong_bytes = '{3: 7, 4: 1, 7: 7, 8: 7, 513: 7, 514: 7, 517: 1};
-    add_excess(20, 212);
+    wrong_bytes = '{1: 1, 2: 1, 3: 7, 4: 1, 7: 7, 8: 7, 511: 1, 512: 1, 513: 7, 514: 7, 517: 1};
+    add_excess(20, 208);
     run_margin_pass("trace excess 8 in bytes 4-7 and 514-517, pass excess 256", 1'b0, 0, 0);
-    wrong_bytes = '{3: 7, 4: 1, 7: 7, 8: 7, 513: 7, 514: 7, 517: 1};
-    add_excess(20, 211);
+    wrong_bytes = '{1: 1, 2: 1, 3: 7, 4: 1, 7: 7, 8: 7, 511: 1, 512: 1, 513: 7, 514: 7, 517: 1};
+    add_excess(20, 207);
     run_margin_pass("trace excess 8 in bytes 4-7 and 514-517, pass excess 255, inverted", 1'b1, 1, 1);
     late_wrong_bytes.delete();
     start_marker_flips = 32'h1000_0000;
     end_marker_flips = 32'h0008_0000;
-    wrong_bytes = '{1: 7, 2: 3, 4: 5, 7: 1, 8: 7, 513: 7, 514: 5, 517: 1};
-    add_excess(20, 156);
+    wrong_bytes = '{1: 7, 2: 3, 4: 5, 7: 1, 8: 7, 511: 1, 512: 1, 513: 7, 514: 5, 517: 1};
+    add_excess(20, 154);
     run_margin_pass("trace marker errors, excess 9 in bytes 2-7 and 6 in 514-517, pass excess 192", 1'b0, 0, 0);
-    wrong_bytes = '{1: 7, 2: 3, 4: 5, 7: 1, 8: 7, 513: 7, 514: 5, 517: 1};
-    add_excess(20, 155);
+    wrong_bytes = '{1: 7, 2: 3, 4: 5, 7: 1, 8: 7, 511: 1, 512: 1, 513: 7, 514: 5, 517: 1};
+    add_excess(20, 153);
     run_margin_pass("trace marker errors, excess 9 in bytes 2-7 and 6 in 514-517, pass excess 191, inverted", 1'b1,
                     3, 1);
-    wrong_bytes = '{1: 7, 2: 1, 3: 3, 5: 3, 8: 7, 513: 7, 514: 3, 517: 1};
-    add_excess(20, 117);
+    wrong_bytes = '{1: 7, 2: 1, 3: 3, 5: 3, 8: 7, 511: 1, 512: 1, 513: 7, 514: 3, 517: 1};
+    add_excess(20, 115);
     run_margin_pass("trace marker errors, excess 7 in bytes 2-7 and 4 in 514-517, pass excess 149", 1'b0, 1, -21);
 
+    // Counts of symbols against their sign on passes whose margins are above 0 and windows under the fixed
+    // figures: one wrong symbol next to each marker, as channel errors leave it, then each count at 3 and at 4,
+    // and a count of 8, which a count that wraps instead of stopping at 7 reads as 0.
+    start_marker_flips = '0;
+    end_marker_flips = '0;
+    wrong_bytes = '{5: 3, 515: 5};
+    run_count_pass("count one wrong symbol in bytes 5 and 515, pass excess 8", 1'b0, 1, 1);
+    wrong_bytes = '{1: 1, 4: 3, 7: 3, 511: 1, 514: 3, 517: 3};
+    run_count_pass("count 3 in bytes 1-7 and 511-517", 1'b0, 3, 3);
+    wrong_bytes = '{1: 1, 2: 1, 4: 3, 7: 3, 511: 1, 512: 1, 514: 3, 517: 3};
+    run_count_pass("count 4 in bytes 1-7 and 511-517, inverted", 1'b1, 4, 4);
+    wrong_bytes = '{1: 1, 2: 1, 3: 1, 4: 1, 5: 1, 6: 1, 7: 1, 511: 1, 512: 1, 513: 1, 514: 1, 515: 1, 516: 1, 517: 1};
+    late_wrong_bytes = '{2: 1, 512: 1};
+    run_count_pass("count 8 in bytes 1-7 and 511-517", 1'b0, 8, 8);
+    late_wrong_bytes.delete();
+    start_marker_flips = 32'h1000_0000;
+    end_marker_flips = 32'h0008_0000;
+    wrong_bytes = '{1: 3, 3: 1, 6: 3, 511: 1, 514: 1, 516: 1};
+    run_count_pass("count 3 in bytes 1-7 and 511-517, marker errors, inverted", 1'b1, 3, 3);
+    wrong_bytes = '{1: 3, 2: 1, 3: 1, 6: 3, 511: 1, 512: 1, 514: 1, 516: 1};
+    run_count_pass("count 4 in bytes 1-7 and 511-517, marker errors", 1'b0, 4, 4);
+
     // Fixed boundaries, at each figure and one under it. The pass sums keep the relative rule at or under its
     // boundary, so the traces that show do so by the fixed figures alone.
     start_marker_flips = '0;
@@ -908,22 +972,26 @@ module viterbi_tb;
     // would show both traces.
     start_marker_flips = '0;
     end_marker_flips = '0;
-    wrong_bytes = '{3: 7, 4: 1, 7: 7, 8: 7, 513: 7, 514: 7, 517: 1};
-    add_excess(20, 1063);
+    wrong_bytes = '{1: 1, 2: 1, 3: 7, 4: 1, 7: 7, 8: 7, 511: 1, 512: 1, 513: 7, 514: 7, 517: 1};
+    add_excess(20, 1059);
     run_margin_pass("trace excess 8 in bytes 4-7 and 514-517, pass excess 1100", 1'b0, -767, -767);
     check(trace_total > PASS_CEILING && trace_pass == PASS_CEILING,
           "trace pass excess 1100: pass sum at the ceiling");
+    check(trace_start_count >= CROSSING_SYMBOLS && trace_end_count >= CROSSING_SYMBOLS,
+          "trace pass excess 1100: counts at a crossing's");
     check(32 * trace_start_window > trace_total % (PASS_CEILING + 1)
           && 32 * trace_end_window > trace_total % (PASS_CEILING + 1),
           "trace pass excess 1100: a pass sum that wraps would show both traces");
     start_marker_flips = 32'h1000_0000;
     end_marker_flips = 32'h0008_0000;
-    wrong_bytes = '{1: 7, 2: 3, 4: 5, 7: 1, 8: 7, 513: 7, 514: 5, 517: 1};
-    add_excess(20, 1064);
+    wrong_bytes = '{1: 7, 2: 3, 4: 5, 7: 1, 8: 7, 511: 1, 512: 1, 513: 7, 514: 5, 517: 1};
+    add_excess(20, 1062);
     run_margin_pass("trace marker errors, excess 9 in bytes 2-7 and 6 in 514-517, pass excess 1100, inverted", 1'b1,
                     -2493, -831);
     check(trace_total > PASS_CEILING && trace_pass == PASS_CEILING,
           "trace marker errors, pass excess 1100: pass sum at the ceiling");
+    check(trace_start_count >= CROSSING_SYMBOLS && trace_end_count >= CROSSING_SYMBOLS,
+          "trace marker errors, pass excess 1100: counts at a crossing's");
     check(64 * trace_start_window > 3 * (trace_total % (PASS_CEILING + 1))
           && 32 * trace_end_window > trace_total % (PASS_CEILING + 1),
           "trace marker errors, pass excess 1100: a pass sum that wraps would show both traces");
