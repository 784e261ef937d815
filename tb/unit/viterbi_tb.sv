module viterbi_tb;

  parameter int NUM_ACS = 64;

  localparam logic [31:0] MARKER = 32'h1ACF_FC1D;
  localparam int PASS_SYMBOLS = 8288;
  localparam int SYMBOL_PERIOD = 8;
  localparam int AMPLITUDE = 16;
  localparam int TAIL_LIMIT = 400;
  localparam real PI = 3.14159265358979;

  logic        clk;
  logic        rst_n;
  logic        clear;
  logic        start;
  logic        mode;
  logic        stop;
  logic [15:0] soft_count;
  logic [3:0]  marker_errors;
  logic        soft_rd_req;
  logic [9:0]  soft_rd_addr;
  logic        soft_rd_gnt;
  logic        soft_rd_valid;
  logic [29:0] soft_rd_data;
  logic        found;
  logic [15:0] found_sym;
  logic        found_inv;
  logic        byte_valid;
  logic [7:0]  byte_data;
  logic [9:0]  byte_index;
  logic        start_ok;
  logic        start_inv;
  logic        done;
  logic        end_ok;
  logic        end_inv;
  logic [9:0]  slip_byte;
  logic        busy;
  logic        surv0_bist_done;
  logic        surv0_bist_fail;
  logic        surv1_bist_done;
  logic        surv1_bist_fail;

  viterbi_decoder #(
    .NUM_ACS (NUM_ACS)
  ) dut (
    .clk              (clk),
    .clk_acs          (clk),
    .rst_n            (rst_n),
    .clear            (clear),
    .start            (start),
    .mode             (mode),
    .stop             (stop),
    .soft_count       (soft_count),
    .marker_errors    (marker_errors),
    .soft_rd_req      (soft_rd_req),
    .soft_rd_addr     (soft_rd_addr),
    .soft_rd_gnt      (soft_rd_gnt),
    .soft_rd_valid    (soft_rd_valid),
    .soft_rd_data     (soft_rd_data),
    .found            (found),
    .found_sym        (found_sym),
    .found_inv        (found_inv),
    .byte_valid       (byte_valid),
    .byte_data        (byte_data),
    .byte_index       (byte_index),
    .start_ok         (start_ok),
    .start_inv        (start_inv),
    .done             (done),
    .end_ok           (end_ok),
    .end_inv          (end_inv),
    .slip_byte        (slip_byte),
    .busy             (busy),
    .surv0_bist_start (1'b0),
    .surv0_bist_done  (surv0_bist_done),
    .surv0_bist_fail  (surv0_bist_fail),
    .surv1_bist_start (1'b0),
    .surv1_bist_done  (surv1_bist_done),
    .surv1_bist_fail  (surv1_bist_fail)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // random numbers, one stream for the channel and one for the read port
  int unsigned random_state = 32'h1234_5678;
  int unsigned port_state = 32'h8765_4321;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned next_port_random();
    port_state ^= port_state << 13;
    port_state ^= port_state >> 17;
    port_state ^= port_state << 5;
    return port_state;
  endfunction

  function automatic real gaussian();
    real sum;
    sum = 0.0;
    for (int i = 0; i < 12; i++) begin
      sum += real'(next_random() % 65536) / 65536.0;
    end
    return sum - 6.0;
  endfunction

  // encoder with the window {u[n], ..., u[n-6]}
  logic [6:0] encoder_window;
  int         code_bits[$];

  task automatic encode_bit(input bit data_bit);
    encoder_window = {data_bit, encoder_window[6:1]};
    code_bits.push_back(int'(^(encoder_window & 7'h79)));
    code_bits.push_back(int'(~^(encoder_window & 7'h5B)));
  endtask

  task automatic encode_byte(input logic [7:0] value);
    for (int i = 7; i >= 0; i--) begin
      encode_bit(value[i]);
    end
  endtask

  // soft quantiser of the carrier loop: I' = 16 cos(phase) for a 0 plus noise, soft = clamp(3 - (I' >>> 3))
  function automatic int soft_of(input int code_bit, input real phase, input real sigma);
    real amplitude;
    int  sample;
    int  level;
    amplitude = real'(AMPLITUDE) * $cos(phase);
    sample = int'(((code_bit != 0) ? -amplitude : amplitude) + sigma * gaussian());
    level = 3 - (sample >>> 3);
    if (level < 0) begin
      level = 0;
    end
    if (level > 7) begin
      level = 7;
    end
    return level;
  endfunction

  // soft buffer and carrier stand-in
  logic [29:0] soft_memory [1024];
  int          soft_values[$];
  int          feed_position;
  int          feed_tick;
  bit          feeding;
  bit          flush_at_end;
  logic [29:0] word_buffer;
  int          word_fill;
  logic        write_cycle;
  logic [29:0] write_word;
  int          write_length;
  logic        random_block;
  int          words_written;
  int          words_read;
  int          read_errors;
  int          last_write_cycle;
  int          cycle;

  assign soft_rd_gnt = soft_rd_req & ~write_cycle & ~random_block;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    random_block <= (next_port_random() % 4) == 0;

    soft_rd_valid <= soft_rd_req & soft_rd_gnt;
    if (soft_rd_req & soft_rd_gnt) begin
      soft_rd_data <= soft_memory[soft_rd_addr];
      if (int'(soft_rd_addr) != words_read % 1024 || words_read >= words_written) begin
        read_errors <= read_errors + 1;
      end
      words_read <= words_read + 1;
    end

    if (write_cycle) begin
      soft_memory[words_written % 1024] <= write_word;
      soft_count <= soft_count + 16'(write_length);
      words_written <= words_written + 1;
      last_write_cycle <= cycle;
    end

    write_cycle <= 1'b0;
    if (feeding) begin
      if (feed_tick == SYMBOL_PERIOD - 1) begin
        feed_tick <= 0;
        if (feed_position < soft_values.size()) begin
          word_buffer[3 * word_fill +: 3] = 3'(soft_values[feed_position]);
          word_fill = word_fill + 1;
          feed_position <= feed_position + 1;
          if (word_fill == 10 || (flush_at_end && feed_position == soft_values.size() - 1)) begin
            write_cycle <= 1'b1;
            write_word <= word_buffer;
            write_length <= word_fill;
            word_buffer = '0;
            word_fill = 0;
          end
        end
      end else begin
        feed_tick <= feed_tick + 1;
      end
    end
  end

  // byte capture
  logic [7:0] captured[518];
  int         captured_count;
  int         order_errors;
  int         done_count;
  int         found_count;
  int         done_cycle;
  int         unknown_outputs;
  logic [15:0] first_found_sym;
  logic        first_found_inv;

  always @(posedge clk) begin
    if (rst_n && ($isunknown({busy, done, found, byte_valid, soft_rd_req, start_ok, end_ok})
                  || (byte_valid && $isunknown({byte_data, byte_index, start_inv}))
                  || (done && $isunknown({end_inv, slip_byte}))
                  || (found && $isunknown({found_sym, found_inv}))
                  || (soft_rd_req && $isunknown(soft_rd_addr)))) begin
      unknown_outputs <= unknown_outputs + 1;
    end
    if (byte_valid) begin
      if (int'(byte_index) != captured_count) begin
        order_errors <= order_errors + 1;
      end
      if (captured_count < 518) begin
        captured[captured_count] <= byte_data;
      end
      captured_count <= captured_count + 1;
      if (byte_index == 10'd3 && !start_ok) begin
        order_errors <= order_errors + 1;
      end
    end
    if (done) begin
      done_count <= done_count + 1;
      done_cycle <= cycle;
    end
    if (found) begin
      if (found_count == 0) begin
        first_found_sym <= found_sym;
        first_found_inv <= found_inv;
      end
      found_count <= found_count + 1;
    end
  end

  int failures;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      failures++;
      $display("FAIL: %s", what);
    end
  endtask

  task automatic begin_run(input bit run_mode, input bit flush);
    @(negedge clk);
    soft_count = '0;
    words_written = 0;
    words_read = 0;
    read_errors = 0;
    feed_position = 0;
    feed_tick = 0;
    word_fill = 0;
    word_buffer = '0;
    flush_at_end = flush;
    captured_count = 0;
    order_errors = 0;
    done_count = 0;
    found_count = 0;
    mode = run_mode;
    start = 1'b1;
    feeding = 1'b1;
    @(negedge clk);
    start = 1'b0;
  endtask

  // reference trellis on the soft values: peak over four bytes of the best metric's growth plus its excess
  // over the sum of each step's smallest branch metric
  function automatic int reference_slip();
    int         metric[64];
    int         next_metric[64];
    int         best[519];
    int         floor_sum[519];
    int         score[519];
    int         peak;
    int         slip;
    int         floor_total;
    logic [6:0] window;
    int         cost;
    int         candidate;
    int         first;
    int         second;

    foreach (metric[i]) begin
      metric[i] = 0;
    end
    best[0] = 0;
    floor_sum[0] = 0;
    floor_total = 0;
    for (int step = 0; step < PASS_SYMBOLS / 2; step++) begin
      first = soft_values[2 * step];
      second = soft_values[2 * step + 1];
      floor_total += ((first < 7 - first) ? first : 7 - first) + ((second < 7 - second) ? second : 7 - second);
      for (int state = 0; state < 64; state++) begin
        next_metric[state] = 1 << 30;
        for (int oldest = 0; oldest < 2; oldest++) begin
          window = {6'(state), 1'(oldest)};
          cost = (^(window & 7'h79)) ? 7 - first : first;
          cost += (~^(window & 7'h5B)) ? 7 - second : second;
          candidate = metric[((state & 31) << 1) | oldest] + cost;
          if (candidate < next_metric[state]) begin
            next_metric[state] = candidate;
          end
        end
      end
      metric = next_metric;
      if ((step + 1) % 8 == 0) begin
        best[(step + 1) / 8] = metric.min()[0];
        floor_sum[(step + 1) / 8] = floor_total;
      end
    end
    foreach (score[i]) begin
      score[i] = 2 * best[i] - floor_sum[i];
    end
    peak = 0;
    slip = 4;
    for (int i = 7; i <= 516; i++) begin
      if (score[i] - score[i - 4] > peak) begin
        peak = score[i] - score[i - 4];
        slip = i - 3;
      end
    end
    return slip;
  endfunction

  // slip: the carrier phase turns by pi over slip_length symbols centred on slip_symbol
  function automatic real phase_at(input int k, input bit invert, input int slip_symbol, input int slip_length);
    real phase;
    phase = invert ? PI : 0.0;
    if (slip_symbol >= 0) begin
      if (slip_length == 0) begin
        phase += (k >= slip_symbol) ? PI : 0.0;
      end else if (k >= slip_symbol + slip_length / 2) begin
        phase += PI;
      end else if (k > slip_symbol - slip_length / 2) begin
        phase += PI * real'(k - slip_symbol + slip_length / 2) / real'(slip_length);
      end
    end
    return phase;
  endfunction

  // pass: one frame with its markers, optional inversion and a slip at a symbol
  task automatic run_pass(input string name, input bit invert, input int slip_symbol, input int slip_length,
                          input real sigma);
    logic [7:0] expected[518];
    int         byte_errors;
    int         bit_errors;
    int         slip_at;
    int         skip_first;
    int         skip_last;
    int         tail;
    int         expected_slip;
    bit         after_slip;

    code_bits.delete();
    soft_values.delete();
    encoder_window = '0;
    for (int i = 0; i < 6; i++) begin
      encode_bit(1'(next_random()));
    end
    code_bits.delete();
    for (int i = 0; i < 4; i++) begin
      expected[i] = MARKER[31 - 8 * i -: 8];
      expected[514 + i] = MARKER[31 - 8 * i -: 8];
    end
    for (int i = 4; i < 514; i++) begin
      expected[i] = 8'(next_random());
    end
    for (int i = 0; i < 518; i++) begin
      encode_byte(expected[i]);
    end
    for (int k = 0; k < PASS_SYMBOLS; k++) begin
      soft_values.push_back(soft_of(code_bits[k], phase_at(k, invert, slip_symbol, slip_length), sigma));
    end

    expected_slip = reference_slip();

    begin_run(1'b1, 1'b1);
    fork
      begin
        wait (done_count > 0);
      end
      begin
        repeat (PASS_SYMBOLS * SYMBOL_PERIOD + 20000) @(posedge clk);
      end
    join_any
    disable fork;
    repeat (4) @(posedge clk);
    feeding = 1'b0;

    slip_at = (slip_symbol >= 0) ? slip_symbol / 16 : 1000;
    skip_first = (slip_symbol - slip_length / 2) / 16 - 2;
    skip_last = (slip_symbol + slip_length / 2) / 16 + 2;
    byte_errors = 0;
    bit_errors = 0;
    for (int i = 0; i < 518; i++) begin
      logic [7:0] reference;
      after_slip = i >= slip_at;
      reference = (invert ^ after_slip) ? ~expected[i] : expected[i];
      if (slip_symbol < 0 || i < skip_first || i > skip_last) begin
        if (captured[i] != reference) begin
          byte_errors++;
          bit_errors += $countones(captured[i] ^ reference);
        end
      end
    end
    tail = done_cycle - last_write_cycle;

    $display("%s: bytes %0d, byte errors %0d (bits %0d), start %0d/%0d, end %0d/%0d, slip byte %0d (reference %0d), tail %0d cycles",
             name, captured_count, byte_errors, bit_errors, start_ok, start_inv, end_ok, end_inv,
             slip_byte, expected_slip, tail);
    check(done_count == 1, {name, ": one done pulse"});
    check(captured_count == 518, {name, ": 518 bytes"});
    check(order_errors == 0, {name, ": bytes in order, start flags by byte 3"});
    check(read_errors == 0, {name, ": reads only of written words"});
    check(byte_errors == 0, {name, ": bytes decoded"});
    check(start_ok && start_inv == invert, {name, ": start marker and polarity"});
    check(end_ok && end_inv == (invert ^ (slip_symbol >= 0)), {name, ": end marker and polarity"});
    check(tail <= TAIL_LIMIT, {name, ": tail after the last symbol"});
    check(!busy, {name, ": idle after done"});
    check(int'(slip_byte) == expected_slip, {name, ": slip byte as the reference trellis"});
    if (slip_symbol >= 0) begin
      check(int'(slip_byte) >= slip_at - 4 && int'(slip_byte) <= slip_at + 4, {name, ": slip located"});
    end
  endtask

  // acquisition: a continuous stream of frames from a random place, symbol alignment even or odd
  task automatic run_acquisition(input string name, input bit odd, input bit invert, input real sigma);
    int prefix;
    int positions[$];
    int hits;

    code_bits.delete();
    soft_values.delete();
    encoder_window = '0;
    prefix = 200 + int'(next_random() % 2000);
    for (int i = 0; i < prefix; i++) begin
      encode_bit(1'(next_random()));
    end
    for (int f = 0; f < 4; f++) begin
      positions.push_back(2 * (prefix + 4112 * f) - int'(odd));
      encode_byte(MARKER[31:24]);
      encode_byte(MARKER[23:16]);
      encode_byte(MARKER[15:8]);
      encode_byte(MARKER[7:0]);
      for (int i = 0; i < 510; i++) begin
        encode_byte(8'(next_random()));
      end
    end
    for (int k = int'(odd); k < code_bits.size(); k++) begin
      soft_values.push_back(soft_of(code_bits[k], invert ? PI : 0.0, sigma));
    end

    begin_run(1'b0, 1'b0);
    fork
      begin
        wait (found_count > 0);
      end
      begin
        repeat (soft_values.size() * SYMBOL_PERIOD + 2000) @(posedge clk);
      end
    join_any
    disable fork;
    @(negedge clk);
    stop = 1'b1;
    @(negedge clk);
    stop = 1'b0;
    feeding = 1'b0;
    repeat (2) @(posedge clk);

    hits = 0;
    foreach (positions[i]) begin
      if (int'(first_found_sym) == positions[i]) begin
        hits++;
      end
    end
    $display("%s: found %0d, symbol %0d, inverted %0d, marker symbols %p", name, found_count,
             first_found_sym, first_found_inv, positions);
    check(found_count > 0, {name, ": marker found"});
    check(hits == 1, {name, ": marker symbol"});
    check(first_found_inv == invert, {name, ": marker polarity"});
    check(read_errors == 0, {name, ": reads only of written words"});
    check(!busy, {name, ": idle after stop"});
  endtask

  initial begin
    rst_n = 1'b0;
    clear = 1'b0;
    start = 1'b0;
    mode = 1'b0;
    stop = 1'b0;
    feeding = 1'b0;
    soft_count = '0;
    marker_errors = 4'd2;
    write_cycle = 1'b0;
    random_block = 1'b0;
    soft_rd_valid = 1'b0;
    cycle = 0;
    failures = 0;
    unknown_outputs = 0;
    if ($value$plusargs("seed=%d", random_state)) begin
      random_state = random_state | 1;
    end
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    run_pass("pass plain", 1'b0, -1, 0, 8.0);
    run_pass("pass inverted", 1'b1, -1, 0, 8.0);
    run_pass("pass slip", 1'b0, 16 * 200 + 7, 0, 6.0);
    run_pass("pass inverted slip", 1'b1, 16 * 377 + 3, 0, 6.0);
    run_pass("pass carrier slip", 1'b0, 16 * 200 + 7, 48, 8.0);
    run_pass("pass inverted carrier slip", 1'b1, 16 * 377 + 3, 48, 8.0);
    run_acquisition("acquire even", 1'b0, 1'b0, 8.0);
    run_acquisition("acquire odd", 1'b1, 1'b0, 8.0);
    run_acquisition("acquire even inverted", 1'b0, 1'b1, 8.0);
    run_acquisition("acquire odd inverted", 1'b1, 1'b1, 8.0);

    // clear in the middle of a pass, then a clean pass
    begin_run(1'b1, 1'b1);
    repeat (5000) @(posedge clk);
    @(negedge clk);
    clear = 1'b1;
    feeding = 1'b0;
    @(negedge clk);
    clear = 1'b0;
    check(!busy, "clear: idle");
    run_pass("pass after clear", 1'b0, -1, 0, 8.0);

    check(unknown_outputs == 0, "outputs never unknown");
    if (failures == 0) begin
      $display("PASS viterbi_tb NUM_ACS=%0d", NUM_ACS);
    end else begin
      $display("FAILED viterbi_tb NUM_ACS=%0d: %0d checks", NUM_ACS, failures);
    end
    $finish;
  end

endmodule
