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

  // chain table from the stitch log
  int lengths [CHAINS];
  int falling [CHAINS];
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

  function automatic int unknowns(input int chain, input int shifts);
    int count;
    count = 0;
    for (int index = 1; index <= shifts + 1; index++) begin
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

  function automatic void check_chain(input int chain, input int shifts);
    int    delay;
    int    wrong;
    int    unknown;
    int    measured;
    int    first;
    delay = delays[chain];
    first = first_compared(chain, first_random[chain]);
    unknown = unknowns(chain, shifts);
    wrong = mismatches(chain, delay, first, shifts + 1 - delay);
    if (unknown == 0 && wrong == 0) begin
      result(1'b1, $sformatf("chain %0d: %0d random bits out after %0d shifts, %0d flops", chain,
                             shifts + 2 - delay - first, delay, lengths[chain]));
      return;
    end
    measured = measured_delay(chain, shifts);
    result(1'b0, $sformatf("chain %0d: %0d unknown and %0d wrong bits at %0d shifts for %0d flops, %s", chain, unknown,
                           wrong, delay, lengths[chain],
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
          !$value$plusargs($sformatf("chain%0d_falling=%%d", chain), falling[chain])) begin
        result(1'b0, $sformatf("chain %0d: no length from the stitch log", chain));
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

    result(phase_errors == 0, $sformatf("status[0] follows shift_clk0 at %0d scan_clk edges, %0d wrong", edge_count,
                                        phase_errors));
    for (int chain = 0; chain < CHAINS; chain++) begin
      check_chain(chain, shifts);
    end
    check_alternating(ALTERNATING_CHAIN);
    finish_run();
  end

endmodule
