module viterbi_slip #(
  parameter int METRIC_WIDTH = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    clear,
  input  logic                    step,
  input  logic [3:0][3:0]         branch_metrics,
  input  logic                    sample,
  input  logic [METRIC_WIDTH-1:0] best_metric,
  input  logic [9:0]              byte_count,
  output logic [9:0]              slip_byte
);

  logic [2:0]              near_floor;
  logic [2:0]              far_floor;
  logic [2:0]              step_floor;
  logic [5:0]              byte_floor;
  logic [METRIC_WIDTH-1:0] previous_best;
  logic [5:0]              byte_growth;
  logic [6:0]              byte_score;
  logic                    score_valid;
  logic [2:0][6:0]         history;
  logic [8:0]              window_score;
  logic [8:0]              score;
  logic [8:0]              peak_score;
  logic                    in_range;

  // smallest branch metric of a step; codes 00 and 11, and 01 and 10, have metrics that add to 14
  assign near_floor = branch_metrics[0][3] ? branch_metrics[3][2:0] : branch_metrics[0][2:0];
  assign far_floor = branch_metrics[1][3] ? branch_metrics[2][2:0] : branch_metrics[1][2:0];
  assign step_floor = (far_floor < near_floor) ? far_floor : near_floor;

  // the best metric grows by at most 7 a step, so 56 a byte is exact modulo the metric width
  assign byte_growth = 6'(best_metric - previous_best);

  // score of the window that ends with this byte
  assign score = window_score + 9'(byte_score);

  // window of bytes count-4 to count-1, reported at its second byte, bytes 4 to 513
  assign in_range = (byte_count >= 10'd7) & (byte_count <= 10'd516);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_floor <= '0;
      previous_best <= '0;
      byte_score <= '0;
      score_valid <= 1'b0;
      history <= '0;
      window_score <= '0;
      peak_score <= '0;
      slip_byte <= 10'd4;
    end else if (clear) begin
      byte_floor <= '0;
      previous_best <= '0;
      byte_score <= '0;
      score_valid <= 1'b0;
      history <= '0;
      window_score <= '0;
      peak_score <= '0;
      slip_byte <= 10'd4;
    end else begin
      // steps and samples never meet: the decoder samples during its search, between steps
      if (sample) begin
        previous_best <= best_metric;

        // the growth plus its excess over the floor, which noise alone sets, so an abrupt slip stands out
        byte_score <= {byte_growth, 1'b0} - 7'(byte_floor);
        byte_floor <= '0;
      end else if (step) begin
        byte_floor <= byte_floor + 6'(step_floor);
      end
      score_valid <= sample;

      // byte_count holds for this cycle, since the next step ends at the earliest one cycle after the search
      if (score_valid) begin
        history <= {history[1:0], byte_score};
        window_score <= score - 9'(history[2]);
        if (in_range && score > peak_score) begin
          peak_score <= score;
          slip_byte <= byte_count - 10'd3;
        end
      end
    end
  end

endmodule
