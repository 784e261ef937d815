`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_SHIFTS = 4096;
  localparam int MARGIN = 64;
  localparam int LAST_RANDOM_SHIFTS = 400;
  localparam int ALTERNATING_CHAIN = 0;
  localparam real SCAN_PERIOD = 10.0;

  // pins
  logic       core_clk = 1'b0;
  logic       sample_clk = 1'b0;
  logic       ring_clk = 1'b0;
  logic       scan_clk = 1'b0;
  logic       rst_n = 1'b0;
  logic [7:0] scan_in = 8'h00;
  logic       scan_en = 1'b1;
  logic       test_mode = 1'b0;
  logic       bist_en = 1'b0;
  wire  [7:0] scan_out;
  wire  [2:0] status;
  wire  [7:0] out_data;
  wire        out_valid;
  wire        out_sof;
  wire        out_clk;
  wire        ring_sdo;
  wire        bist_done;
  wire        bist_fail;

  helston_chip dut (
    .sample_i     (6'd0),
    .sample_q     (6'd0),
    .sample_valid (1'b0),
    .sample_clk   (sample_clk),
    .out_data     (out_data),
    .out_valid    (out_valid),
    .out_sof      (out_sof),
    .out_ready    (1'b0),
    .out_clk      (out_clk),
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .ring_clk     (ring_clk),
    .ring_sdi     (1'b0),
    .ring_load    (1'b0),
    .ring_sdo     (ring_sdo),
    .status       (status),
    .scan_out     (scan_out),
    .scan_in      (scan_in),
    .scan_clk     (scan_clk),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .bist_en      (bist_en),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail),
    .pm_0         (),
    .pm_1         ()
  );

  always #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;

  // Pins held in shift, the macros' write and read enables and BIST write data first, then the functional outputs
  // and last the macros' selects. Each port's data pins all carry one register, so their OR stands for them.
  localparam int HELD_PINS = 93;
  localparam int HOLD_GROUPS = 19;
  localparam int MACRO_GROUPS = 10;
  wire [HELD_PINS-1:0] held;

  assign held[0] = dut.\u_core.u_capture.u_buffer.u_smem0.u_macro .A_WEN;
  assign held[1] = dut.\u_core.u_capture.u_buffer.u_smem0.u_macro .A_REN;
  assign held[2] = dut.\u_core.u_capture.u_buffer.u_smem0.u_macro .A_BIST_WEN;
  assign held[3] = dut.\u_core.u_capture.u_buffer.u_smem0.u_macro .A_BIST_REN;
  assign held[4] = |dut.\u_core.u_capture.u_buffer.u_smem0.u_macro .A_BIST_DIN;
  assign held[5] = dut.\u_core.u_capture.u_buffer.u_smem1.u_macro .A_WEN;
  assign held[6] = dut.\u_core.u_capture.u_buffer.u_smem1.u_macro .A_REN;
  assign held[7] = dut.\u_core.u_capture.u_buffer.u_smem1.u_macro .A_BIST_WEN;
  assign held[8] = dut.\u_core.u_capture.u_buffer.u_smem1.u_macro .A_BIST_REN;
  assign held[9] = |dut.\u_core.u_capture.u_buffer.u_smem1.u_macro .A_BIST_DIN;
  assign held[10] = dut.\u_core.u_capture.u_buffer.u_smem2.u_macro .A_WEN;
  assign held[11] = dut.\u_core.u_capture.u_buffer.u_smem2.u_macro .A_REN;
  assign held[12] = dut.\u_core.u_capture.u_buffer.u_smem2.u_macro .A_BIST_WEN;
  assign held[13] = dut.\u_core.u_capture.u_buffer.u_smem2.u_macro .A_BIST_REN;
  assign held[14] = |dut.\u_core.u_capture.u_buffer.u_smem2.u_macro .A_BIST_DIN;
  assign held[15] = dut.\u_core.u_capture.u_buffer.u_smem3.u_macro .A_WEN;
  assign held[16] = dut.\u_core.u_capture.u_buffer.u_smem3.u_macro .A_REN;
  assign held[17] = dut.\u_core.u_capture.u_buffer.u_smem3.u_macro .A_BIST_WEN;
  assign held[18] = dut.\u_core.u_capture.u_buffer.u_smem3.u_macro .A_BIST_REN;
  assign held[19] = |dut.\u_core.u_capture.u_buffer.u_smem3.u_macro .A_BIST_DIN;
  assign held[20] = dut.\u_core.u_carrier.u_soft_buffer.u_soft.u_macro .A_WEN;
  assign held[21] = dut.\u_core.u_carrier.u_soft_buffer.u_soft.u_macro .A_REN;
  assign held[22] = dut.\u_core.u_carrier.u_soft_buffer.u_soft.u_macro .A_BIST_WEN;
  assign held[23] = dut.\u_core.u_carrier.u_soft_buffer.u_soft.u_macro .A_BIST_REN;
  assign held[24] = |dut.\u_core.u_carrier.u_soft_buffer.u_soft.u_macro .A_BIST_DIN;
  assign held[25] = dut.\u_core.u_output_buffer.u_out.u_macro .A_WEN;
  assign held[26] = dut.\u_core.u_output_buffer.u_out.u_macro .A_REN;
  assign held[27] = dut.\u_core.u_output_buffer.u_out.u_macro .A_BIST_WEN;
  assign held[28] = dut.\u_core.u_output_buffer.u_out.u_macro .A_BIST_REN;
  assign held[29] = |dut.\u_core.u_output_buffer.u_out.u_macro .A_BIST_DIN;
  assign held[30] = dut.\u_core.u_rs.u_cw.u_macro .A_WEN;
  assign held[31] = dut.\u_core.u_rs.u_cw.u_macro .A_REN;
  assign held[32] = dut.\u_core.u_rs.u_cw.u_macro .A_BIST_WEN;
  assign held[33] = dut.\u_core.u_rs.u_cw.u_macro .A_BIST_REN;
  assign held[34] = |dut.\u_core.u_rs.u_cw.u_macro .A_BIST_DIN;
  assign held[35] = dut.\u_core.u_rs.u_cw.u_macro .B_WEN;
  assign held[36] = dut.\u_core.u_rs.u_cw.u_macro .B_REN;
  assign held[37] = dut.\u_core.u_rs.u_cw.u_macro .B_BIST_WEN;
  assign held[38] = dut.\u_core.u_rs.u_cw.u_macro .B_BIST_REN;
  assign held[39] = |dut.\u_core.u_rs.u_cw.u_macro .B_BIST_DIN;
  assign held[40] = dut.\u_core.u_rs.u_known.u_macro .A_WEN;
  assign held[41] = dut.\u_core.u_rs.u_known.u_macro .A_REN;
  assign held[42] = dut.\u_core.u_rs.u_known.u_macro .A_BIST_WEN;
  assign held[43] = dut.\u_core.u_rs.u_known.u_macro .A_BIST_REN;
  assign held[44] = |dut.\u_core.u_rs.u_known.u_macro .A_BIST_DIN;
  assign held[45] = dut.\u_core.u_viterbi.u_surv0.u_macro .A_WEN;
  assign held[46] = dut.\u_core.u_viterbi.u_surv0.u_macro .A_REN;
  assign held[47] = dut.\u_core.u_viterbi.u_surv0.u_macro .A_BIST_WEN;
  assign held[48] = dut.\u_core.u_viterbi.u_surv0.u_macro .A_BIST_REN;
  assign held[49] = |dut.\u_core.u_viterbi.u_surv0.u_macro .A_BIST_DIN;
  assign held[50] = dut.\u_core.u_viterbi.u_surv1.u_macro .A_WEN;
  assign held[51] = dut.\u_core.u_viterbi.u_surv1.u_macro .A_REN;
  assign held[52] = dut.\u_core.u_viterbi.u_surv1.u_macro .A_BIST_WEN;
  assign held[53] = dut.\u_core.u_viterbi.u_surv1.u_macro .A_BIST_REN;
  assign held[54] = |dut.\u_core.u_viterbi.u_surv1.u_macro .A_BIST_DIN;
  assign held[62:55] = out_data;
  assign held[63] = out_valid;
  assign held[64] = out_sof;
  assign held[65] = out_clk;
  assign held[66] = ring_sdo;
  assign held[67] = status[1];
  assign held[68] = status[2];
  assign held[69] = bist_done;
  assign held[70] = bist_fail;

  // release 2.0 deselects every macro port in shift
  assign held[71] = dut.\u_core.u_capture.u_buffer.u_smem0.u_macro .A_MEN;
  assign held[72] = dut.\u_core.u_capture.u_buffer.u_smem0.u_macro .A_BIST_MEN;
  assign held[73] = dut.\u_core.u_capture.u_buffer.u_smem1.u_macro .A_MEN;
  assign held[74] = dut.\u_core.u_capture.u_buffer.u_smem1.u_macro .A_BIST_MEN;
  assign held[75] = dut.\u_core.u_capture.u_buffer.u_smem2.u_macro .A_MEN;
  assign held[76] = dut.\u_core.u_capture.u_buffer.u_smem2.u_macro .A_BIST_MEN;
  assign held[77] = dut.\u_core.u_capture.u_buffer.u_smem3.u_macro .A_MEN;
  assign held[78] = dut.\u_core.u_capture.u_buffer.u_smem3.u_macro .A_BIST_MEN;
  assign held[79] = dut.\u_core.u_carrier.u_soft_buffer.u_soft.u_macro .A_MEN;
  assign held[80] = dut.\u_core.u_carrier.u_soft_buffer.u_soft.u_macro .A_BIST_MEN;
  assign held[81] = dut.\u_core.u_output_buffer.u_out.u_macro .A_MEN;
  assign held[82] = dut.\u_core.u_output_buffer.u_out.u_macro .A_BIST_MEN;
  assign held[83] = dut.\u_core.u_rs.u_cw.u_macro .A_MEN;
  assign held[84] = dut.\u_core.u_rs.u_cw.u_macro .A_BIST_MEN;
  assign held[85] = dut.\u_core.u_rs.u_cw.u_macro .B_MEN;
  assign held[86] = dut.\u_core.u_rs.u_cw.u_macro .B_BIST_MEN;
  assign held[87] = dut.\u_core.u_rs.u_known.u_macro .A_MEN;
  assign held[88] = dut.\u_core.u_rs.u_known.u_macro .A_BIST_MEN;
  assign held[89] = dut.\u_core.u_viterbi.u_surv0.u_macro .A_MEN;
  assign held[90] = dut.\u_core.u_viterbi.u_surv0.u_macro .A_BIST_MEN;
  assign held[91] = dut.\u_core.u_viterbi.u_surv1.u_macro .A_MEN;
  assign held[92] = dut.\u_core.u_viterbi.u_surv1.u_macro .A_BIST_MEN;

  // each group's name, first pin and pin count
  string hold_group_names [HOLD_GROUPS] = '{
    "u_core.u_capture.u_buffer.u_smem0.u_macro",
    "u_core.u_capture.u_buffer.u_smem1.u_macro",
    "u_core.u_capture.u_buffer.u_smem2.u_macro",
    "u_core.u_capture.u_buffer.u_smem3.u_macro",
    "u_core.u_carrier.u_soft_buffer.u_soft.u_macro",
    "u_core.u_output_buffer.u_out.u_macro",
    "u_core.u_rs.u_cw.u_macro",
    "u_core.u_rs.u_known.u_macro",
    "u_core.u_viterbi.u_surv0.u_macro",
    "u_core.u_viterbi.u_surv1.u_macro",
    "out_data", "out_valid", "out_sof", "out_clk", "ring_sdo", "status[1]", "status[2]", "bist_done", "bist_fail"
  };
  int hold_group_firsts [HOLD_GROUPS] = '{0, 5, 10, 15, 20, 25, 30, 40, 45, 50, 55, 63, 64, 65, 66, 67, 68, 69, 70};
  int hold_group_sizes [HOLD_GROUPS] = '{5, 5, 5, 5, 5, 5, 10, 5, 5, 5, 8, 1, 1, 1, 1, 1, 1, 1, 1};
  string macro_pin_names [10] = '{"A_WEN", "A_REN", "A_BIST_WEN", "A_BIST_REN", "A_BIST_DIN", "B_WEN", "B_REN", "B_BIST_WEN",
                                  "B_BIST_REN", "B_BIST_DIN"};
  int deselect_firsts [MACRO_GROUPS] = '{71, 73, 75, 77, 79, 81, 83, 87, 89, 91};
  int deselect_sizes [MACRO_GROUPS] = '{2, 2, 2, 2, 2, 2, 4, 2, 2, 2};
  string deselect_pin_names [4] = '{"A_MEN", "A_BIST_MEN", "B_MEN", "B_BIST_MEN"};

  // A shift cycle runs from one scan_clk rising edge to the next, the first from the release of rst_n and the
  // last to the end of the shift. A pin is active in a cycle when it changed in it or is not 0 at its end, so a
  // glitch between edges counts too.
  bit shifting = 1'b0;
  bit [HELD_PINS-1:0] changed = '0;
  int active_cycles [HELD_PINS];
  int hold_cycles = 0;
  int hold_edges = 0;

  for (genvar pin = 0; pin < HELD_PINS; pin++) begin : hold_monitor
    always @(held[pin]) begin
      if (shifting) begin
        changed[pin] = 1'b1;
      end
    end
  end

  function automatic void close_hold_cycle();
    for (int pin = 0; pin < HELD_PINS; pin++) begin
      if (changed[pin] || held[pin] !== 1'b0) begin
        active_cycles[pin]++;
      end
    end
    changed = '0;
    hold_cycles++;
  endfunction

  always @(posedge scan_clk) begin
    if (shifting) begin
      if (hold_edges > 0) begin
        close_hold_cycle();
      end
      hold_edges++;
    end
  end

  function automatic string held_pin_name(input int group, input int offset);
    if (group < MACRO_GROUPS) begin
      return macro_pin_names[offset];
    end
    if (hold_group_sizes[group] > 1) begin
      return $sformatf("%s[%0d]", hold_group_names[group], offset);
    end
    return hold_group_names[group];
  endfunction

  // one line per macro and per output group
  function automatic void check_held(input int group);
    string name;
    string pins;
    string misses;
    int    pin;
    if (group < MACRO_GROUPS) begin
      name = {"macro ", hold_group_names[group]};
    end else if (hold_group_sizes[group] > 1) begin
      name = $sformatf("output %s[%0d:0]", hold_group_names[group], hold_group_sizes[group] - 1);
    end else begin
      name = {"output ", hold_group_names[group]};
    end

    pins = "";
    misses = "";
    for (int offset = 0; offset < hold_group_sizes[group]; offset++) begin
      pin = hold_group_firsts[group] + offset;
      pins = {pins, offset == 0 ? "" : ", ", held_pin_name(group, offset)};
      if (active_cycles[pin] > 0) begin
        misses = {misses, misses == "" ? "" : ", ", $sformatf("%s active at %0d of %0d shift cycles",
                  held_pin_name(group, offset), active_cycles[pin], hold_cycles)};
      end
    end

    if (misses != "") begin
      result(1'b0, $sformatf("%s: %s", name, misses));
    end else if (group < MACRO_GROUPS) begin
      result(1'b1, $sformatf("%s: %s at 0 through %0d shift cycles", name, pins, hold_cycles));
    end else begin
      result(1'b1, $sformatf("%s: at 0 through %0d shift cycles", name, hold_cycles));
    end
  endfunction

  // one line per macro for its select pins
  function automatic void check_deselected(input int macro);
    string pins;
    string misses;
    int    pin;
    pins = "";
    misses = "";
    for (int offset = 0; offset < deselect_sizes[macro]; offset++) begin
      pin = deselect_firsts[macro] + offset;
      pins = {pins, offset == 0 ? "" : ", ", deselect_pin_names[offset]};
      if (active_cycles[pin] > 0) begin
        misses = {misses, misses == "" ? "" : ", ", $sformatf("%s active at %0d of %0d shift cycles",
                  deselect_pin_names[offset], active_cycles[pin], hold_cycles)};
      end
    end
    if (misses != "") begin
      result(1'b0, $sformatf("deselect %s: %s", hold_group_names[macro], misses));
    end else begin
      result(1'b1, $sformatf("deselect %s: %s at 0 through %0d shift cycles", hold_group_names[macro], pins,
                             hold_cycles));
    end
  endfunction

  // chain table from the stitch log, and each chain's registers without a reset from the netlist
  int lengths [CHAINS];
  int falling [CHAINS];
  int unreset [CHAINS];
  int delays [CHAINS];
  int longest;

  // scan_in at each shift of the chain's group, and scan_out just before it
  logic driven [CHAINS][MAX_SHIFTS + 2];
  logic seen [CHAINS][MAX_SHIFTS + 2];
  int   first_random [CHAINS];

  int passed = 0;
  int failed = 0;

  function automatic void result(input bit ok, input string message);
    if (ok) begin
      passed++;
      $display("PASS: %s", message);
    end else begin
      failed++;
      $display("FAIL: %s", message);
    end
  endfunction

  function automatic void finish_run();
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  endfunction

  // bits first to last of scan_in that scan_out does not show delay shifts later
  function automatic int mismatches(input int chain, input int delay, input int first, input int last);
    int count;
    count = 0;
    for (int bit_index = first; bit_index <= last; bit_index++) begin
      if (seen[chain][bit_index + delay] !== driven[chain][bit_index]) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int unknowns(input int chain, input int first, input int last);
    int count;
    count = 0;
    for (int index = first; index <= last; index++) begin
      if ($isunknown(seen[chain][index])) begin
        count++;
      end
    end
    return count;
  endfunction

  // bit 1 is on scan_in before the first falling shift edge, so a falling head never takes it
  function automatic int first_compared(input int chain, input int first);
    return (falling[chain] > 0 && first < 2) ? 2 : first;
  endfunction

  // the delay that explains the random part of a chain's output, or -1
  function automatic int measured_delay(input int chain, input int shifts);
    int first;
    first = first_compared(chain, first_random[chain]);
    for (int delay = 0; delay + first + MARGIN <= shifts + 1; delay++) begin
      if (mismatches(chain, delay, first, shifts + 1 - delay) == 0) begin
        return delay;
      end
    end
    return -1;
  endfunction

  // The first delay bits out are the chain's state before the shift. A register without a reset can leave an
  // unknown bit there, so that part may hold as many as the chain has such registers, and the bits shifted in
  // none.
  function automatic void check_chain(input int chain, input int shifts);
    int    delay;
    int    wrong;
    int    unknown;
    int    start_unknown;
    int    measured;
    int    first;
    delay = delays[chain];
    first = first_compared(chain, first_random[chain]);
    start_unknown = unknowns(chain, 1, delay);
    unknown = unknowns(chain, delay + 1, shifts + 1);
    wrong = mismatches(chain, delay, first, shifts + 1 - delay);
    if (unknown == 0 && wrong == 0 && start_unknown <= unreset[chain]) begin
      result(1'b1, $sformatf("chain %0d: %0d random bits out after %0d shifts, %0d flops, %0d unknown bits of the start state from %0d registers without a reset",
                             chain, shifts + 2 - delay - first, delay, lengths[chain], start_unknown, unreset[chain]));
      return;
    end
    measured = measured_delay(chain, shifts);
    result(1'b0, $sformatf("chain %0d: %0d unknown and %0d wrong bits at %0d shifts for %0d flops, %0d unknown bits of the start state from %0d registers without a reset, %s",
                           chain, unknown, wrong, delay, lengths[chain], start_unknown, unreset[chain],
                           measured < 0 ? "no delay fits" : $sformatf("the bits come out after %0d shifts", measured)));
  endfunction

  function automatic void check_alternating(input int chain);
    int wrong;
    int first;
    int count;
    first = first_compared(chain, 1);
    count = first_random[chain] - first;
    wrong = mismatches(chain, delays[chain], first, first_random[chain] - 1);
    result(wrong == 0 && count > lengths[chain],
           $sformatf("chain %0d: %0d alternating bits, %0d wrong", chain, count, wrong));
  endfunction

  initial begin
    int      shifts;
    int      alternating_shifts;
    int      edge_count;
    int      group;
    int      shift;
    int      phase_errors;

    // chain table
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), lengths[chain]) ||
          !$value$plusargs($sformatf("chain%0d_falling=%%d", chain), falling[chain]) ||
          !$value$plusargs($sformatf("chain%0d_unreset=%%d", chain), unreset[chain])) begin
        result(1'b0, $sformatf("chain %0d: no length, falling-edge count or count of registers without a reset in the chain table", chain));
        finish_run();
      end
    end

    // a chain headed by falling-edge flops takes its first bit half a shift early, so it shows one shift less
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      delays[chain] = lengths[chain] - (falling[chain] > 0 ? 1 : 0);
      longest = lengths[chain] > longest ? lengths[chain] : longest;
    end
    alternating_shifts = longest + MARGIN;

    // chain 0 shows random bits only in the shifts after every chain is full of them
    shifts = alternating_shifts + longest + LAST_RANDOM_SHIFTS;
    if (shifts + 2 > MAX_SHIFTS) begin
      result(1'b0, $sformatf("%0d shifts do not fit the bench", shifts));
      finish_run();
    end

    // the alternating chain starts random after its alternating part, the others are random throughout
    for (int chain = 0; chain < CHAINS; chain++) begin
      first_random[chain] = chain == ALTERNATING_CHAIN ? alternating_shifts + 1 : 1;
      for (int index = 1; index <= shifts + 1; index++) begin
        if (index < first_random[chain]) begin
          driven[chain][index] = index % 2;
        end else begin
          driven[chain][index] = 1'($urandom_range(0, 1));
        end
      end
    end

    // A four-state simulation starts the clock gates' latches unknown, and in reset the shift clocks stand
    // high, so a latch that never saw its clock low leaves its gated clock unknown when reset is released, and
    // the flops behind it turn unknown. The reset therefore starts in functional mode with core_clk running,
    // which opens every latch, and test mode is entered while rst_n is still low.
    repeat (4) begin
      #(5.0) core_clk = 1'b1;
      #(5.0) core_clk = 1'b0;
    end
    test_mode = 1'b1;

    // reset in shift mode, released between scan_clk edges
    #(300.0 + 2.0 - 40.0);
    rst_n = 1'b1;
    shifting = 1'b1;
    #(1.0);
    for (int chain = 0; chain < CHAINS; chain++) begin
      seen[chain][1] = scan_out[chain];
      scan_in[chain] = driven[chain][1];
    end

    // shift_clk g makes its shift at every 4th scan_clk edge, the first for group 0 at the first edge after reset
    edge_count = 0;
    phase_errors = 0;
    while (1) begin
      @(posedge scan_clk);
      edge_count++;
      #(2.0);
      group = (edge_count - 1) % 4;
      shift = (edge_count - 1) / 4 + 1;
      if (status[0] !== (group < 2)) begin
        phase_errors++;
      end
      for (int chain = 2 * group; chain < 2 * group + 2; chain++) begin
        seen[chain][shift + 1] = scan_out[chain];
        scan_in[chain] = driven[chain][shift + 1];
      end
      if (group == 3 && shift == shifts) begin
        break;
      end
    end
    shifting = 1'b0;
    close_hold_cycle();

    result(phase_errors == 0, $sformatf("status[0] follows shift_clk0 at %0d scan_clk edges, %0d wrong", edge_count,
                                        phase_errors));
    for (int chain = 0; chain < CHAINS; chain++) begin
      check_chain(chain, shifts);
    end
    check_alternating(ALTERNATING_CHAIN);
    // the holds of release 1.2, checked on netlists that have them
    if ($test$plusargs("hold_checks")) begin
      for (int group = 0; group < HOLD_GROUPS; group++) begin
        check_held(group);
      end
    end
    // and the macro selects of release 2.0
    if ($test$plusargs("deselect_checks")) begin
      for (int macro = 0; macro < MACRO_GROUPS; macro++) begin
        check_deselected(macro);
      end
    end
    finish_run();
  end

endmodule
