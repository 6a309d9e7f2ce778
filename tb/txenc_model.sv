// Umnak-TXENC reference model
package txenc_model;

  import txenc_pkg::*;

  // One precoder beat, laid out as the pc_* ports
  typedef struct packed {
    logic [1:0] line;
    logic first;
    logic last;
    logic swap;
    logic [3:0] tone_valid;
    logic [3:0][TONE_W-1:0] tone;
    logic [3:0][COORD_W-1:0] x;
    logic [3:0][COORD_W-1:0] y;
  } beat_t;

  // Expected beat with its place in the run
  typedef struct {
    beat_t beat;
    int symbol;
    int index;
  } expect_t;

  // GF(256) with x^8+x^4+x^3+x^2+1
  int gf_exp[512];
  int gf_log[256];
  bit gf_ready = 0;

  function automatic void gf_init();
    int value;
    value = 1;
    for (int i = 0; i < 255; i++) begin
      gf_exp[i] = value;
      gf_log[value] = i;
      value = value << 1;
      if (value & 'h100)
        value = value ^ 'h11d;
    end
    for (int i = 255; i < 512; i++)
      gf_exp[i] = gf_exp[i - 255];
    gf_log[0] = 0;
    gf_ready = 1;
  endfunction

  function automatic int gf_mul(int a, int b);
    if (a == 0 || b == 0)
      return 0;
    return gf_exp[gf_log[a] + gf_log[b]];
  endfunction

  // Framer data byte f of a line, in a given enable epoch
  function automatic logic [7:0] data_byte(int unsigned seed, int line, int epoch, int f);
    logic [31:0] h;
    h = seed ^ (32'(line) * 32'h9e37_79b1) ^ (32'(epoch) * 32'h85eb_ca77) ^ (32'(f) * 32'hc2b2_ae3d);
    h = h ^ (h >> 15);
    h = h * 32'h2c1b_3c6d;
    h = h ^ (h >> 12);
    h = h * 32'h297a_2d39;
    h = h ^ (h >> 15);
    return h[7:0];
  endfunction

  function automatic int sign_extend(int value, int width);
    if ((value >> (width - 1)) & 1)
      return value - (1 << width);
    return value;
  endfunction

  // G.993.2, constellation mapper: the points of b = 3 by label, and for odd b from 5 the
  // top bits {Xc, Xc-1, Yc, Yc-1} indexed by the five MSBs (v(b-1) ... v(b-5))
  int three_x[8] = '{1, 3, -1, 1, -3, -1, 3, -3};
  int three_y[8] = '{1, -1, -1, -3, -3, 3, 3, 1};
  int top_bits[32] = '{'h0, 'h0, 'h0, 'h0, 'h3, 'h3, 'h3, 'h3, 'hc, 'hc, 'hc, 'hc, 'hf, 'hf, 'hf, 'hf,
                       'h4, 'h4, 'h8, 'h8, 'h1, 'h2, 'h1, 'h2, 'hd, 'he, 'hd, 'he, 'h7, 'h7, 'hb, 'hb};

  // QAM point of b bits v (v0 in bit 0)
  function automatic void qam_map(int b, int v, output int x, output int y);
    int xs;
    int ys;
    int c;
    int top;

    x = 0;
    y = 0;
    if (b == 0)
      return;
    if (b == 1) begin
      x = (v & 1) ? -1 : 1;
      y = x;
      return;
    end

    // even: X = (v(b-1) v(b-3) ... v1 1), Y = (v(b-2) ... v0 1)
    if (b % 2 == 0) begin
      xs = 0;
      ys = 0;
      for (int i = b - 1; i >= 0; i -= 2)
        xs = (xs << 1) | ((v >> i) & 1);
      for (int i = b - 2; i >= 0; i -= 2)
        ys = (ys << 1) | ((v >> i) & 1);
      x = sign_extend((xs << 1) | 1, b / 2 + 1);
      y = sign_extend((ys << 1) | 1, b / 2 + 1);
      return;
    end

    if (b == 3) begin
      x = three_x[v & 7];
      y = three_y[v & 7];
      return;
    end

    // odd from 5: X = (Xc Xc-1 v(b-4) v(b-6) ... v1 1), Y = (Yc Yc-1 v(b-5) ... v0 1)
    c = (b + 1) / 2;
    top = top_bits[(v >> (b - 5)) & 31];
    xs = (top >> 2) & 3;
    ys = top & 3;
    for (int i = b - 4; i >= 1; i -= 2)
      xs = (xs << 1) | ((v >> i) & 1);
    for (int i = b - 5; i >= 0; i -= 2)
      ys = (ys << 1) | ((v >> i) & 1);
    x = sign_extend((xs << 1) | 1, c + 1);
    y = sign_extend((ys << 1) | 1, c + 1);
  endfunction

  // State of one line: configuration, tables and its byte and bit streams
  class line_ref;
    int line;
    int n;
    int r;
    int k;
    int block;
    int depth;
    int tones;
    int p0;
    int depth_inverse;
    int g[17];

    logic [TONE_W-1:0] order[MAX_TONES];
    logic [3:0] counts[2][MAX_TONES];

    int unsigned seed;
    int epoch;
    logic [7:0] rs_out[$];
    logic [7:0] ilv_out[$];
    longint bit_pos;
    int end_state;

    function new(int line_number, int unsigned run_seed);
      line = line_number;
      seed = run_seed;
      epoch = 0;
      for (int i = 0; i < MAX_TONES; i++) begin
        order[i] = 0;
        counts[0][i] = 0;
        counts[1][i] = 0;
      end
      configure(252, 16, 1, 1, 8192);
      restart();
    endfunction

    function void configure(int n_value, int r_value, int block_value, int depth_value, int tones_value);
      int poly[17];
      int next[17];
      n = n_value;
      r = r_value;
      k = n - r;
      block = block_value;
      depth = depth_value;
      tones = tones_value;
      p0 = (block - 1) * depth;
      depth_inverse = 0;
      for (int i = 0; i < block; i++)
        if ((i * depth) % block == 1 % block) begin
          depth_inverse = i;
          break;
        end

      // generator prod (x + alpha^i), i = 0 .. R-1
      foreach (poly[i])
        poly[i] = 0;
      poly[0] = 1;
      for (int i = 0; i < r; i++) begin
        foreach (next[j])
          next[j] = 0;
        for (int j = 0; j <= i; j++) begin
          next[j + 1] = next[j + 1] ^ poly[j];
          next[j] = next[j] ^ gf_mul(poly[j], gf_exp[i]);
        end
        poly = next;
      end
      g = poly;
    endfunction

    // Line enable rising: new byte stream, empty pipeline
    function void restart();
      epoch++;
      rs_out.delete();
      ilv_out.delete();
      bit_pos = 0;
      end_state = 0;
    endfunction

    function bit pair_coded(bit p, int m);
      return counts[p][2 * m] >= 2 && counts[p][2 * m + 1] >= 2;
    endfunction

    virtual function logic [7:0] framer_byte(int f);
      return data_byte(seed, line, epoch, f);
    endfunction

    function void rs_codeword();
      int remainder[16];
      int feedback;
      int codeword;
      logic [7:0] d;
      codeword = rs_out.size() / n;
      foreach (remainder[i])
        remainder[i] = 0;
      for (int b = 0; b < k; b++) begin
        d = framer_byte(codeword * k + b);
        rs_out.push_back(d);
        if (r > 0) begin
          feedback = int'(d) ^ remainder[r - 1];
          for (int i = r - 1; i >= 1; i--)
            remainder[i] = remainder[i - 1] ^ gf_mul(feedback, g[i]);
          remainder[0] = gf_mul(feedback, g[0]);
        end
      end
      for (int i = r - 1; i >= 0; i--)
        rs_out.push_back(8'(remainder[i]));
    endfunction

    function logic [7:0] rs_byte(int index);
      while (rs_out.size() <= index)
        rs_codeword();
      return rs_out[index];
    endfunction

    // Stream byte at output position P is input byte kI + j with P = kI + jD
    function int source_index(int position);
      int j;
      int kb;
      j = ((position % block) * depth_inverse) % block;
      kb = (position - j * depth) / block;
      return kb * block + j;
    endfunction

    function logic [7:0] out_byte(int index);
      while (ilv_out.size() <= index)
        ilv_out.push_back(rs_byte(source_index(p0 + ilv_out.size())));
      return ilv_out[index];
    endfunction

    // Next bits of the stream, first bit in bit 0
    function int take(int count);
      int value;
      value = 0;
      for (int b = 0; b < count; b++) begin
        longint at;
        at = bit_pos + b;
        value = value | (((out_byte(int'(at >> 3)) >> (at & 7)) & 1) << b);
      end
      bit_pos = bit_pos + count;
      return value;
    endfunction

    // One tone pair through bit extraction and the trellis
    function void code_pair(int bx, int by, bit last_pairs, inout int state, output int v, output int w);
      int z;
      int u;
      int d;
      int u0;
      int u1;
      int u2;
      int u3;
      int s0;
      int s1;
      int s2;
      int s3;
      bit coded;
      bit term;

      z = bx + by;
      coded = bx >= 2 && by >= 2;
      term = coded && last_pairs;
      if (!coded) begin
        d = take(z);
        v = d & ((1 << bx) - 1);
        w = (d >> bx) & ((1 << by) - 1);
        return;
      end

      s0 = state & 1;
      s1 = (state >> 1) & 1;
      s2 = (state >> 2) & 1;
      s3 = (state >> 3) & 1;
      if (term) begin
        d = take(z - 3);
        u = (d << 3) | (s2 << 2) | ((s1 ^ s3) << 1) | s0;
      end else begin
        d = take(z - 1);
        u = (d << 1) | s0;
      end
      u0 = u & 1;
      u1 = (u >> 1) & 1;
      u2 = (u >> 2) & 1;
      u3 = (u >> 3) & 1;

      v = (((u >> 4) & ((1 << (bx - 2)) - 1)) << 2) | ((u1 ^ u3) << 1) | u3;
      w = (((u >> (bx + 2)) & ((1 << (by - 2)) - 1)) << 2) | ((u0 ^ u1 ^ u2 ^ u3) << 1) | (u2 ^ u3);
      state = (s1 << 3) | (s0 << 2) | ((s2 ^ u2) << 1) | (s1 ^ s3 ^ u1);
    endfunction
  endclass

  // The whole block as seen at its ports
  class txenc_ref;
    line_ref lines[LINES];
    bit plane[LINES];
    bit enabled[LINES];
    bit held[LINES];
    logic [LINES-1:0] flipped;
    int symbols;
    string error;
    expect_t expected[$];

    function new(int unsigned run_seed);
      if (!gf_ready)
        gf_init();
      foreach (lines[l])
        lines[l] = new(l, run_seed);
      core_reset();
      symbols = 0;
      error = "";
    endfunction

    // Core reset: registers to reset values, tables kept
    function void core_reset();
      foreach (lines[l]) begin
        plane[l] = 0;
        enabled[l] = 0;
        held[l] = 0;
        lines[l].configure(252, 16, 1, 1, 8192);
        lines[l].restart();
      end
    endfunction

    function void set_enable(int l, bit value);
      if (value && !enabled[l])
        lines[l].restart();
      enabled[l] = value;
    endfunction

    // Table writes as txenc_regs delivers them
    function void table_write(int l, bit sel, int index, logic [31:0] data);
      if (!sel) begin
        if (enabled[l])
          return;
        lines[l].order[(2 * index) % MAX_TONES] = data[12:0];
        lines[l].order[(2 * index + 1) % MAX_TONES] = data[28:16];
      end else begin
        for (int i = 0; i < 8; i++)
          lines[l].counts[!plane[l]][(8 * index + i) % MAX_TONES] = data[4 * i +: 4];
      end
    endfunction

    // Symbol strobe with the sequencer idle: expected beats of every enabled line.
    // A skipped line keeps its sync flag until a strobe that it does not skip.
    function void strobe(logic [LINES-1:0] sync, logic [LINES-1:0] skip = '0);
      bit swapped[LINES];
      bit skipped;
      for (int l = 0; l < LINES; l++) begin
        skipped = enabled[l] && skip[l];
        swapped[l] = !skipped && (sync[l] || held[l]);
        held[l] = skipped && (sync[l] || held[l]);
        flipped[l] = swapped[l];
        if (swapped[l])
          plane[l] = !plane[l];
      end
      for (int l = 0; l < LINES; l++)
        if (enabled[l] && !skip[l])
          line_symbol(l, swapped[l]);
      symbols++;
    endfunction

    function void line_symbol(int l, bit swapped);
      line_ref lr;
      int state;
      int pairs;
      int slot;
      int beat_index;
      expect_t e;
      int v[2];
      int bits[2];
      int px;
      int py;

      lr = lines[l];
      state = 0;
      pairs = lr.tones / 2;
      slot = 0;
      beat_index = 0;
      e.beat = '0;
      for (int m = 0; m < pairs; m++) begin
        bits[0] = lr.counts[plane[l]][2 * m];
        bits[1] = lr.counts[plane[l]][2 * m + 1];
        lr.code_pair(bits[0], bits[1], m >= pairs - 2, state, v[0], v[1]);
        for (int t = 0; t < 2; t++) begin
          qam_map(bits[t], v[t], px, py);
          e.beat.tone_valid[slot] = 1'b1;
          e.beat.tone[slot] = lr.order[2 * m + t];
          e.beat.x[slot] = 10'(px);
          e.beat.y[slot] = 10'(py);
          slot++;
        end
        if (slot == TONES_PER_CYCLE || m == pairs - 1) begin
          e.beat.line = 2'(l);
          e.beat.first = beat_index == 0;
          e.beat.last = m == pairs - 1;
          e.beat.swap = beat_index == 0 && swapped;
          e.symbol = symbols;
          e.index = beat_index;
          expected.push_back(e);
          beat_index++;
          slot = 0;
          e.beat = '0;
        end
      end

      // Two terminating steps bring any state to 0, and one clears state bits 0 and 1.
      // With neither of the last two pairs coded, the state of the last coded pair stays.
      // A single pair starts and ends in 0.
      lr.end_state = state;
      if (pairs >= 2) begin
        int steps;
        steps = int'(lr.pair_coded(plane[l], pairs - 2)) + int'(lr.pair_coded(plane[l], pairs - 1));
        if (steps == 2 && state != 0)
          error = $sformatf("model: line %0d trellis ends in state %0d after two terminating steps", l, state);
        if (steps == 1 && (state & 'b0011) != 0)
          error = $sformatf("model: line %0d trellis ends in state %0d after one terminating step", l, state);
      end else if (state != 0) begin
        error = $sformatf("model: line %0d trellis leaves its single pair in state %0d", l, state);
      end
    endfunction

    // Data bits of one symbol of a line from count plane p
    function longint symbol_bits(int l, bit p);
      line_ref lr;
      longint bits;
      int pairs;
      lr = lines[l];
      bits = 0;
      pairs = lr.tones / 2;
      for (int m = 0; m < pairs; m++) begin
        int bx;
        int by;
        bx = lr.counts[p][2 * m];
        by = lr.counts[p][2 * m + 1];
        if (bx >= 2 && by >= 2)
          bits += (m >= pairs - 2) ? bx + by - 3 : bx + by - 1;
        else
          bits += bx + by;
      end
      return bits;
    endfunction

    // Framer bytes after which stream bit (bits - 1) is readable. Position P is readable
    // once n_in > P, also where the line's data then ends inside a 64-bit chunk.
    function int framer_bytes(int l, longint bits);
      line_ref lr;
      int positions;
      int codewords;
      int rest;
      lr = lines[l];
      positions = lr.p0 + int'((bits + 7) / 8);
      codewords = positions / lr.n;
      rest = positions % lr.n;
      return codewords * lr.k + (rest < lr.k ? rest : lr.k);
    endfunction

    // Framer bytes a line needs before its next turn has every bit in the ring
    function int staged_bytes(int l, bit flip);
      return framer_bytes(l, lines[l].bit_pos + symbol_bits(l, plane[l] ^ flip));
    endfunction

    // Framer bytes a line needs before its window holds the largest take of a beat
    function int first_beat_bytes(int l);
      return framer_bytes(l, lines[l].bit_pos + PAIRS_PER_CYCLE * (2 * ((1 << BITS_W) - 1) - 1));
    endfunction

    // Beats a line's turn takes
    function int line_beats(int l);
      return (lines[l].tones + TONES_PER_CYCLE - 1) / TONES_PER_CYCLE;
    endfunction
  endclass

endpackage
