module viterbi_decoder #(
  parameter int NUM_ACS = 64
) (
  input  logic        clk,
  input  logic        clk_acs,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        start,
  input  logic        mode,
  input  logic        stop,
  input  logic [15:0] soft_count,
  input  logic [3:0]  marker_errors,
  output logic        soft_rd_req,
  output logic [9:0]  soft_rd_addr,
  input  logic        soft_rd_gnt,
  input  logic        soft_rd_valid,
  input  logic [29:0] soft_rd_data,
  output logic        found,
  output logic [15:0] found_sym,
  output logic        found_inv,
  output logic        byte_valid,
  output logic [7:0]  byte_data,
  output logic [9:0]  byte_index,
  output logic        start_ok,
  output logic        start_inv,
  output logic        done,
  output logic        end_ok,
  output logic        end_inv,
  output logic [9:0]  slip_byte,
  output logic        busy,
  input  logic        surv0_bist_start,
  output logic        surv0_bist_done,
  output logic        surv0_bist_fail,
  input  logic        surv1_bist_start,
  output logic        surv1_bist_done,
  output logic        surv1_bist_fail
);

  localparam int METRIC_WIDTH = 8;
  localparam logic [12:0] PASS_STEPS = 13'd4144;
  localparam logic [12:0] TRIAL_STEPS = 13'd4160;

  // states of the next marker's last six bits, ...011101 and its inverse
  localparam logic [5:0] END_STATE = 6'b101110;
  localparam logic [5:0] END_STATE_INVERTED = 6'b010001;

  typedef enum logic [2:0] {
    IDLE,
    RUN,
    SEARCH,
    TRACE_WAIT,
    FINAL_WAIT,
    FINAL_ONE,
    FINAL_TWO
  } control_state_t;

  control_state_t control_state;
  logic           pass_mode;
  logic [12:0]    steps_done;
  logic [12:0]    steps_next;
  logic [8:0]     write_step;
  logic           tracing;
  logic           search_start;
  logic           block_end;
  logic           trial_end;
  logic           trial_full;

  logic           stop_search;
  logic           flush;
  logic           metric_flush;
  logic           data_clear;

  logic           branch_valid;
  logic [3:0][3:0] branch_metrics;
  logic [15:0]    realign_base;
  logic           acs_go;
  logic           acs_ready;
  logic           step_last;
  logic [63:0][METRIC_WIDTH-1:0] metrics;
  logic [63:0]    decision_word;
  logic           decision_valid;

  logic           search_done;
  logic [METRIC_WIDTH-1:0] best_metric;
  logic [5:0]     best_state;

  logic           trace_start;
  logic [5:0]     trace_state;
  logic           trace_converge;
  logic [6:0]     trace_length;
  logic           trace_idle;
  logic           read_request;
  logic [8:0]     read_step;
  logic           read_grant;
  logic           bit_valid;
  logic           bit_value;
  logic [63:0]    bank_zero_data;
  logic [63:0]    bank_one_data;

  logic           realign;
  logic [METRIC_WIDTH-1:0] end_difference;
  logic [5:0]     end_state;
  logic [1:0]     bank_write;
  logic [1:0]     bank_read;
  logic [7:0]     write_row;
  logic [7:0]     read_row;

  // an attempt restarts on start, stop and realignment
  assign stop_search = stop & ~pass_mode & (control_state != IDLE);
  assign flush = start | stop_search | realign;
  assign busy = control_state != IDLE;

  assign steps_next = steps_done + 13'd1;

  // a trace is due once two blocks of 64 steps are in
  assign block_end = (steps_done[5:0] == 6'd0) & (tracing | steps_done[7]);

  assign acs_go = (control_state == RUN) & branch_valid & acs_ready;

  // an acquisition trial takes 4,160 pairs and decodes its last block without convergence, as the
  // symbols after it belong to the next alignment
  assign trial_end = steps_done == TRIAL_STEPS;
  assign trial_full = trial_end | (branch_valid & (steps_done == TRIAL_STEPS - 13'd1));

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_state <= IDLE;
      pass_mode <= 1'b0;
      steps_done <= '0;
      write_step <= '0;
      tracing <= 1'b0;
      search_start <= 1'b0;
      metric_flush <= 1'b0;
    end else if (clear) begin
      control_state <= IDLE;
      pass_mode <= 1'b0;
      steps_done <= '0;
      write_step <= '0;
      tracing <= 1'b0;
      search_start <= 1'b0;
      metric_flush <= 1'b1;
    end else if (start | realign) begin
      control_state <= RUN;
      if (start) begin
        pass_mode <= mode;
      end
      steps_done <= '0;
      tracing <= 1'b0;
      search_start <= 1'b0;
      metric_flush <= 1'b1;
    end else if (stop_search) begin
      control_state <= IDLE;
      steps_done <= '0;
      tracing <= 1'b0;
      search_start <= 1'b0;
      metric_flush <= 1'b1;
    end else begin
      search_start <= 1'b0;
      metric_flush <= 1'b0;
      case (control_state)
        RUN: begin
          if (step_last) begin
            steps_done <= steps_next;
            write_step <= steps_done[8:0];
            if (pass_mode ? (steps_next[2:0] == 3'd0)
                          : ((steps_next[5:0] == 6'd0) & (tracing | steps_next[7]))) begin
              control_state <= SEARCH;
              search_start <= 1'b1;
            end
          end
        end
        SEARCH: begin
          if (search_done) begin
            if (block_end) begin
              tracing <= 1'b1;
              control_state <= TRACE_WAIT;
            end else if (pass_mode && steps_done == PASS_STEPS) begin
              control_state <= FINAL_WAIT;
            end else begin
              control_state <= RUN;
            end
          end
        end
        TRACE_WAIT: begin
          if (trace_idle) begin
            control_state <= trial_end ? FINAL_ONE : RUN;
          end
        end
        FINAL_WAIT: begin
          if (trace_idle) begin
            control_state <= FINAL_ONE;
          end
        end
        FINAL_ONE: begin
          if (trace_idle) begin
            control_state <= FINAL_TWO;
          end
        end
        FINAL_TWO: begin
          if (done) begin
            control_state <= IDLE;
          end
        end
        default: begin
          control_state <= IDLE;
        end
      endcase
    end
  end

  // data registers take clear a cycle late to keep the port's fan-out small; they are read only
  // under flags that clear at once
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_clear <= 1'b0;
    end else begin
      data_clear <= clear;
    end
  end

  // traceback orders: periodic from the best state, then the end in two parts from the marker state
  assign end_difference = metrics[END_STATE_INVERTED] - metrics[END_STATE];
  assign end_state = end_difference[METRIC_WIDTH-1] ? END_STATE_INVERTED : END_STATE;

  always_comb begin
    trace_start = 1'b0;
    trace_state = best_state;
    trace_converge = 1'b1;
    trace_length = 7'd64;
    case (control_state)
      TRACE_WAIT: begin
        trace_start = trace_idle;
      end
      FINAL_WAIT: begin
        trace_start = trace_idle;
        trace_state = end_state;
        trace_length = 7'd48;
      end
      FINAL_ONE: begin
        trace_start = trace_idle;
        trace_state = pass_mode ? end_state : best_state;
        trace_converge = 1'b0;
      end
      default: begin
        trace_start = 1'b0;
      end
    endcase
  end

  viterbi_symbol_fetch u_fetch (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (clear),
    .data_clear     (data_clear),
    .restart        (start | stop_search),
    .enable         (busy),
    .realign        (realign),
    .hold           (trial_full),
    .soft_count     (soft_count),
    .soft_rd_req    (soft_rd_req),
    .soft_rd_addr   (soft_rd_addr),
    .soft_rd_gnt    (soft_rd_gnt),
    .soft_rd_valid  (soft_rd_valid),
    .soft_rd_data   (soft_rd_data),
    .branch_take    (step_last),
    .branch_valid   (branch_valid),
    .branch_metrics (branch_metrics),
    .realign_base   (realign_base)
  );

  viterbi_acs_array #(
    .NUM_ACS      (NUM_ACS),
    .METRIC_WIDTH (METRIC_WIDTH)
  ) u_acs (
    .clk            (clk_acs),
    .rst_n          (rst_n),
    .clear          (clear),
    .data_clear     (data_clear),
    .flush          (flush),
    .metric_flush   (metric_flush),
    .go             (acs_go),
    .branch_metrics (branch_metrics),
    .ready          (acs_ready),
    .step_last      (step_last),
    .metrics        (metrics),
    .decision_word  (decision_word),
    .decision_valid (decision_valid)
  );

  viterbi_best_search #(
    .METRIC_WIDTH (METRIC_WIDTH)
  ) u_search (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (clear),
    .data_clear  (data_clear),
    .flush       (flush),
    .start       (search_start),
    .metrics     (metrics),
    .done        (search_done),
    .best_metric (best_metric),
    .best_state  (best_state)
  );

  viterbi_slip #(
    .METRIC_WIDTH (METRIC_WIDTH)
  ) u_slip (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (clear | start),
    .step           (step_last & pass_mode),
    .branch_metrics (branch_metrics),
    .sample         (search_done & pass_mode),
    .best_metric    (best_metric),
    .byte_count     (steps_done[12:3]),
    .slip_byte      (slip_byte)
  );

  viterbi_traceback u_traceback (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (clear),
    .data_clear     (data_clear),
    .flush          (flush),
    .start          (trace_start),
    .start_step     (steps_done[8:0] - 9'd1),
    .start_state    (trace_state),
    .converge       (trace_converge),
    .decode_length  (trace_length),
    .read_request   (read_request),
    .read_step      (read_step),
    .read_grant     (read_grant),
    .bank_zero_data (bank_zero_data),
    .bank_one_data  (bank_one_data),
    .idle           (trace_idle),
    .bit_valid      (bit_valid),
    .bit_value      (bit_value)
  );

  viterbi_marker u_marker (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (clear),
    .data_clear    (data_clear),
    .start         (start),
    .flush         (flush),
    .base          (start ? 16'd0 : realign_base),
    .pass_mode     (pass_mode),
    .marker_errors (marker_errors),
    .bit_valid     (bit_valid),
    .bit_value     (bit_value),
    .byte_valid    (byte_valid),
    .byte_data     (byte_data),
    .byte_index    (byte_index),
    .start_ok      (start_ok),
    .start_inv     (start_inv),
    .done          (done),
    .end_ok        (end_ok),
    .end_inv       (end_inv),
    .found         (found),
    .found_sym     (found_sym),
    .found_inv     (found_inv),
    .realign       (realign)
  );

  // survivor banks alternate every 64 steps; a write wins and the trace read waits a cycle
  assign write_row = {write_step[8:7], write_step[5:0]};
  assign read_row = {read_step[8:7], read_step[5:0]};
  assign read_grant = ~(decision_valid & (write_step[6] == read_step[6]));

  always_comb begin
    bank_write = '0;
    bank_read = '0;
    bank_write[write_step[6]] = decision_valid;
    bank_read[read_step[6]] = read_request & read_grant;
  end

  sram_sp_256x64 u_surv0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .men        (bank_write[0] | bank_read[0]),
    .wen        (bank_write[0]),
    .ren        (bank_read[0]),
    .addr       (bank_write[0] ? write_row : read_row),
    .din        (decision_word),
    .dout       (bank_zero_data),
    .bist_start (surv0_bist_start),
    .bist_done  (surv0_bist_done),
    .bist_fail  (surv0_bist_fail)
  );

  sram_sp_256x64 u_surv1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .men        (bank_write[1] | bank_read[1]),
    .wen        (bank_write[1]),
    .ren        (bank_read[1]),
    .addr       (bank_write[1] ? write_row : read_row),
    .din        (decision_word),
    .dout       (bank_one_data),
    .bist_start (surv1_bist_start),
    .bist_done  (surv1_bist_done),
    .bist_fail  (surv1_bist_fail)
  );

endmodule
