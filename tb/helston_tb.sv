`timescale 1ns / 1ps

// verilator lint_off ZERODLY

module helston_tb;

  localparam int FRAME_BYTES = 446;
  localparam int FRAME_SYMBOLS = 8224;
  localparam int PASS_SAMPLES = 8288;
  localparam int BUFFER_SAMPLES = 20480;
  localparam int PASS_CYCLES = 8 * PASS_SAMPLES;
  localparam int FRAME_CYCLES_BOUND = 160000;
  localparam int MAX_SAMPLES = 98304;
  localparam int MAX_FRAMES = 12;
  localparam int MAX_CASES = 4;
  localparam int MAX_PORT_LINES = 16;
  localparam int MAX_SESSIONS = 8;
  localparam int MAX_OUTPUTS = 24;
  localparam int ERROR_LIMIT = 25;

  localparam logic [6:0] ADDRESS_ID = 7'h00;
  localparam logic [6:0] ADDRESS_CONTROL = 7'h01;
  localparam logic [6:0] ADDRESS_LOOP_GAIN = 7'h02;
  localparam logic [6:0] ADDRESS_LOCK_CONFIG = 7'h03;
  localparam logic [6:0] ADDRESS_STATUS = 7'h04;
  localparam logic [6:0] ADDRESS_FRAME_COUNT = 7'h05;
  localparam logic [6:0] ADDRESS_FLAGGED_COUNT = 7'h06;
  localparam logic [6:0] ADDRESS_FRAME_CYCLES_MAX = 7'h07;
  localparam logic [6:0] ADDRESS_FRAME_CYCLES_LAST = 7'h08;
  localparam logic [6:0] ADDRESS_CORRECTED_COUNT = 7'h09;
  localparam logic [6:0] ADDRESS_SLIP_COUNT = 7'h0A;
  localparam logic [6:0] ADDRESS_OVERFLOW_COUNT = 7'h0B;
  localparam logic [6:0] ADDRESS_LOCK_COUNT = 7'h0C;
  localparam logic [6:0] ADDRESS_BIST_RESULT = 7'h0D;
  localparam logic [6:0] ADDRESS_SCRATCH = 7'h0E;
  localparam int REGISTER_COUNT = 15;

  // reset value of LOOP_GAIN: the reference model's nominal gains kp1 5, ki1 13, kp2 4, ki2 12, soft_shift 11
  localparam logic [23:0] LOOP_GAIN_RESET = 24'h0BC4D5;
  localparam logic [23:0] LOCK_CONFIG_RESET = 24'h000024;
  localparam logic [23:0] ID_VALUE = 24'h4DAC01;

  localparam logic [23:0] CONTROL_CAPTURE = 24'h000001;
  localparam logic [23:0] CONTROL_DATAPATH = 24'h000002;

  localparam int READY_HIGH = 0;
  localparam int READY_STALLS = 1;
  localparam int READY_LOW = 2;
  localparam int READY_SPARSE = 3;

  // pins
  logic       core_clk;
  logic       sample_clk;
  logic       ring_clk;
  logic       scan_clk;
  logic       rst_n;
  logic [5:0] sample_i;
  logic [5:0] sample_q;
  logic       sample_valid;
  wire  [7:0] out_data;
  wire        out_valid;
  wire        out_sof;
  logic       out_ready;
  wire        out_clk;
  logic       ring_sdi;
  logic       ring_load;
  wire        ring_sdo;
  wire  [2:0] status;
  wire  [7:0] scan_out;
  logic [7:0] scan_in;
  logic       scan_en;
  logic       test_mode;
  logic       bist_en;
  wire        bist_done;
  wire        bist_fail;

  helston_chip dut (
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .sample_valid (sample_valid),
    .sample_clk   (sample_clk),
    .out_data     (out_data),
    .out_valid    (out_valid),
    .out_sof      (out_sof),
    .out_ready    (out_ready),
    .out_clk      (out_clk),
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .ring_clk     (ring_clk),
    .ring_sdi     (ring_sdi),
    .ring_load    (ring_load),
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

  // run settings
  string   test_name;
  string   case_directory;
  int      seed = 0;
  real     core_period = 0.0;
  realtime watchdog_ns = 0.0;
  int      errors = 0;

  // messages and end of run
  function automatic string now_text();
    return $sformatf("%0.1f ns", $realtime);
  endfunction

  function automatic void note(input string message);
    $display("%s: %s", now_text(), message);
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL %s: %s", now_text(), message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL %0d errors, run stopped", errors);
      $finish;
    end
  endfunction

  // protocol events counted by the macro models, from 2 us after the first reset: before it their state is random
  int      violations_before = -1;
  int      collisions_before = -1;
  bit      macro_protocol_judged = 1'b1;

  function automatic void finish_run();
    if (violations_before < 0) begin
      fail("run ended before the first reset");
    end else if (!macro_protocol_judged) begin
      note("macro protocol counters not judged in this run");
    end else if (sram_fault_pkg::bist_enable_violations != violations_before) begin
      fail($sformatf("%0d macro accesses around a change of BIST_EN",
                     sram_fault_pkg::bist_enable_violations - violations_before));
    end
    if (macro_protocol_judged && collisions_before >= 0 && sram_fault_pkg::port_collisions != collisions_before) begin
      fail($sformatf("%0d write collisions on the two ports of u_cw", sram_fault_pkg::port_collisions
                     - collisions_before));
    end
    if (errors == 0) begin
      $display("%s: test %s done", now_text(), test_name);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    end
    $finish;
  endfunction

  // clocks
  bit      core_clock_running = 1'b1;
  bit      sample_clock_running = 1'b1;
  bit      scan_clock_running = 1'b0;
  bit      ring_clock_running = 1'b1;
  real     sample_half_period = 10.0;
  realtime last_core_rise = -1000.0;
  realtime last_sample_rise = -1000.0;
  realtime last_ring_rise = -1000.0;
  realtime last_scan_rise = -1000.0;

  task automatic run_core_clock(input real phase);
    #(phase);
    forever begin
      #(core_period / 2.0);
      if (core_clock_running || core_clk) begin
        core_clk = ~core_clk;
      end
      if (core_clk) begin
        last_core_rise = $realtime;
      end
    end
  endtask

  task automatic run_sample_clock(input real phase);
    #(phase);
    forever begin
      #(sample_half_period);
      if (sample_clock_running) begin
        sample_clk = ~sample_clk;
      end else begin
        sample_clk = 1'b0;
        while (!sample_clock_running) begin
          #(10.0);
        end
      end
      if (sample_clk) begin
        last_sample_rise = $realtime;
      end
    end
  endtask

  task automatic run_ring_clock(input real phase);
    #(phase);
    forever begin
      #(50.0);
      if (ring_clock_running || ring_clk) begin
        ring_clk = ~ring_clk;
      end
      if (ring_clk) begin
        last_ring_rise = $realtime;
      end
    end
  endtask

  task automatic run_scan_clock(input real phase);
    #(phase);
    forever begin
      #(5.0);
      if (scan_clock_running) begin
        scan_clk = ~scan_clk;
      end else begin
        scan_clk = 1'b0;
      end
      if (scan_clk) begin
        last_scan_rise = $realtime;
      end
    end
  endtask

  task automatic run_watchdog();
    forever begin
      #(10000.0);
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
        $display("BENCH FAIL watchdog");
        $finish;
      end
    end
  endtask

  // status pin events
  bit      overflow_expected = '0;
  int      overflow_rises = 0;
  realtime overflow_rise_time = 0.0;
  int      lock_falls = 0;
  int      lock_rises = 0;
  realtime lock_fall_time = 0.0;
  realtime lock_rise_time = 0.0;

  // case files
  int          case_count = 0;
  string       case_name [MAX_CASES];
  int          case_sample_count [MAX_CASES];
  logic [11:0] case_samples [MAX_CASES][MAX_SAMPLES];
  logic [7:0]  case_bytes [MAX_CASES][MAX_FRAMES * FRAME_BYTES];
  int          case_frame_count [MAX_CASES];
  int          case_marker [MAX_CASES][MAX_FRAMES + 1];
  bit          case_optional [MAX_CASES][MAX_FRAMES + 1];
  int          case_port_count [MAX_CASES];
  int          case_port_frame [MAX_CASES][MAX_PORT_LINES];
  bit          case_port_flagged [MAX_CASES][MAX_PORT_LINES];
  int          case_port_corrected [MAX_CASES][MAX_PORT_LINES];
  bit          case_port_slip [MAX_CASES][MAX_PORT_LINES];
  int          case_lock_count [MAX_CASES];

  logic [15:0] load_words [MAX_SAMPLES];
  logic [32:0] load_frames [MAX_FRAMES + 1];

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  // index of the first character after part in text, or -1
  function automatic int text_after(input string text, input string part);
    for (int start = 0; start + part.len() <= text.len(); start++) begin
      if (text.substr(start, start + part.len() - 1) == part) begin
        return start + part.len();
      end
    end
    return -1;
  endfunction

  function automatic int load_case(input string name);
    string base;
    string line;
    string word;
    int    slot;
    int    handle;
    int    port;
    int    frame;
    int    corrected;
    int    position;
    int    count;
    for (int index = 0; index < case_count; index++) begin
      if (case_name[index] == name) begin
        return index;
      end
    end
    slot = case_count;
    case_count++;
    case_name[slot] = name;
    base = {case_directory, "/", name};
    foreach (load_words[index]) begin
      load_words[index] = 16'hFFFF;
    end
    if (!file_exists({base, ".samples.hex"}) || !file_exists({base, ".bytes.hex"})
        || !file_exists({base, ".frames.hex"}) || !file_exists({base, ".expect.txt"})) begin
      fail($sformatf("case %s: files missing under %s", name, case_directory));
      finish_run();
    end

    // samples
    $readmemh({base, ".samples.hex"}, load_words);
    count = 0;
    while (count < MAX_SAMPLES && load_words[count] != 16'hFFFF) begin
      case_samples[slot][count] = load_words[count][11:0];
      count++;
    end
    case_sample_count[slot] = count;

    // frames
    foreach (load_frames[index]) begin
      load_frames[index] = {1'b1, 32'h0};
    end
    $readmemh({base, ".frames.hex"}, load_frames);
    count = 0;
    while (count < MAX_FRAMES && load_frames[count][32] == 1'b0) begin
      case_marker[slot][count + 1] = int'(load_frames[count][30:0]);
      case_optional[slot][count + 1] = load_frames[count][31];
      count++;
    end
    case_frame_count[slot] = count;

    // bytes
    foreach (load_words[index]) begin
      load_words[index] = 16'hFFFF;
    end
    $readmemh({base, ".bytes.hex"}, load_words);
    for (int index = 0; index < count * FRAME_BYTES; index++) begin
      if (load_words[index] > 16'h00FF) begin
        fail($sformatf("case %s: bytes file shorter than %0d frames", name, count));
        finish_run();
      end
      case_bytes[slot][index] = load_words[index][7:0];
    end

    // port lines and counters of the reference run
    case_port_count[slot] = 0;
    case_lock_count[slot] = -1;
    handle = $fopen({base, ".expect.txt"}, "r");
    while (!$feof(handle)) begin
      line = "";
      if ($fgets(line, handle) == 0) begin
        break;
      end
      if (case_port_count[slot] == MAX_PORT_LINES) begin
        fail($sformatf("case %s: more than %0d port frames", name, MAX_PORT_LINES));
        finish_run();
      end
      if ($sscanf(line, " port %d: frame %d %s %d bytes corrected", port, frame, word, corrected) == 4) begin
        case_port_frame[slot][case_port_count[slot]] = frame;
        case_port_flagged[slot][case_port_count[slot]] = (word == "flagged,");
        case_port_corrected[slot][case_port_count[slot]] = corrected;
        case_port_slip[slot][case_port_count[slot]] = 1'b0;
        case_port_count[slot]++;
      end else if ($sscanf(line, " port %d: window at sample %d", port, frame) == 2) begin
        case_port_frame[slot][case_port_count[slot]] = 0;
        case_port_flagged[slot][case_port_count[slot]] = 1'b1;
        case_port_corrected[slot][case_port_count[slot]] = 0;
        case_port_slip[slot][case_port_count[slot]] = 1'b0;
        case_port_count[slot]++;
      end else if (text_after(line, "slip repair from frame byte") >= 0 && case_port_count[slot] > 0) begin
        case_port_slip[slot][case_port_count[slot] - 1] = 1'b1;
      end else if (text_after(line, "counters after the run:") >= 0) begin
        position = text_after(line, "LOCK_COUNT ");
        if (position < 0 || $sscanf(line.substr(position, line.len() - 1), "%d", case_lock_count[slot]) != 1) begin
          case_lock_count[slot] = -1;
        end
      end
    end
    $fclose(handle);
    if (case_sample_count[slot] < 2 * FRAME_SYMBOLS || case_frame_count[slot] < 2 || case_port_count[slot] == 0
        || case_lock_count[slot] < 0) begin
      fail($sformatf("case %s: %0d samples, %0d frames, %0d port lines; files not as expected", name,
                     case_sample_count[slot], case_frame_count[slot], case_port_count[slot]));
      finish_run();
    end
    note($sformatf("case %s: %0d samples, %0d frames, first marker at %0d", name, case_sample_count[slot],
                   case_frame_count[slot], case_marker[slot][1]));
    return slot;
  endfunction

  // marker of frame (counted from 1) and the last sample of its pass window
  function automatic int marker_of(input int slot, input int frame);
    if (frame <= case_frame_count[slot]) begin
      return case_marker[slot][frame];
    end
    return case_marker[slot][case_frame_count[slot]] + (frame - case_frame_count[slot]) * FRAME_SYMBOLS;
  endfunction

  function automatic int window_end(input int slot, input int frame);
    return marker_of(slot, frame) + PASS_SAMPLES - 1;
  endfunction

  // sessions: one per stream sent, matched against the frames on the port
  int      session_count = 0;
  int      session_case [MAX_SESSIONS];
  int      session_first [MAX_SESSIONS];
  int      session_last [MAX_SESSIONS];
  bit      session_closed [MAX_SESSIONS];
  bit      session_skip_allowed [MAX_SESSIONS];
  realtime session_window_time [MAX_SESSIONS][MAX_FRAMES + 2];
  int      session_locks [MAX_SESSIONS];
  int      session_output_count [MAX_SESSIONS];
  int      session_output_frame [MAX_SESSIONS][MAX_OUTPUTS];
  bit      session_output_flag [MAX_SESSIONS][MAX_OUTPUTS];
  realtime session_output_time [MAX_SESSIONS][MAX_OUTPUTS];
  realtime session_output_end [MAX_SESSIONS][MAX_OUTPUTS];

  int         output_count = 0;
  logic [7:0] output_data [MAX_OUTPUTS][FRAME_BYTES];
  int         unidentified_allowed = 0;
  int         unidentified_count = 0;

  function automatic int new_session(input int slot, input int first_sample);
    int session;
    session = session_count;
    if (session >= MAX_SESSIONS) begin
      fail("too many sessions");
      finish_run();
    end
    session_count++;
    session_case[session] = slot;
    session_last[session] = 0;
    session_closed[session] = 1'b0;
    session_skip_allowed[session] = 1'b1;
    session_output_count[session] = 0;
    session_locks[session] = lock_rises;
    for (int frame = 0; frame < MAX_FRAMES + 2; frame++) begin
      session_window_time[session][frame] = 0.0;
    end

    // acquisition consumes at least the first marker sent
    session_first[session] = case_frame_count[slot] + 1;
    for (int frame = case_frame_count[slot]; frame >= 1; frame--) begin
      if (marker_of(slot, frame) >= first_sample) begin
        session_first[session] = frame + 1;
      end
    end
    return session;
  endfunction

  function automatic void close_session(input int session);
    session_closed[session] = 1'b1;
  endfunction

  // frames up to this one may no longer appear
  function automatic void forbid_frames(input int session, input int frame);
    if (session_last[session] < frame) begin
      session_last[session] = frame;
    end
    session_skip_allowed[session] = 1'b1;
  endfunction

  function automatic void record_output(input int session, input int frame, input bit flag, input realtime offer_time);
    int index;
    index = session_output_count[session];
    if (index < MAX_OUTPUTS) begin
      session_output_frame[session][index] = frame;
      session_output_flag[session][index] = flag;
      session_output_time[session][index] = offer_time;
      session_output_end[session][index] = $realtime;
      session_output_count[session]++;
    end
  endfunction

  // port frame
  logic [7:0] port_bytes [FRAME_BYTES];

  function automatic void compare_frame(input int slot, input int frame, output int equal, output int inverted);
    logic [7:0] expected;
    equal = 0;
    inverted = 0;
    for (int index = 0; index < FRAME_BYTES; index++) begin
      expected = case_bytes[slot][(frame - 1) * FRAME_BYTES + index];
      if (port_bytes[index] == expected) begin
        equal++;
      end else if (port_bytes[index] == ~expected) begin
        inverted++;
      end
    end
  endfunction

  function automatic void frame_received(input realtime offer_time, input bit flag);
    int found_session;
    int found_frame;
    int found_equal;
    int slot;
    int equal;
    int inverted;
    int first;
    int latest;
    bit same;
    realtime earliest;
    found_session = -1;
    found_frame = 0;
    found_equal = 0;

    // next frame in stream order
    for (int session = 0; session < session_count && found_session < 0; session++) begin
      if (session_closed[session]) begin
        continue;
      end
      slot = session_case[session];
      first = session_last[session] + 1;
      if (first < session_first[session]) begin
        first = session_first[session];
      end
      for (int frame = first; frame <= case_frame_count[slot] && found_session < 0; frame++) begin
        compare_frame(slot, frame, equal, inverted);
        if (equal == FRAME_BYTES || (flag && equal + inverted >= FRAME_BYTES / 2)) begin
          found_session = session;
          found_frame = frame;
          found_equal = equal;
        end
      end
    end

    if (found_session >= 0) begin
      slot = session_case[found_session];
      for (int session = 0; session < found_session; session++) begin
        session_closed[session] = 1'b1;
      end
      first = session_last[found_session] + 1;
      if (first < session_first[found_session]) begin
        first = session_first[found_session];
      end
      for (int frame = first; frame < found_frame; frame++) begin
        if (!case_optional[slot][frame] && !session_skip_allowed[found_session]) begin
          fail($sformatf("case %s frame %0d missing before frame %0d", case_name[slot], frame, found_frame));
        end
      end
      if (flag && !case_optional[slot][found_frame]) begin
        fail($sformatf("case %s frame %0d sent flagged, expected unflagged", case_name[slot], found_frame));
      end
      earliest = session_window_time[found_session][found_frame];
      if (earliest == 0.0) begin
        fail($sformatf("case %s frame %0d on the port before its samples were sent", case_name[slot], found_frame));
      end else if (offer_time < earliest + 2.0 * PASS_CYCLES * core_period) begin
        fail($sformatf("case %s frame %0d offered %0.0f ns after its window, sooner than two passes allow",
                       case_name[slot], found_frame, offer_time - earliest));
      end
      note($sformatf("port: case %s frame %0d %s (%0d of %0d bytes as sent)", case_name[slot], found_frame,
                     flag ? "flagged" : "ok", found_equal, FRAME_BYTES));
      record_output(found_session, found_frame, flag, offer_time);
      session_last[found_session] = found_frame;
      session_skip_allowed[found_session] = 1'b0;
    end else begin
      // mismatch diagnosis
      for (int output_index = 0; output_index < output_count && output_index < MAX_OUTPUTS; output_index++) begin
        same = 1'b1;
        for (int index = 0; index < FRAME_BYTES; index++) begin
          if (output_data[output_index][index] != port_bytes[index]) begin
            same = 1'b0;
          end
        end
        if (same) begin
          fail($sformatf("port frame repeats port frame %0d", output_index + 1));
        end
      end
      found_equal = 0;
      for (int session = 0; session < session_count; session++) begin
        slot = session_case[session];
        for (int frame = 1; frame <= case_frame_count[slot]; frame++) begin
          compare_frame(slot, frame, equal, inverted);
          if (equal > found_equal) begin
            found_equal = equal;
            found_session = session;
            found_frame = frame;
          end
          if (equal == FRAME_BYTES && !flag) begin
            fail($sformatf("stale or out-of-order frame: case %s frame %0d", case_name[slot], frame));
          end else if (inverted == FRAME_BYTES && !flag) begin
            fail($sformatf("case %s frame %0d sent inverted without a flag", case_name[slot], frame));
          end
        end
      end
      if (flag) begin
        unidentified_count++;
        note($sformatf("port: flagged frame of no sent frame (%0d so far, %0d allowed)", unidentified_count,
                       unidentified_allowed));
        if (unidentified_count > unidentified_allowed) begin
          fail("flagged port frame that matches no frame sent");
        end
        latest = session_count - 1;
        while (latest > 0 && session_closed[latest]) begin
          latest--;
        end
        if (latest >= 0) begin
          record_output(latest, 0, 1'b1, offer_time);
        end
      end else if (found_session >= 0) begin
        fail($sformatf("unflagged port frame %02h %02h %02h %02h ... matches no frame sent; closest is case %s frame %0d with %0d bytes",
                       port_bytes[0], port_bytes[1], port_bytes[2], port_bytes[3],
                       case_name[session_case[found_session]], found_frame, found_equal));
      end else begin
        fail("unflagged port frame matches no frame sent");
      end
    end
    if (output_count < MAX_OUTPUTS) begin
      for (int index = 0; index < FRAME_BYTES; index++) begin
        output_data[output_count][index] = port_bytes[index];
      end
    end
    output_count++;
  endfunction

  // output port monitor
  bit         port_checking = '0;
  bit         port_cut_allowed = '0;
  bit         port_frame_open = '0;
  int         port_byte_count = 0;
  bit         port_flag = '0;
  bit         port_offer_pending = '0;
  bit         port_offer_flag = '0;
  realtime    port_offer_time = 0.0;
  realtime    port_frame_offer_time = 0.0;
  bit         port_held = '0;
  logic [7:0] port_held_data = '0;
  logic       port_held_sof = '0;
  int         frames_offered = 0;

  function automatic void port_discard();
    port_frame_open = 1'b0;
    port_offer_pending = 1'b0;
    port_held = 1'b0;
    port_byte_count = 0;
  endfunction

  function automatic void port_edge();
    logic       valid;
    logic       ready;
    logic       sof;
    logic       flag;
    logic [7:0] data;
    valid = out_valid;
    ready = out_ready;
    sof = out_sof;
    flag = status[1];
    data = out_data;

    // pins held without a transfer
    if (port_held && !port_cut_allowed) begin
      if (valid !== 1'b1 || data !== port_held_data || sof !== port_held_sof) begin
        fail($sformatf("port changed without a transfer: valid %b sof %b data %02h, held sof %b data %02h", valid,
                       sof, data, port_held_sof, port_held_data));
      end
    end

    if (valid === 1'b1) begin
      if (!port_frame_open) begin
        if (sof !== 1'b1) begin
          fail($sformatf("out_valid without out_sof outside a frame (data %02h)", data));
        end
        if (!port_offer_pending) begin
          port_offer_pending = 1'b1;
          port_offer_time = $realtime;
          port_offer_flag = flag;
          frames_offered++;
        end else if (flag !== port_offer_flag) begin
          fail("status[1] changed while byte 0 was offered");
        end
      end else begin
        if (sof !== 1'b0) begin
          fail($sformatf("out_sof with byte %0d of a frame", port_byte_count));
        end
        if (flag !== port_flag) begin
          fail($sformatf("status[1] changed at byte %0d of a frame", port_byte_count));
        end
      end
    end else begin
      if (port_frame_open || port_offer_pending) begin
        if (port_cut_allowed) begin
          port_discard();
        end else begin
          fail($sformatf("out_valid dropped at byte %0d of a frame", port_byte_count));
          port_discard();
        end
      end
      if (flag !== 1'b0 && !port_cut_allowed) begin
        fail("status[1] high with no frame on the port");
      end
    end

    // transfer
    port_held = 1'b0;
    if (valid === 1'b1 && ready === 1'b1) begin
      if (!port_frame_open) begin
        port_frame_open = 1'b1;
        port_byte_count = 0;
        port_flag = port_offer_flag;
        port_frame_offer_time = port_offer_time;
        port_offer_pending = 1'b0;
      end
      port_bytes[port_byte_count] = data;
      port_byte_count++;
      if (port_byte_count == FRAME_BYTES) begin
        port_frame_open = 1'b0;
        frame_received(port_frame_offer_time, port_flag);
      end
    end else if (valid === 1'b1) begin
      port_held = 1'b1;
      port_held_data = data;
      port_held_sof = sof;
    end
  endfunction

  always @(posedge out_clk) begin
    if (port_checking) begin
      port_edge();
    end
  end

  // receiver side of the port: out_ready changes half a core_clk period after a rising edge of out_clk
  int ready_mode = READY_HIGH;
  int ready_stall_percent = 3;
  int ready_stall_longest = 6;
  int ready_stall_left = 0;

  always @(negedge core_clk) begin
    if (out_clk === 1'b1 && port_checking) begin
      update_ready();
    end
  end

  function automatic void update_ready();
    case (ready_mode)
      READY_HIGH: out_ready = 1'b1;
      READY_LOW: out_ready = 1'b0;
      READY_SPARSE: out_ready = ($urandom_range(0, 15) == 0);
      default: begin
        if (ready_stall_left > 0) begin
          out_ready = 1'b0;
          ready_stall_left--;
        end else if ($urandom_range(0, 99) < ready_stall_percent) begin
          out_ready = 1'b0;
          ready_stall_left = $urandom_range(0, ready_stall_longest - 1);
        end else begin
          out_ready = 1'b1;
        end
      end
    endcase
  endfunction

  // reset state
  bit reset_settled = '0;
  bit monitors_on = '0;
  int core_edges_after_reset = -1;
  int sample_edges_after_reset = -1;
  int ring_edges_after_reset = -1;

  always @(posedge core_clk) begin
    if (rst_n === 1'b1 && core_edges_after_reset >= 0) begin
      core_edges_after_reset++;
    end
  end

  always @(posedge sample_clk) begin
    if (rst_n === 1'b1 && sample_edges_after_reset >= 0) begin
      sample_edges_after_reset++;
    end
  end

  always @(posedge ring_clk) begin
    if (rst_n === 1'b1 && ring_edges_after_reset >= 0) begin
      ring_edges_after_reset++;
    end
  end

  // out_clk is low in reset and rises at the 3rd core_clk edge after rst_n rises, then toggles on every edge
  always @(negedge core_clk) begin
    logic expected;
    if (monitors_on && test_mode === 1'b0) begin
      if (rst_n === 1'b0 && reset_settled) begin
        if (out_clk !== 1'b0) begin
          fail("out_clk not low in reset");
        end
      end else if (rst_n === 1'b1 && core_edges_after_reset >= 0) begin
        expected = (core_edges_after_reset >= 3) && ((core_edges_after_reset - 3) % 2 == 0);
        if (out_clk !== expected) begin
          fail($sformatf("out_clk %b after core_clk edge %0d from reset, expected %b", out_clk,
                         core_edges_after_reset, expected));
        end
      end
    end
  end

  // Byte port pins change only in the half period after a falling core_clk edge at which out_clk is high, and
  // otherwise only when rst_n clears them. Any change counts, a change to 0 included, so a load in the wrong phase
  // is seen even when it leaves the pins at their reset value. Changes are judged at the next rising edge.
  realtime last_core_fall = -1000.0;
  logic    out_clk_at_fall = 1'b0;
  realtime pins_first_change = -1.0;
  realtime pins_last_change = -1.0;

  always @(negedge core_clk) begin
    last_core_fall = $realtime;
    out_clk_at_fall = out_clk;
  end

  always @(out_data or out_valid or out_sof) begin
    if (monitors_on && test_mode === 1'b0 && rst_n === 1'b1) begin
      if (pins_first_change < 0.0) begin
        pins_first_change = $realtime;
      end
      pins_last_change = $realtime;
    end
  end

  always @(posedge core_clk) begin
    if (pins_first_change >= 0.0) begin
      if (out_clk_at_fall !== 1'b1 || pins_first_change < last_core_fall
          || pins_last_change > last_core_fall + core_period / 2.0 - 1.0) begin
        fail($sformatf("byte port pins changed %0.1f to %0.1f ns after a falling core_clk edge with out_clk %b",
                       pins_first_change - last_core_fall, pins_last_change - last_core_fall, out_clk_at_fall));
      end
      pins_first_change = -1.0;
    end
  end

  // status pins
  always @(posedge status[2]) begin
    if (monitors_on && test_mode === 1'b0 && rst_n === 1'b1) begin
      overflow_rises++;
      overflow_rise_time = $realtime;
      if (!overflow_expected) begin
        fail("capture overflow (status[2]) where none is expected");
      end
    end
  end

  always @(negedge status[0]) begin
    if (monitors_on && test_mode === 1'b0 && rst_n === 1'b1) begin
      lock_falls++;
      lock_fall_time = $realtime;
    end
  end

  always @(posedge status[0]) begin
    if (monitors_on && test_mode === 1'b0 && rst_n === 1'b1) begin
      lock_rises++;
      lock_rise_time = $realtime;
    end
  end

  // sample driver: data and valid change on the falling edge of sample_clk
  int      stream_slot = 0;
  int      stream_session = -1;
  int      stream_first = 0;
  int      stream_next = 0;
  int      stream_end = 0;
  int      stream_interval = 10;
  int      stream_limit = 0;
  bit      stream_running = '0;
  bit      stream_hold = '0;
  bit      stream_presenting = '0;
  int      stream_kind = 0;
  int      stream_gap = 0;
  int      stream_pad = 0;
  int      stream_noise = 0;
  int      stream_window_frame = 0;
  int      stream_jitter = 0;
  int      stream_turn_from = MAX_SAMPLES;
  int      samples_committed = 0;
  realtime sample_time [MAX_SAMPLES];

  // pacing: at most two frames beyond the frame in process, so the 20,480-sample buffer never fills
  bit      pacing = '0;
  int      pacing_cap = 0;
  int      pacing_base_frame = 0;
  int      pacing_offered_start = 0;
  int      pacing_extra = 0;
  realtime pacing_progress_time = 0.0;
  int      pacing_offered_seen = 0;
  int      pacing_locks = 0;
  realtime stream_start_time = 0.0;

  function automatic void present_sample(input logic [11:0] value, input int kind);
    sample_i = value[11:6];
    sample_q = value[5:0];
    sample_valid = 1'b1;
    stream_presenting = 1'b1;
    stream_kind = kind;
  endfunction

  // the carrier of the case turned by pi from sample stream_turn_from on
  function automatic logic [5:0] negated(input logic [5:0] value);
    return (value == 6'h20) ? 6'h1F : 6'(-value);
  endfunction

  function automatic logic [11:0] channel_sample(input int index);
    logic [11:0] value;
    value = case_samples[stream_slot][index];
    if (index >= stream_turn_from) begin
      value = {negated(value[11:6]), negated(value[5:0])};
    end
    return value;
  endfunction

  function automatic int pacing_limit();
    int frame;
    int limit;
    int acquired;
    frame = pacing_base_frame + (frames_offered - pacing_offered_start) + pacing_extra + 3;
    if (frame > case_frame_count[stream_slot] + 1) begin
      limit = stream_end;
    end else begin
      limit = marker_of(stream_slot, frame) + 64;
    end
    if (pacing_cap > 0 && limit > pacing_cap) begin
      limit = pacing_cap;
    end
    // Acquisition reads every sample up to the boundary after the marker it finds, one per 8 core cycles, before
    // it locks. Until then the stream stays within 16,000 samples of where acquisition has got to.
    if (lock_rises == pacing_locks) begin
      acquired = stream_first + int'(($realtime - stream_start_time) / (8.0 * core_period)) + 16000;
      if (limit > acquired) begin
        limit = acquired;
      end
    end
    return limit;
  endfunction

  always @(negedge sample_clk) begin
    if (!stream_running) begin
      sample_valid = 1'b0;
    end else if (stream_presenting) begin
      sample_valid = 1'b1;
    end else if (stream_gap > 0) begin
      stream_gap--;
      sample_valid = 1'b0;
    end else if (stream_next < stream_end) begin
      stream_limit = stream_end;
      if (pacing) begin
        stream_limit = pacing_limit();
        if (frames_offered != pacing_offered_seen || stream_next < stream_limit) begin
          pacing_offered_seen = frames_offered;
          pacing_progress_time = $realtime;
        end else if ($realtime > pacing_progress_time + 2.5e6) begin
          // held for 2.5 ms with no frame out: the receiver dropped one, so let the stream go on
          pacing_extra++;
          pacing_progress_time = $realtime;
        end
      end
      if (stream_next < stream_limit) begin
        present_sample(channel_sample(stream_next), 0);
      end else begin
        sample_valid = 1'b0;
      end
    end else if (stream_pad > 0) begin
      present_sample(12'h000, 1);
    end else if (stream_noise > 0) begin
      present_sample(12'($urandom_range(0, 4095)), 2);
    end else begin
      stream_running = 1'b0;
      sample_valid = 1'b0;
    end
  end

  always @(posedge sample_clk) begin
    if (stream_presenting && sample_valid === 1'b1 && !stream_hold) begin
      stream_presenting = 1'b0;
      stream_gap = stream_interval - 1;
      if (stream_jitter > 0) begin
        stream_gap += int'($urandom_range(0, 2 * stream_jitter)) - stream_jitter;
        if (stream_gap < 0) begin
          stream_gap = 0;
        end
      end
      samples_committed++;
      case (stream_kind)
        0: begin
          sample_time[stream_next] = $realtime;
          while (stream_window_frame <= case_frame_count[stream_slot] + 1
                 && window_end(stream_slot, stream_window_frame) <= stream_next) begin
            if (window_end(stream_slot, stream_window_frame) == stream_next && stream_session >= 0) begin
              session_window_time[stream_session][stream_window_frame] = $realtime;
            end
            stream_window_frame++;
          end
          stream_next++;
          if (stream_next == stream_end) begin
            stream_pad = (5 - samples_committed % 5) % 5;
          end
        end
        1: stream_pad--;
        default: stream_noise--;
      endcase
    end
  end

  // starts a stream of samples first to last - 1, then zeros up to a whole buffer word
  function automatic void start_stream(input int slot, input int session, input int first, input int last,
                                       input int interval, input bit paced, input bit held);
    stream_slot = slot;
    stream_session = session;
    stream_first = first;
    stream_next = first;
    stream_end = last;
    stream_interval = interval;
    stream_limit = last;
    stream_gap = 0;
    stream_pad = 0;
    stream_noise = 0;
    stream_presenting = 1'b0;
    stream_hold = held;
    stream_window_frame = 1;
    stream_jitter = 0;
    stream_turn_from = MAX_SAMPLES;
    pacing = paced;
    pacing_cap = 0;
    pacing_extra = 0;
    pacing_offered_start = frames_offered;
    pacing_offered_seen = frames_offered;
    pacing_progress_time = $realtime;
    pacing_locks = lock_rises;
    stream_start_time = $realtime;
    pacing_base_frame = case_frame_count[slot] + 1;
    for (int frame = case_frame_count[slot]; frame >= 1; frame--) begin
      if (marker_of(slot, frame) >= first) begin
        pacing_base_frame = frame;
      end
    end
    stream_running = 1'b1;
    if (held) begin
      present_sample(case_samples[slot][first], 0);
    end
  endfunction

  // noise stream
  function automatic void start_noise(input int count, input int interval);
    stream_session = -1;
    stream_next = 0;
    stream_end = 0;
    stream_interval = interval;
    stream_gap = 0;
    stream_pad = 0;
    stream_noise = count;
    stream_presenting = 1'b0;
    stream_hold = 1'b0;
    pacing = 1'b0;
    stream_running = 1'b1;
  endfunction

  function automatic void stop_stream();
    stream_end = stream_next;
    stream_presenting = 1'b0;
    stream_pad = (5 - samples_committed % 5) % 5;
  endfunction

  task automatic wait_stream_done();
    while (stream_running) begin
      #(100.0);
    end
  endtask

  // ring host
  int            ring_edge_count = 0;
  bit            ring_busy = '0;
  int            ring_schedule [$];
  int            ring_schedule_serial = 0;
  logic [31:0]   ring_responses [$];
  bit            ring_completed = '0;

  always @(posedge ring_clk) begin
    ring_edge_count++;
  end

  // ring_sdo in reset
  always @(negedge ring_clk) begin
    if (monitors_on && rst_n === 1'b0 && reset_settled && ring_sdo !== 1'b0) begin
      fail("ring_sdo not 0 in reset");
    end
  end

  // Commands go back to back when their gap is 0: the next command shifts on edges L+9 to L+40 and loads
  // at L+41. Every edge's ring_sdo is checked: response k shows bit 31 - i after edge L+8+i, and 0 elsewhere.
  // Runs from a falling edge of ring_clk, so the first bit meets the next rising edge.
  task automatic ring_sequence(input logic [31:0] commands [$], input int gaps [$], input int stray_load);
    int          count;
    int          load_edges [$];
    logic [31:0] collected [$];
    int          first_edge;
    int          last_edge;
    int          observed;
    int          offset;
    bit          response_bit;
    count = commands.size();
    first_edge = ring_edge_count + 1;
    for (int index = 0; index < count; index++) begin
      if (index == 0) begin
        load_edges.push_back(first_edge + 32 + gaps[0]);
      end else begin
        load_edges.push_back(load_edges[index - 1] + 41 + gaps[index]);
      end
      collected.push_back(32'h0);
    end
    last_edge = load_edges[count - 1] + 41;
    ring_schedule = load_edges;
    ring_schedule_serial++;
    ring_completed = 1'b1;

    for (int edge_number = first_edge; edge_number <= last_edge; edge_number++) begin
      if (rst_n !== 1'b1) begin
        ring_completed = 1'b0;
        break;
      end
      if (ring_edge_count != edge_number - 1) begin
        fail("ring host lost count of ring_clk edges");
      end

      // ring_sdo after edge edge_number - 1
      observed = edge_number - 1;
      response_bit = 1'b0;
      for (int index = 0; index < count; index++) begin
        offset = observed - load_edges[index];
        if (offset >= 8 && offset <= 39) begin
          collected[index][39 - offset] = ring_sdo;
          response_bit = 1'b1;
        end
      end
      if (!response_bit && ring_sdo !== 1'b0) begin
        offset = observed - load_edges[0];
        fail($sformatf("ring_sdo is %b after edge L+%0d of the first command of the sequence, expected 0",
                       ring_sdo, offset));
      end

      // ring_sdi and ring_load for edge edge_number
      ring_load = 1'b0;
      ring_sdi = 1'($urandom_range(0, 1));
      for (int index = 0; index < count; index++) begin
        offset = load_edges[index] - edge_number;
        if (offset >= 1 && offset <= 32) begin
          ring_sdi = commands[index][offset - 1];
        end else if (offset == 0) begin
          ring_load = 1'b1;
        end
      end
      if (stray_load > 0 && edge_number == load_edges[0] + stray_load) begin
        ring_load = 1'b1;
      end
      @(negedge ring_clk);
    end
    ring_sdi = 1'b0;
    ring_load = 1'b0;

    if (ring_completed) begin
      for (int index = 0; index < count; index++) begin
        if (collected[index][31] !== 1'b0 || collected[index][30:24] !== commands[index][30:24]) begin
          fail($sformatf("ring response %08h to command %08h has the wrong address", collected[index],
                         commands[index]));
        end
      end
    end
    ring_responses = collected;
  endtask

  // one process runs every ring sequence, so the sequence code exists once
  logic [31:0] ring_request_commands [$];
  int          ring_request_gaps [$];
  int          ring_request_stray = 0;
  int          ring_request_serial = 0;
  int          ring_done_serial = 0;

  initial begin : ring_server
    forever begin
      @(negedge ring_clk);
      if (ring_request_serial != ring_done_serial) begin
        ring_sequence(ring_request_commands, ring_request_gaps, ring_request_stray);
        ring_done_serial = ring_request_serial;
        ring_busy = 1'b0;
      end
    end
  end

  task automatic ring_run(input logic [31:0] commands [$], input int gaps [$], input int stray_load);
    wait_ring_idle();
    ring_busy = 1'b1;
    ring_request_commands = commands;
    ring_request_gaps = gaps;
    ring_request_stray = stray_load;
    ring_request_serial++;
    wait_ring_idle();
  endtask

  // starts a sequence and returns once its load edges are known
  task automatic ring_start(input logic [31:0] commands [$], input int gaps [$]);
    int serial;
    serial = ring_schedule_serial;
    wait_ring_idle();
    ring_busy = 1'b1;
    ring_request_commands = commands;
    ring_request_gaps = gaps;
    ring_request_stray = 0;
    ring_request_serial++;
    while (ring_schedule_serial == serial) begin
      @(posedge ring_clk);
    end
  endtask

  // returns 1 ns after the rising edge edge_number of ring_clk, or at once when it has passed
  task automatic wait_ring_edge(input int edge_number);
    while (ring_edge_count < edge_number) begin
      @(posedge ring_clk);
      #(1.0);
    end
  endtask

  task automatic wait_ring_idle();
    while (ring_busy) begin
      @(negedge ring_clk);
    end
  endtask

  task automatic ring_access(input bit write, input logic [6:0] address, input logic [23:0] data,
                             output logic [23:0] value);
    logic [31:0] commands [$];
    int          gaps [$];
    commands.push_back({write, address, data});
    gaps.push_back(0);
    ring_run(commands, gaps, 0);
    value = ring_responses[0][23:0];
  endtask

  task automatic ring_read(input logic [6:0] address, output logic [23:0] value);
    ring_access(1'b0, address, 24'h0, value);
  endtask

  // writes, and checks that the response holds the register after the access
  task automatic ring_write(input logic [6:0] address, input logic [23:0] data, input logic [23:0] expected);
    logic [23:0] value;
    ring_access(1'b1, address, data, value);
    if (ring_completed && value !== expected) begin
      fail($sformatf("write %06h to register %02h answered %06h, expected %06h", data, address, value, expected));
    end
  endtask

  task automatic expect_register(input logic [6:0] address, input logic [23:0] expected, input string name);
    logic [23:0] value;
    ring_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s reads %06h, expected %06h", name, value, expected));
    end
  endtask

  task automatic read_register(input logic [6:0] address, output int value);
    logic [23:0] word;
    ring_read(address, word);
    value = int'(word);
  endtask

  task automatic expect_register_range(input logic [6:0] address, input int low, input int high, input string name);
    int value;
    read_register(address, value);
    if (value < low || value > high) begin
      fail($sformatf("%s reads %0d, expected %0d to %0d", name, value, low, high));
    end else begin
      note($sformatf("%s %0d", name, value));
    end
  endtask

  function automatic logic [23:0] register_reset(input int address);
    case (7'(address))
      ADDRESS_ID: return ID_VALUE;
      ADDRESS_LOOP_GAIN: return LOOP_GAIN_RESET;
      ADDRESS_LOCK_CONFIG: return LOCK_CONFIG_RESET;
      default: return 24'h0;
    endcase
  endfunction

  // bits a write can set; the other bits read 0
  function automatic logic [23:0] register_mask(input int address);
    case (7'(address))
      ADDRESS_CONTROL: return 24'h000003;
      ADDRESS_LOOP_GAIN: return 24'h0FFFFF;
      ADDRESS_LOCK_CONFIG: return 24'h0000FF;
      ADDRESS_SCRATCH: return 24'hFFFFFF;
      default: return 24'h0;
    endcase
  endfunction

  // resets
  function automatic bit clear_of_edges(input realtime moment);
    realtime distance;
    distance = moment - last_core_rise;
    while (distance > core_period) begin
      distance = distance - core_period;
    end
    if (distance < 1.5 || distance > core_period - 1.5) begin
      return 1'b0;
    end
    if (sample_clock_running) begin
      distance = moment - last_sample_rise;
      while (distance > 20.0) begin
        distance = distance - 20.0;
      end
      if (distance < 1.5 || distance > 18.5) begin
        return 1'b0;
      end
    end
    distance = moment - last_ring_rise;
    while (distance > 100.0) begin
      distance = distance - 100.0;
    end
    if (distance < 1.5 || distance > 98.5) begin
      return 1'b0;
    end
    if (scan_clock_running) begin
      distance = moment - last_scan_rise;
      while (distance > 10.0) begin
        distance = distance - 10.0;
      end
      if (distance < 1.5 || distance > 8.5) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // rst_n low for length ns, released at least 1.5 ns from any rising clock edge; returns at the release
  task automatic pulse_reset(input real length);
    realtime release_time;
    release_time = $realtime + length + 0.5;
    while (!clear_of_edges(release_time)) begin
      release_time = release_time + 0.5;
    end
    #(release_time - length - $realtime);
    rst_n = 1'b0;
    port_checking = 1'b0;
    port_discard();
    core_edges_after_reset = -1;
    sample_edges_after_reset = -1;
    ring_edges_after_reset = -1;
    #(20.0);
    reset_settled = 1'b1;
    if (test_mode === 1'b0) begin
      if (out_valid !== 1'b0) begin
        fail("out_valid high in reset");
      end
      if (status[2:1] !== 2'b00 || status[0] !== 1'b0) begin
        fail($sformatf("status %b in reset", status));
      end
    end
    #(release_time - $realtime);
    rst_n = 1'b1;
    reset_settled = 1'b0;
    core_edges_after_reset = 0;
    sample_edges_after_reset = 0;
    ring_edges_after_reset = 0;
    samples_committed = 0;
    if (!monitors_on) begin
      fork
        begin
          #(2000.0);
          violations_before = sram_fault_pkg::bist_enable_violations;
          collisions_before = sram_fault_pkg::port_collisions;
        end
      join_none
    end
    monitors_on = 1'b1;
  endtask

  task automatic start_port_checks();
    while (core_edges_after_reset < 3) begin
      @(negedge core_clk);
    end
    port_discard();
    port_cut_allowed = 1'b0;
    port_checking = 1'b1;
  endtask

  // returns when the next sample and the next ring frame meet the 3rd edges of their clocks or later
  task automatic chip_reset(input real length);
    pulse_reset(length);
    start_port_checks();
    while (sample_edges_after_reset < 2 || ring_edges_after_reset < 2) begin
      #(10.0);
    end
    #(1.0);
  endtask

  // a sample waits on the pins and is taken at the 3rd sample_clk edge after rst_n rises
  task automatic release_held_sample_after_reset();
    while (sample_edges_after_reset < 2) begin
      @(posedge sample_clk);
      #(1.0);
    end
    if (sample_edges_after_reset != 2) begin
      fail("bench missed the 3rd sample_clk edge after reset");
    end
    stream_hold = 1'b0;
  endtask

  // starts a stream whose first sample meets the first rising edge of sample_clk after moment, and no edge before
  task automatic start_stream_after(input realtime moment, input int slot, input int session);
    realtime first_edge;
    first_edge = last_sample_rise;
    while (first_edge <= moment) begin
      first_edge = first_edge + 20.0;
    end
    if (first_edge - 15.0 > $realtime) begin
      #(first_edge - 15.0 - $realtime);
    end
    start_stream(slot, session, 0, case_sample_count[slot], 2, 1'b1, 1'b0);
    @(posedge sample_clk);
    #(1.0);
    if ($realtime - first_edge > 1.5 || stream_next != 1) begin
      fail("first sample after a reset not taken at the planned edge");
    end
  endtask

  // first ring frame: its first bit is sampled at the 3rd ring_clk edge after rst_n rises
  task automatic wait_ring_after_reset();
    while (ring_edges_after_reset < 2) begin
      @(posedge ring_clk);
      #(1.0);
    end
    if (ring_edges_after_reset != 2) begin
      fail("bench missed the 3rd ring_clk edge after reset");
    end
  endtask

  // frame in process
  task automatic expect_frame_in_process(input string what);
    logic [23:0] value;
    ring_read(ADDRESS_STATUS, value);
    if (value[5] !== 1'b1 || value[0] !== 1'b1) begin
      fail($sformatf("STATUS %06h: %s not in process when the reset comes", value, what));
    end
  endtask

  // the response to each CONTROL write holds the value written
  task automatic check_control_responses(input logic [23:0] values [$]);
    wait_ring_idle();
    if (!ring_completed) begin
      fail("CONTROL writes cut by a reset");
      return;
    end
    for (int index = 0; index < values.size(); index++) begin
      if (ring_responses[index][23:0] !== (values[index] & 24'h3)) begin
        fail($sformatf("CONTROL write %06h answered %06h", values[index], ring_responses[index][23:0]));
      end
    end
  endtask

  // two CONTROL writes, set then clear, the clear gap edges after the earliest the ring allows
  task automatic control_pulse(input logic [23:0] set_value, input int gap, output int set_load,
                               output int clear_load);
    logic [31:0] commands [$];
    int          gaps [$];
    commands.push_back({1'b1, ADDRESS_CONTROL, set_value});
    commands.push_back({1'b1, ADDRESS_CONTROL, 24'h0});
    gaps.push_back(0);
    gaps.push_back(gap);
    ring_start(commands, gaps);
    set_load = ring_schedule[0];
    clear_load = ring_schedule[1];
  endtask

  // the first frame of a stream waits for lock, whose time the interface leaves open
  task automatic lock_start(input int session, input realtime start, output realtime result);
    result = start;
    while (lock_rises == session_locks[session] && session_output_count[session] == 0) begin
      #(1000.0);
    end
    if (lock_rises != session_locks[session] && lock_rise_time > result) begin
      result = lock_rise_time;
    end
  endtask

  // output waits
  task automatic wait_outputs(input int session, input int count, input realtime deadline, input string what);
    while (session_output_count[session] < count && $realtime < deadline) begin
      #(1000.0);
    end
    if (session_output_count[session] < count) begin
      fail($sformatf("%s: %0d of %0d frames out by %0.0f ns", what, session_output_count[session], count,
                     deadline));
    end
  endtask

  // Waits for the port frames of the reference run of the case, in order, each within the time one frame may
  // take once its window is in and the receiver is free: 160,000 core cycles plus the port.
  task automatic expect_port_frames(input int session, input int count);
    int      slot;
    int      frame;
    realtime start;
    realtime deadline;
    slot = session_case[session];
    for (int index = 0; index < count; index++) begin
      frame = case_port_frame[slot][index];
      if (frame > 0) begin
        while (session_window_time[session][frame] == 0.0 && !session_closed[session]) begin
          #(1000.0);
        end
        start = session_window_time[session][frame];
      end else begin
        start = $realtime;
      end
      if (index > 0 && session_output_count[session] >= index
          && session_output_time[session][index - 1] > start) begin
        start = session_output_time[session][index - 1];
      end
      if (index == 0) begin
        lock_start(session, start, start);
      end
      deadline = start + (FRAME_CYCLES_BOUND + 5000) * core_period + 20000.0;
      wait_outputs(session, index + 1, deadline, $sformatf("case %s", case_name[slot]));
      if (session_output_count[session] <= index) begin
        return;
      end
      if (session_output_flag[session][index] != case_port_flagged[slot][index]
          || (session_output_frame[session][index] != frame && !(case_port_flagged[slot][index]
                                                                  && session_output_frame[session][index] == 0))) begin
        fail($sformatf("case %s port frame %0d: frame %0d %s, expected frame %0d %s", case_name[slot], index + 1,
                       session_output_frame[session][index], session_output_flag[session][index] ? "flagged" : "ok",
                       frame, case_port_flagged[slot][index] ? "flagged" : "ok"));
      end
    end
  endtask

  // counters after the first count port frames of the reference run of a case, and those of a case before it;
  // CORRECTED_COUNT within two bytes of the model's over all the frames counted. A traceback other than the model's
  // may correct a byte or two more or fewer, but a decoder that lets more raw errors through than the model shows
  // here, even where RS still corrects them all.
  task automatic expect_counters(input int slot, input int count, input int previous_slot, input int previous_count);
    int frames;
    int flagged;
    int corrected;
    int slips;
    int value;
    frames = 0;
    flagged = 0;
    corrected = 0;
    slips = 0;
    for (int index = 0; index < count + previous_count; index++) begin
      if (index < count) begin
        flagged += int'(case_port_flagged[slot][index]);
        corrected += case_port_corrected[slot][index];
        slips += int'(case_port_slip[slot][index]);
      end else begin
        flagged += int'(case_port_flagged[previous_slot][index - count]);
        corrected += case_port_corrected[previous_slot][index - count];
        slips += int'(case_port_slip[previous_slot][index - count]);
      end
      frames++;
    end
    expect_register_range(ADDRESS_FRAME_COUNT, frames, frames, "FRAME_COUNT");
    expect_register_range(ADDRESS_FLAGGED_COUNT, flagged, flagged, "FLAGGED_COUNT");
    expect_register_range(ADDRESS_CORRECTED_COUNT, corrected - 2, corrected + 2, "CORRECTED_COUNT");
    expect_register_range(ADDRESS_SLIP_COUNT, slips, slips, "SLIP_COUNT");
    read_register(ADDRESS_FRAME_CYCLES_MAX, value);
    if (value == 0 || value > FRAME_CYCLES_BOUND) begin
      fail($sformatf("FRAME_CYCLES_MAX %0d", value));
    end
  endtask

  // the case from sample 0, decoded as in the reference run; returns the session
  task automatic decode_case(input string name, input int interval, input bit held, output int session);
    int slot;
    slot = load_case(name);
    session = new_session(slot, 0);
    unidentified_allowed = unidentified_count;
    // the bytes of a flagged frame are not defined, so it may match no frame sent
    for (int index = 0; index < case_port_count[slot]; index++) begin
      if (case_port_flagged[slot][index]) begin
        unidentified_allowed++;
      end
    end
    start_stream(slot, session, 0, case_sample_count[slot], interval, 1'b1, held);
  endtask

  // tests

  // nominal case at 5 Msym/s: acquisition on frame 1, then frames 2, 3 and 4 through both passes
  task automatic test_workload();
    int      slot;
    int      session;
    int      value;
    realtime window_four;
    realtime power_from;
    realtime power_to;
    watchdog_ns = 10.0e6;
    chip_reset(400.0 + $urandom_range(0, 300));
    ready_mode = READY_STALLS;
    ready_stall_percent = 2;
    ready_stall_longest = 8;
    slot = load_case("nominal");
    session = new_session(slot, 0);

    // stop in frame 5, after the power window, so frame 5 is never complete
    start_stream(slot, session, 0, window_end(slot, 4) + 1 + 5600, 10, 1'b0, 1'b0);

    // Power window: pass two of frame 4 while frame 3 drains and frame 5 arrives. Pass one of frame 4 starts once
    // sample M4 + 8,287 is in, takes 8,288 x 8 = 66,304 cycles, and pass two follows the RS decode and re-encode,
    // at about 69,900 cycles (72,500 with a slip repair). Pass two cannot start later than 160,000 - 66,304 cycles
    // minus the output copy, and cannot end sooner than 2 x 66,304 cycles. So 100,000 cycles after the window is in,
    // pass two runs for at least 30,000 more cycles. Frame 3 is held on the port from its offer until then and sent
    // at full rate (446 bytes in 8.9 us); the samples of frame 5 arrive every 200 ns meanwhile.
    expect_port_frames(session, 1);
    ready_mode = READY_LOW;
    while (session_window_time[session][4] == 0.0) begin
      #(1000.0);
    end
    window_four = session_window_time[session][4];
    #(window_four + 100000.0 * core_period - $realtime);
    if (frames_offered < 2 || port_frame_open) begin
      fail("frame 3 not waiting on the port at the start of the power window");
    end
    ready_mode = READY_HIGH;
    power_from = $realtime;
    while (session_output_count[session] < 2) begin
      #(100.0);
    end
    power_to = session_output_end[session][1];
    ready_mode = READY_STALLS;
    if (power_to - window_four > (2.0 * PASS_CYCLES - 2000.0) * core_period) begin
      fail("power window reaches past the earliest end of pass two");
    end
    if (!stream_running) begin
      fail("samples stopped inside the power window");
    end
    $display("FIGURE power_from_ns %0d", longint'(power_from));
    $display("FIGURE power_to_ns %0d", longint'(power_to));
    expect_port_frames(session, 3);
    if (session_output_count[session] != 3) begin
      fail($sformatf("%0d frames out, expected frames 2, 3 and 4", session_output_count[session]));
    end

    // counters
    read_register(ADDRESS_FRAME_CYCLES_MAX, value);
    $display("FIGURE frame_cycles %0d", value);
    if (value > FRAME_CYCLES_BOUND) begin
      fail($sformatf("frame_cycles %0d over the bound of %0d", value, FRAME_CYCLES_BOUND));
    end
    if (value < 2 * PASS_CYCLES) begin
      fail($sformatf("frame_cycles %0d shorter than two passes", value));
    end
    expect_register_range(ADDRESS_FRAME_CYCLES_LAST, 2 * PASS_CYCLES, value, "FRAME_CYCLES_LAST");
    expect_counters(slot, 3, 0, 0);
    expect_register_range(ADDRESS_LOCK_COUNT, 1, 1, "LOCK_COUNT");
    expect_register_range(ADDRESS_OVERFLOW_COUNT, 0, 0, "OVERFLOW_COUNT");
    expect_register(ADDRESS_STATUS, 24'h000001, "STATUS");
    if (lock_falls != 0) begin
      fail($sformatf("lock lost %0d times", lock_falls));
    end
  endtask

  // inverted lock decoded upright in pass two, then the clean case after a datapath reset, then the inverted case
  // turned upright in the middle of frame 2
  task automatic test_polarity();
    int session_inverted;
    int session_clean;
    int session_turned;
    int set_load;
    int clear_load;
    logic [23:0] values [$];
    watchdog_ns = 9.0e6;
    chip_reset(300.0 + $urandom_range(0, 300));
    decode_case("inverted", 2, 1'b0, session_inverted);
    expect_port_frames(session_inverted, 1);
    wait_stream_done();
    expect_counters(session_case[session_inverted], 1, 0, 0);

    // datapath reset, then the clean case from the capture write position
    control_pulse(CONTROL_DATAPATH, $urandom_range(0, 40), set_load, clear_load);
    wait_ring_edge(set_load + 5);
    if (status[0] !== 1'b0) begin
      fail("lock held at edge L+5 of a datapath reset");
    end
    close_session(session_inverted);
    wait_ring_edge(clear_load + 5);
    @(negedge sample_clk);
    decode_case("clean", 2, 1'b0, session_clean);
    values = '{CONTROL_DATAPATH, 24'h0};
    check_control_responses(values);
    expect_port_frames(session_clean, 1);
    expect_counters(session_case[session_clean], 1, session_case[session_inverted], 1);
    expect_register_range(ADDRESS_LOCK_COUNT, 2, 2, "LOCK_COUNT");

    // Pass one starts inverted and ends upright, so its markers differ and the slip repair makes frame 2 correct.
    // Both markers must be exact, and soft shift 9 saturates the soft symbols, so that the slip alone makes the
    // metric grow.
    wait_stream_done();
    ring_write(ADDRESS_LOCK_CONFIG, 24'h000004, 24'h000004);
    ring_write(ADDRESS_LOOP_GAIN, 24'h09C4D5, 24'h09C4D5);
    control_pulse(CONTROL_DATAPATH, $urandom_range(0, 40), set_load, clear_load);
    close_session(session_clean);
    wait_ring_edge(clear_load + 5);
    @(negedge sample_clk);
    decode_case("inverted", 2, 1'b0, session_turned);
    stream_turn_from = marker_of(session_case[session_turned], 2) + 4000;
    note($sformatf("case inverted turned by pi from sample %0d", stream_turn_from));
    expect_port_frames(session_turned, 1);
    expect_register_range(ADDRESS_FRAME_COUNT, 3, 3, "FRAME_COUNT");
    expect_register_range(ADDRESS_FLAGGED_COUNT, 0, 0, "FLAGGED_COUNT");
    expect_register_range(ADDRESS_SLIP_COUNT, 1, 1, "SLIP_COUNT");
    expect_register_range(ADDRESS_LOCK_COUNT, 3, 3, "LOCK_COUNT");
  endtask

  // acquisition from a random offset in the lead-in of the nominal case, where an odd offset puts the symbol pairs
  // out of step, then from inside a marker, then the moved case with its loss and return of lock
  task automatic test_acquisition();
    int      slot;
    int      session;
    int      offset;
    int      first_frame;
    int      set_load;
    int      clear_load;
    int      before_move;
    int      lost_window;
    int      restart;
    int      falls;
    bit      skip_near;
    realtime deadline;
    watchdog_ns = 15.0e6;
    chip_reset(300.0 + $urandom_range(0, 300));

    // With the pairs in step acquisition finds frame 1 and frame 2 is decoded. Out of step it tries 4,160 bits
    // (symbols 0 to 8,319 of acquisition), skips symbol 8,320 and restarts in step from symbol 8,321, so it finds
    // the first marker that begins there or later: that of frame 2, and frame 3 is decoded. Random offsets stop 500
    // samples short of M1, so that the skip comes at least 400 symbols before the marker of frame 2. An offset from
    // +offset may put that marker just after the skip. The stream then runs one frame longer, so that a receiver
    // that misses it shows which frame it decodes instead.
    slot = load_case("nominal");
    offset = $urandom_range(1, marker_of(slot, 1) - 500);
    void'($value$plusargs("offset=%d", offset));
    first_frame = 2;
    while (marker_of(slot, first_frame - 1) < offset) begin
      first_frame++;
    end
    if ((marker_of(slot, 1) - offset) % 2 != 0) begin
      while (marker_of(slot, first_frame - 1) - offset < 8321) begin
        first_frame++;
      end
    end
    skip_near = ((marker_of(slot, 1) - offset) % 2 != 0) && marker_of(slot, first_frame - 1) - offset < 8321 + 400;
    note($sformatf("acquisition from sample %0d of case nominal, first frame expected %0d%s", offset, first_frame,
                   skip_near ? ", its marker within 400 symbols after the skip" : ""));
    session = new_session(slot, offset);
    start_stream(slot, session, offset, window_end(slot, first_frame + int'(skip_near)) + 1, 2, 1'b1, 1'b0);
    while (session_window_time[session][first_frame + int'(skip_near)] == 0.0) begin
      #(1000.0);
    end
    lock_start(session, session_window_time[session][first_frame + int'(skip_near)], deadline);
    note($sformatf("locked %0.0f ns after the stream started", lock_rise_time - stream_start_time));
    deadline = deadline + (FRAME_CYCLES_BOUND + 5000) * core_period + 20000.0;
    wait_outputs(session, 1, deadline, "acquisition from a random offset");
    if (session_output_count[session] > 0 && session_output_frame[session][0] != first_frame) begin
      fail($sformatf("first frame after acquisition is %0d, expected %0d", session_output_frame[session][0],
                     first_frame));
    end
    wait_stream_done();

    // Both soft resets, then case slip_edges from six bits into the marker of frame 1. That marker is not whole in
    // the stream, so acquisition finds the marker of frame 2 and frame 3 is decoded.
    control_pulse(CONTROL_CAPTURE | CONTROL_DATAPATH, 0, set_load, clear_load);
    close_session(session);
    wait_ring_edge(clear_load + 6);
    @(negedge sample_clk);
    samples_committed = 0;
    slot = load_case("slip_edges");
    offset = marker_of(slot, 1) + 12;
    note($sformatf("acquisition from sample %0d of case slip_edges, six bits into the marker of frame 1", offset));
    session = new_session(slot, offset);
    start_stream(slot, session, offset, window_end(slot, 3) + 1, 2, 1'b1, 1'b0);
    while (session_window_time[session][3] == 0.0) begin
      #(1000.0);
    end
    lock_start(session, session_window_time[session][3], deadline);
    deadline = deadline + (FRAME_CYCLES_BOUND + 5000) * core_period + 20000.0;
    wait_outputs(session, 1, deadline, "acquisition inside a marker");
    if (session_output_count[session] > 0 && session_output_frame[session][0] != 3) begin
      fail($sformatf("first frame after acquisition inside a marker is %0d, expected 3",
                     session_output_frame[session][0]));
    end
    wait_stream_done();

    // both soft resets, then the moved case from the start
    control_pulse(CONTROL_CAPTURE | CONTROL_DATAPATH, 0, set_load, clear_load);
    close_session(session);
    wait_ring_edge(clear_load + 6);
    @(negedge sample_clk);
    samples_committed = 0;
    falls = lock_falls;

    // After frame 2 the boundary moves by 1,000 samples. With lose_frames at 1 the window at the old boundary is
    // flagged and lock is lost at once. The stream is held until then with the capture write position about 4,000
    // samples before the marker after next, so acquisition finds that marker and decodes the frame after it.
    ring_write(ADDRESS_LOCK_CONFIG, 24'h000021, 24'h000021);
    slot = load_case("moved");
    before_move = 1;
    while (before_move < case_frame_count[slot]
           && marker_of(slot, before_move + 1) - marker_of(slot, before_move) == FRAME_SYMBOLS) begin
      before_move++;
    end
    lost_window = marker_of(slot, before_move) + FRAME_SYMBOLS;
    restart = (marker_of(slot, before_move + 3) - 4000) / 10 * 10;
    note($sformatf("moved: boundary moves after frame %0d, lock lost after the window at %0d, capture held at %0d",
                   before_move, lost_window, restart));
    if (restart < lost_window + PASS_SAMPLES || before_move + 4 > case_frame_count[slot]) begin
      fail("case moved does not leave room for the reacquisition planned");
      return;
    end
    session = new_session(slot, 0);
    unidentified_allowed = unidentified_count + 1;
    start_stream(slot, session, 0, window_end(slot, before_move + 4) + 1, 2, 1'b1, 1'b0);
    pacing_cap = restart;
    deadline = $realtime + 6.0e6;
    while (lock_falls == falls && $realtime < deadline) begin
      #(1000.0);
    end
    if (lock_falls == falls) begin
      fail("lock not lost after the boundary moved");
      return;
    end
    if (stream_next != restart) begin
      fail($sformatf("lock lost with %0d samples sent, expected at %0d", stream_next, restart));
    end
    // the next lock sets the frame in process ahead of the capture write position, so the rest may go at once
    pacing = 1'b0;
    session_skip_allowed[session] = 1'b1;
    while (session_window_time[session][before_move + 4] == 0.0) begin
      #(1000.0);
    end
    while (lock_rise_time < lock_fall_time) begin
      #(1000.0);
    end
    deadline = session_window_time[session][before_move + 4];
    if (lock_rise_time > deadline) begin
      deadline = lock_rise_time;
    end
    note($sformatf("locked again %0.0f ns after the loss", lock_rise_time - lock_fall_time));
    deadline = deadline + (FRAME_CYCLES_BOUND + 5000) * core_period + 20000.0;
    wait_outputs(session, 3, deadline, "case moved");
    if (session_output_count[session] == 3) begin
      if (session_output_frame[session][0] != before_move || session_output_frame[session][1] != 0
          || session_output_frame[session][2] != before_move + 4) begin
        fail($sformatf("case moved sent frames %0d, %0d, %0d, expected %0d, the flagged window, %0d",
                       session_output_frame[session][0], session_output_frame[session][1],
                       session_output_frame[session][2], before_move, before_move + 4));
      end
    end
    expect_register_range(ADDRESS_LOCK_COUNT, 4, 4, "LOCK_COUNT");
    expect_register_range(ADDRESS_FLAGGED_COUNT, 1, 1, "FLAGGED_COUNT");
    if (lock_falls - falls != 1) begin
      fail($sformatf("lock lost %0d times in case moved, expected once", lock_falls - falls));
    end
  endtask

  // pi slip in frame 2 repaired, then jumps near both ends of frame 2
  task automatic test_slip();
    int session;
    int slot;
    int set_load;
    int clear_load;
    watchdog_ns = 9.0e6;
    chip_reset(300.0 + $urandom_range(0, 300));
    decode_case("slip", 2, 1'b0, session);
    slot = session_case[session];
    expect_port_frames(session, case_port_count[slot]);
    expect_counters(slot, case_port_count[slot], 0, 0);
    wait_stream_done();
    control_pulse(CONTROL_DATAPATH, $urandom_range(0, 20), set_load, clear_load);
    close_session(session);
    wait_ring_edge(clear_load + 5);
    @(negedge sample_clk);
    decode_case("slip_edges", 2, 1'b0, session);
    expect_port_frames(session, case_port_count[session_case[session]]);
    expect_counters(session_case[session], case_port_count[session_case[session]], slot, case_port_count[slot]);
    expect_register_range(ADDRESS_LOCK_COUNT, 2, 2, "LOCK_COUNT");
  endtask

  // burst case: frame 2 flagged, frame 3 correct, with random stalls on the port; then the lowsnr case, where only
  // pass two corrects codeword A of frame 3. Samples come at random gaps from a front end 0.04% slow, so that
  // capture writes meet carrier reads on one sample macro in every phase.
  task automatic test_flagged();
    int session;
    int slot;
    int burst_slot;
    int set_load;
    int clear_load;
    watchdog_ns = 9.0e6;
    sample_half_period = 10.004;
    chip_reset(300.0 + $urandom_range(0, 300));
    ready_mode = READY_STALLS;
    ready_stall_percent = 30;
    ready_stall_longest = 20;
    decode_case("burst", 2, 1'b0, session);
    stream_jitter = 1;
    slot = session_case[session];
    expect_port_frames(session, case_port_count[slot]);
    expect_counters(slot, case_port_count[slot], 0, 0);
    if (case_lock_count[slot] == 1) begin
      expect_register_range(ADDRESS_LOCK_COUNT, 1, 1, "LOCK_COUNT");
    end

    // lowsnr after a datapath reset
    wait_stream_done();
    burst_slot = slot;
    control_pulse(CONTROL_DATAPATH, $urandom_range(0, 20), set_load, clear_load);
    close_session(session);
    wait_ring_edge(clear_load + 5);
    @(negedge sample_clk);
    decode_case("lowsnr", 2, 1'b0, session);
    stream_jitter = 1;
    slot = session_case[session];
    expect_port_frames(session, case_port_count[slot]);
    expect_counters(slot, case_port_count[slot], burst_slot, case_port_count[burst_slot]);
  endtask

  // overflow: the nominal case at 50 Msym/s overruns the buffer while frame 2 is in process
  task automatic test_overflow();
    int      slot;
    int      session;
    int      overflow_sample;
    int      set_load;
    int      clear_load;
    int      value;
    realtime sent_time;
    logic [23:0] values [$];
    watchdog_ns = 5.0e6;
    chip_reset(300.0 + $urandom_range(0, 300));
    slot = load_case("nominal");
    session = new_session(slot, 0);

    // frame 2 (boundary M2) is in process; the word that would overwrite sample M2 ends at sample M2 + 20,480
    overflow_sample = (marker_of(slot, 2) + BUFFER_SAMPLES) / 5 * 5 + 4;
    overflow_expected = 1'b1;
    sample_time[overflow_sample] = 0.0;
    start_stream(slot, session, 0, overflow_sample + 200, 2, 1'b0, 1'b0);
    while (lock_rises == session_locks[session] && stream_running) begin
      #(1000.0);
    end
    stream_interval = 1;
    while (overflow_rises == 0 && stream_running) begin
      #(100.0);
    end
    if (overflow_rises == 0) begin
      fail("no capture overflow");
      return;
    end
    sent_time = sample_time[overflow_sample];
    if (sent_time == 0.0 || overflow_rise_time < sent_time) begin
      fail($sformatf("overflow before sample %0d was sent", overflow_sample));
    end else if (overflow_rise_time > sent_time + 2000.0) begin
      fail($sformatf("overflow %0.0f ns after sample %0d was sent", overflow_rise_time - sent_time, overflow_sample));
    end
    #(3000.0);
    if (status[0] !== 1'b0) begin
      fail("lock held 3 us after a capture overflow");
    end
    forbid_frames(session, 2);
    wait_stream_done();
    #(20000.0);
    if (status[2] !== 1'b1) begin
      fail("status[2] not held after the overflow");
    end
    expect_register(ADDRESS_STATUS, 24'h000004, "STATUS after the overflow");
    expect_register_range(ADDRESS_OVERFLOW_COUNT, 1, 1, "OVERFLOW_COUNT");
    if (status[2] !== 1'b1) begin
      fail("status[2] not held after the overflow");
    end

    // The FIFO fills when core_clk stops for 600 ns while a sample comes at every sample_clk edge. Each stop drops
    // samples and counts one more overflow.
    for (int count = 2; count <= 3; count++) begin
      start_noise(60, 1);
      #(200.0);
      core_clock_running = 1'b0;
      #(600.0);
      core_clock_running = 1'b1;
      wait_stream_done();
      #(2000.0);
      expect_register_range(ADDRESS_OVERFLOW_COUNT, count, count, "OVERFLOW_COUNT after a full FIFO");
    end

    // capture reset clears the flag; the clean case then decodes
    control_pulse(CONTROL_CAPTURE, $urandom_range(0, 30), set_load, clear_load);
    wait_ring_edge(set_load + 6);
    #(1.0);
    if (status[2] !== 1'b0) begin
      fail("status[2] still high at edge L+6 of the capture reset");
    end
    overflow_expected = 1'b0;
    close_session(session);
    wait_ring_edge(clear_load + 6);
    #(1.0);
    samples_committed = 0;
    decode_case("clean", 2, 1'b0, session);
    values = '{CONTROL_CAPTURE, 24'h0};
    check_control_responses(values);
    expect_port_frames(session, 1);
    expect_register_range(ADDRESS_OVERFLOW_COUNT, 3, 3, "OVERFLOW_COUNT");
    expect_register_range(ADDRESS_FRAME_COUNT, 1, 1, "FRAME_COUNT");
    expect_register_range(ADDRESS_LOCK_COUNT, 2, 2, "LOCK_COUNT");
  endtask

  // each reset alone in mid-traffic, followed at once by the first access it allows
  task automatic test_resets();
    int          session;
    int          slot;
    int          set_load;
    int          clear_load;
    int          restart_edge;
    logic [23:0] value;
    logic [23:0] scratch;
    logic [23:0] values [$];
    watchdog_ns = 9.0e6;

    // a ring write in the first ring cycle after reset
    fork
      chip_reset(300.0 + $urandom_range(0, 300));
    join_none
    while (rst_n !== 1'b0) begin
      #(1.0);
    end
    while (rst_n !== 1'b1) begin
      #(1.0);
    end
    wait_ring_after_reset();
    scratch = 24'($urandom());
    ring_write(ADDRESS_SCRATCH, scratch, scratch);
    expect_register(ADDRESS_SCRATCH, scratch, "SCRATCH");
    while (!port_checking) begin
      #(10.0);
    end

    // capture reset with sample_clk stopped while frame 2 of the slip case drains slowly and frame 3 is in its
    // passes: frame 2 is still sent, frame 3 is not
    decode_case("slip", 2, 1'b0, session);
    slot = session_case[session];
    while (frames_offered == 0) begin
      #(1000.0);
    end
    ready_mode = READY_SPARSE;
    #(50000.0);
    if (session_output_count[session] != 0 || !port_frame_open) begin
      fail("frame 2 of case slip not on the port in the test window");
    end
    expect_frame_in_process("frame 3 of case slip");
    sample_clock_running = 1'b0;
    control_pulse(CONTROL_CAPTURE, $urandom_range(0, 20), set_load, clear_load);
    wait_ring_edge(set_load + 5);
    if (status[0] !== 1'b0) begin
      fail("lock held at edge L+5 of a capture reset");
    end
    stop_stream();
    stream_running = 1'b0;

    // sample_clk stays stopped until the clear has reached the core; the first sample meets the first edge after L+6
    restart_edge = clear_load + $urandom_range(1, 4);
    wait_ring_edge(restart_edge);
    #($urandom_range(1, 90) * 1.0);
    sample_clock_running = 1'b1;
    slot = load_case("clean");
    wait_ring_edge(clear_load + 5);
    ready_mode = READY_HIGH;
    samples_committed = 0;
    session = new_session(slot, 0);
    start_stream_after(last_ring_rise + 100.0, slot, session);
    if (!port_frame_open) begin
      fail("frame 2 of case slip not on the port when the capture reset ends");
    end
    values = '{CONTROL_CAPTURE, 24'h0};
    check_control_responses(values);
    while (session_output_count[session - 1] == 0 && !session_closed[session - 1]) begin
      #(1000.0);
    end
    if (session_output_count[session - 1] != 1 || session_output_frame[session - 1][0] != 2) begin
      fail("frame 2 of case slip not sent after the capture reset");
    end
    close_session(session - 1);

    // datapath reset in pass two of the clean frame: nothing of it may be sent
    while (session_window_time[session][2] == 0.0) begin
      #(1000.0);
    end
    #(session_window_time[session][2] + 90000.0 * core_period - $realtime);
    if (session_output_count[session] != 0) begin
      fail("clean frame out before the datapath reset");
    end
    expect_frame_in_process("frame 2 of case clean");
    control_pulse(CONTROL_DATAPATH, $urandom_range(0, 20), set_load, clear_load);
    port_cut_allowed = 1'b1;
    wait_ring_edge(set_load + 5);
    if (out_valid !== 1'b0 || status[0] !== 1'b0) begin
      fail("port or lock active at edge L+5 of a datapath reset");
    end
    port_discard();
    port_cut_allowed = 1'b0;
    close_session(session);

    // the first sample after the release is the first of acquisition
    wait_ring_edge(clear_load + 5);
    @(negedge sample_clk);
    decode_case("clean", 2, 1'b0, session);
    values = '{CONTROL_DATAPATH, 24'h0};
    check_control_responses(values);
    expect_port_frames(session, 1);
    expect_register_range(ADDRESS_FRAME_COUNT, 2, 2, "FRAME_COUNT");
    ring_read(ADDRESS_SCRATCH, value);
    if (value !== scratch) begin
      fail("SCRATCH changed by a soft reset");
    end
  endtask

  // minimum reset lengths, rst_n across every edge of a ring access, soft resets together, then a full check
  task automatic test_reset_lengths();
    logic [31:0] commands [$];
    int          gaps [$];
    int          load;
    logic [6:0]  address;
    int          session;
    int          slot;
    logic [23:0] value;
    logic [23:0] scratch;
    watchdog_ns = 6.0e6;
    chip_reset(200.0);

    // rst_n of 200 ns from each edge L-2 to L+40 of a write to SCRATCH, or to CONTROL setting both soft resets;
    // nothing of the write may survive
    for (int offset = -2; offset <= 40; offset++) begin
      address = (offset % 2 == 0) ? ADDRESS_SCRATCH : ADDRESS_CONTROL;
      commands.delete();
      gaps.delete();
      commands.push_back({1'b1, address, (address == ADDRESS_CONTROL) ? 24'h000003 : 24'($urandom())});
      gaps.push_back(0);
      ring_start(commands, gaps);
      load = ring_schedule[0];
      wait_ring_edge(load + offset);
      #($urandom_range(1, 98) * 1.0);
      pulse_reset(200.0);
      wait_ring_idle();
      wait_ring_after_reset();
      ring_read(address, value);
      if (value !== 24'h0) begin
        fail($sformatf("register %02h reads %06h after rst_n at edge L%s%0d of a write to it", address, value,
                       (offset < 0) ? "-" : "+", (offset < 0) ? -offset : offset));
      end
    end
    start_port_checks();

    // soft resets at their minimum length from random points of acquisition and pass one
    decode_case("clean", 2, 1'b0, session);
    slot = session_case[session];
    for (int step = 0; step < 4; step++) begin
      #($urandom_range(20000, 200000) * 1.0);
      port_cut_allowed = 1'b1;
      commands.delete();
      gaps.delete();
      case (step)
        0: commands = '{{1'b1, ADDRESS_CONTROL, CONTROL_CAPTURE}, {1'b1, ADDRESS_CONTROL, 24'h0}};
        1: commands = '{{1'b1, ADDRESS_CONTROL, CONTROL_DATAPATH}, {1'b1, ADDRESS_CONTROL, 24'h0}};
        2: commands = '{{1'b1, ADDRESS_CONTROL, 24'h000003}, {1'b1, ADDRESS_CONTROL, 24'h0}};
        default: commands = '{{1'b1, ADDRESS_CONTROL, 24'h000003}, {1'b1, ADDRESS_CONTROL, CONTROL_CAPTURE},
                              {1'b1, ADDRESS_CONTROL, 24'h0}};
      endcase
      foreach (commands[index]) begin
        gaps.push_back(0);
      end
      ring_start(commands, gaps);
      wait_ring_edge(ring_schedule[0] + 5);
      if (status[0] !== 1'b0) begin
        fail($sformatf("lock held at edge L+5 of soft reset step %0d", step));
      end
      wait_ring_idle();
    end
    stop_stream();
    wait_stream_done();
    close_session(session);
    port_discard();
    port_cut_allowed = 1'b0;

    // rst_n of 200 ns in traffic; first ring frame and first sample at the 3rd edges after it
    decode_case("clean", 2, 1'b0, session);
    #($urandom_range(100000, 400000) * 1.0);
    close_session(session);
    stream_running = 1'b0;
    sample_valid = 1'b0;
    #(30.0);
    session = new_session(slot, 0);
    start_stream(slot, session, 0, case_sample_count[slot], 2, 1'b1, 1'b1);
    fork
      pulse_reset(200.0);
    join_none
    while (rst_n !== 1'b0) begin
      #(1.0);
    end
    while (rst_n !== 1'b1) begin
      #(1.0);
    end
    fork
      release_held_sample_after_reset();
    join_none
    wait_ring_after_reset();
    scratch = 24'($urandom());
    ring_write(ADDRESS_SCRATCH, scratch, scratch);
    start_port_checks();

    // full register check and the decoded frame
    for (int index = 0; index < REGISTER_COUNT; index++) begin
      address = 7'(index);
      if (address != ADDRESS_STATUS && address != ADDRESS_SCRATCH && address != ADDRESS_LOCK_COUNT) begin
        expect_register(address, register_reset(index), $sformatf("register %02h after rst_n", index));
      end
    end
    expect_port_frames(session, 1);
    expect_counters(slot, 1, 0, 0);
    expect_register_range(ADDRESS_LOCK_COUNT, 1, 1, "LOCK_COUNT");
    expect_register(ADDRESS_SCRATCH, scratch, "SCRATCH");
    expect_register(ADDRESS_STATUS, 24'h000001, "STATUS");
  endtask

  // every register: reset values, writes with their responses, read back, ignored loads, exact timing throughout
  task automatic test_ring();
    logic [31:0] commands [$];
    int          gaps [$];
    logic [23:0] written [REGISTER_COUNT];
    logic [23:0] data;
    logic [6:0]  address;
    int          order [$];
    watchdog_ns = 2.0e6;
    chip_reset(300.0 + $urandom_range(0, 300));
    for (int round = 0; round < 2; round++) begin

      // reset values, back to back
      commands.delete();
      gaps.delete();
      for (int index = 0; index < REGISTER_COUNT; index++) begin
        commands.push_back({1'b0, 7'(index), 24'($urandom())});
        gaps.push_back(0);
      end
      ring_run(commands, gaps, 0);
      for (int index = 0; index < REGISTER_COUNT; index++) begin
        if (ring_responses[index][23:0] !== register_reset(index)) begin
          fail($sformatf("register %02h reads %06h after reset, expected %06h", index, ring_responses[index][23:0],
                         register_reset(index)));
        end
      end

      // unused addresses read 0 and ignore writes
      commands.delete();
      gaps.delete();
      for (int index = 0; index < 12; index++) begin
        address = (index < 4) ? 7'(15 + index) : 7'($urandom_range(15, 127));
        if (index == 4) begin
          address = 7'h7F;
        end
        if (index == 5) begin
          address = 7'(16 + ADDRESS_SCRATCH);
        end
        commands.push_back({1'($urandom_range(0, 1)), address, 24'($urandom())});
        gaps.push_back($urandom_range(0, 3));
      end
      ring_run(commands, gaps, 0);
      foreach (ring_responses[index]) begin
        if (ring_responses[index][23:0] !== 24'h0) begin
          fail($sformatf("unused address %02h answered %06h", commands[index][30:24], ring_responses[index][23:0]));
        end
      end

      // writes in random order and gaps; each response holds the register after the write
      order.delete();
      for (int index = 0; index < REGISTER_COUNT; index++) begin
        order.push_back(index);
      end
      order.shuffle();
      commands.delete();
      gaps.delete();
      foreach (order[position]) begin
        data = 24'($urandom());
        if (order[position] == int'(ADDRESS_CONTROL)) begin
          data = data & 24'hFFFFFC;
        end
        written[order[position]] = (register_mask(order[position]) != 24'h0) ? (data & register_mask(order[position]))
                                                                              : register_reset(order[position]);
        commands.push_back({1'b1, 7'(order[position]), data});
        gaps.push_back((position % 3 == 0) ? 0 : $urandom_range(0, 12));
      end
      ring_run(commands, gaps, 0);
      foreach (order[position]) begin
        if (order[position] != int'(ADDRESS_STATUS)
            && ring_responses[position][23:0] !== written[order[position]]) begin
          fail($sformatf("write %06h to register %02h answered %06h, expected %06h", commands[position][23:0],
                         order[position], ring_responses[position][23:0], written[order[position]]));
        end
      end

      // read back
      commands.delete();
      gaps.delete();
      for (int index = 0; index < REGISTER_COUNT; index++) begin
        commands.push_back({1'b0, 7'(index), 24'h0});
        gaps.push_back(0);
      end
      ring_run(commands, gaps, 0);
      for (int index = 0; index < REGISTER_COUNT; index++) begin
        if (index != int'(ADDRESS_STATUS) && ring_responses[index][23:0] !== written[index]) begin
          fail($sformatf("register %02h reads %06h, expected %06h", index, ring_responses[index][23:0],
                         written[index]));
        end
      end
      if (ring_responses[ADDRESS_STATUS][23:0] !== 24'h0) begin
        fail($sformatf("STATUS %06h with no traffic", ring_responses[ADDRESS_STATUS][23:0]));
      end

      // a ring_load within the 40 edges after a load is ignored
      for (int trial = 0; trial < 4; trial++) begin
        data = 24'($urandom());
        commands = '{{1'b1, ADDRESS_SCRATCH, data}, {1'b0, ADDRESS_SCRATCH, 24'h0}};
        gaps = '{0, 40};
        ring_run(commands, gaps, (trial == 0) ? 1 : (trial == 1) ? 40 : $urandom_range(2, 39));
        if (ring_responses[0][23:0] !== data || ring_responses[1][23:0] !== data) begin
          fail($sformatf("SCRATCH %06h then %06h around an ignored load, expected %06h", ring_responses[0][23:0],
                         ring_responses[1][23:0], data));
        end
      end

      // CONTROL bits set and cleared, then rst_n clears the registers for the second round
      ring_write(ADDRESS_CONTROL, 24'hFFFFFF, 24'h000003);
      ring_write(ADDRESS_CONTROL, 24'h000000, 24'h000000);
      if (round == 0) begin
        pulse_reset(200.0 + $urandom_range(0, 200));
        wait_ring_after_reset();
      end
    end
  endtask

  // BIST over the ten macros with the receiver held, then normal reception
  task automatic run_bist(input logic [10:0] expected_fails);
    realtime start;
    logic [23:0] value;
    start = $realtime;
    #($urandom_range(0, 30) * 1.0 + 0.3);
    bist_en = 1'b1;
    #(2000.0);
    start_noise(1000, 2);
    ring_read(ADDRESS_STATUS, value);
    if ((value & 24'hFFFFE7) !== 24'h0) begin
      fail($sformatf("STATUS %06h in BIST: lock, port flag, overflow or a frame in process", value));
    end
    while (bist_done !== 1'b1 && $realtime < start + 2.0e6) begin
      @(posedge core_clk);
      #(1.0);
      if (bist_fail !== 1'b0 && bist_done !== 1'b1) begin
        fail("bist_fail before bist_done");
        break;
      end
      if (out_valid !== 1'b0 || status[0] !== 1'b0) begin
        fail("receiver active in BIST");
        break;
      end
    end
    if (bist_done !== 1'b1) begin
      fail("BIST not done in 2 ms");
      return;
    end
    note($sformatf("BIST done in %0.0f ns", $realtime - start));
    #(1.0);
    if (bist_fail !== (expected_fails != 11'h0)) begin
      fail($sformatf("bist_fail %b with bist_done, expected %b", bist_fail, expected_fails != 11'h0));
    end
    ring_read(ADDRESS_BIST_RESULT, value);
    if (value !== {1'b1, 12'h0, expected_fails}) begin
      fail($sformatf("BIST_RESULT %06h, expected %06h", value, {1'b1, 12'h0, expected_fails}));
    end
    expect_register(ADDRESS_STATUS, {18'h0, 1'b0, expected_fails != 11'h0, 1'b1, 3'b000}, "STATUS after BIST");
    if (bist_done !== 1'b1 || bist_fail !== (expected_fails != 11'h0)) begin
      fail("bist_done or bist_fail not held while bist_en is high");
    end
    wait_stream_done();
    bist_en = 1'b0;
    #(1000.0);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0) begin
      fail("bist_done or bist_fail held 1 us after bist_en fell");
    end
    samples_committed = 0;
  endtask

  task automatic test_bist();
    int session;
    watchdog_ns = 5.0e6;
    chip_reset(300.0 + $urandom_range(0, 300));

    run_bist(11'h0);
    expect_register_range(ADDRESS_LOCK_COUNT, 0, 0, "LOCK_COUNT");
    expect_register_range(ADDRESS_OVERFLOW_COUNT, 0, 0, "OVERFLOW_COUNT");

    // the capture write position restarts at 0 when the soft resets release
    decode_case("clean", 2, 1'b0, session);
    expect_port_frames(session, 1);
    expect_counters(session_case[session], 1, 0, 0);
  endtask

  // a stuck bit on the read data of one macro port is caught and named; without it BIST passes again
  task automatic test_bist_fault();
    string       paths [10];
    logic [10:0] masks [10];
    int          choice;
    paths = '{"u_smem0.", "u_smem1.", "u_smem2.", "u_smem3.", "u_soft.", "u_surv0.", "u_surv1.", "u_known.",
              "u_cw.", "u_out."};
    masks = '{11'h001, 11'h002, 11'h004, 11'h008, 11'h010, 11'h020, 11'h040, 11'h080, 11'h300, 11'h400};
    watchdog_ns = 3.0e6;
    chip_reset(300.0 + $urandom_range(0, 300));
    choice = $urandom_range(0, 9);
    sram_fault_pkg::stuck_path = paths[choice];
    sram_fault_pkg::stuck_bit = $urandom_range(0, 15);
    sram_fault_pkg::stuck_value = 1'($urandom_range(0, 1));
    sram_fault_pkg::stuck_enable = 1'b1;
    note($sformatf("stuck-at-%0d on bit %0d of %s", sram_fault_pkg::stuck_value, sram_fault_pkg::stuck_bit,
                   paths[choice]));
    run_bist(masks[choice]);
    sram_fault_pkg::stuck_enable = 1'b0;
    #(2000.0);
    run_bist(11'h0);
  endtask

  // Test mode: status[0] carries shift_clk0. Test mode bypasses the reset synchronisers, so the divider leaves
  // reset with rst_n and shift_clk0 rises at the first scan_clk edge after rst_n rises, then every 4th edge. The
  // first trial releases the reset that fell at the start of the run, when test_mode was already high and no clock
  // ran, so every register took that reset straight from rst_n; the core's pins must then show its reset state.
  task automatic test_scan_clock();
    int      edges;
    logic    expected;
    realtime start;
    watchdog_ns = 2.0e6;
    test_mode = 1'b1;
    scan_clock_running = 1'b1;
    fork
      run_scan_clock(10.0 * $urandom_range(0, 999) / 1000.0);
    join_none
    for (int trial = 0; trial < 4; trial++) begin
      #($urandom_range(0, 40) * 1.0);
      pulse_reset(200.0 + $urandom_range(0, 60));
      edges = 0;
      for (int step = 0; step < 24; step++) begin
        @(posedge scan_clk);
        edges++;
        #(9.0);
        expected = ((edges - 1) % 4) < 2;
        if (status[0] !== expected) begin
          fail($sformatf("status[0] %b after scan_clk edge %0d from reset, expected shift_clk0 %b", status[0], edges,
                         expected));
        end
        if ({out_valid, out_sof, out_data, status[2:1], bist_done, bist_fail, ring_sdo} !== 14'h0) begin
          fail($sformatf("edge %0d after a test-mode reset: port %b %b %02h, status %b, bist %b %b, ring_sdo %b",
                         edges, out_valid, out_sof, out_data, status, bist_done, bist_fail, ring_sdo));
        end
      end
    end

    // With scan_en 0 the chip runs on the shift clocks, so a BIST run in test mode needs every group's clock. It takes
    // 30,746 periods of 40 ns.
    start = $realtime;
    bist_en = 1'b1;
    while (bist_done !== 1'b1 && $realtime < start + 1.6e6) begin
      #(1000.0);
    end
    if (bist_done !== 1'b1) begin
      fail("BIST in test mode not done in 1.6 ms");
    end else begin
      note($sformatf("BIST in test mode done in %0.0f ns", $realtime - start));
      if (bist_fail !== 1'b0) begin
        fail("bist_fail in test mode");
      end
    end
    bist_en = 1'b0;
    #(1000.0);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0) begin
      fail("bist_done or bist_fail held 1 us after bist_en fell in test mode");
    end

    // back to functional mode
    rst_n = 1'b0;
    #(50.0);
    test_mode = 1'b0;
    scan_clock_running = 1'b0;
    reset_settled = 1'b1;
    chip_reset(300.0);
    expect_register(ADDRESS_ID, ID_VALUE, "ID");
    expect_register(ADDRESS_STATUS, 24'h000000, "STATUS");
  endtask

  // Shift workload for power: test_mode and scan_en are high from before the first reset, only scan_clk runs, at
  // 100 MHz, and random bits enter all eight scan_in pins, each just after the shift edge of its group. The RTL has
  // no scan chains and ties scan_out, and its registers run their functions on the shift clocks, so the core's state
  // is not judged. The run checks that status[0] follows shift_clk0 and that each scan_out pin either holds the tied
  // 0 throughout or repeats its scan_in bits after a fixed number of shifts, the length of its chain, no more than
  // the shifts that fill the chains. The power window starts once that many shifts have filled every chain.
  localparam int SHIFT_FILL = 700;
  localparam int SHIFT_WINDOW = 400;
  localparam int SHIFT_AFTER = 20;
  localparam int SHIFT_COUNT = SHIFT_FILL + SHIFT_WINDOW + SHIFT_AFTER;

  logic shift_driven [8][SHIFT_COUNT + 2];
  logic shift_seen [8][SHIFT_COUNT + 2];

  // bits from the 2nd on, since a chain headed by falling-edge flops takes the 1st before its first shift edge
  function automatic int shift_mismatches(input int chain, input int delay);
    int count;
    count = 0;
    for (int index = 2; index + delay <= SHIFT_COUNT + 1; index++) begin
      if (shift_seen[chain][index + delay] !== shift_driven[chain][index]) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic test_shift();
    int      edge_count;
    int      group;
    int      shift;
    int      phase_errors;
    int      delay;
    bit      tied;
    realtime power_from;
    realtime power_to;
    watchdog_ns = 1.0e6;
    macro_protocol_judged = 1'b0;
    for (int chain = 0; chain < 8; chain++) begin
      for (int index = 1; index <= SHIFT_COUNT + 1; index++) begin
        shift_driven[chain][index] = 1'($urandom_range(0, 1));
      end
    end
    scan_clock_running = 1'b1;
    fork
      run_scan_clock(10.0 * $urandom_range(0, 999) / 1000.0);
    join_none
    pulse_reset(300.0 + $urandom_range(0, 100));
    #(1.0);
    for (int chain = 0; chain < 8; chain++) begin
      shift_seen[chain][1] = scan_out[chain];
      scan_in[chain] = shift_driven[chain][1];
    end

    // group g shifts at scan_clk edges 4k + g + 1 from the release of rst_n
    edge_count = 0;
    phase_errors = 0;
    power_from = 0.0;
    power_to = 0.0;
    do begin
      @(posedge scan_clk);
      edge_count++;
      group = (edge_count - 1) % 4;
      shift = (edge_count - 1) / 4 + 1;
      if (group == 0 && shift == SHIFT_FILL + 1) begin
        power_from = $realtime;
      end
      if (group == 0 && shift == SHIFT_FILL + SHIFT_WINDOW + 1) begin
        power_to = $realtime;
      end
      #(2.0);
      if (status[0] !== (group < 2)) begin
        phase_errors++;
      end
      for (int chain = 2 * group; chain < 2 * group + 2; chain++) begin
        shift_seen[chain][shift + 1] = scan_out[chain];
        scan_in[chain] = shift_driven[chain][shift + 1];
      end
    end while (!(group == 3 && shift == SHIFT_COUNT));
    scan_in = 8'h0;

    if (phase_errors != 0) begin
      fail($sformatf("status[0] missed shift_clk0 at %0d of %0d scan_clk edges", phase_errors, edge_count));
    end
    for (int chain = 0; chain < 8; chain++) begin
      tied = 1'b1;
      for (int index = 1; index <= SHIFT_COUNT + 1; index++) begin
        if (shift_seen[chain][index] !== 1'b0) begin
          tied = 1'b0;
        end
      end
      delay = 0;
      while (!tied && delay <= SHIFT_FILL && shift_mismatches(chain, delay) != 0) begin
        delay++;
      end
      if (tied) begin
        note($sformatf("scan_out[%0d] holds its tied 0 over %0d shifts", chain, SHIFT_COUNT));
      end else if (delay > SHIFT_FILL) begin
        fail($sformatf("scan_out[%0d] is neither tied nor scan_in[%0d] delayed by up to %0d shifts", chain, chain,
                       SHIFT_FILL));
      end else begin
        note($sformatf("scan_out[%0d] repeats scan_in[%0d] after %0d shifts", chain, chain, delay));
      end
    end
    $display("FIGURE power_from_ns %0d", longint'(power_from));
    $display("FIGURE power_to_ns %0d", longint'(power_to));
  endtask

  // main
  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 10.0;
    end
    if (!$value$plusargs("case_dir=%s", case_directory)) begin
      case_directory = "tests/cases";
    end
    void'($urandom(seed));
    watchdog_ns = 1.0e6;

    // Idle pins. rst_n falls 1 ns after the start rather than at it, so that every register with an asynchronous
    // reset sees the edge, clock or not, as it would see the level in silicon.
    core_clk = 1'b0;
    sample_clk = 1'b0;
    ring_clk = 1'b0;
    scan_clk = 1'b0;
    rst_n = 1'b1;
    sample_i = 6'h0;
    sample_q = 6'h0;
    sample_valid = 1'b0;
    out_ready = 1'b1;
    ring_sdi = 1'b0;
    ring_load = 1'b0;
    scan_in = 8'h0;
    bist_en = 1'b0;
    $display("test %s, seed %0d, core_clk period %0.3f ns", test_name, seed, core_period);

    // the test-mode runs take their first reset in test mode, and the shift run with only scan_clk running
    test_mode = (test_name == "scan_clock" || test_name == "shift");
    scan_en = (test_name == "shift");
    if (test_name == "shift") begin
      core_clock_running = 1'b0;
      sample_clock_running = 1'b0;
      ring_clock_running = 1'b0;
    end

    #(1.0);
    rst_n = 1'b0;

    // random phases
    fork
      run_core_clock(core_period * $urandom_range(0, 999) / 1000.0);
      run_sample_clock(20.0 * $urandom_range(0, 999) / 1000.0);
      run_ring_clock(100.0 * $urandom_range(0, 999) / 1000.0);
      run_watchdog();
    join_none

    case (test_name)
      "workload": test_workload();
      "polarity": test_polarity();
      "acquisition": test_acquisition();
      "slip": test_slip();
      "flagged": test_flagged();
      "overflow": test_overflow();
      "resets": test_resets();
      "reset_lengths": test_reset_lengths();
      "ring": test_ring();
      "bist": test_bist();
      "bist_fault": test_bist_fault();
      "scan_clock": test_scan_clock();
      "shift": test_shift();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // no frame half sent at the end
    if (port_frame_open) begin
      #(20000.0);
      if (port_frame_open) begin
        fail("a frame is still part-sent at the end of the run");
      end
    end
    finish_run();
  end

endmodule
