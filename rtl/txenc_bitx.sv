// Bit extractor and trellis recursion
//
// Each line keeps a 128-bit window of its interleaved stream (bit 0 is the next bit) and a count of the
// valid bits in it, which carry over to the line's next symbol. In one register stage the word in the
// issue register takes the data bits of its pairs from its line's window, runs them through the chained
// trellis steps and shifts the window on, while the chunk at the head of the line's queue, of up to 64
// bits, is appended whenever at most 64 bits remain. A line out of turn refills through the same path in
// the cycles when no word waits in the issue register. Chunks reach the windows through a registered
// grant, a transit register and a small queue per line. The interleaver passes a short chunk only when it
// had no more bytes of the line; the queue joins the bytes that follow such a chunk to it, so every entry
// but the last holds a whole 64-bit chunk. At four tones a cycle the queue also takes a chunk behind a
// short last entry when it holds three entries, so that the short entry is joined before a turn reaches it.
module txenc_bitx
  import txenc_pkg::*;
#(
  localparam int LINE_W = $clog2(LINES),
  localparam int PAIRS = PAIRS_PER_CYCLE,
  localparam int TAKE_W = BITS_W + 1,
  localparam int TOTAL_W = BITS_W + 2,
  localparam int VALUE_W = (1 << BITS_W) - 1,
  localparam int CHUNK_W = SRAM_DW,
  localparam int LEN_W = $clog2(CHUNK_W / 8)
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic [LINES-1:0]                        line_en,
  input  logic                                    bist_active,
  input  logic                                    out_full,
  input  logic [LINE_W-1:0]                       active_line,

  // interleaver chunks
  input  logic [LINES-1:0]                        ck_valid,
  output logic [LINES-1:0]                        ck_ready,
  input  logic [LINES-1:0][CHUNK_W-1:0]           ck_data,
  input  logic [LINES-1:0][LEN_W-1:0]             ck_len,

  // issue register
  input  logic                                    s1_valid,
  input  logic [LINE_W-1:0]                       s1_line,
  input  logic                                    s1_first,
  input  logic                                    s1_last,
  input  logic                                    s1_swap,
  input  logic [TONES_PER_CYCLE-1:0]              s1_tvalid,
  input  logic [TONES_PER_CYCLE-1:0][TONE_W-1:0]  s1_tone,
  input  logic [PAIRS-1:0][BITS_W-1:0]            s1_bits_x,
  input  logic [PAIRS-1:0][BITS_W-1:0]            s1_bits_y,
  input  logic [PAIRS-1:0]                        s1_coded,
  input  logic [PAIRS-1:0]                        s1_term,
  input  logic [PAIRS-1:0][TAKE_W-1:0]            s1_take,
  input  logic [TOTAL_W-1:0]                      s1_total,
  input  logic                                    issue,
  input  logic [LINE_W-1:0]                       issue_line,
  input  logic [TOTAL_W-1:0]                      issue_total,
  output logic                                    bits_short,
  output logic [LINES-1:0]                        ample,

  // recursion register
  output logic                                    rx_valid,
  output logic [LINE_W-1:0]                       rx_line,
  output logic                                    rx_first,
  output logic                                    rx_last,
  output logic                                    rx_swap,
  output logic [TONES_PER_CYCLE-1:0]              rx_tvalid,
  output logic [TONES_PER_CYCLE-1:0][TONE_W-1:0]  rx_tone,
  output logic [TONES_PER_CYCLE-1:0][BITS_W-1:0]  rx_bits,
  output logic [TONES_PER_CYCLE-1:0][VALUE_W-1:0] rx_value
);

  localparam int WINDOW_W = 2 * CHUNK_W;
  localparam int FILL_W = $clog2(WINDOW_W) + 1;
  localparam int DATA_W = 2 * VALUE_W - 1;
  localparam int OFFSET_W = TOTAL_W;
  localparam int MAX_TAKE = PAIRS * DATA_W;

  logic [LINES-1:0][WINDOW_W-1:0] window;
  logic [LINES-1:0][FILL_W-1:0]   fill;
  logic [3:0]                     state;
  logic [LINE_W-1:0]              refill_line;

  // Chunk transfer from the interleaver
  // ck_ready comes from a register and grants one line a cycle, the line in
  // turn first. A granted chunk crosses in two register stages, the transit
  // register and then the line's queue of three, which keeps one chunk a cycle
  // for the line in turn and the first chunks of the other lines at hand.
  // A chunk that reaches a queue whose last entry is short fills that entry up
  // to 64 bits, and only its remaining bytes take a new entry.
  // At four tones a cycle a turn takes up to 58 bits a cycle, so a short last
  // entry must be joined before the window reaches it: there the grant's room
  // counts the whole chunks that the queue will hold, three at most, and a
  // fourth entry takes the short bytes that follow them.
  localparam bit  WIDE = TONES_PER_CYCLE > 2;
  localparam int QUEUE_DEPTH = WIDE ? 4 : 3;
  localparam int COUNT_W = $clog2(QUEUE_DEPTH + 1);

  logic [LINES-1:0]                          grant;
  logic [LINE_W-1:0]                         grant_line;
  logic                                      transit_valid;
  logic [LINE_W-1:0]                         transit_line;
  logic [CHUNK_W-1:0]                        transit_data;
  logic [LEN_W-1:0]                          transit_len;
  logic [LINES-1:0][COUNT_W-1:0]             queue_count;
  logic [LINES-1:0][QUEUE_DEPTH-1:0][CHUNK_W-1:0] queue;
  logic [LINES-1:0][QUEUE_DEPTH-1:0][LEN_W-1:0]   queue_len;
  logic [LINES-1:0]                          queue_push;
  logic [LINES-1:0]                          queue_pop;
  logic [LINES-1:0][COUNT_W-1:0]             count_next;
  logic [LINES-1:0][COUNT_W-1:0]             whole_next;
  logic [LINES-1:0]                          join_tail;
  logic [LINES-1:0]                          new_entry;
  logic [LEN_W-1:0]                          tail_len;
  logic [LEN_W:0]                            join_sum;
  logic [LEN_W-1:0]                          joined_len;
  logic [LEN_W-1:0]                          spill_len;
  logic [CHUNK_W-1:0]                        join_low;
  logic [CHUNK_W-1:0]                        join_high;
  logic [LINES-1:0]                          room;
  logic [LINES-1:0]                          grant_next;
  logic [LINE_W-1:0]                         grant_line_next;

  assign ck_ready = grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transit_valid <= 1'b0;
      transit_line <= '0;
    end else begin
      transit_valid <= |(ck_valid & grant);
      transit_line <= grant_line;
    end
  end

  always_ff @(posedge clk) begin
    transit_data <= ck_data[grant_line];
    transit_len <= ck_len[grant_line];
  end

  // Joining the transit chunk to a short last entry of its line's queue. A byte
  // count of 0 stands for a whole chunk. The transit chunk's first bytes fill the
  // entry from its count on (join_low), and the bytes that do not fit start a new
  // entry (join_high). Bytes above a chunk's count are 0, so both stay 0 above
  // their counts. A last entry that the window takes in this cycle is not joined.
  always_comb begin
    tail_len = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (queue_count[transit_line] == COUNT_W'(i + 1)) begin
        tail_len = queue_len[transit_line][i];
      end
    end
  end

  assign join_sum = {1'b0, tail_len} + ((transit_len == '0) ? (LEN_W + 1)'(CHUNK_W / 8) : {1'b0, transit_len});
  assign joined_len = join_sum[LEN_W] ? '0 : join_sum[LEN_W-1:0];
  assign spill_len = join_sum[LEN_W-1:0];
  assign join_low = transit_data << {tail_len, 3'd0};
  assign join_high = transit_data >> (CHUNK_W - {tail_len, 3'd0});

  // Queue levels and the next grant. A push takes at most one new entry, so the
  // room for a grant counts each push as one.
  always_comb begin
    for (int l = 0; l < LINES; l++) begin
      queue_push[l] = transit_valid & (transit_line == LINE_W'(l)) & line_en[l];
      join_tail[l] = queue_push[l] & (tail_len != '0) & ~(queue_pop[l] & (queue_count[l] == COUNT_W'(1)));
      new_entry[l] = queue_push[l] & (~join_tail[l] | (join_sum[LEN_W] & (spill_len != '0)));
      count_next[l] = queue_count[l] - COUNT_W'(queue_pop[l]) + COUNT_W'(queue_push[l]);
      if (WIDE) begin
        room[l] = line_en[l] & ({1'b0, whole_next[l]} + (COUNT_W + 1)'(grant[l]) < (COUNT_W + 1)'(3));
      end else begin
        room[l] = line_en[l] & ({1'b0, count_next[l]} + (COUNT_W + 1)'(grant[l]) < (COUNT_W + 1)'(QUEUE_DEPTH));
      end
    end
  end

  // Whole chunks in each line's queue after this cycle: its entries less a
  // short last one
  always_comb begin
    for (int l = 0; l < LINES; l++) begin
      logic [COUNT_W-1:0] entries;
      logic [LEN_W-1:0]   last_len;
      logic               short_last;
      entries = queue_count[l] - COUNT_W'(queue_pop[l]) + COUNT_W'(new_entry[l]);
      last_len = '0;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (queue_count[l] == COUNT_W'(i + 1)) begin
          last_len = queue_len[l][i];
        end
      end
      if (entries == '0) begin
        short_last = 1'b0;
      end else if (!queue_push[l]) begin
        short_last = last_len != '0;
      end else if (!join_tail[l]) begin
        short_last = transit_len != '0;
      end else begin
        short_last = new_entry[l] | (joined_len != '0);
      end
      whole_next[l] = entries - COUNT_W'(short_last);
    end
  end

  always_comb begin
    logic [LINE_W-1:0] line;
    grant_next = '0;
    grant_line_next = grant_line;
    for (int p = LINES - 1; p >= 0; p--) begin
      line = active_line + LINE_W'(p);
      if (room[line] && ck_valid[line]) begin
        grant_next = '0;
        grant_next[line] = 1'b1;
        grant_line_next = line;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant <= '0;
      grant_line <= '0;
      queue_count <= '0;
    end else begin
      grant <= grant_next;
      grant_line <= grant_line_next;
      for (int l = 0; l < LINES; l++) begin
        queue_count[l] <= line_en[l] ? queue_count[l] - COUNT_W'(queue_pop[l]) + COUNT_W'(new_entry[l]) : '0;
      end
    end
  end

  // Queues, head first
  always_ff @(posedge clk) begin
    for (int l = 0; l < LINES; l++) begin
      logic [COUNT_W-1:0] after_pop;
      after_pop = queue_count[l] - COUNT_W'(queue_pop[l]);
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (join_tail[l] && after_pop == COUNT_W'(i + 1)) begin
          queue[l][i] <= ((queue_pop[l] && i < QUEUE_DEPTH - 1) ? queue[l][i + 1] : queue[l][i]) | join_low;
          queue_len[l][i] <= joined_len;
        end else if (new_entry[l] && after_pop == COUNT_W'(i)) begin
          queue[l][i] <= join_tail[l] ? join_high : transit_data;
          queue_len[l][i] <= join_tail[l] ? spill_len : transit_len;
        end else if (queue_pop[l] && i < QUEUE_DEPTH - 1) begin
          queue[l][i] <= queue[l][i + 1];
          queue_len[l][i] <= queue_len[l][i + 1];
        end
      end
    end
  end

  for (genvar l = 0; l < LINES; l++) begin : g_check
    queue_room : assert property (@(posedge clk) disable iff (!rst_n)
      !(new_entry[l] && !queue_pop[l] && queue_count[l] == COUNT_W'(QUEUE_DEPTH)));
  end

  // Line served this cycle
  logic [LINE_W-1:0]   upd_line;
  logic [WINDOW_W-1:0] cur_window;
  logic [FILL_W-1:0]   cur_fill;
  logic                head_valid;
  logic [CHUNK_W-1:0]  head_data;
  logic [FILL_W-1:0]   head_bits;

  assign upd_line = s1_valid ? s1_line : refill_line;
  assign cur_window = window[upd_line];
  assign cur_fill = fill[upd_line];
  assign head_valid = (queue_count[upd_line] != '0);
  assign head_data = queue[upd_line][0];

  // A chunk's byte count of 0 stands for a whole chunk
  assign head_bits = (queue_len[upd_line][0] == '0) ? FILL_W'(CHUNK_W) : FILL_W'({queue_len[upd_line][0], 3'd0});

  // A word fires on a window that holds its own take. The compare is made a cycle ahead into the flag
  // covered, so it stays out of the recursion. The empty beat of a line gap takes no bits, so it never
  // waits for them.
  logic gap;
  logic fire;
  logic covered;

  assign gap = ~|s1_tvalid;
  assign bits_short = s1_valid & ~gap & ~covered;
  assign fire = s1_valid & ~out_full & (gap | covered);

  // Window update and refill
  logic [FILL_W-1:0]   fill_after;
  logic [FILL_W-1:0]   rest;
  logic                room_window;
  logic                refill;
  logic [WINDOW_W-1:0] kept;
  logic [WINDOW_W-1:0] placed;
  logic [WINDOW_W-1:0] next_window;
  logic [FILL_W-1:0]   next_fill;
  logic                write;

  assign fill_after = cur_fill - FILL_W'(s1_total);
  assign rest = fire ? fill_after : cur_fill;
  assign room_window = fire ? (fill_after <= FILL_W'(CHUNK_W)) : (cur_fill <= FILL_W'(CHUNK_W));
  assign refill = line_en[upd_line] & room_window & head_valid;
  assign kept = fire ? cur_window >> s1_total : cur_window;
  assign placed = {{CHUNK_W{1'b0}}, head_data} << rest;
  assign next_window = refill ? kept | placed : kept;
  assign next_fill = refill ? rest + head_bits : rest;
  assign write = fire | refill;

  always_comb begin
    queue_pop = '0;
    queue_pop[upd_line] = refill;
  end

  // Bits above the count stay zero, which the OR of a refill needs, so a disabled line is cleared
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= '0;
      fill <= '0;
      ample <= '0;
    end else begin
      for (int l = 0; l < LINES; l++) begin
        if (!line_en[l]) begin
          window[l] <= '0;
          fill[l] <= '0;
          ample[l] <= 1'b0;
        end else if (write && upd_line == LINE_W'(l)) begin
          window[l] <= next_window;
          fill[l] <= next_fill;
          ample[l] <= next_fill >= FILL_W'(MAX_TAKE);
        end
      end
    end
  end

  // Window against the take of the beat in the issue register next cycle: a new beat when one
  // issues, else the one that waits. A beat that fires without a new one leaves the register empty.
  logic [LINE_W-1:0]  next_line;
  logic [TOTAL_W-1:0] next_total;
  logic [FILL_W-1:0]  next_line_fill;

  assign next_line = issue ? issue_line : s1_line;
  assign next_total = issue ? issue_total : s1_total;
  assign next_line_fill = (upd_line == next_line) ? next_fill : fill[next_line];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      covered <= 1'b0;
    end else begin
      covered <= line_en[next_line] & (next_line_fill >= FILL_W'(next_total));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refill_line <= '0;
    end else if (!s1_valid) begin
      refill_line <= refill_line + LINE_W'(1);
    end
  end

  // Trellis steps of the pairs in order
  logic [PAIRS:0][3:0]                chain;
  logic [PAIRS-1:0][OFFSET_W-1:0]     offset;
  logic [PAIRS-1:0][VALUE_W-1:0]      pair_v;
  logic [PAIRS-1:0][VALUE_W-1:0]      pair_w;

  assign chain[0] = s1_first ? 4'd0 : state;

  always_comb begin : pair_offsets
    logic [OFFSET_W-1:0] sum;
    sum = '0;
    for (int p = 0; p < PAIRS; p++) begin
      offset[p] = sum;
      sum = sum + OFFSET_W'(s1_take[p]);
    end
  end

  generate
    for (genvar p = 0; p < PAIRS; p++) begin : g_pair
      logic [DATA_W-1:0] pair_data;

      assign pair_data = DATA_W'(cur_window >> offset[p]);

      txenc_tcm u_tcm (
        .bits_x     (s1_bits_x[p]),
        .bits_y     (s1_bits_y[p]),
        .coded      (s1_coded[p]),
        .term       (s1_term[p]),
        .data       (pair_data),
        .state      (chain[p]),
        .state_next (chain[p+1]),
        .v          (pair_v[p]),
        .w          (pair_w[p])
      );
    end
  endgenerate

  // Recursion register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_valid <= 1'b0;
    end else if (bist_active) begin
      rx_valid <= 1'b0;
    end else if (!out_full) begin
      rx_valid <= fire;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= '0;
      rx_line <= '0;
      rx_first <= 1'b0;
      rx_last <= 1'b0;
      rx_swap <= 1'b0;
      rx_tvalid <= '0;
      rx_tone <= '0;
      rx_bits <= '0;
      rx_value <= '0;
    end else if (fire) begin
      state <= chain[PAIRS];
      rx_line <= s1_line;
      rx_first <= s1_first;
      rx_last <= s1_last;
      rx_swap <= s1_swap;
      rx_tvalid <= s1_tvalid;
      rx_tone <= s1_tone;
      for (int p = 0; p < PAIRS; p++) begin
        rx_bits[2 * p] <= s1_bits_x[p];
        rx_bits[2 * p + 1] <= s1_bits_y[p];
        rx_value[2 * p] <= pair_v[p];
        rx_value[2 * p + 1] <= pair_w[p];
      end
    end
  end

endmodule
