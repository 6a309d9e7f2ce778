// Interleaver chunk packers
//
// Words read from the banks come back four cycles after their choice, one or two of
// one line at a time. We append their bytes to the line's partial chunk and move whole
// 64-bit chunks into the line's chunk queue, whose head drives ck_data. Once the queue
// is empty, the read scheduler finds the line dry and no read of the line is in flight,
// the partial chunk itself is offered, with its byte count on ck_len, so that every byte
// read reaches the bit extractor. A line may only read as many bytes as its credit, which
// counts the free bytes of its queue and partial chunk less the bytes in flight.
//
// A byte's credit comes back about seven cycles after the choice that spends it, so at one
// word a cycle some 56 bytes are in flight. At two tones a cycle a turn takes at most 29
// bits a cycle and a queue of six chunks leaves ample lead. At four tones a cycle a turn
// takes up to 58 bits a cycle; there ten chunks keep five or six queued for the line in turn
// (one or two with six), enough to cover the two-part read of a last word that its framer
// has not written to its end.

module txenc_ilv_pack
  import txenc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [LINES-1:0]           running,
  input  logic [LINES-1:0]           line_en,
  input  logic [LINES-1:0]           dry,

  input  logic                       rd_valid,
  input  logic [1:0]                 rd_line,
  input  logic [4:0]                 rd_bytes,
  output logic [LINES-1:0][6:0]      credit,

  input  logic                       ret_valid,
  input  logic [1:0]                 ret_line,
  input  logic [1:0]                 ret_bank_a,
  input  logic [3:0]                 ret_len_a,
  input  logic [2:0]                 ret_start_a,
  input  logic                       ret_b,
  input  logic [1:0]                 ret_bank_b,
  input  logic [3:0]                 ret_len_b,
  input  logic [3:0][63:0]           bank_dout,

  output logic [LINES-1:0]           ck_valid,
  input  logic [LINES-1:0]           ck_ready,
  output logic [LINES-1:0][63:0]     ck_data,
  output logic [LINES-1:0][2:0]      ck_len
);

  localparam int DEPTH = (TONES_PER_CYCLE > 2) ? 10 : 6;
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam logic [6:0] CREDIT_FULL = 7'(8 * DEPTH + 7);

  logic [LINES-1:0][DEPTH-1:0][63:0] chunk;
  logic [LINES-1:0][COUNT_W-1:0]     chunk_count;
  logic [LINES-1:0][55:0]            partial;
  logic [LINES-1:0][2:0]             partial_count;

  logic [63:0]  word_a;
  logic [127:0] pair;
  logic [183:0] shifted;
  logic [183:0] joined;
  logic [2:0]   have;
  logic [4:0]   total;
  logic [1:0]   new_chunks;
  logic [55:0]  rest;
  logic [LINES-1:0][6:0] credit_q;
  logic [LINES-1:0]      ck_pop;
  logic [LINES-1:0]      offer_partial;
  logic [LINES-1:0][1:0] quiet;

  // Returned bytes after the line's partial chunk
  assign word_a = bank_dout[ret_bank_a] >> {ret_start_a, 3'd0};
  assign pair = {bank_dout[ret_bank_b], word_a};
  assign have = partial_count[ret_line];
  assign shifted = {56'd0, pair} << {have, 3'd0};

  always_comb begin
    for (int i = 0; i < 23; i++) begin
      if (5'(i) < {2'd0, have}) begin
        joined[8 * i +: 8] = partial[ret_line][8 * (i % 7) +: 8];
      end else begin
        joined[8 * i +: 8] = shifted[8 * i +: 8];
      end
    end
  end

  assign total = {2'd0, have} + {1'b0, ret_len_a} + (ret_b ? {1'b0, ret_len_b} : 5'd0);
  assign new_chunks = total[4] ? 2'd2 : (total[3] ? 2'd1 : 2'd0);

  always_comb begin
    case (new_chunks)
      2'd2: rest = joined[183:128];
      2'd1: rest = joined[119:64];
      default: rest = joined[55:0];
    endcase
  end

  // A line leaving and re-entering the enabled state shows no chunk of its old run
  assign ck_pop = ck_valid & ck_ready;

  // A chunk taken this cycle frees its bytes for the next choice
  always_comb begin
    for (int l = 0; l < LINES; l++) begin
      credit[l] = credit_q[l] + (ck_pop[l] ? (offer_partial[l] ? {4'd0, partial_count[l]} : 7'd8) : 7'd0);
    end
  end

  // Cycles since the line's last read, whose bytes return three cycles after rd_valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet <= '0;
    end else begin
      for (int l = 0; l < LINES; l++) begin
        if (rd_valid && rd_line == 2'(l)) begin
          quiet[l] <= '0;
        end else if (quiet[l] != 2'd3) begin
          quiet[l] <= quiet[l] + 2'd1;
        end
      end
    end
  end

  // Bytes above the count are cleared for the window's OR
  always_comb begin
    for (int l = 0; l < LINES; l++) begin
      offer_partial[l] = (chunk_count[l] == '0) & dry[l] & (partial_count[l] != 3'd0)
                       & (quiet[l] == 2'd3) & ~(ret_valid & (ret_line == 2'(l)));
      ck_valid[l] = ((chunk_count[l] != '0) | offer_partial[l]) & running[l] & line_en[l];
      ck_data[l] = chunk[l][0];
      ck_len[l] = 3'd0;
      if (offer_partial[l]) begin
        for (int i = 0; i < 8; i++) begin
          ck_data[l][8 * i +: 8] = (3'(i) < partial_count[l] && i < 7) ? partial[l][8 * (i % 7) +: 8] : 8'd0;
        end
        ck_len[l] = partial_count[l];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chunk_count <= '0;
      partial_count <= '0;
      credit_q <= '0;
    end else begin
      for (int l = 0; l < LINES; l++) begin
        logic       arrive;
        logic [COUNT_W-1:0] after_pop;
        arrive = ret_valid & (ret_line == 2'(l));
        after_pop = chunk_count[l] - COUNT_W'(ck_pop[l]);
        if (!running[l]) begin
          chunk_count[l] <= '0;
          partial_count[l] <= '0;
          credit_q[l] <= CREDIT_FULL;
        end else begin
          if (ck_pop[l] && offer_partial[l]) begin
            partial_count[l] <= '0;
          end else begin
            chunk_count[l] <= after_pop + (arrive ? COUNT_W'(new_chunks) : COUNT_W'(0));
            if (arrive) begin
              partial_count[l] <= total[2:0];
            end
          end
          credit_q[l] <= credit[l] - ((rd_valid && rd_line == 2'(l)) ? {2'd0, rd_bytes} : 7'd0);
        end
      end
    end
  end

  // Chunk queues, head first
  always_ff @(posedge clk) begin
    for (int l = 0; l < LINES; l++) begin
      logic       arrive;
      logic [COUNT_W-1:0] after_pop;
      arrive = ret_valid & (ret_line == 2'(l));
      after_pop = chunk_count[l] - COUNT_W'(ck_pop[l]);
      if (arrive) begin
        partial[l] <= rest;
      end
      for (int i = 0; i < DEPTH; i++) begin
        if (arrive && new_chunks != 2'd0 && COUNT_W'(i) == after_pop) begin
          chunk[l][i] <= joined[63:0];
        end else if (arrive && new_chunks == 2'd2 && COUNT_W'(i) == after_pop + COUNT_W'(1)) begin
          chunk[l][i] <= joined[127:64];
        end else if (ck_pop[l] && i < DEPTH - 1) begin
          chunk[l][i] <= chunk[l][i + 1];
        end
      end
    end
  end

  for (genvar l = 0; l < LINES; l++) begin : g_check
    chunk_room : assert property (@(posedge clk) disable iff (!rst_n)
      !running[l] || chunk_count[l] <= COUNT_W'(DEPTH));
  end

endmodule
