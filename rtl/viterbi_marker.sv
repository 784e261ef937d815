module viterbi_marker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        data_clear,
  input  logic        start,
  input  logic        flush,
  input  logic [15:0] base,
  input  logic        pass_mode,
  input  logic [3:0]  marker_errors,
  input  logic        bit_valid,
  input  logic        bit_value,
  output logic        byte_valid,
  output logic [7:0]  byte_data,
  output logic [9:0]  byte_index,
  output logic        start_ok,
  output logic        start_inv,
  output logic        done,
  output logic        end_ok,
  output logic        end_inv,
  output logic        found,
  output logic [15:0] found_sym,
  output logic        found_inv,
  output logic        realign
);

  localparam logic [31:0] MARKER = 32'h1ACF_FC1D;
  localparam logic [12:0] SEARCH_BITS = 13'd4160;

  logic [31:0] window;
  logic [15:0] next_symbol;
  logic [2:0]  bit_position;
  logic [9:0]  byte_count;
  logic        window_full;
  logic        shift_valid;
  logic        shift_byte_end;
  logic [9:0]  shift_index;
  logic [15:0] shift_symbol;
  logic        shift_full;
  logic [5:0]  distance_sum;
  logic        check_valid;
  logic        check_byte_end;
  logic [9:0]  check_index;
  logic [15:0] check_symbol;
  logic        check_full;
  logic [7:0]  check_byte;
  logic [5:0]  distance;
  logic        matched;
  logic        inverted;
  logic        search_hit;
  logic [12:0] trial_bits;

  // hamming distance to the marker
  always_comb begin
    distance_sum = '0;
    for (int i = 0; i < 32; i++) begin
      distance_sum = distance_sum + 6'(window[i] ^ MARKER[i]);
    end
  end

  assign matched = (distance <= {2'b00, marker_errors}) | (distance >= 6'd32 - {2'b00, marker_errors});
  assign inverted = distance > 6'd16;
  assign search_hit = check_full & matched;

  // bit window, symbol of the pair behind each bit, distance, acquisition search
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_symbol <= '0;
      bit_position <= '0;
      byte_count <= '0;
      window_full <= 1'b0;
      shift_valid <= 1'b0;
      check_valid <= 1'b0;
      trial_bits <= '0;
      realign <= 1'b0;
    end else if (clear | flush) begin
      next_symbol <= base;
      bit_position <= '0;
      byte_count <= '0;
      window_full <= 1'b0;
      shift_valid <= 1'b0;
      check_valid <= 1'b0;
      trial_bits <= '0;
      realign <= 1'b0;
    end else begin
      shift_valid <= bit_valid;
      if (bit_valid) begin
        next_symbol <= next_symbol + 16'd2;
        bit_position <= bit_position + 3'd1;
        if (bit_position == 3'd7) begin
          byte_count <= byte_count + 10'd1;
        end
        if (bit_position == 3'd7 && byte_count == 10'd3) begin
          window_full <= 1'b1;
        end
      end
      check_valid <= shift_valid;

      // a trial ends after its last bit even on a hit, as the decoder holds there
      realign <= 1'b0;
      if (check_valid & ~pass_mode) begin
        if (trial_bits == SEARCH_BITS - 13'd1) begin
          realign <= 1'b1;
        end else begin
          trial_bits <= trial_bits + 13'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= '0;
      shift_byte_end <= 1'b0;
      shift_index <= '0;
      shift_symbol <= '0;
      shift_full <= 1'b0;
      check_byte_end <= 1'b0;
      check_index <= '0;
      check_symbol <= '0;
      check_full <= 1'b0;
      check_byte <= '0;
      distance <= '0;
    end else if (data_clear) begin
      window <= '0;
      shift_byte_end <= 1'b0;
      shift_index <= '0;
      shift_symbol <= '0;
      shift_full <= 1'b0;
      check_byte_end <= 1'b0;
      check_index <= '0;
      check_symbol <= '0;
      check_full <= 1'b0;
      check_byte <= '0;
      distance <= '0;
    end else begin
      if (bit_valid) begin
        window <= {window[30:0], bit_value};
        shift_byte_end <= bit_position == 3'd7;
        shift_index <= byte_count;
        shift_symbol <= next_symbol;
        shift_full <= window_full | (bit_position == 3'd7 && byte_count == 10'd3);
      end
      if (shift_valid) begin
        distance <= distance_sum;
        check_byte_end <= shift_byte_end;
        check_index <= shift_index;
        check_symbol <= shift_symbol;
        check_full <= shift_full;
        check_byte <= window[7:0];
      end
    end
  end

  // pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_valid <= 1'b0;
      done <= 1'b0;
      found <= 1'b0;
    end else if (clear | flush) begin
      byte_valid <= 1'b0;
      done <= 1'b0;
      found <= 1'b0;
    end else begin
      byte_valid <= check_valid & check_byte_end & pass_mode;
      done <= check_valid & check_byte_end & pass_mode & (check_index == 10'd517);
      found <= check_valid & ~pass_mode & search_hit;
    end
  end

  // marker results, held until the next start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_ok <= 1'b0;
      start_inv <= 1'b0;
      end_ok <= 1'b0;
      end_inv <= 1'b0;
    end else if (clear | start) begin
      start_ok <= 1'b0;
      start_inv <= 1'b0;
      end_ok <= 1'b0;
      end_inv <= 1'b0;
    end else if (check_valid & check_byte_end & pass_mode) begin
      if (check_index == 10'd3) begin
        start_ok <= matched;
        start_inv <= inverted;
      end
      if (check_index == 10'd517) begin
        end_ok <= matched;
        end_inv <= inverted;
      end
    end
  end

  // first symbol of the marker lies 31 bits, 62 symbols, before its last bit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_data <= '0;
      byte_index <= '0;
      found_sym <= '0;
      found_inv <= 1'b0;
    end else if (clear) begin
      byte_data <= '0;
      byte_index <= '0;
      found_sym <= '0;
      found_inv <= 1'b0;
    end else begin
      if (check_valid & check_byte_end & pass_mode) begin
        byte_data <= check_byte;
        byte_index <= check_index;
      end
      if (check_valid & ~pass_mode & search_hit) begin
        found_sym <= check_symbol - 16'd62;
        found_inv <= inverted;
      end
    end
  end

endmodule
