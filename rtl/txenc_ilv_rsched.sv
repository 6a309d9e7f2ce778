// Interleaver bank scheduling
//
// Each line keeps a window of its next six words to read, with their bank, address and
// byte count, refilled from the count of the cycle before so that the refill never waits
// for the choice. A registered count of how many leading words are written and fit in the
// line's packer is taken one cycle late and reduced by the words read in that cycle. A head
// word not yet written to its end may give up its bytes before the line's chunk boundary
// first, so that no chunk waits for later positions. A line whose framer has given the ring
// no byte for IDLE_CYCLES cycles and whose head word is not written to its end is dry: it reads
// the bytes of that word that are written, and the packer passes on its partial chunk. A line
// that is merely fed slowly is not dry, so its stream is not cut into short chunks. Every
// cycle one line (the active line first, then the following lines in turn) is chosen to
// read one word, or two in different banks; the choice is registered, and the bank command
// follows one cycle later, so each bank that no read claims writes its queue head.

module txenc_ilv_rsched
  import txenc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       bist_active,
  input  logic [LINES-1:0]           running,
  input  logic [1:0]                 active_line,

  input  logic [LINES-1:0]           skew,
  input  logic [LINES-1:0]           gray,

  input  logic                       init_valid,
  input  logic [1:0]                 init_line,
  input  logic [13:0]                init_p0,

  input  logic [LINES-1:0][15:0]     avail,
  input  logic [LINES-1:0][6:0]      credit,
  input  logic                       take_valid,
  input  logic [1:0]                 take_line,

  input  logic [3:0]                 head_valid,
  input  logic [3:0][10:0]           head_addr,
  input  logic [3:0][3:0]            head_member,
  input  logic [3:0][2:0]            head_store,
  output logic [3:0]                 pop,

  output logic [3:0]                 cmd_req,
  output logic [3:0]                 cmd_wen,
  output logic [3:0][10:0]           cmd_addr,
  output logic [3:0][3:0]            cmd_member,
  output logic [3:0][2:0]            cmd_store,

  output logic                       rd_valid,
  output logic [1:0]                 rd_line,
  output logic [4:0]                 rd_bytes,

  output logic                       ret_valid,
  output logic [1:0]                 ret_line,
  output logic [1:0]                 ret_bank_a,
  output logic [3:0]                 ret_len_a,
  output logic [2:0]                 ret_start_a,
  output logic                       ret_b,
  output logic [1:0]                 ret_bank_b,
  output logic [3:0]                 ret_len_b,
  output logic [LINES-1:0]           dry
);

  localparam int WIN = 6;

  // Framer pauses shorter than this leave a line's stream in whole chunks
  localparam logic [3:0] IDLE_CYCLES = 4'd15;

  // Read windows
  logic [LINES-1:0][WIN-1:0][14:0] win_word;
  logic [LINES-1:0][2:0]          win_count;
  logic [LINES-1:0][10:0]         next_word;
  logic [LINES-1:0]               fresh;
  logic [LINES-1:0][2:0]          first_start;
  logic [LINES-1:0][2:0]          ready_words;
  logic [LINES-1:0][1:0]          taken_prev;
  logic [LINES-1:0]               part_ready;
  logic [LINES-1:0][2:0]          part_len;
  logic [LINES-1:0]               part_prev;
  logic [LINES-1:0][3:0]          idle_count;
  logic [LINES-1:0]               head_open;

  // Choice
  logic [LINES-1:0][2:0] usable;
  logic [LINES-1:0]      part_usable;
  logic [LINES-1:0]      wants;
  logic [LINES-1:0]      pair_ok;
  logic                  a_valid;
  logic [1:0]            a_line;
  logic                  b_valid;
  logic [14:0]           word0;
  logic [14:0]           word1;
  logic [3:0]            len0;
  logic [3:0]            len1;
  logic                  part;
  logic [3:0]            read0;
  logic [LINES-1:0][1:0] taken;
  logic [LINES-1:0]      part_taken;
  logic [1:0]            first_line;

  // Chosen reads, one cycle ahead of the bank command
  logic                  sel_b;
  logic [14:0]           sel_word0;
  logic [14:0]           sel_word1;
  logic [2:0]            sel_start;

  // Return tags, one stage per cycle of the bank read
  logic       tag1_valid;
  logic [1:0] tag1_line;
  logic [1:0] tag1_bank_a;
  logic [3:0] tag1_len_a;
  logic [2:0] tag1_start_a;
  logic       tag1_b;
  logic [1:0] tag1_bank_b;
  logic [3:0] tag1_len_b;
  logic       tag2_valid;
  logic [1:0] tag2_line;
  logic [1:0] tag2_bank_a;
  logic [3:0] tag2_len_a;
  logic [2:0] tag2_start_a;
  logic       tag2_b;
  logic [1:0] tag2_bank_b;
  logic [3:0] tag2_len_b;

  // Bank of ring word w, as the write side places it
  function automatic logic [1:0] word_bank(input logic [10:0] w, input logic skewed, input logic gray_order);
    logic [1:0] skew_bits;
    logic [1:0] gray_bits;
    skew_bits = {w[2] ^ w[3], w[3] ^ w[7]} & {2{skewed}};
    gray_bits = {w[4], w[3] ^ w[4]} & {2{gray_order}};
    return w[1:0] ^ skew_bits ^ gray_bits;
  endfunction

  // Words ready to read: written, and room in the packer
  function automatic logic avail_covers(input logic [15:0] have, input logic [5:0] need);
    return ~have[15] & ((have[14:6] != 9'd0) | (have[5:0] >= need));
  endfunction

  // Leading words that fit
  function automatic logic [2:0] leading(input logic [3:0] ok);
    if (!ok[0]) begin
      return 3'd0;
    end else if (!ok[1]) begin
      return 3'd1;
    end else if (!ok[2]) begin
      return 3'd2;
    end else if (!ok[3]) begin
      return 3'd3;
    end
    return 3'd4;
  endfunction

  // The active line only orders the choice, so a cycle's delay costs nothing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_line <= '0;
    end else begin
      first_line <= active_line;
    end
  end

  // Choice of the reading line
  always_comb begin
    for (int l = 0; l < LINES; l++) begin
      usable[l] = ready_words[l] - {1'b0, taken_prev[l]};
      part_usable[l] = part_ready[l] & (taken_prev[l] == 2'd0) & ~part_prev[l];
      wants[l] = running[l] & ~bist_active & ((usable[l] != 3'd0) | part_usable[l]);
      pair_ok[l] = (usable[l] >= 3'd2) & (win_word[l][0][3:0] == 4'd8)
                 & (win_word[l][1][14:13] != win_word[l][0][14:13]);
    end
    a_valid = 1'b0;
    a_line = first_line;
    for (int p = LINES - 1; p >= 0; p--) begin
      if (wants[first_line + 2'(p)]) begin
        a_valid = 1'b1;
        a_line = first_line + 2'(p);
      end
    end
  end

  assign word0 = win_word[a_line][0];
  assign word1 = win_word[a_line][1];
  assign len0 = word0[3:0];
  assign len1 = word1[3:0];

  // A line with no whole word ready reads the head word's bytes up to its chunk boundary
  assign part = (usable[a_line] == 3'd0);
  assign read0 = part ? {1'b0, part_len[a_line]} : len0;

  // The second word goes after a full first word, so the packer places both with one shift
  assign b_valid = a_valid & pair_ok[a_line];

  always_comb begin
    for (int l = 0; l < LINES; l++) begin
      taken[l] = '0;
      part_taken[l] = 1'b0;
      if (a_valid && a_line == 2'(l)) begin
        if (part) begin
          part_taken[l] = 1'b1;
        end else begin
          taken[l] = b_valid ? 2'd2 : 2'd1;
        end
      end
    end
  end

  // Chosen reads. The ring and packer counts take their bytes one cycle after the choice,
  // and the banks get the command one cycle after that.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      rd_line <= '0;
      rd_bytes <= '0;
      sel_b <= 1'b0;
    end else begin
      rd_valid <= a_valid;
      rd_line <= a_line;
      rd_bytes <= {1'b0, read0} + (b_valid ? {1'b0, len1} : 5'd0);
      sel_b <= b_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (a_valid) begin
      sel_word0 <= {word0[14:4], read0};
      sel_word1 <= word1;
      sel_start <= 3'(4'd8 - len0);
    end
  end

  // Bank commands
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic read_here;
      logic write_here;
      logic head_run;
      read_here = (rd_valid & (sel_word0[14:13] == 2'(b))) | (rd_valid & sel_b & (sel_word1[14:13] == 2'(b)));
      head_run = running[head_addr[b][10:9]];
      write_here = head_valid[b] & head_run & ~read_here & ~bist_active;
      pop[b] = head_valid[b] & (~head_run | write_here);
    end
  end

  // The bank requests take the reset only at clock edges, and the addresses
  // none, so that a core reset never changes a macro pin inside its setup
  // window.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      logic read_a;
      logic read_b;
      logic write_here;
      read_a = rd_valid & (sel_word0[14:13] == 2'(b));
      read_b = rd_valid & sel_b & (sel_word1[14:13] == 2'(b));
      write_here = pop[b] & running[head_addr[b][10:9]];
      if (!rst_n) begin
        cmd_req[b] <= 1'b0;
        cmd_wen[b] <= 1'b0;
      end else begin
        cmd_req[b] <= read_a | read_b | write_here;
        cmd_wen[b] <= write_here;
      end
      if (read_a) begin
        cmd_addr[b] <= {rd_line, sel_word0[12:4]};
      end else if (read_b) begin
        cmd_addr[b] <= {rd_line, sel_word1[12:4]};
      end else if (write_here) begin
        cmd_addr[b] <= head_addr[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (pop[b] && running[head_addr[b][10:9]]) begin
        cmd_member[b] <= head_member[b];
        cmd_store[b] <= head_store[b];
      end
    end
  end

  // Return tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag1_valid <= 1'b0;
      tag2_valid <= 1'b0;
      ret_valid <= 1'b0;
    end else begin
      tag1_valid <= rd_valid;
      tag2_valid <= tag1_valid;
      ret_valid <= tag2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_valid) begin
      tag1_line <= rd_line;
      tag1_bank_a <= sel_word0[14:13];
      tag1_len_a <= sel_word0[3:0];
      tag1_start_a <= sel_start;
      tag1_b <= sel_b;
      tag1_bank_b <= sel_word1[14:13];
      tag1_len_b <= sel_word1[3:0];
    end
    tag2_line <= tag1_line;
    tag2_bank_a <= tag1_bank_a;
    tag2_len_a <= tag1_len_a;
    tag2_start_a <= tag1_start_a;
    tag2_b <= tag1_b;
    tag2_bank_b <= tag1_bank_b;
    tag2_len_b <= tag1_len_b;
    ret_line <= tag2_line;
    ret_bank_a <= tag2_bank_a;
    ret_len_a <= tag2_len_a;
    ret_start_a <= tag2_start_a;
    ret_b <= tag2_b;
    ret_bank_b <= tag2_bank_b;
    ret_len_b <= tag2_len_b;
  end

  // Window update per line. New words are appended by the count before this cycle's
  // reads, so the refill does not wait for the choice.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_word <= '0;
      win_count <= '0;
      next_word <= '0;
      fresh <= '0;
      first_start <= '0;
      ready_words <= '0;
      taken_prev <= '0;
      part_ready <= '0;
      part_len <= '0;
      part_prev <= '0;
      idle_count <= '0;
      head_open <= '0;
    end else begin
      for (int l = 0; l < LINES; l++) begin
        logic [1:0]  fill;
        logic [14:0] word_x;
        logic [14:0] word_y;
        logic [10:0] w1;
        logic [5:0]  cum;
        logic [3:0]  ok;
        logic [3:0]  first_len;
        logic [3:0]  cut;
        logic [5:0]  part_cum;
        logic        head_written;
        logic [5:0]  in_flight;
        logic        boundary;
        logic        tail;

        // New words from the read pointer
        first_len = fresh[l] ? 4'd8 - {1'b0, first_start[l]} : 4'd8;
        w1 = next_word[l] + 11'd1;
        word_x = {word_bank(next_word[l], skew[l], gray[l]), next_word[l][10:2], first_len};
        word_y = {word_bank(w1, skew[l], gray[l]), w1[10:2], 4'd8};

        if (!running[l]) begin
          fill = 2'd0;
        end else if (win_count[l] <= 3'(WIN - 2)) begin
          fill = 2'd2;
        end else begin
          fill = 2'(3'(WIN) - win_count[l]);
        end

        // Shift out the words read, append the new ones
        for (int i = 0; i < WIN; i++) begin
          logic [2:0] src;
          src = 3'(i) + {1'b0, taken[l]};
          if (src < win_count[l]) begin
            win_word[l][i] <= win_word[l][(src < 3'(WIN)) ? src : 3'(WIN - 1)];
          end else if (src == win_count[l]) begin
            win_word[l][i] <= word_x;
          end else begin
            win_word[l][i] <= word_y;
          end
        end
        win_count[l] <= win_count[l] - {1'b0, taken[l]} + {1'b0, fill};

        // A part read leaves the rest of the head word
        if (part_taken[l]) begin
          win_word[l][0][3:0] <= win_word[l][0][3:0] - {1'b0, part_len[l]};
        end

        if (fill != 2'd0) begin
          fresh[l] <= 1'b0;
        end
        next_word[l] <= next_word[l] + {9'd0, fill};

        // Leading words ready on this cycle's window. The written and credit counts see
        // a read one cycle late, so its bytes start the sum.
        cum = (rd_valid && rd_line == 2'(l)) ? {1'b0, rd_bytes} : 6'd0;
        for (int i = 0; i < 4; i++) begin
          cum = cum + {2'd0, win_word[l][i][3:0]};
          ok[i] = (3'(i) < win_count[l]) & avail_covers(avail[l], cum) & (credit[l] >= {1'b0, cum});
          if (i == 0) begin
            head_written = avail_covers(avail[l], cum);
          end
        end
        ready_words[l] <= running[l] ? leading(ok) : 3'd0;
        taken_prev[l] <= taken[l];

        // Chunks of the line's stream start at byte lane first_start of a word, so when P0 is
        // not a multiple of 8 a chunk ends inside a word. Its bytes up to that lane are read on
        // their own once written, since the rest of the word may belong to positions that the
        // framer has not sent yet. A dry line reads whatever of its head word is written.
        in_flight = (rd_valid && rd_line == 2'(l)) ? {1'b0, rd_bytes} : 6'd0;
        cut = {1'b0, first_start[l]} + win_word[l][0][3:0];
        part_cum = in_flight + {3'd0, cut[2:0]};
        boundary = cut[3] & (cut[2:0] != 3'd0) & avail_covers(avail[l], part_cum)
                 & (credit[l] >= {1'b0, part_cum});
        tail = (idle_count[l] == IDLE_CYCLES) & ~avail[l][15] & (avail[l][5:0] > in_flight)
             & (credit[l] >= {1'b0, avail[l][5:0]});
        part_ready[l] <= running[l] & (win_count[l] != 3'd0) & ~head_written & (boundary | tail);
        part_len[l] <= boundary ? cut[2:0] : 3'(avail[l][5:0] - in_flight);
        part_prev[l] <= part_taken[l];

        if (!running[l] || (take_valid && take_line == 2'(l))) begin
          idle_count[l] <= '0;
        end else if (idle_count[l] != IDLE_CYCLES) begin
          idle_count[l] <= idle_count[l] + 4'd1;
        end
        head_open[l] <= running[l] & (win_count[l] != 3'd0) & ~head_written;

        // Line start
        if (init_valid && init_line == 2'(l)) begin
          win_count[l] <= '0;
          ready_words[l] <= '0;
          taken_prev[l] <= '0;
          part_ready[l] <= 1'b0;
          part_prev[l] <= 1'b0;
          idle_count[l] <= '0;
          head_open[l] <= 1'b0;
          fresh[l] <= 1'b1;
          first_start[l] <= init_p0[2:0];
          next_word[l] <= init_p0[13:3];
        end
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LINES; l++) begin
      dry[l] = running[l] & (idle_count[l] == IDLE_CYCLES) & head_open[l];
    end
  end

  window_order : assert property (@(posedge clk) disable iff (!rst_n)
    !a_valid || usable[a_line] <= 3'd4);

endmodule
