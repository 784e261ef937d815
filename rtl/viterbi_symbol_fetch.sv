module viterbi_symbol_fetch (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           clear,
  input  logic           data_clear,
  input  logic           restart,
  input  logic           enable,
  input  logic           realign,
  input  logic           hold,
  input  logic [15:0]    soft_count,
  output logic           soft_rd_req,
  output logic [9:0]     soft_rd_addr,
  input  logic           soft_rd_gnt,
  input  logic           soft_rd_valid,
  input  logic [29:0]    soft_rd_data,
  input  logic           branch_take,
  output logic           branch_valid,
  output logic [3:0][3:0] branch_metrics,
  output logic [15:0]    realign_base
);

  logic [15:0]     written_count;
  logic [15:0]     symbol_index;
  logic [9:0]      word_address;
  logic [3:0]      slot;
  logic [29:0]     word;
  logic            word_valid;
  logic            read_pending;
  logic            half;
  logic            skip;
  logic [2:0]      first_symbol;
  logic [15:0]     backlog;
  logic            available;
  logic [2:0]      symbol;
  logic            deliver;

  // symbol k is readable while soft_count - k lies in 1 to 32767
  assign backlog = written_count - symbol_index;
  assign available = (backlog != 16'd0) & ~backlog[15];

  assign soft_rd_req = enable & ~word_valid & ~read_pending & available;
  assign soft_rd_addr = word_address;

  assign symbol = word[2:0];
  assign deliver = enable & word_valid & available & ~realign & ~hold & (skip | ~half | ~branch_valid);

  // a trial holds at its last pair, so the symbol after it is skipped
  assign realign_base = symbol_index + 16'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_count <= '0;
      symbol_index <= '0;
      word_address <= '0;
      slot <= '0;
      word_valid <= 1'b0;
      read_pending <= 1'b0;
      half <= 1'b0;
      skip <= 1'b0;
      branch_valid <= 1'b0;
    end else if (clear | restart) begin
      written_count <= '0;
      symbol_index <= '0;
      word_address <= '0;
      slot <= '0;
      word_valid <= 1'b0;
      read_pending <= 1'b0;
      half <= 1'b0;
      skip <= 1'b0;
      branch_valid <= 1'b0;
    end else begin
      written_count <= soft_count;

      // word read
      if (soft_rd_req & soft_rd_gnt) begin
        read_pending <= 1'b1;
      end
      if (soft_rd_valid & read_pending) begin
        read_pending <= 1'b0;
        word_valid <= 1'b1;
      end

      // symbol stream
      if (deliver) begin
        symbol_index <= symbol_index + 16'd1;
        if (slot == 4'd9) begin
          slot <= '0;
          word_address <= word_address + 10'd1;
          word_valid <= 1'b0;
        end else begin
          slot <= slot + 4'd1;
        end
      end

      // pair assembly
      if (branch_take) begin
        branch_valid <= 1'b0;
      end
      if (realign) begin
        skip <= 1'b1;
      end else if (deliver) begin
        if (skip) begin
          skip <= 1'b0;
        end else if (!half) begin
          half <= 1'b1;
        end else begin
          half <= 1'b0;
          branch_valid <= 1'b1;
        end
      end
    end
  end

  // soft word, first symbol of the pair, branch metrics indexed by code {c1, c2}
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
      first_symbol <= '0;
      branch_metrics <= '0;
    end else if (data_clear) begin
      word <= '0;
      first_symbol <= '0;
      branch_metrics <= '0;
    end else begin
      if (soft_rd_valid & read_pending) begin
        word <= soft_rd_data;
      end else if (deliver) begin
        word <= {3'd0, word[29:3]};
      end

      if (deliver & ~skip & ~half) begin
        first_symbol <= symbol;
      end

      if (deliver & ~skip & half) begin
        branch_metrics[0] <= {1'b0, first_symbol} + {1'b0, symbol};
        branch_metrics[1] <= {1'b0, first_symbol} + {1'b0, ~symbol};
        branch_metrics[2] <= {1'b0, ~first_symbol} + {1'b0, symbol};
        branch_metrics[3] <= {1'b0, ~first_symbol} + {1'b0, ~symbol};
      end
    end
  end

endmodule
