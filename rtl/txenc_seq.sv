// Symbol sequencer
//
// A registered symbol strobe starts the turns, in order 0 to 3, of the enabled lines whose windows hold
// the bits of a beat, and skips the others; it flips the plane select of every line with its sync flag,
// except that a skipped line holds its flag until a strobe that it does not skip. During a turn the line's
// table words go one beat a cycle into the issue register, together with the counts of the chosen plane
// and the coded mark and data bit count of each pair, which leaves the recursion stage behind it only the
// extraction. No beat is issued in a cycle with a stall term set, and after the last beat of a line the
// line-gap term sends one empty beat down the pipeline, which idles the output for one cycle.
module txenc_seq
  import txenc_pkg::*;
#(
  localparam int LINE_W = $clog2(LINES),
  localparam int PAIRS = PAIRS_PER_CYCLE,
  localparam int TAKE_W = BITS_W + 1,
  localparam int TOTAL_W = BITS_W + 2
) (
  input  logic                                         clk,
  input  logic                                         rst_n,

  // symbol timer
  input  logic                                         st_strobe,
  input  logic [LINES-1:0]                             st_sync,

  // register file
  input  logic [LINES-1:0]                             line_en,
  input  logic                                         bist_active,
  output logic [LINES-1:0]                             plane,
  output logic [LINES-1:0]                             pend_clear,
  output logic [LINES-1:0]                             line_busy,
  output logic                                         strobe_overrun_set,
  output logic [LINES-1:0]                             line_skip_set,
  output logic [LINE_W-1:0]                            active_line,

  // table reader
  input  logic [LINES-1:0]                             tw_valid,
  output logic [LINES-1:0]                             tw_ready,
  input  logic [LINES-1:0][3:0][TONE_W-1:0]            tw_order,
  input  logic [LINES-1:0][3:0][BITS_W-1:0]            tw_cnt0,
  input  logic [LINES-1:0][3:0][BITS_W-1:0]            tw_cnt1,
  input  logic [LINES-1:0][3:0]                        tw_tvalid,
  input  logic [LINES-1:0]                             tw_last,
  input  logic [LINES-1:0][1:0]                        tw_term,
  output logic [LINES-1:0]                             sym_start,
  output logic [LINES-1:0]                             sym_plane,

  // stall terms from behind
  input  logic                                         out_full,
  input  logic                                         bits_short,
  input  logic [LINES-1:0]                             ample,

  // issue register
  output logic                                         s1_valid,
  output logic [LINE_W-1:0]                            s1_line,
  output logic                                         s1_first,
  output logic                                         s1_last,
  output logic                                         s1_swap,
  output logic [TONES_PER_CYCLE-1:0]                   s1_tvalid,
  output logic [TONES_PER_CYCLE-1:0][TONE_W-1:0]       s1_tone,
  output logic [PAIRS-1:0][BITS_W-1:0]                 s1_bits_x,
  output logic [PAIRS-1:0][BITS_W-1:0]                 s1_bits_y,
  output logic [PAIRS-1:0]                             s1_coded,
  output logic [PAIRS-1:0]                             s1_term,
  output logic [PAIRS-1:0][TAKE_W-1:0]                 s1_take,
  output logic [TOTAL_W-1:0]                           s1_total,

  // beat into the issue register, for the bit extractor's compare
  output logic                                         issue,
  output logic [LINE_W-1:0]                            issue_line,
  output logic [TOTAL_W-1:0]                           issue_total
);

  function automatic logic [LINE_W-1:0] lowest_line(input logic [LINES-1:0] mask);
    lowest_line = '0;
    for (int l = LINES - 1; l >= 0; l--) begin
      if (mask[l]) begin
        lowest_line = LINE_W'(l);
      end
    end
  endfunction

  // Strobe input register
  logic             strobe_q;
  logic [LINES-1:0] sync_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_q <= 1'b0;
      sync_q <= '0;
    end else begin
      strobe_q <= st_strobe;
      sync_q <= st_sync;
    end
  end

  // Symbol state
  logic [LINES-1:0]  pending;
  logic [LINE_W-1:0] cur_line;
  logic              turn_first;
  logic [LINES-1:0]  swap_mask;
  logic              line_gap;
  logic              half;

  logic              busy;
  logic              start;
  logic [LINES-1:0]  held;
  logic [LINES-1:0]  run;
  logic [LINES-1:0]  skip;
  logic [LINES-1:0]  apply;
  // flip is kept as a net: the plane and swap-mark updates take it, and Rev B's
  // metal-only change splits it (specification, Rev B)
  (* keep *)
  logic [LINES-1:0]  flip;
  logic [LINES-1:0]  todo_next;
  logic              in_turn;

  assign busy = |pending;
  assign start = strobe_q & ~busy & ~bist_active;
  assign in_turn = busy & ~bist_active;

  // Lines that run, lines skipped, flags applied
  assign run = line_en & ample;
  assign skip = line_en & ~ample;
  assign apply = (sync_q | held) & ~skip;
  assign flip = start ? apply : '0;

  // Sync flags held by skipped lines
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
    end else if (start) begin
      held <= (sync_q | held) & skip;
    end
  end

  // Table word buffers
  // Each line pulls its words from the table reader into a buffer of two, with
  // tw_ready from a register. Pulling starts with the symbol, after the plane
  // flip, so every word in a buffer belongs to the running symbol and carries
  // only the counts of its plane. It stops at the line's last word, because the
  // reader then restages the next symbol.
  localparam int WORD_W = 4 * TONE_W + 4 * BITS_W + 4 + 1 + 2;

  logic [LINES-1:0]                   pull;
  logic [LINES-1:0]                   take;
  logic [LINES-1:0][1:0]              count;
  logic [LINES-1:0][1:0][WORD_W-1:0]  slot_word;
  logic [LINES-1:0]                   push;
  logic [LINES-1:0]                   pop;
  logic [LINES-1:0][WORD_W-1:0]       push_word;

  assign tw_ready = take;

  always_comb begin
    for (int l = 0; l < LINES; l++) begin
      push[l] = tw_valid[l] & take[l];
      push_word[l] = {tw_term[l], tw_last[l], tw_tvalid[l],
                      plane[l] ? tw_cnt1[l] : tw_cnt0[l], tw_order[l]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pull <= '0;
      take <= '0;
      count <= '0;
    end else begin
      for (int l = 0; l < LINES; l++) begin
        logic [1:0] after_pop;
        logic [1:0] count_next;
        logic       pull_next;
        after_pop = count[l] - {1'b0, pop[l]};
        count_next = after_pop + {1'b0, push[l]};
        if (bist_active || !line_en[l]) begin
          pull_next = 1'b0;
          count_next = '0;
        end else if (start) begin
          pull_next = run[l];
        end else if (push[l] && tw_last[l]) begin
          pull_next = 1'b0;
        end else begin
          pull_next = pull[l];
        end
        pull[l] <= pull_next;
        take[l] <= pull_next & (count_next <= 2'd1);
        count[l] <= count_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LINES; l++) begin
      logic [1:0] after_pop;
      after_pop = count[l] - {1'b0, pop[l]};
      if (push[l] && after_pop == 2'd0) begin
        slot_word[l][0] <= push_word[l];
      end else if (pop[l]) begin
        slot_word[l][0] <= slot_word[l][1];
      end
      if (push[l] && after_pop == 2'd1) begin
        slot_word[l][1] <= push_word[l];
      end
    end
  end

  // Head word of the line in turn
  logic [3:0][TONE_W-1:0] head_order;
  logic [3:0][BITS_W-1:0] head_cnt;
  logic [3:0]             head_tvalid;
  logic                   head_last;
  logic [1:0]             head_term;

  assign {head_term, head_last, head_tvalid, head_cnt, head_order} = slot_word[cur_line][0];

  // Stall equation
  // line_gap is a flop that only this OR and the gap issue read, so the gap can be dropped by tying its
  // input low in metal. The gap goes down the pipeline as an empty beat, which the output turns into one
  // idle cycle, so back-pressure at the line switch cannot close it up.
  logic table_empty;
  logic stall;
  logic gap_issue;

  assign table_empty = (count[cur_line] == 2'd0);
  assign stall = out_full | bits_short | table_empty | line_gap;
  assign issue = in_turn & ~stall;
  assign gap_issue = line_gap & ~out_full & ~bits_short;

  // Word and turn boundaries
  logic word_done;
  logic last_beat;

  assign word_done = (TONES_PER_CYCLE != 2) | half | ~head_tvalid[2];
  assign last_beat = head_last & word_done;
  assign todo_next = (issue & last_beat) ? pending & ~(LINES'(1) << cur_line) : pending;

  always_comb begin
    pop = '0;
    pop[cur_line] = issue & word_done;
  end

  // Beat of this issue
  logic [TONES_PER_CYCLE-1:0]              beat_tvalid;
  logic [TONES_PER_CYCLE-1:0][TONE_W-1:0]  beat_tone;
  logic [TONES_PER_CYCLE-1:0][BITS_W-1:0]  beat_bits;
  logic [PAIRS-1:0]                        beat_coded;
  logic [PAIRS-1:0]                        beat_term;
  logic [PAIRS-1:0][TAKE_W-1:0]            beat_take;
  logic [TOTAL_W-1:0]                      beat_total;

  always_comb begin : beat_fields
    logic [1:0]        slot;
    logic [TAKE_W-1:0] sum;
    logic [TAKE_W-1:0] coset;
    for (int i = 0; i < TONES_PER_CYCLE; i++) begin
      slot = 2'(i) + {half, 1'b0};
      beat_tvalid[i] = head_tvalid[slot];
      beat_tone[i] = head_tvalid[slot] ? head_order[slot] : '0;
      beat_bits[i] = head_tvalid[slot] ? head_cnt[slot] : '0;
    end
    beat_total = '0;
    for (int p = 0; p < PAIRS; p++) begin
      beat_coded[p] = (beat_bits[2 * p] >= BITS_W'(2)) & (beat_bits[2 * p + 1] >= BITS_W'(2));
      beat_term[p] = head_term[1'(p) | half];
      sum = TAKE_W'(beat_bits[2 * p]) + TAKE_W'(beat_bits[2 * p + 1]);
      coset = beat_coded[p] ? (beat_term[p] ? TAKE_W'(3) : TAKE_W'(1)) : '0;
      beat_take[p] = sum - coset;
      beat_total = beat_total + TOTAL_W'(beat_take[p]);
    end
  end

  assign issue_line = cur_line;
  assign issue_total = beat_total;

  // Symbol state update
  // No word can issue in the start cycle, since the buffers fill only after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      cur_line <= '0;
      turn_first <= 1'b1;
      swap_mask <= '0;
      plane <= '0;
      line_gap <= 1'b0;
    end else if (bist_active) begin
      pending <= '0;
      turn_first <= 1'b1;
      line_gap <= 1'b0;
    end else if (start) begin
      pending <= run;
      cur_line <= lowest_line(run);
      turn_first <= 1'b1;
      swap_mask <= flip;
      plane <= plane ^ flip;
      line_gap <= line_gap & ~gap_issue;
    end else begin
      pending <= todo_next;
      if (issue && last_beat) begin
        cur_line <= lowest_line(todo_next);
      end
      turn_first <= (issue & last_beat) | (turn_first & ~issue);
      line_gap <= (issue & last_beat) | (line_gap & ~gap_issue);
    end
  end

  // Half word at two tones a cycle
  generate
    if (TONES_PER_CYCLE == 2) begin : g_half
      logic half_q;
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          half_q <= 1'b0;
        end else if (bist_active) begin
          half_q <= 1'b0;
        end else if (issue) begin
          half_q <= ~word_done;
        end
      end
      assign half = half_q;
    end else begin : g_whole
      assign half = 1'b0;
    end
  endgenerate

  // Marks to the register file and table reader
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pend_clear <= '0;
      sym_start <= '0;
      strobe_overrun_set <= 1'b0;
      line_skip_set <= '0;
    end else begin
      pend_clear <= flip;
      sym_start <= start ? run : '0;
      strobe_overrun_set <= strobe_q & busy & ~bist_active;
      line_skip_set <= start ? skip : '0;
    end
  end

  assign sym_plane = plane;

  // Line hint to the interleaver
  // The hint only orders the interleaver's reads, so it may come a cycle late,
  // and its own register lets the path to the west side start at a flop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_line <= '0;
    end else begin
      active_line <= cur_line;
    end
  end

  // A line stays busy until its last word has left the issue register
  always_comb begin
    line_busy = pending;
    if (start) begin
      line_busy = line_busy | run;
    end
    if (s1_valid) begin
      line_busy[s1_line] = 1'b1;
    end
  end

  // Issue register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else if (bist_active) begin
      s1_valid <= 1'b0;
    end else if (issue || gap_issue) begin
      s1_valid <= 1'b1;
    end else if (!out_full && !bits_short) begin
      s1_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_line <= '0;
      s1_first <= 1'b0;
      s1_last <= 1'b0;
      s1_swap <= 1'b0;
      s1_tvalid <= '0;
      s1_tone <= '0;
      s1_bits_x <= '0;
      s1_bits_y <= '0;
      s1_coded <= '0;
      s1_term <= '0;
      s1_take <= '0;
    end else if (issue) begin
      s1_line <= cur_line;
      s1_first <= turn_first;
      s1_last <= last_beat;
      s1_swap <= turn_first & swap_mask[cur_line];
      s1_tvalid <= beat_tvalid;
      s1_tone <= beat_tone;
      for (int p = 0; p < PAIRS; p++) begin
        s1_bits_x[p] <= beat_bits[2 * p];
        s1_bits_y[p] <= beat_bits[2 * p + 1];
      end
      s1_coded <= beat_coded;
      s1_term <= beat_term;
      s1_take <= beat_take;
    end else if (gap_issue) begin
      s1_first <= 1'b0;
      s1_last <= 1'b0;
      s1_swap <= 1'b0;
      s1_tvalid <= '0;
      s1_coded <= '0;
      s1_take <= '0;
    end
  end

  // The total is its own register only when it sums two pairs
  generate
    if (PAIRS > 1) begin : g_total
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          s1_total <= '0;
        end else if (issue) begin
          s1_total <= beat_total;
        end else if (gap_issue) begin
          s1_total <= '0;
        end
      end
    end else begin : g_single
      assign s1_total = TOTAL_W'(s1_take[0]);
    end
  endgenerate

endmodule
