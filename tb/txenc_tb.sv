// Umnak-TXENC top-level testbench
`timescale 1ns/1ps

module txenc_tb;

  import txenc_pkg::*;
  import txenc_model::*;

  // Rev A idles the output for one cycle between two lines
  localparam int LINE_GAP = 1;
  localparam int SYMBOL_PERIOD = 21875;
  localparam real APB_PERIOD = 20.0;
  localparam int LATENCY_LIMIT = 8;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_PEND = 12'h00c;
  localparam logic [11:0] REG_TBL_ADDR = 12'h010;
  localparam logic [11:0] REG_TBL_DATA = 12'h014;
  localparam int LCFG_RS = 0;
  localparam int LCFG_ILV = 4;
  localparam int LCFG_TONES = 8;

  localparam int FEED_HONOUR = 0;
  localparam int FEED_ALTERNATE = 1;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_EDGES = 2;
  localparam int READY_LAST = 3;

  localparam int COUNTS_HEAVY = 0;
  localparam int COUNTS_MIXED = 1;
  localparam int COUNTS_LOW = 2;

  // Ports
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic apb_rst_n = 1'b1;

  logic fr_valid = 1'b0;
  logic [3:0] fr_ready;
  logic [1:0] fr_line = '0;
  logic [31:0] fr_data = '0;
  logic fr_first = 1'b0;

  logic st_strobe = 1'b0;
  logic [3:0] st_sync = '0;

  logic pc_valid;
  logic pc_ready = 1'b1;
  logic [1:0] pc_line;
  logic pc_first;
  logic pc_last;
  logic pc_swap;
  logic [3:0] pc_tone_valid;
  logic [51:0] pc_tone;
  logic [39:0] pc_x;
  logic [39:0] pc_y;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  logic bist_en = 1'b0;
  logic [3:0] bist_sel = '0;
  logic [10:0] bist_addr = '0;
  logic [63:0] bist_din = '0;
  logic [63:0] bist_bm = '0;
  logic bist_men = 1'b0;
  logic bist_wen = 1'b0;
  logic bist_ren = 1'b0;
  logic [63:0] bist_dout;

  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  txenc dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .fr_valid(fr_valid),
    .fr_ready(fr_ready),
    .fr_line(fr_line),
    .fr_data(fr_data),
    .fr_first(fr_first),
    .st_strobe(st_strobe),
    .st_sync(st_sync),
    .pc_valid(pc_valid),
    .pc_ready(pc_ready),
    .pc_line(pc_line),
    .pc_first(pc_first),
    .pc_last(pc_last),
    .pc_swap(pc_swap),
    .pc_tone_valid(pc_tone_valid),
    .pc_tone(pc_tone),
    .pc_x(pc_x),
    .pc_y(pc_y),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .bist_en(bist_en),
    .bist_sel(bist_sel),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_bm(bist_bm),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_dout(bist_dout),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name = "traffic";
  int unsigned seed = 1;
  real core_period = 11.428;
  txenc_ref model;
  bit failed = 1'b0;
  int unsigned cycle = 0;
  logic [31:0] rng[8];

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
  end

  // Clocks, apb_clk offset so that edges rarely meet
  initial begin
    #0.1;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #3.3;
    forever #(APB_PERIOD / 2.0) apb_clk = ~apb_clk;
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  function automatic logic [31:0] rnd(int which);
    logic [31:0] s;
    s = rng[which];
    s = s ^ (s << 13);
    s = s ^ (s >> 17);
    s = s ^ (s << 5);
    rng[which] = s;
    return s;
  endfunction

  function automatic int percent(int which);
    return int'(rnd(which) % 100);
  endfunction

  function automatic void fail(string message);
    if (failed)
      return;
    failed = 1'b1;
    $display("ERROR at cycle %0d (%0t): %s", cycle, $time, message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  //--------------------------------------------------------------------------
  // APB master
  typedef struct {
    bit write;
    logic [11:0] addr;
    logic [31:0] data;
    int expect_error;
    int ticket;
  } apb_request_t;

  // String ternaries become padded vectors in some simulators
  function automatic string access_name(bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  function automatic string outcome(bit error);
    if (error)
      return "refused";
    return "served";
  endfunction

  apb_request_t apb_queue[$];
  apb_request_t apb_current;
  int apb_issued = 0;
  int apb_phase = 0;
  int apb_lenient_below = 0;
  int apb_wait = 0;
  bit apb_wait_core = 1'b0;
  logic [31:0] apb_result_data[int];
  bit apb_result_error[int];
  bit apb_done[int];
  real apb_done_at[int];

  always @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      if (apb_phase != 0) begin
        apb_result_error[apb_current.ticket] = 1'b1;
        apb_result_data[apb_current.ticket] = '0;
        apb_done[apb_current.ticket] = 1'b1;
      end
      apb_phase = 0;
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
    end else begin
      if (apb_phase == 2) begin
        if (apb_pready === 1'b1) begin
          apb_result_data[apb_current.ticket] = apb_prdata;
          apb_result_error[apb_current.ticket] = apb_pslverr;
          if (apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1)
            fail($sformatf("apb_pslverr unknown at address %03h", apb_current.addr));
          else if (apb_current.expect_error >= 0 && apb_current.ticket >= apb_lenient_below
                   && apb_pslverr != apb_current.expect_error[0])
            fail($sformatf("APB %s at %03h: pslverr %0b, expected %0d", access_name(apb_current.write),
                           apb_current.addr, apb_pslverr, apb_current.expect_error));
          apb_done[apb_current.ticket] = 1'b1;
          apb_done_at[apb_current.ticket] = $realtime;
          apb_phase = 0;
          apb_psel <= 1'b0;
          apb_penable <= 1'b0;
        end else begin
          apb_wait++;
          if (apb_wait > 4000)
            fail($sformatf("APB access at %03h got no pready in 4000 cycles", apb_current.addr));
        end
      end else if (apb_phase == 1) begin
        apb_penable <= 1'b1;
        apb_phase = 2;
        apb_wait = 0;
      end
      if (apb_phase == 0 && apb_queue.size() > 0 && (!apb_wait_core || core_rst_n)) begin
        apb_current = apb_queue.pop_front();
        apb_psel <= 1'b1;
        apb_penable <= 1'b0;
        apb_pwrite <= apb_current.write;
        apb_paddr <= apb_current.addr;
        apb_pwdata <= apb_current.write ? apb_current.data : 32'h0;
        apb_phase = 1;
      end
    end
  end

  // The requester drops its access when apb_rst_n falls, also in a pulse
  // that no apb_clk edge sees, so that the access cannot complete after it
  always @(negedge apb_rst_n) begin
    if (apb_phase != 0) begin
      apb_result_error[apb_current.ticket] = 1'b1;
      apb_result_data[apb_current.ticket] = '0;
      apb_done[apb_current.ticket] = 1'b1;
      apb_done_at[apb_current.ticket] = $realtime;
      apb_phase = 0;
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
    end
  end

  // Register shadow for table writes
  logic [11:0] tbl_index = '0;
  bit tbl_sel = 1'b0;
  int tbl_line = 0;
  bit tbl_dirty = 1'b0;
  logic [3:0] pend_shadow = '0;

  function automatic void register_effect(logic [11:0] addr, logic [31:0] data);
    if (addr == REG_TBL_ADDR) begin
      tbl_index = data[11:0];
      tbl_sel = data[12];
      tbl_line = int'(data[14:13]);
    end else if (addr == REG_TBL_DATA) begin
      model.table_write(tbl_line, tbl_sel, int'(tbl_index), data);
      tbl_index = tbl_index + 1;
      tbl_dirty = 1'b1;
    end else if (addr == REG_PEND) begin
      pend_shadow = pend_shadow | data[3:0];
    end
  endfunction

  function automatic int apb_push(bit write, logic [11:0] addr, logic [31:0] data, int expect_error);
    apb_request_t request;
    request.write = write;
    request.addr = addr;
    request.data = data;
    request.expect_error = expect_error;
    request.ticket = apb_issued;
    apb_issued++;
    apb_queue.push_back(request);
    if (write && expect_error == 0)
      register_effect(addr, data);
    return request.ticket;
  endfunction

  task automatic apb_wait_for(int ticket);
    while (!apb_done.exists(ticket))
      @(negedge apb_clk);
  endtask

  // Drop queued accesses, and take any answer for those already issued
  function automatic void apb_cancel();
    while (apb_queue.size() > 0) begin
      apb_request_t request;
      request = apb_queue.pop_front();
      apb_result_error[request.ticket] = 1'b1;
      apb_result_data[request.ticket] = '0;
      apb_done[request.ticket] = 1'b1;
    end
    apb_lenient_below = apb_issued;
  endfunction

  // Posted write: queued, not waited for
  task automatic apb_post(logic [11:0] addr, logic [31:0] data);
    void'(apb_push(1'b1, addr, data, 0));
  endtask

  task automatic apb_write(logic [11:0] addr, logic [31:0] data, int expect_error = 0);
    int ticket;
    ticket = apb_push(1'b1, addr, data, expect_error);
    apb_wait_for(ticket);
  endtask

  task automatic apb_read(logic [11:0] addr, output logic [31:0] data, input int expect_error = 0);
    int ticket;
    ticket = apb_push(1'b0, addr, 32'h0, expect_error);
    apb_wait_for(ticket);
    data = apb_result_data[ticket];
  endtask

  task automatic apb_expect(logic [11:0] addr, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    apb_read(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("register %s at %03h reads %08h, expected %08h under mask %08h", what, addr, data, value, mask));
  endtask

  // A read waits for every earlier write to be applied
  task automatic apb_flush();
    apb_expect(REG_ID, 32'hffff_ffff, ID_VALUE, "ID");
    tbl_dirty = 1'b0;
  endtask

  function automatic logic [11:0] lcfg(int l, int offset);
    return 12'(32'h100 + 32'h20 * l + offset);
  endfunction

  //--------------------------------------------------------------------------
  // Output side: handshake, beat check, latency and symbol timing
  int ready_mode = READY_ALWAYS;
  int ready_low_percent = 0;
  int edge_stall = 0;
  int ready_hold = 0;
  bit quiet_check = 1'b0;
  bit hold_valid = 1'b0;
  beat_t hold_beat;
  int hold_waive_until = 0;
  int last_take_cycle = 0;
  int strobe_at = 0;
  int await_symbol = -1;
  int latency_last = -1;
  int latency_max = -1;
  int symbol_first[int];
  int symbol_last[int];
  int beats_taken = 0;
  int first_beats[4];
  int last_beats[4];
  int stall_limit = 40000;
  int enables_changed = 0;
  bit report_staging = 1'b0;
  bit last_taken = 1'b0;
  int boundary_stalls = 0;

  function automatic beat_t port_beat();
    beat_t b;
    b.line = pc_line;
    b.first = pc_first;
    b.last = pc_last;
    b.swap = pc_swap;
    b.tone_valid = pc_tone_valid;
    b.tone = pc_tone;
    b.x = pc_x;
    b.y = pc_y;
    return b;
  endfunction

  function automatic void report_mismatch(expect_t e, beat_t got);
    string field;
    int want;
    int have;
    field = "";
    if (got.line !== e.beat.line) begin
      field = "line";
      want = int'(e.beat.line);
      have = int'(got.line);
    end else if (got.first !== e.beat.first) begin
      field = "first";
      want = int'(e.beat.first);
      have = int'(got.first);
    end else if (got.last !== e.beat.last) begin
      field = "last";
      want = int'(e.beat.last);
      have = int'(got.last);
    end else if (got.swap !== e.beat.swap) begin
      field = "swap";
      want = int'(e.beat.swap);
      have = int'(got.swap);
    end else if (got.tone_valid !== e.beat.tone_valid) begin
      field = "tone_valid";
      want = int'(e.beat.tone_valid);
      have = int'(got.tone_valid);
    end else begin
      for (int i = 3; i >= 0; i--) begin
        if (got.y[i] !== e.beat.y[i]) begin
          field = $sformatf("y[%0d]", i);
          want = int'($signed(e.beat.y[i]));
          have = int'($signed(got.y[i]));
        end
        if (got.x[i] !== e.beat.x[i]) begin
          field = $sformatf("x[%0d]", i);
          want = int'($signed(e.beat.x[i]));
          have = int'($signed(got.x[i]));
        end
        if (got.tone[i] !== e.beat.tone[i]) begin
          field = $sformatf("tone[%0d]", i);
          want = int'(e.beat.tone[i]);
          have = int'(got.tone[i]);
        end
      end
    end
    $display("expected beat %h", e.beat);
    $display("port beat     %h", got);
    fail($sformatf("MISMATCH line %0d symbol %0d beat %0d field %s expected %0d got %0d",
                   e.beat.line, e.symbol, e.index, field, want, have));
  endfunction

  // Points that the standard fixes for chosen tones, checked at the port ahead of the model
  int standard_x[longint];
  int standard_y[longint];
  string standard_what[longint];

  function automatic longint point_key(int symbol, int l, int position);
    return (longint'(symbol) << 16) | (longint'(l) << 14) | longint'(position);
  endfunction

  function automatic void check_standard_points(expect_t e, beat_t got);
    for (int i = 0; i < TONES_PER_CYCLE; i++) begin
      longint key;
      int x;
      int y;
      key = point_key(e.symbol, int'(e.beat.line), e.index * TONES_PER_CYCLE + i);
      x = int'($signed(got.x[i]));
      y = int'($signed(got.y[i]));
      if (standard_x.exists(key) && (x != standard_x[key] || y != standard_y[key]))
        fail($sformatf("%s: tone %0d of line %0d symbol %0d came out at (%0d, %0d), the standard's point is (%0d, %0d)",
                       standard_what[key], e.index * TONES_PER_CYCLE + i, e.beat.line, e.symbol, x, y,
                       standard_x[key], standard_y[key]));
    end
  endfunction

  function automatic void take_beat(beat_t got);
    expect_t e;
    if (model.expected.size() == 0) begin
      fail($sformatf("unexpected beat: line %0d first %0b last %0b tone_valid %04b while no beat is expected",
                     got.line, got.first, got.last, got.tone_valid));
      return;
    end
    e = model.expected.pop_front();
    if (!symbol_first.exists(e.symbol))
      symbol_first[e.symbol] = int'(cycle);
    symbol_last[e.symbol] = int'(cycle);
    if (got.first === 1'b1)
      first_beats[got.line]++;
    if (got.last === 1'b1)
      last_beats[got.line]++;
    check_standard_points(e, got);
    if (got !== e.beat)
      report_mismatch(e, got);
  endfunction

  function automatic logic next_ready();
    if (ready_hold > 0) begin
      ready_hold--;
      return 1'b0;
    end
    if (ready_mode == READY_ALWAYS)
      return 1'b1;
    if (ready_mode == READY_EDGES) begin
      if (pc_valid === 1'b1 && (pc_first === 1'b1 || pc_last === 1'b1) && !hold_valid)
        edge_stall = 1 + int'(rnd(1) % 6);
      if (edge_stall > 0) begin
        edge_stall--;
        return 1'b0;
      end
    end

    // one to four cycles low from the first cycle of every last beat
    if (ready_mode == READY_LAST) begin
      if (pc_valid === 1'b1 && pc_last === 1'b1 && !hold_valid) begin
        edge_stall = 1 + boundary_stalls % 4;
        boundary_stalls++;
      end
      if (edge_stall > 0) begin
        edge_stall--;
        return 1'b0;
      end
      return 1'b1;
    end
    return percent(1) >= ready_low_percent;
  endfunction

  function automatic void output_side();
    beat_t now;
    bit checking;
    checking = cycle >= 4;
    pc_ready = next_ready();
    now = port_beat();

    if (checking && (!core_rst_n || quiet_check)) begin
      if (pc_valid !== 1'b0 || fr_ready !== 4'b0) begin
        if (!core_rst_n)
          fail($sformatf("pc_valid %b fr_ready %b while the core is in reset", pc_valid, fr_ready));
        else
          fail($sformatf("pc_valid %b fr_ready %b while BIST holds the traffic", pc_valid, fr_ready));
      end
    end
    if (checking && core_rst_n && ($isunknown(pc_valid) || $isunknown(fr_ready)))
      fail($sformatf("unknown output: pc_valid %b fr_ready %b", pc_valid, fr_ready));
    if (checking && int'(cycle) - enables_changed > 32)
      for (int l = 0; l < 4; l++)
        if (!model.enabled[l] && fr_ready[l] !== 1'b0)
          fail($sformatf("fr_ready[%0d] is %b with line %0d disabled", l, fr_ready[l], l));

    if (hold_valid && int'(cycle) > hold_waive_until) begin
      if (pc_valid !== 1'b1)
        fail("pc_valid fell while its beat waited for pc_ready");
      else if (now !== hold_beat)
        fail("beat changed while it waited for pc_ready");
    end

    if (pc_valid === 1'b1 && await_symbol >= 0 && model.expected.size() > 0
        && model.expected[0].symbol == await_symbol) begin
      latency_last = int'(cycle) - strobe_at;
      if (latency_last > latency_max)
        latency_max = latency_last;
      await_symbol = -1;
    end

    // Rev A: the cycle after a taken last beat is idle, whatever pc_ready did
    if (LINE_GAP > 0 && last_taken && pc_valid === 1'b1)
      fail($sformatf("pc_valid high in the cycle after pc_last of line %0d was taken (line %0d first %0b)",
                     hold_beat.line, pc_line, pc_first));

    last_taken = pc_valid === 1'b1 && pc_ready && pc_last === 1'b1;
    if (pc_valid === 1'b1 && pc_ready) begin
      take_beat(now);
      last_take_cycle = int'(cycle);
      beats_taken++;
    end else if (model.expected.size() > 0 && int'(cycle) - last_take_cycle > stall_limit
                 && int'(cycle) - strobe_at > stall_limit) begin
      fail($sformatf("output stalled: %0d beats still expected, next line %0d symbol %0d beat %0d",
                     model.expected.size(), model.expected[0].beat.line, model.expected[0].symbol,
                     model.expected[0].index));
    end

    hold_valid = pc_valid === 1'b1 && !pc_ready;
    hold_beat = now;
  endfunction

  //--------------------------------------------------------------------------
  // Framer: 32-bit beats of one line, each line's bytes in order
  logic [3:0] feed_mask = '0;
  int feed_mode = FEED_HONOUR;
  int feed_gap_percent = 0;
  int mark_percent = 100;
  int bad_first_line = -1;
  int bad_first_done = 0;
  int sent[4];
  int accepted_beats[4];
  int ready_low_run[4];
  int feed_next = 0;
  bit feed_holding = 1'b0;
  bit feed_slots = 1'b0;
  int feed_limit[4] = '{-1, -1, -1, -1};
  int accept_cycle[4][$];

  function automatic int pick_line();
    int l;
    if (feed_mask == 0)
      return -1;
    if (feed_gap_percent > 0 && percent(0) < feed_gap_percent)
      return -1;
    for (int i = 0; i < 4; i++) begin
      l = (feed_next + i) % 4;
      if (feed_slots && l != int'(cycle % 4))
        continue;
      if (feed_mask[l] && (feed_mode == FEED_ALTERNATE || fr_ready[l] === 1'b1)
          && (feed_limit[l] < 0 || sent[l] < feed_limit[l]))
        return l;
    end
    return -1;
  endfunction

  function automatic void framer_side();
    int l;
    int f;
    logic [31:0] word;
    bit first;
    for (int i = 0; i < 4; i++)
      if (fr_ready[i] === 1'b1)
        ready_low_run[i] = 0;
      else
        ready_low_run[i]++;

    if (feed_holding && feed_mode == FEED_ALTERNATE && feed_mask[fr_line])
      l = int'(fr_line);
    else
      l = pick_line();
    feed_holding = 1'b0;
    if (l < 0) begin
      fr_valid = 1'b0;
      return;
    end

    f = sent[l];
    for (int b = 0; b < 4; b++)
      word[8 * b +: 8] = model.lines[l].framer_byte(f + b);
    first = (f % model.lines[l].k) == 0 && int'(model.lines[l].framer_byte(f + 1)) * 100 < mark_percent * 256;
    if (bad_first_line == l && (f % model.lines[l].k) != 0)
      first = 1'b1;
    fr_valid = 1'b1;
    fr_line = 2'(l);
    fr_data = word;
    fr_first = first;
    if (fr_ready[l] === 1'b1 && core_rst_n) begin
      sent[l] = f + 4;
      accepted_beats[l]++;
      accept_cycle[l].push_back(int'(cycle));
      feed_next = (l + 1) % 4;
      if (bad_first_line == l && (f % model.lines[l].k) != 0) begin
        bad_first_line = -1;
        bad_first_done++;
      end
    end else begin
      feed_holding = 1'b1;
    end
  endfunction

  always @(negedge core_clk) begin
    if (!failed && model != null) begin
      output_side();
      framer_side();
    end
  end

  //--------------------------------------------------------------------------
  // Sequence helpers
  // The sequence acts 1 ns after the falling edge, never at the monitor's instant
  task automatic next_cycle();
    @(negedge core_clk);
    #1;
  endtask

  task automatic wait_cycles(int count);
    repeat (count)
      next_cycle();
  endtask

  function automatic bit sequencer_idle();
    return model.expected.size() == 0 && int'(cycle) - last_take_cycle > 8 && int'(cycle) - strobe_at > 16;
  endfunction

  task automatic wait_idle();
    while (!sequencer_idle())
      next_cycle();
  endtask

  // A line's window holds the bits of its first beat some time after the
  // framer handed over the bytes behind them
  localparam int FIRST_BEAT_MARGIN = 200;
  logic [3:0] starve_mask = '0;
  logic [3:0] skip_shadow = '0;

  function automatic bit first_beat_staged(int l);
    int need;
    need = model.first_beat_bytes(l);
    if (need <= 0)
      return 1'b1;
    if (sent[l] < need)
      return 1'b0;
    return int'(cycle) - accept_cycle[l][(need - 1) / 4] >= FIRST_BEAT_MARGIN;
  endfunction

  // Every enabled line outside starve_mask will run at the next strobe
  task automatic wait_first_beats(int limit);
    int start;
    bit ready;
    start = int'(cycle);
    do begin
      ready = 1'b1;
      for (int l = 0; l < 4; l++)
        if (model.enabled[l] && !starve_mask[l] && !first_beat_staged(l))
          ready = 1'b0;
      if (!ready) begin
        next_cycle();
        if (int'(cycle) - start > limit)
          fail($sformatf("bench: enabled lines not staged for their first beat after %0d cycles (framer bytes %0d/%0d %0d/%0d %0d/%0d %0d/%0d)",
                         limit, sent[0], model.first_beat_bytes(0), sent[1], model.first_beat_bytes(1), sent[2],
                         model.first_beat_bytes(2), sent[3], model.first_beat_bytes(3)));
      end
    end while (!ready);
  endtask

  // Strobe at the port; busy = the sequencer is known to be in a symbol. Lines
  // in starve_mask are expected to be skipped, which their framer bytes must bear
  // out, and every other enabled line to run.
  task automatic strobe(logic [3:0] sync, bit busy = 1'b0);
    int queued;
    logic [3:0] skip;
    if (!busy) begin
      wait_idle();
      wait_first_beats(40000);
    end
    next_cycle();
    if (tbl_dirty && sync != 0)
      fail("bench: a sync strobe while table writes may still be in flight");
    st_strobe = 1'b1;
    st_sync = sync;
    if (!busy) begin
      for (int l = 0; l < 4; l++)
        if (report_staging && model.enabled[l] && sent[l] < model.staged_bytes(l, sync[l]))
          $display("strobe at cycle %0d: line %0d has %0d of the %0d framer bytes its turn needs", cycle, l, sent[l],
                   model.staged_bytes(l, sync[l]));
      queued = model.expected.size();
      strobe_at = int'(cycle);
      skip = '0;
      for (int l = 0; l < 4; l++) begin
        skip[l] = model.enabled[l] && starve_mask[l];
        if (skip[l] && sent[l] >= model.first_beat_bytes(l))
          fail($sformatf("bench: line %0d is to be skipped, but its %0d framer bytes hold its first beat (%0d)", l,
                         sent[l], model.first_beat_bytes(l)));
      end
      model.strobe(sync, skip);
      pend_shadow = pend_shadow & ~model.flipped;
      skip_shadow = skip_shadow | skip;
      if (model.expected.size() > queued)
        await_symbol = model.symbols - 1;
      if (model.error != "")
        fail(model.error);
    end
    next_cycle();
    st_strobe = 1'b0;
    st_sync = '0;
  endtask

  task automatic wait_symbol_done();
    while (model.expected.size() > 0)
      next_cycle();
  endtask

  // Rings full: each line's ready has stayed low for a while
  task automatic wait_rings_full(logic [3:0] lines, int limit);
    int start;
    bit full;
    start = int'(cycle);
    do begin
      next_cycle();
      full = 1'b1;
      for (int l = 0; l < 4; l++)
        if (lines[l] && ready_low_run[l] < 32)
          full = 1'b0;
      if (int'(cycle) - start > limit)
        fail($sformatf("rings of lines %04b not full after %0d cycles (ready low runs %0d %0d %0d %0d)",
                       lines, limit, ready_low_run[0], ready_low_run[1], ready_low_run[2], ready_low_run[3]));
    end while (!full);
  endtask

  // Every enabled line in mask has the bits of its next turn in its ring
  function automatic bit staged(logic [3:0] lines, logic [3:0] sync);
    for (int l = 0; l < 4; l++)
      if (lines[l] && model.enabled[l] && sent[l] < model.staged_bytes(l, sync[l]))
        return 1'b0;
    return 1'b1;
  endfunction

  // The framer bytes are in; then the input pipeline and the ring read
  // run ahead of the turn (a few hundred cycles covers them)
  task automatic wait_staged(logic [3:0] lines, logic [3:0] sync, int limit);
    int start;
    start = int'(cycle);
    while (!staged(lines, sync)) begin
      next_cycle();
      if (int'(cycle) - start > limit)
        fail($sformatf("lines %04b not staged after %0d cycles: framer bytes %0d/%0d %0d/%0d %0d/%0d %0d/%0d", lines,
                       limit, sent[0], model.staged_bytes(0, sync[0]), sent[1], model.staged_bytes(1, sync[1]), sent[2],
                       model.staged_bytes(2, sync[2]), sent[3], model.staged_bytes(3, sync[3])));
    end
    wait_cycles(300);
  endtask

  task automatic config_line(int l, int n, int r, int block, int depth, int tones);
    apb_post(lcfg(l, LCFG_RS), 32'((r << 8) | n));
    apb_post(lcfg(l, LCFG_ILV), 32'((depth << 8) | block));
    apb_post(lcfg(l, LCFG_TONES), 32'(tones));
    model.lines[l].configure(n, r, block, depth, tones);
  endtask

  // Enable exactly the lines in mask; lines turning on start new streams
  task automatic set_lines(logic [3:0] mask, logic [3:0] feed);
    logic [3:0] rising;
    wait_idle();
    rising = '0;
    for (int l = 0; l < 4; l++)
      rising[l] = mask[l] && !model.enabled[l];
    feed_mask = feed_mask & mask & ~rising;
    feed_holding = 1'b0;
    wait_cycles(2);
    enables_changed = int'(cycle);
    apb_write(REG_CTRL, 32'(mask));
    for (int l = 0; l < 4; l++) begin
      model.set_enable(l, mask[l]);
      if (rising[l]) begin
        sent[l] = 0;
        accept_cycle[l].delete();
      end
    end
    apb_flush();
    enables_changed = int'(cycle);
    wait_cycles(4);
    feed_mask = mask & feed;
  endtask

  // Order table: tone index pattern per line
  task automatic load_order(int l, int tones, int style);
    apb_post(REG_TBL_ADDR, 32'(l << 13));
    for (int i = 0; i < tones / 2; i++) begin
      logic [12:0] t0;
      logic [12:0] t1;
      if (style == 0) begin
        t0 = 13'((2 * i * 1237 + 31 * l + 5) % 8192);
        t1 = 13'(((2 * i + 1) * 1237 + 31 * l + 5) % 8192);
      end else begin
        t0 = 13'(rnd(3));
        t1 = 13'(rnd(3));
      end
      apb_post(REG_TBL_DATA, {3'b0, t1, 3'b0, t0});
    end
  endtask

  logic [3:0] count_buffer[MAX_TONES];

  function automatic void fill_counts(int tones, int kind);
    for (int i = 0; i < MAX_TONES; i++) begin
      int p;
      p = percent(3);
      if (i >= tones)
        count_buffer[i] = 4'd0;
      else if (kind == COUNTS_HEAVY)
        count_buffer[i] = p < 85 ? 4'd15 : p < 93 ? 4'd14 : p < 97 ? 4'(10 + rnd(3) % 4) : 4'(rnd(3) % 16);
      else if (kind == COUNTS_MIXED)
        count_buffer[i] = 4'(rnd(3) % 16);
      else
        count_buffer[i] = 4'(1 + rnd(3) % 6);
    end
  endfunction

  // Count table of the pending plane from count_buffer
  task automatic load_counts(int l, int tones);
    apb_post(REG_TBL_ADDR, 32'((l << 13) | (1 << 12)));
    for (int i = 0; i < (tones + 7) / 8; i++) begin
      logic [31:0] data;
      for (int j = 0; j < 8; j++)
        data[4 * j +: 4] = count_buffer[8 * i + j];
      apb_post(REG_TBL_DATA, data);
    end
  endtask

  task automatic load_line(int l, int n, int r, int block, int depth, int tones, int kind);
    config_line(l, n, r, block, depth, tones);
    load_order(l, tones, 1);
    fill_counts(tones, kind);
    load_counts(l, tones);
  endtask

  // Bench side of a core reset: no beat expected, registers and streams from reset
  function automatic void core_reset_state();
    model.expected.delete();
    await_symbol = -1;
    model.core_reset();
    enables_changed = int'(cycle);
    feed_mask = '0;
    feed_holding = 1'b0;
    for (int l = 0; l < 4; l++) begin
      sent[l] = 0;
      accept_cycle[l].delete();
    end
    skip_shadow = '0;
    tbl_index = '0;
    tbl_sel = 1'b0;
    tbl_line = 0;
    pend_shadow = '0;
    tbl_dirty = 1'b0;
  endfunction

  task automatic core_reset_pulse(int length);
    next_cycle();
    apb_cancel();
    core_rst_n = 1'b0;
    hold_waive_until = int'(cycle) + length + 4;
    wait_cycles(1);
    core_reset_state();
    wait_cycles(length - 1);
  endtask

  // Test mode holds every synchronized reset released. Called with the core in
  // reset and the APB master idle: an error answer already on the port must
  // survive an APB reset that falls in its access cycle, and a read must be
  // served by the core while core_rst_n is still low.
  task automatic check_scan_mode_holds_resets();
    logic [31:0] data;
    if (core_rst_n !== 1'b0 || apb_queue.size() != 0 || apb_phase != 0)
      fail("bench: test-mode reset check needs the core in reset and an idle APB master");

    // one access by hand, answered at once while the core is in reset
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = REG_ID;
    apb_pwdata = '0;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b1)
      fail($sformatf("access in core reset: pready %b pslverr %b in its first access cycle, expected 1 1",
                     apb_pready, apb_pslverr));

    // test mode, then the APB reset input falls before the access completes
    scan_mode = 1'b1;
    #1;
    apb_rst_n = 1'b0;
    #1;
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b1)
      fail($sformatf("apb_rst_n low with scan_mode 1 dropped the answer on the port (pready %b pslverr %b)",
                     apb_pready, apb_pslverr));
    #6;
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b1)
      fail($sformatf("apb_rst_n low with scan_mode 1: pready %b pslverr %b before the completing edge",
                     apb_pready, apb_pslverr));
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_rst_n = 1'b1;

    // core reset input still low: the core answers as if out of reset
    repeat (3)
      @(negedge apb_clk);
    apb_read(REG_ID, data, 0);
    if (data !== ID_VALUE)
      fail($sformatf("ID read with scan_mode 1 and core_rst_n low gave %08h", data));

    // back to the functional mode, still in core reset
    @(negedge apb_clk);
    scan_mode = 1'b0;
    repeat (3)
      @(negedge apb_clk);
    apb_read(REG_ID, data, 1);
  endtask

  task automatic check_status(logic [3:0] frame_err, bit overrun);
    logic [31:0] expected_status;
    expected_status = '0;
    expected_status[3:0] = frame_err;
    for (int l = 0; l < 4; l++)
      expected_status[8 + l] = model.plane[l];
    expected_status[12] = overrun;
    expected_status[19:16] = skip_shadow;
    apb_expect(REG_STATUS, 32'h000f_3fff, expected_status, "STATUS");
    apb_expect(REG_PEND, 32'h0000_000f, 32'(pend_shadow), "PEND");
  endtask

  //--------------------------------------------------------------------------
  // Runs

  // Four lines of 8,192 tones at close to 15 bits, symbols at the symbol period
  task automatic run_workload();
    int n[4] = '{252, 240, 200, 144};
    int r[4] = '{16, 12, 8, 16};
    int block[4] = '{1, 63, 127, 31};
    int depth[4] = '{1, 2, 4, 16};
    int next_strobe;
    int cycles_expected;
    int worst;

    report_staging = 1'b1;
    feed_mode = FEED_HONOUR;
    ready_mode = READY_ALWAYS;
    for (int l = 0; l < 4; l++) begin
      load_line(l, n[l], r[l], block[l], depth[l], MAX_TONES, COUNTS_HEAVY);
      apb_flush();
      set_lines(4'((1 << (l + 1)) - 1), 4'((1 << (l + 1)) - 1));
    end
    apb_write(REG_PEND, 32'hf);

    wait_staged(4'hf, 4'hf, 60000);
    strobe(4'hf);
    next_strobe = strobe_at + SYMBOL_PERIOD;

    // the next symbol's bit swap arrives during this one
    fill_counts(MAX_TONES, COUNTS_HEAVY);
    load_counts(2, MAX_TONES);
    apb_flush();
    wait_symbol_done();
    while (int'(cycle) < next_strobe - 1)
      next_cycle();
    strobe(4'b0100);
    next_strobe = strobe_at + SYMBOL_PERIOD;
    wait_symbol_done();
    while (int'(cycle) < next_strobe - 1)
      next_cycle();
    strobe(4'b0000);
    wait_symbol_done();

    cycles_expected = LINES * ((MAX_TONES + TONES_PER_CYCLE - 1) / TONES_PER_CYCLE) + (LINES - 1) * LINE_GAP;
    worst = 0;
    foreach (symbol_first[s]) begin
      int length;
      length = symbol_last[s] - symbol_first[s] + 1;
      $display("symbol %0d: %0d cycles from first to last beat", s, length);
      if (length > worst)
        worst = length;
    end
    $display("FIGURE symbol_cycles %0d", worst);
    $display("FIGURE tones_per_cycle %0d", TONES_PER_CYCLE);
    $display("FIGURE strobe_latency %0d", latency_max);
    if (worst != cycles_expected)
      fail($sformatf("a symbol of four 8192-tone lines took %0d cycles, expected %0d", worst, cycles_expected));
    if (latency_max > LATENCY_LIMIT)
      fail($sformatf("strobe to first tone %0d cycles, limit %0d", latency_max, LATENCY_LIMIT));
  endtask

  // Alternating lines, every parity count from 0 to 16, random pc_ready
  task automatic run_traffic();
    feed_mode = FEED_ALTERNATE;
    mark_percent = 60;
    ready_mode = READY_RANDOM;
    ready_low_percent = 25;

    load_line(0, 8, 0, 1, 1, 64, COUNTS_MIXED);
    load_line(1, 10, 2, 5, 3, 130, COUNTS_MIXED);
    load_line(2, 110, 10, 7, 8, 256, COUNTS_MIXED);
    load_line(3, 254, 14, 1, 1, 500, COUNTS_MIXED);
    apb_write(REG_PEND, 32'hf);
    apb_flush();
    set_lines(4'hf, 4'hf);
    strobe(4'hf);
    for (int l = 1; l < 4; l += 2) begin
      fill_counts(model.lines[l].tones, COUNTS_MIXED);
      load_counts(l, model.lines[l].tones);
    end
    apb_flush();
    strobe(4'h0);
    strobe(4'b1010);
    wait_symbol_done();

    // new parity counts and interleaving on every line
    wait_idle();
    set_lines(4'h0, 4'h0);
    config_line(0, 68, 4, 3, 2, 64);
    config_line(1, 72, 8, 11, 6, 130);
    config_line(2, 140, 12, 1, 1, 256);
    config_line(3, 52, 16, 13, 5, 500);
    for (int l = 0; l < 4; l++) begin
      fill_counts(model.lines[l].tones, l == 2 ? COUNTS_HEAVY : COUNTS_MIXED);
      load_counts(l, model.lines[l].tones);
    end
    apb_flush();
    set_lines(4'b1011, 4'hf);
    strobe(4'hf);
    set_lines(4'hf, 4'hf);
    strobe(4'h0);
    strobe(4'h0);
    wait_symbol_done();
    check_status(4'h0, 1'b0);
  endtask

  // pc_ready low at line switches and symbol ends
  task automatic run_backpressure();
    feed_mode = FEED_HONOUR;
    feed_gap_percent = 20;
    ready_mode = READY_EDGES;
    ready_low_percent = 10;

    load_line(0, 252, 16, 1, 1, 128, COUNTS_MIXED);
    load_line(1, 100, 4, 1, 1, 66, COUNTS_MIXED);
    load_line(2, 40, 8, 3, 4, 200, COUNTS_MIXED);
    load_line(3, 36, 0, 1, 1, 42, COUNTS_MIXED);
    apb_flush();
    set_lines(4'hf, 4'hf);
    strobe(4'hf);
    for (int l = 1; l < 3; l++) begin
      fill_counts(model.lines[l].tones, COUNTS_MIXED);
      load_counts(l, model.lines[l].tones);
    end
    apb_flush();
    for (int s = 0; s < 5; s++) begin
      ready_low_percent = 10 + 15 * s;
      strobe(s == 2 ? 4'b0110 : 4'h0);
    end
    wait_symbol_done();
    ready_mode = READY_ALWAYS;
    check_status(4'h0, 1'b0);
  endtask

  // Interleaver at D = 2, 9, 16, 33 with the longest block, then I = 127, then one
  // line with a stalled precoder at D = 12, 13 and 15
  task automatic run_interleaver();
    int depth[4] = '{2, 9, 16, 33};
    int longest[4] = '{255, 254, 255, 254};
    int short_depth[3] = '{12, 13, 15};
    int short_block[3] = '{31, 37, 47};

    feed_mode = FEED_HONOUR;
    ready_mode = READY_RANDOM;
    ready_low_percent = 10;
    for (int l = 0; l < 4; l++)
      load_line(l, 252, 16, longest[l], depth[l], l == 3 ? 1024 : 512, COUNTS_MIXED);
    apb_flush();
    set_lines(4'hf, 4'hf);
    strobe(4'hf);
    strobe(4'h0);
    wait_symbol_done();

    // I = 127: blocks that end inside a beat
    wait_idle();
    set_lines(4'h0, 4'h0);
    for (int l = 0; l < 4; l++)
      config_line(l, 200, 8, 127, depth[l], 512);
    apb_flush();
    set_lines(4'hf, 4'hf);
    strobe(4'h0);
    strobe(4'h0);
    wait_symbol_done();
    check_status(4'h0, 1'b0);

    // Line 0 alone at the full framer rate. The precoder holds pc_ready low from the
    // strobe, so the line's chunk queue fills from the framer's writes alone and the
    // last reads before it is full are limited by its free room.
    for (int c = 0; c < 3; c++) begin
      wait_idle();
      set_lines(4'h0, 4'h0);
      config_line(0, 252, 16, short_block[c], short_depth[c], 256);
      fill_counts(256, COUNTS_HEAVY);
      load_counts(0, 256);
      apb_flush();
      set_lines(4'h1, 4'h1);
      ready_hold = 400;
      strobe(4'h1);
      wait_symbol_done();
    end
    check_status(4'h0, 1'b0);
  endtask

  // Settings list for sweeps, one "D I" pair a line, in place of run_full_load's own five
  int list_depth[$];
  int list_block[$];

  task automatic read_settings(string path);
    int fd;
    int depth;
    int block;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("bench: cannot read the settings file %s", path));
      return;
    end
    while ($fscanf(fd, "%d %d", depth, block) == 2) begin
      list_depth.push_back(depth);
      list_block.push_back(block);
    end
    $fclose(fd);
    if (list_depth.size() == 0)
      fail($sformatf("bench: no settings in %s", path));
    $display("full load: %0d settings from %s", list_depth.size(), path);
  endtask

  // Four lines of 8,192 tones at 15 bits, at the largest block lengths that the ring
  // rule allows at D = 64 and 16, at D = 39 with I = 7, where the queues fill the
  // most, at D = 43 with I = 11, the smallest margin that probes found, and at D = 37
  // with I = 5, four lines in step that a cycle model of the write path put below the
  // load. Every strobe after the first comes one symbol period after the last, and by
  // then every line must have had the framer bytes of its whole turn. A late line is
  // counted and the run goes on, so that one run gives the margins of every setting.
  task automatic run_full_load();
    int depth[$] = '{64, 16, 39, 43, 37};
    int block[$] = '{23, 93, 7, 11, 5};
    int next_strobe;
    int need[4];
    int staged_at[4];
    int start;
    int bytes_at_strobe;
    int length;
    int margin;
    int short_bytes;
    int misses;
    int settings;
    int misses_before;
    int beats_before;

    // one other setting from the command line, for probes
    settings = 5;
    if ($value$plusargs("depth=%d", depth[0]) && $value$plusargs("block=%d", block[0]))
      settings = 1;
    if (list_depth.size() > 0) begin
      depth = list_depth;
      block = list_block;
      settings = list_depth.size();
    end

    feed_mode = FEED_HONOUR;
    feed_gap_percent = 0;
    ready_mode = READY_ALWAYS;
    misses = 0;
    wait_idle();
    set_lines(4'h0, 4'h0);
    for (int l = 0; l < 4; l++) begin
      config_line(l, 252, 16, block[0], depth[0], MAX_TONES);
      load_order(l, MAX_TONES, 1);
    end
    for (int i = 0; i < MAX_TONES; i++)
      count_buffer[i] = 4'd15;
    for (int l = 0; l < 4; l++)
      load_counts(l, MAX_TONES);
    apb_write(REG_PEND, 32'hf);
    apb_flush();

    for (int c = 0; c < settings; c++) begin
      if (c > 0) begin
        wait_idle();
        set_lines(4'h0, 4'h0);
        for (int l = 0; l < 4; l++)
          config_line(l, 252, 16, block[c], depth[c], MAX_TONES);
        apb_flush();
      end
      set_lines(4'hf, 4'hf);
      start = int'(cycle);
      misses_before = misses;
      beats_before = beats_taken;
      wait_staged(4'hf, c == 0 ? 4'hf : 4'h0, 60000);
      $display("full load D = %0d, I = %0d: first symbol staged %0d cycles after the enable", depth[c], block[c],
               int'(cycle) - start);
      strobe(c == 0 ? 4'hf : 4'h0);
      next_strobe = strobe_at + SYMBOL_PERIOD;

      for (int s = 1; s <= 3; s++) begin
        bytes_at_strobe = sent[0] + sent[1] + sent[2] + sent[3];
        for (int l = 0; l < 4; l++) begin
          need[l] = model.staged_bytes(l, 1'b0);
          staged_at[l] = -1;
        end

        // the turns of this symbol, with the bytes of the next one coming in
        while (model.expected.size() > 0) begin
          for (int l = 0; l < 4; l++)
            if (staged_at[l] < 0 && sent[l] >= need[l])
              staged_at[l] = int'(cycle);
          next_cycle();
        end
        length = symbol_last[model.symbols - 1] - symbol_first[model.symbols - 1] + 1;
        $display("full load D = %0d, I = %0d: symbol %0d took %0d cycles, strobe latency %0d, %0.2f ring bytes a cycle in",
                 depth[c], block[c], s, length, latency_last,
                 real'(sent[0] + sent[1] + sent[2] + sent[3] - bytes_at_strobe) * real'(model.lines[0].n)
                 / real'(model.lines[0].k) / real'(length));
        if (length != LINES * model.line_beats(0) + (LINES - 1) * LINE_GAP || latency_last > LATENCY_LIMIT)
          misses++;
        if (s == 3)
          break;

        // the rest of the period
        while (int'(cycle) < next_strobe - 1) begin
          for (int l = 0; l < 4; l++)
            if (staged_at[l] < 0 && sent[l] >= need[l])
              staged_at[l] = int'(cycle);
          next_cycle();
        end
        margin = SYMBOL_PERIOD;
        short_bytes = 0;
        for (int l = 0; l < 4; l++) begin
          if (sent[l] < need[l] || !first_beat_staged(l)) begin
            $display("full load D = %0d, I = %0d: line %0d not staged at strobe %0d, %0d of %0d framer bytes",
                     depth[c], block[c], l, s + 1, sent[l], need[l]);
            short_bytes += need[l] - sent[l];
          end else if (next_strobe - staged_at[l] < margin) begin
            margin = next_strobe - staged_at[l];
          end
        end
        if (short_bytes > 0)
          misses++;
        else
          $display("full load D = %0d, I = %0d: every line staged at least %0d cycles before strobe %0d",
                   depth[c], block[c], margin, s + 1);
        strobe(4'h0);
        if (strobe_at != next_strobe) begin
          $display("full load D = %0d, I = %0d: strobe %0d at cycle %0d, %0d cycles late", depth[c], block[c], s + 1,
                   strobe_at, strobe_at - next_strobe);
          misses++;
        end
        next_strobe = strobe_at + SYMBOL_PERIOD;
      end
      check_status(4'h0, 1'b0);
      if (list_depth.size() > 0)
        $display("full load D = %0d, I = %0d: done, %0d beats matched the model, %0d misses", depth[c], block[c],
                 beats_taken - beats_before, misses - misses_before);
    end
    if (misses > 0)
      fail($sformatf("full load: %0d misses of staging, strobe time or symbol length", misses));
  endtask

  // Counts that fall along the order, 1-bit next to 15-bit, 0-bit tones
  task automatic run_bit_tables();
    int pattern[16] = '{1, 15, 15, 1, 15, 15, 1, 1, 0, 15, 15, 0, 0, 0, 2, 15};

    feed_mode = FEED_HONOUR;
    ready_mode = READY_RANDOM;
    ready_low_percent = 15;

    config_line(0, 252, 16, 1, 1, 64);
    config_line(1, 132, 4, 1, 1, 96);
    config_line(2, 60, 12, 5, 2, 66);
    config_line(3, 20, 8, 1, 1, 2);
    for (int l = 0; l < 4; l++)
      load_order(l, model.lines[l].tones, 0);

    // plane A: line 0 all 9 bits, line 1 mixed 1/15/0, line 2 descending, line 3 one pair
    for (int i = 0; i < MAX_TONES; i++)
      count_buffer[i] = i < 64 ? 4'd9 : 4'd0;
    load_counts(0, 64);
    for (int i = 0; i < MAX_TONES; i++)
      count_buffer[i] = i < 92 ? 4'(pattern[i % 16]) : i < 96 ? 4'd15 : 4'd0;
    load_counts(1, 96);
    for (int i = 0; i < MAX_TONES; i++)
      count_buffer[i] = i < 66 ? 4'(15 - (i / 4) % 16) : 4'd0;
    count_buffer[64] = 4'd1;
    count_buffer[65] = 4'd15;
    load_counts(2, 66);
    count_buffer[0] = 4'd15;
    count_buffer[1] = 4'd15;
    load_counts(3, 2);
    apb_flush();
    set_lines(4'hf, 4'hf);
    strobe(4'hf);

    // plane B: bit swaps between adjacent 9-bit tones give 10 then 8
    for (int i = 0; i < MAX_TONES; i++)
      count_buffer[i] = i < 64 ? 4'd9 : 4'd0;
    for (int i = 0; i < 64; i += 6) begin
      count_buffer[i] = 4'd10;
      count_buffer[i + 1] = 4'd8;
    end
    count_buffer[3] = 4'd15;
    count_buffer[4] = 4'd1;
    count_buffer[61] = 4'd0;
    count_buffer[62] = 4'd2;
    load_counts(0, 64);
    for (int i = 0; i < 96; i++)
      count_buffer[i] = 4'(pattern[(i + 5) % 16]);
    load_counts(1, 96);
    for (int i = 0; i < 66; i++)
      count_buffer[i] = 4'(i % 2 == 0 ? 15 - i / 8 : 14 - i / 8);
    load_counts(2, 66);
    count_buffer[0] = 4'd2;
    count_buffer[1] = 4'd2;
    load_counts(3, 2);
    apb_flush();
    strobe(4'hf);

    // back to plane A on lines 0 and 2 only
    strobe(4'b0101);
    strobe(4'h0);
    wait_symbol_done();
    check_status(4'h0, 1'b0);
  endtask

  // Tables whose last two pairs are not both coded. Line 0 has a 1-bit tone in
  // the second last pair and line 1 a 0-bit tone in the last, so each takes one
  // terminating step. Line 2 has 18 tones and a 1-bit tone in each of its last two
  // pairs, so none terminates. Line 3 ends on 2-bit tones and terminates twice.
  // The second symbol of the same tables must start from state 0 on every line.
  task automatic run_termination();
    int tones[4] = '{16, 16, 18, 20};
    int bits[4] = '{6, 4, 3, 2};

    wait_idle();
    set_lines(4'h0, 4'h0);
    feed_mode = FEED_HONOUR;
    ready_mode = READY_RANDOM;
    ready_low_percent = 15;
    config_line(0, 120, 8, 1, 1, tones[0]);
    config_line(1, 72, 4, 3, 2, tones[1]);
    config_line(2, 200, 16, 1, 1, tones[2]);
    config_line(3, 52, 0, 1, 1, tones[3]);
    for (int l = 0; l < 4; l++) begin
      load_order(l, tones[l], 0);
      for (int i = 0; i < MAX_TONES; i++)
        count_buffer[i] = i < tones[l] ? 4'(bits[l]) : 4'd0;
      if (l == 0)
        count_buffer[13] = 4'd1;
      if (l == 1)
        count_buffer[15] = 4'd0;
      if (l == 2) begin
        count_buffer[14] = 4'd1;
        count_buffer[17] = 4'd1;
      end
      load_counts(l, tones[l]);
    end
    apb_flush();
    set_lines(4'hf, 4'hf);
    strobe(4'hf);
    $display("termination: end states %0d %0d %0d %0d", model.lines[0].end_state, model.lines[1].end_state,
             model.lines[2].end_state, model.lines[3].end_state);
    for (int l = 0; l < 3; l++)
      if (model.lines[l].end_state == 0)
        fail($sformatf("bench: line %0d ends its symbol in state 0, so the next symbol's start is not tested", l));
    strobe(4'h0);
    wait_symbol_done();
    check_status(4'h0, 1'b0);
  endtask

  // Tone counts of 2 mod 4: last beat with two empty slots
  task automatic run_half_beat();
    wait_idle();
    set_lines(4'h0, 4'h0);
    feed_mode = FEED_HONOUR;
    ready_mode = READY_RANDOM;
    ready_low_percent = 20;
    load_line(0, 252, 16, 1, 1, 6954, COUNTS_LOW);
    load_line(1, 72, 8, 1, 1, 2, COUNTS_MIXED);
    load_line(2, 112, 4, 3, 2, 130, COUNTS_MIXED);
    load_line(3, 24, 4, 1, 1, 10, COUNTS_MIXED);
    apb_flush();
    set_lines(4'hf, 4'hf);
    strobe(4'hf);
    strobe(4'h0);
    wait_symbol_done();
    check_status(4'h0, 1'b0);
  endtask

  // A line whose framer sends chosen bytes first, then the usual ones
  class chosen_line extends line_ref;
    logic [7:0] chosen[$];

    function new(int line_number, int unsigned run_seed);
      super.new(line_number, run_seed);
    endfunction

    virtual function logic [7:0] framer_byte(int f);
      if (f < chosen.size())
        return chosen[f];
      return super.framer_byte(f);
    endfunction
  endclass

  chosen_line chosen;

  // Line 0 of the model takes chosen framer bytes from here on, before its
  // configuration and tables are written
  function automatic void use_chosen_line();
    if (chosen == null) begin
      chosen = new(0, seed);
      model.lines[0] = chosen;
    end
    chosen.chosen.delete();
  endfunction

  // With R = 0 and no interleaving, stream bit k is bit k mod 8 of byte k / 8
  function automatic void choose_bits(bit stream[$]);
    while (stream.size() % 8 != 0)
      stream.push_back(1'(rnd(3)));
    for (int i = 0; i < stream.size(); i += 8) begin
      logic [7:0] data;
      for (int b = 0; b < 8; b++)
        data[b] = stream[i + b];
      chosen.chosen.push_back(data);
    end
  endfunction

  function automatic void expect_point(int symbol, int position, int x, int y, string what);
    longint key;
    key = point_key(symbol, 0, position);
    standard_x[key] = x;
    standard_y[key] = y;
    standard_what[key] = what;
  endfunction

  // Odd counts against the standard's constellation. Each pair holds one odd
  // count and a 0, so it is uncoded, and the counts run through 3, 5, ..., 15.
  // The first symbol's labels are chosen: the eight of b = 3, the 32 of b = 5
  // and 1101111 at b = 7 are checked against the standard's points. Every
  // point of three symbols, the other two of random labels, is checked against
  // the model.
  task automatic run_odd_points();
    localparam int TONES = 448;
    // G.993.2, constellation labels for b = 3
    int three_x[8] = '{1, 3, -1, 1, -3, -1, 3, -3};
    int three_y[8] = '{1, -1, -1, -3, -3, 3, 3, 1};
    // b = 5 labels from x = -5 to 5 (columns) and y = 5 to -5 (rows), as the
    // standard's table of the top two bits of X and Y places them
    int five_grid[36] = '{-1, 24, 26, 20, 22, -1,
                          19,  9, 11,  1,  3, 17,
                          18,  8, 10,  0,  2, 16,
                          31, 13, 15,  5,  7, 29,
                          30, 12, 14,  4,  6, 28,
                          -1, 25, 27, 21, 23, -1};
    int five_x[32];
    int five_y[32];
    int seen[16];
    bit stream[$];
    int symbol;

    wait_idle();
    set_lines(4'h0, 4'h0);
    feed_mode = FEED_HONOUR;
    ready_mode = READY_RANDOM;
    ready_low_percent = 15;
    for (int i = 0; i < 36; i++)
      if (five_grid[i] >= 0) begin
        five_x[five_grid[i]] = 2 * (i % 6) - 5;
        five_y[five_grid[i]] = 5 - 2 * (i / 6);
      end

    use_chosen_line();
    config_line(0, 8, 0, 1, 1, TONES);
    load_order(0, TONES, 0);
    for (int i = 0; i < MAX_TONES; i++)
      count_buffer[i] = 4'd0;
    for (int m = 0; m < TONES / 2; m++)
      count_buffer[2 * m + (m / 7) % 2] = 4'(3 + 2 * (m % 7));
    load_counts(0, TONES);

    // chosen labels of the first symbol, least significant bit first
    symbol = model.symbols;
    foreach (seen[b])
      seen[b] = 0;
    for (int m = 0; m < TONES / 2; m++) begin
      int b;
      int position;
      int label;
      b = 3 + 2 * (m % 7);
      position = 2 * m + (m / 7) % 2;
      label = int'(rnd(3) & ((1 << b) - 1));
      if (b == 3) begin
        label = seen[b] % 8;
        expect_point(symbol, position, three_x[label], three_y[label], $sformatf("b = 3, label %0d", label));
      end
      if (b == 5) begin
        label = seen[b];
        expect_point(symbol, position, five_x[label], five_y[label], $sformatf("b = 5, label %0d", label));
      end
      if (b == 7 && seen[b] == 0) begin
        label = 'b1101111;
        expect_point(symbol, position, -1, -9, "b = 7, label 1101111");
      end
      seen[b]++;
      for (int k = 0; k < b; k++)
        stream.push_back(1'((label >> k) & 1));
    end
    choose_bits(stream);
    apb_flush();
    set_lines(4'h1, 4'h1);
    strobe(4'h1);
    strobe(4'h0);
    strobe(4'h0);
    wait_symbol_done();
    set_lines(4'h0, 4'h0);
    chosen.chosen.delete();
    check_status(4'h0, 1'b0);
  endtask

  // Trellis code against the standard's encoder. One line of 32 tones at 2 bits
  // codes 16 pairs a symbol. The first symbol's data bits are chosen, and its
  // points, worked out from the state machine and termination of G.993.2, are
  // checked at the port. Pair 0 takes u1 = 1 from state 0, so pair 1 has u0 = 1.
  // The state runs 0, 1, 4, 2, 10, 10, 9, 6, 9, 6, 8, 1, 4, 0, 3, and the two
  // terminating pairs take it to 12 and 0. Two more symbols of random data are
  // checked against the model.
  task automatic run_trellis_code();
    localparam int TONES = 32;
    logic [7:0] data[6] = '{8'h01, 8'ha6, 8'h5c, 8'h3b, 8'he9, 8'h07};
    int trellis_x[TONES] = '{-1, -1,  1, -1,  1,  1, -1,  1,  1, -1, -1, -1,  1,  1,  1, -1,
                             -1, -1,  1, -1, -1, -1, -1,  1, -1,  1,  1, -1,  1, -1, -1,  1};
    int trellis_y[TONES] = '{ 1,  1,  1,  1,  1,  1,  1, -1,  1, -1,  1,  1, -1,  1,  1, -1,
                              1, -1, -1,  1, -1, -1, -1, -1, -1,  1, -1,  1, -1, -1,  1, -1};
    bit stream[$];
    int symbol;

    wait_idle();
    set_lines(4'h0, 4'h0);
    feed_mode = FEED_HONOUR;
    ready_mode = READY_RANDOM;
    ready_low_percent = 15;
    use_chosen_line();
    config_line(0, 8, 0, 1, 1, TONES);
    load_order(0, TONES, 0);
    for (int i = 0; i < MAX_TONES; i++)
      count_buffer[i] = i < TONES ? 4'd2 : 4'd0;
    load_counts(0, TONES);

    symbol = model.symbols;
    for (int i = 0; i < TONES; i++)
      expect_point(symbol, i, trellis_x[i], trellis_y[i], $sformatf("trellis, pair %0d", i / 2));
    foreach (data[i])
      for (int b = 0; b < 8; b++)
        stream.push_back(data[i][b]);
    choose_bits(stream);
    apb_flush();
    set_lines(4'h1, 4'h1);
    strobe(4'h1);
    strobe(4'h0);
    strobe(4'h0);
    wait_symbol_done();
    set_lines(4'h0, 4'h0);
    chosen.chosen.delete();
    check_status(4'h0, 1'b0);
  endtask

  // Strobe and sync[0] in the same cycle, with line 0's first words staged
  task automatic run_sync_strobe();
    int worst;
    feed_mode = FEED_HONOUR;
    ready_mode = READY_ALWAYS;
    load_line(0, 252, 16, 1, 1, 1024, COUNTS_MIXED);
    load_line(1, 120, 8, 1, 1, 256, COUNTS_MIXED);
    load_line(2, 200, 16, 7, 3, 128, COUNTS_MIXED);
    load_line(3, 60, 4, 1, 1, 62, COUNTS_MIXED);
    apb_flush();
    set_lines(4'hf, 4'hf);
    strobe(4'hf);
    wait_symbol_done();

    // new counts for tones 0 to 3 and the rest of line 0
    fill_counts(1024, COUNTS_MIXED);
    for (int i = 0; i < 4; i++)
      count_buffer[i] = 4'(15 - (model.lines[0].counts[model.plane[0]][i] % 8));
    load_counts(0, 1024);
    for (int l = 1; l < 4; l++) begin
      fill_counts(model.lines[l].tones, COUNTS_MIXED);
      load_counts(l, model.lines[l].tones);
    end
    apb_flush();
    worst = 0;
    report_staging = 1'b1;
    for (int s = 0; s < 4; s++) begin
      wait_staged(4'hf, s == 2 ? 4'hf : 4'b0001, 40000);
      strobe(s == 2 ? 4'hf : 4'b0001);
      wait_symbol_done();
      $display("strobe with sync[0]: %0d cycles to the first tone", latency_last);
      if (latency_last > worst)
        worst = latency_last;

      // pending word 0 of line 0 rewritten after it was staged
      count_buffer[0] = 4'(s + 3);
      count_buffer[1] = 4'(12 - s);
      count_buffer[2] = 4'd1;
      count_buffer[3] = 4'(15 - s);
      for (int i = 4; i < 8; i++)
        count_buffer[i] = 4'(model.lines[0].counts[!model.plane[0]][i]);
      apb_post(REG_TBL_ADDR, 32'((1 << 12)));
      apb_post(REG_TBL_DATA, {count_buffer[7], count_buffer[6], count_buffer[5], count_buffer[4],
                              count_buffer[3], count_buffer[2], count_buffer[1], count_buffer[0]});
      apb_flush();
    end

    // sync without a strobe does nothing
    report_staging = 1'b0;
    next_cycle();
    st_sync = 4'hf;
    wait_cycles(3);
    st_sync = 4'h0;
    check_status(4'h0, 1'b0);
    strobe(4'h0);
    wait_symbol_done();
    $display("sync strobe latency, worst of the run: %0d cycles", worst);
    if (worst > LATENCY_LIMIT)
      fail($sformatf("strobe with sync to first tone %0d cycles, limit %0d", worst, LATENCY_LIMIT));
  endtask

  //--------------------------------------------------------------------------
  // Reset sweeps of the APB crossing
  // Each domain's reset alone, asserted at a stepped phase against the other
  // clock, while posted writes wait in the FIFO or while the FIFO is empty with
  // its pointers away from 0. The configuration registers of the disabled lines
  // must then hold, for some prefix of the writes issued on the bus, the last
  // value that prefix wrote, so a write may be lost but never applied twice or
  // out of order. An access in the first apb_clk cycle after the reset ends is
  // checked as well.
  localparam int SWEEP_STEPS = 24;
  localparam int SWEEP_REGS = 12;

  typedef struct {
    int reg_index;
    int a;
    int b;
  } sweep_write_t;

  sweep_write_t sweep_burst[$];
  int sweep_tickets[$];
  int sweep_wait_max = 0;
  int sweep_issued = 0;
  int sweep_applied = 0;

  function automatic logic [11:0] sweep_addr(int reg_index);
    return lcfg(reg_index / 3, 4 * (reg_index % 3));
  endfunction

  function automatic logic [31:0] sweep_mask(int reg_index);
    case (reg_index % 3)
      0: return 32'h1fff;
      1: return 32'h7fff;
      default: return 32'h3fff;
    endcase
  endfunction

  // RS: a = K, b = R; ILV: a = I, b = D; TONES: a = NT
  function automatic logic [31:0] sweep_value(sweep_write_t w);
    case (w.reg_index % 3)
      0: return 32'((w.b << 8) | (w.a + w.b));
      1: return 32'((w.b << 8) | w.a);
      default: return 32'(w.a);
    endcase
  endfunction

  // Register value that the model's configuration gives
  function automatic logic [31:0] model_value(int reg_index);
    int l;
    l = reg_index / 3;
    case (reg_index % 3)
      0: return 32'((model.lines[l].r << 8) | model.lines[l].n);
      1: return 32'((model.lines[l].depth << 8) | model.lines[l].block);
      default: return 32'(model.lines[l].tones);
    endcase
  endfunction

  function automatic void model_apply(sweep_write_t w);
    int l;
    l = w.reg_index / 3;
    case (w.reg_index % 3)
      0: model.lines[l].configure(w.a + w.b, w.b, model.lines[l].block, model.lines[l].depth, model.lines[l].tones);
      1: model.lines[l].configure(model.lines[l].n, model.lines[l].r, w.a, w.b, model.lines[l].tones);
      default: model.lines[l].configure(model.lines[l].n, model.lines[l].r, model.lines[l].block, model.lines[l].depth,
                                        w.a);
    endcase
  endfunction

  // A legal value for one configuration register: K a multiple of 4 and R
  // even, I with D = 1, an even tone count
  function automatic sweep_write_t sweep_pick();
    sweep_write_t w;
    w.reg_index = int'(rnd(4) % SWEEP_REGS);
    case (w.reg_index % 3)
      0: begin
        w.b = 2 * int'(rnd(4) % 9);
        w.a = 4 * (1 + int'(rnd(4) % 50));
      end
      1: begin
        w.a = 1 + int'(rnd(4) % 255);
        w.b = 1;
      end
      default: begin
        w.a = 2 * (1 + int'(rnd(4) % 4096));
        w.b = 0;
      end
    endcase
    return w;
  endfunction

  // Post a burst of writes; the FIFO holds 8, so longer bursts also wait for room
  task automatic sweep_post(int count);
    sweep_burst.delete();
    sweep_tickets.delete();
    for (int i = 0; i < count; i++) begin
      sweep_write_t w;
      w = sweep_pick();
      sweep_burst.push_back(w);
      sweep_tickets.push_back(apb_push(1'b1, sweep_addr(w.reg_index), sweep_value(w), -1));
    end
  endtask

  task automatic sweep_read_all(output logic [31:0] values[SWEEP_REGS]);
    for (int r = 0; r < SWEEP_REGS; r++) begin
      logic [31:0] data;
      apb_read(sweep_addr(r), data);
      values[r] = data & sweep_mask(r);
    end
  endtask

  // The issued writes of the burst: the model must match the registers after
  // some prefix of them (exactly the first required ones, unless required is
  // negative), and is left at that prefix
  task automatic sweep_check_prefix(int issued, int required, string what);
    logic [31:0] values[SWEEP_REGS];
    logic [31:0] start[SWEEP_REGS];
    logic [31:0] expected[SWEEP_REGS];
    int matched;
    sweep_read_all(values);
    for (int r = 0; r < SWEEP_REGS; r++)
      start[r] = model_value(r) & sweep_mask(r);
    matched = -1;
    expected = start;
    for (int p = 0; p <= issued && matched < 0; p++) begin
      bit same;
      if (p > 0)
        expected[sweep_burst[p - 1].reg_index] = sweep_value(sweep_burst[p - 1]) & sweep_mask(sweep_burst[p - 1].reg_index);
      same = required < 0 || p == required;
      for (int r = 0; r < SWEEP_REGS; r++)
        if (values[r] !== expected[r])
          same = 1'b0;
      if (same)
        matched = p;
    end
    if (matched < 0) begin
      for (int r = 0; r < SWEEP_REGS; r++)
        $display("  register %03h reads %08h, before the burst %08h", sweep_addr(r), values[r], start[r]);
      for (int i = 0; i < issued; i++)
        $display("  write %0d of %0d: %03h <= %08h", i, issued, sweep_addr(sweep_burst[i].reg_index),
                 sweep_value(sweep_burst[i]));
      if (required >= 0)
        fail($sformatf("%s: the configuration registers do not match the model after the %0d of %0d writes that completed before it",
                       what, required, issued));
      else
        fail($sformatf("%s: the configuration registers match the model after none of the first 0 to %0d writes issued before it",
                       what, issued));
    end
    for (int i = 0; i < matched; i++)
      model_apply(sweep_burst[i]);
    sweep_issued += issued;
    sweep_applied += matched;
  endtask

  // Marker access in the first apb_clk cycle after a reset: TBL_ADDR
  task automatic sweep_marker(int step, output int ticket, output logic [31:0] value);
    value = 32'((step * 613 + 77) & 32'h7fff);
    ticket = apb_push(1'b1, REG_TBL_ADDR, value, -1);
  endtask

  task automatic sweep_apb_reset();
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      int count;
      int queued;
      int completed;
      int ticket;
      int waited;
      logic [31:0] marker;
      logic [31:0] data;
      bit empty_fifo;

      // writes in flight, or an empty FIFO after a read
      empty_fifo = step % 3 == 2;
      count = 2 + int'(rnd(4) % 9);
      @(negedge apb_clk);
      sweep_post(count);
      if (empty_fifo) begin
        apb_read(REG_ID, data);
        @(negedge apb_clk);
      end else begin
        repeat (int'(rnd(4) % (2 * count + 3)))
          @(negedge apb_clk);
      end

      // stepped phase against core_clk; a write is applied exactly when its
      // transfer completed before the reset. The 50 ps keep the fall off the
      // apb_clk edge, where the order of the two events would be arbitrary.
      #(core_period * step / SWEEP_STEPS + 0.05);
      apb_rst_n = 1'b0;
      completed = 0;
      foreach (sweep_tickets[i])
        if (apb_done.exists(sweep_tickets[i]) && !apb_result_error[sweep_tickets[i]])
          completed++;
      queued = apb_queue.size();
      apb_cancel();
      repeat (1 + int'(rnd(4) % 4))
        @(negedge apb_clk);
      #(APB_PERIOD * ((step * 7) % SWEEP_STEPS) / SWEEP_STEPS);

      // first cycle after the release: the marker write, which must be served
      sweep_marker(step, ticket, marker);
      apb_rst_n = 1'b1;
      waited = 0;
      while (!apb_done.exists(ticket)) begin
        @(posedge apb_clk);
        waited++;
      end
      if (waited > sweep_wait_max)
        sweep_wait_max = waited;
      if (apb_result_error[ticket])
        fail($sformatf("APB reset step %0d: the write in the first cycle after the reset got pslverr", step));
      apb_expect(REG_TBL_ADDR, 32'h7fff, marker, "TBL_ADDR written in the first cycle after APB reset");
      sweep_check_prefix(count - queued, completed, $sformatf("APB reset step %0d", step));
    end
    tbl_index = '0;
    tbl_sel = 1'b0;
    tbl_line = 0;
    apb_write(REG_TBL_ADDR, 32'h0);
    $display("APB reset sweep: %0d steps, %0d of the %0d writes issued before a reset applied, first access after the release completed within %0d apb_clk cycles",
             SWEEP_STEPS, sweep_applied, sweep_issued, sweep_wait_max);
  endtask

  task automatic sweep_core_reset();
    real fall_at;
    int late_max = 0;
    int reads_refused = 0;
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      int count;
      int ticket;
      int read_ticket;
      int late_ticket;
      int waited;
      logic [31:0] marker;
      logic [31:0] data;
      sweep_write_t late;
      bit empty_fifo;

      empty_fifo = step % 3 == 2;
      count = 2 + int'(rnd(4) % 9);
      next_cycle();
      sweep_post(count);
      if (empty_fifo) begin
        apb_read(REG_ID, data);
        next_cycle();
      end else begin
        wait_cycles(int'(rnd(4) % (3 * count + 3)));
      end

      // with the FIFO empty, a read still waiting for its answer when the
      // reset comes
      read_ticket = -1;
      if (empty_fifo) begin
        read_ticket = apb_push(1'b0, REG_ID, 32'h0, -1);
        while (apb_queue.size() > 0)
          next_cycle();
      end

      // stepped phase against apb_clk
      #(APB_PERIOD * step / SWEEP_STEPS);
      core_rst_n = 1'b0;
      fall_at = $realtime;
      apb_cancel();
      model.core_reset();
      wait_cycles(1 + int'(rnd(4) % 8));
      #(core_period * ((step * 5) % SWEEP_STEPS) / SWEEP_STEPS);

      // first cycle after the release: the marker may be refused or served,
      // and a write six apb_clk cycles later must be served
      @(negedge apb_clk);
      sweep_marker(step, ticket, marker);
      core_rst_n = 1'b1;
      repeat (6)
        @(negedge apb_clk);
      late = sweep_pick();
      late.reg_index = 3 * (step % 4) + 2;
      late_ticket = apb_push(1'b1, sweep_addr(late.reg_index), sweep_value(late), 0);
      waited = 6;
      while (!apb_done.exists(late_ticket)) begin
        @(posedge apb_clk);
        waited++;
      end
      if (waited > late_max)
        late_max = waited;
      apb_wait_for(ticket);
      if (read_ticket >= 0) begin
        apb_wait_for(read_ticket);
        if (apb_result_error[read_ticket])
          reads_refused++;
        else if (apb_result_data[read_ticket] !== ID_VALUE)
          fail($sformatf("core reset step %0d: a read served across the reset returned %08h", step,
                         apb_result_data[read_ticket]));
      end
      // A write that completes within 3 apb_clk cycles of the fall may be lost,
      // and after a shorter reset that is also the first cycle after it
      if (!apb_result_error[ticket] && apb_done_at[ticket] - fall_at <= 3.0 * APB_PERIOD) begin
        apb_read(REG_TBL_ADDR, data);
        if ((data & 32'h7fff) !== marker && (data & 32'h7fff) !== 32'h0)
          fail($sformatf("core reset step %0d: TBL_ADDR reads %08h after a write of %08h served within 3 apb_clk cycles of the reset",
                         step, data, marker));
      end else begin
        apb_expect(REG_TBL_ADDR, 32'h7fff, apb_result_error[ticket] ? 32'h0 : marker,
                   $sformatf("TBL_ADDR after a write %s in the first cycle after core reset",
                             outcome(apb_result_error[ticket])));
      end
      model_apply(late);
      sweep_burst.delete();
      sweep_check_prefix(0, 0, $sformatf("core reset step %0d", step));
    end
    tbl_index = '0;
    tbl_sel = 1'b0;
    tbl_line = 0;
    apb_write(REG_TBL_ADDR, 32'h0);
    $display("core reset sweep: %0d steps, %0d waiting reads refused, a write 6 apb_clk cycles after the release completed within %0d cycles",
             SWEEP_STEPS, reads_refused, late_max);
  endtask

  // Short core resets under a waiting read
  // A core_rst_n pulse that ends before the next core_clk edge holds the
  // synchronized core reset low for about one core_clk cycle, which can fall
  // between two apb_clk edges, so that only the core half of the crossing sees
  // it. We place such a pulse 1 ns before one of the core_clk edges 2 to 8
  // after the read request leaves the APB side, which covers the cycle in
  // which the register file answers, and only where no apb_clk edge meets the
  // reset. Seven core_clk cycles last four apb_clk cycles to within 4 ps, so a
  // request sees one of four clock phases, and each phase leaves room before
  // two of those edges. The reads start at varied phases, and each pulse takes
  // an edge that no pulse has taken yet. The read must end with the ID or with
  // pslverr, and the reset must have cleared TBL_ADDR.
  localparam int SHORT_RESET_FIRST = 2;
  localparam int SHORT_RESET_LAST = 8;
  localparam int SHORT_RESET_TRIES = 24;
  localparam int SHORT_RESET_LEAST = 4;

  real core_rise_at = 0.0;
  real apb_rise_at = 0.0;

  always @(posedge core_clk)
    core_rise_at = $realtime;

  always @(posedge apb_clk)
    apb_rise_at = $realtime;

  task automatic sweep_short_core_reset();
    bit covered[SHORT_RESET_LAST + 1];
    string edges = "";
    int pulses = 0;
    int reads_refused = 0;
    for (int attempt = 0; attempt < SHORT_RESET_TRIES; attempt++) begin
      int ticket;
      int chosen;
      logic [31:0] marker;
      real request_at;
      real first_edge;

      // a marker in TBL_ADDR, then a read with the crossing open and its FIFO empty
      repeat (attempt % 4)
        @(negedge apb_clk);
      marker = 32'(16'h1000 + 16'(attempt));
      apb_write(REG_TBL_ADDR, marker);
      apb_expect(REG_TBL_ADDR, 32'h7fff, marker, "TBL_ADDR marker");
      ticket = apb_push(1'b0, REG_ID, 32'h0, -1);
      while (!(apb_phase == 2 && apb_current.ticket == ticket))
        @(negedge apb_clk);

      // The request toggles at the apb_clk edge that starts the access phase.
      // A pulse that falls 1 ns before core edge k after it keeps the
      // synchronized reset low until core edge k + 1.
      request_at = apb_rise_at;
      first_edge = core_rise_at > request_at ? core_rise_at : core_rise_at + core_period;
      chosen = 0;
      for (int k = SHORT_RESET_FIRST; k <= SHORT_RESET_LAST && chosen == 0; k++) begin
        real fall_at;
        real apb_edge;
        fall_at = first_edge + (k - 1) * core_period - 1.0;
        apb_edge = request_at;
        while (apb_edge < fall_at - 0.2)
          apb_edge += APB_PERIOD;
        if (!covered[k] && core_rise_at != request_at && apb_edge > fall_at + 1.2 + core_period)
          chosen = k;
      end
      if (chosen != 0) begin
        #(first_edge + (chosen - 1) * core_period - 1.0 - $realtime);
        core_rst_n = 1'b0;
        #0.5;
        core_rst_n = 1'b1;
        model.core_reset();
        covered[chosen] = 1'b1;
        edges = $sformatf("%s %0d", edges, chosen);
        pulses++;
      end

      apb_wait_for(ticket);
      if (apb_result_error[ticket]) begin
        reads_refused++;
        if (chosen == 0)
          fail("a read with no core reset near it got pslverr");
      end else if (apb_result_data[ticket] !== ID_VALUE) begin
        fail($sformatf("ID read across a core reset pulse before core edge %0d after its request returned %08h without an error",
                       chosen, apb_result_data[ticket]));
      end
      if (chosen != 0)
        apb_expect(REG_TBL_ADDR, 32'h7fff, 32'h0, "TBL_ADDR after a short core reset");
    end
    if (pulses < SHORT_RESET_LEAST)
      fail($sformatf("bench: only %0d short core resets found room between apb_clk edges in %0d reads",
                     pulses, SHORT_RESET_TRIES));
    tbl_index = '0;
    tbl_sel = 1'b0;
    tbl_line = 0;
    $display("short core reset sweep: %0d pulses, before core edges%s after the read request, %0d reads refused",
             pulses, edges, reads_refused);
  endtask

  //--------------------------------------------------------------------------
  // Overlapping resets in mid-traffic
  // The two resets fall and rise in one of five orders, named here by the reset
  // that falls first (F) and the other (S): S falls while F is low and F rises
  // first (order 0), S rises first (1), both rise together (2), F rises as S
  // falls (3), or F has risen shortly before S falls (4). Each order runs at
  // three sets of gaps, in fractions of a cycle of the reset's own clock, and
  // F's fall is stepped against its clock. The resets meet a symbol in progress
  // and a burst of posted writes, some of them LCFG writes that the enabled
  // lines ignore, so that any write replayed after the core reset shows in a
  // register. An access starts in the first apb_clk cycle after each release
  // that finds APB out of reset. After the last release the crossing must take
  // a waiting write within its bound, every register must read its reset value,
  // and traffic resumes against the model.
  localparam int OVERLAP_TRIES = 15;
  localparam int OVERLAP_ORDERS = 5;

  // Accesses in APB's first cycle with the core in reset end with pslverr by
  // this apb_clk edge: the release passes the synchronizer at the second or
  // third edge, the answer register is set at the next and the transfer
  // completes at the one after.
  localparam int REFUSAL_EDGES = 5;

  typedef struct {
    real at;
    int kind;
  } reset_edge_t;

  int overlap_open_max[3] = '{0, 0, 0};
  real overlap_margin_min = 1.0e9;
  int overlap_refused = 0;
  int overlap_refusal_max = 0;

  function automatic string first_reset(bit core_first);
    if (core_first)
      return "core";
    return "APB";
  endfunction

  function automatic real gap_of(int variant, real a, real b, real c);
    if (variant == 0)
      return a;
    if (variant == 1)
      return b;
    return c;
  endfunction

  // A reset edge 0.1 ns away from every clock edge, where the order of events
  // within one time step would decide the outcome
  function automatic real off_clock_edges(real at);
    real core_half;
    real apb_half;
    core_half = core_period / 2.0;
    apb_half = APB_PERIOD / 2.0;
    for (int i = 0; i < 20; i++) begin
      real core_phase;
      real apb_phase_ns;
      core_phase = (at - core_rise_at) - core_half * $floor((at - core_rise_at) / core_half);
      apb_phase_ns = (at - apb_rise_at) - apb_half * $floor((at - apb_rise_at) / apb_half);
      if (core_phase > 0.1 && core_half - core_phase > 0.1 && apb_phase_ns > 0.1 && apb_half - apb_phase_ns > 0.1)
        return at;
      at += 0.07;
    end
    return at;
  endfunction

  // 0: core falls, 1: core rises, 2: APB falls, 3: APB rises
  task automatic apply_reset_edge(int kind);
    case (kind)
      0: begin
        core_rst_n = 1'b0;
        hold_waive_until = int'(cycle) + 4;
        core_reset_state();
      end
      1: core_rst_n = 1'b1;
      2: begin
        apb_rst_n = 1'b0;
        apb_cancel();
      end
      default: apb_rst_n = 1'b1;
    endcase
  endtask

  // Posted writes in flight when the resets come
  task automatic overlap_burst(int index);
    int l;
    l = index % 4;
    void'(apb_push(1'b1, REG_TBL_ADDR, 32'((l << 13) | (1 << 12) | (index * 5 % 32)), -1));
    repeat (3)
      void'(apb_push(1'b1, REG_TBL_DATA, rnd(4), -1));
    repeat (6) begin
      sweep_write_t w;
      w = sweep_pick();
      void'(apb_push(1'b1, sweep_addr(w.reg_index), sweep_value(w), -1));
    end
    void'(apb_push(1'b1, REG_PEND, 32'hf, -1));
    void'(apb_push(1'b1, REG_STATUS, 32'h000f_000f, -1));
  endtask

  task automatic overlap_try(int index, bit core_first);
    int order;
    int variant;
    int watch_line;
    int turn_base;
    int ticket;
    int refused_ticket;
    int served;
    int edges;
    int last_kind;
    real first_period;
    real second_period;
    real fall_first;
    real fall_second;
    real rise_first;
    real rise_second;
    real shift;
    real core_fall_at;
    real core_release_at;
    real apb_release_at;
    real last_release;
    real push_edge;
    real bound;
    reset_edge_t edge_list[4];
    logic [31:0] marker;

    order = index % OVERLAP_ORDERS;
    variant = (index / OVERLAP_ORDERS) % 3;
    watch_line = index % 4;

    // A whole symbol, then the resets in the turn of the watched line. A strobe
    // in that turn sets STROBE_OVERRUN, which the core reset must clear.
    strobe(4'h0);
    wait_symbol_done();
    check_status(4'h0, 1'b0);
    turn_base = first_beats[watch_line];
    strobe(4'h0);
    while (first_beats[watch_line] == turn_base)
      next_cycle();
    strobe(4'h0, 1'b1);
    wait_cycles(index % 11);
    overlap_burst(index);
    repeat (int'(rnd(4) % 20))
      @(negedge apb_clk);

    // edge times of this order and variant
    first_period = core_first ? core_period : APB_PERIOD;
    second_period = core_first ? APB_PERIOD : core_period;
    fall_first = $realtime + first_period * real'((index * 7) % 15) / 15.0 + 0.5;
    case (order)
      0: begin
        fall_second = fall_first + second_period * gap_of(variant, 0.4, 2.6, 7.3);
        rise_first = fall_second + first_period * gap_of(variant, 3.3, 0.6, 12.7);
        rise_second = rise_first + second_period * gap_of(variant, 0.7, 9.4, 12.2);
      end
      1: begin
        fall_second = fall_first + second_period * gap_of(variant, 1.7, 0.3, 5.1);
        rise_second = fall_second + second_period * gap_of(variant, 1.3, 2.4, 8.6);
        rise_first = rise_second + first_period * gap_of(variant, 0.4, 6.2, 11.1);
      end
      2: begin
        fall_second = fall_first + second_period * gap_of(variant, 0.9, 3.2, 6.5);
        rise_first = fall_second + second_period * gap_of(variant, 1.6, 4.1, 10.3);
        rise_second = rise_first;
      end
      3: begin
        fall_second = fall_first + first_period * gap_of(variant, 2.2, 5.5, 1.3);
        rise_first = fall_second;
        rise_second = fall_second + second_period * gap_of(variant, 1.4, 3.7, 9.9);
      end
      default: begin
        rise_first = fall_first + first_period * gap_of(variant, 1.5, 3.8, 6.4);
        fall_second = rise_first + second_period * gap_of(variant, 0.3, 1.4, 2.8);
        rise_second = fall_second + second_period * gap_of(variant, 2.5, 1.6, 5.3);
      end
    endcase
    edge_list[0] = '{fall_first, core_first ? 0 : 2};
    edge_list[1] = '{fall_second, core_first ? 2 : 0};
    edge_list[2] = '{rise_first, core_first ? 1 : 3};
    edge_list[3] = '{rise_second, core_first ? 3 : 1};
    for (int i = 0; i < 4; i++)
      for (int j = 0; j < 3 - i; j++)
        if (edge_list[j].at > edge_list[j + 1].at) begin
          reset_edge_t swap;
          swap = edge_list[j];
          edge_list[j] = edge_list[j + 1];
          edge_list[j + 1] = swap;
        end

    // Edges in time order. Edges at one instant stay together. After a release
    // that finds APB out of reset, a write to TBL_ADDR starts in the next
    // apb_clk cycle.
    shift = 0.0;
    refused_ticket = -1;
    ticket = -1;
    marker = 32'(((index * 613 + 341) & 32'h7fff) | 32'h1);
    for (int i = 0; i < 4; i++) begin
      real at;
      if (i > 0 && edge_list[i].at == edge_list[i - 1].at) begin
        at = edge_list[i - 1].at;
      end else begin
        at = off_clock_edges(edge_list[i].at + shift);
        shift = at - edge_list[i].at;
      end
      edge_list[i].at = at;
      if (at > $realtime)
        #(at - $realtime);
      apply_reset_edge(edge_list[i].kind);
      if (edge_list[i].kind == 0)
        core_fall_at = at;
      if (edge_list[i].kind == 1)
        core_release_at = at;
      if (edge_list[i].kind == 3)
        apb_release_at = at;
      if ((i == 3 || edge_list[i + 1].at != at) && (edge_list[i].kind == 1 || edge_list[i].kind == 3)
          && apb_rst_n) begin
        ticket = apb_push(1'b1, REG_TBL_ADDR, marker, -1);
        if (!core_rst_n && at - core_fall_at > 4.0 * APB_PERIOD
            && (core_first ? rise_first : rise_second) + shift - at > 6.0 * APB_PERIOD)
          refused_ticket = ticket;
      end
    end
    last_release = edge_list[3].at;
    last_kind = core_release_at == apb_release_at ? 2 : core_release_at > apb_release_at ? 0 : 1;

    // the access in APB's first cycle while the core was still in reset
    if (refused_ticket >= 0) begin
      apb_wait_for(refused_ticket);
      edges = int'($floor((apb_done_at[refused_ticket] - apb_release_at) / APB_PERIOD)) + 1;
      if (!apb_result_error[refused_ticket])
        fail($sformatf("overlap try %0d: an access in the first cycle after APB's release, with the core in reset, was served",
                       index));
      if (edges > REFUSAL_EDGES)
        fail($sformatf("overlap try %0d: an access in the first cycle after APB's release, with the core in reset, ended at apb_clk edge %0d, expected by %0d",
                       index, edges, REFUSAL_EDGES));
      overlap_refused++;
      if (edges > overlap_refusal_max)
        overlap_refusal_max = edges;
    end

    // the write after the last release, again until served
    served = -1;
    for (int attempt = 0; attempt < 40 && served < 0; attempt++) begin
      apb_wait_for(ticket);
      if (apb_result_error[ticket])
        ticket = apb_push(1'b1, REG_TBL_ADDR, marker, -1);
      else
        served = ticket;
    end
    if (served < 0)
      fail($sformatf("overlap try %0d: no write served in 40 accesses after the last release", index));

    // The edge that takes the write raises pready, one cycle before the
    // transfer completes. Its bound counts the core's sequence from the core's
    // release (15 core_clk and 14 apb_clk cycles), and from APB's release the
    // part that waits on the APB half (its release and held, 6 apb_clk cycles,
    // then the rest of the sequence, 9 core_clk and 8 apb_clk cycles).
    push_edge = apb_done_at[served] - APB_PERIOD;
    bound = core_release_at + 15.0 * core_period + 14.0 * APB_PERIOD;
    if (apb_release_at + 9.0 * core_period + 14.0 * APB_PERIOD > bound)
      bound = apb_release_at + 9.0 * core_period + 14.0 * APB_PERIOD;
    edges = int'($floor((push_edge - last_release) / APB_PERIOD)) + 1;
    if (edges > overlap_open_max[last_kind])
      overlap_open_max[last_kind] = edges;
    if (bound - push_edge < overlap_margin_min)
      overlap_margin_min = bound - push_edge;
    $display("overlap try %0d, %s first, order %0d: core low %0.2f to %0.2f ns, APB low to %0.2f ns, write taken at apb_clk edge %0d after the last release, %0.1f ns inside the bound",
             index, first_reset(core_first), order, core_fall_at, core_release_at, apb_release_at, edges, bound - push_edge);
    if (push_edge > bound)
      fail($sformatf("overlap try %0d: the crossing took the first write %0.2f ns after the last release, %0.2f ns past its bound",
                     index, push_edge - last_release, push_edge - bound));

    // registers from reset, no write of the burst replayed, reads served
    apb_expect(REG_TBL_ADDR, 32'h7fff, marker, "TBL_ADDR written after the overlapping resets");
    apb_expect(REG_CTRL, 32'hf, 32'h0, "CTRL after the overlapping resets");
    check_status(4'h0, 1'b0);
    sweep_burst.delete();
    sweep_check_prefix(0, 0, $sformatf("overlap try %0d", index));
  endtask

  task automatic overlap_sweep(bit core_first, int n[4], int r[4], int block[4], int depth[4], int tones);
    for (int index = 0; index < OVERLAP_TRIES; index++) begin
      overlap_try(index, core_first);
      for (int l = 0; l < 4; l++)
        config_line(l, n[l], r[l], block[l], depth[l], tones);
      apb_flush();
      set_lines(4'hf, 4'hf);
    end
    strobe(4'h0);
    wait_symbol_done();
    check_status(4'h0, 1'b0);
    apb_write(REG_TBL_ADDR, 32'h0);
    $display("overlapping resets, %s first: %0d tries, crossing open at apb_clk edge %0d after the core's last release, %0d after APB's, %0d after both, at least %0.1f ns inside the bound; refusals in APB's first cycle with the core in reset: %0d, by edge %0d",
             first_reset(core_first), OVERLAP_TRIES, overlap_open_max[0], overlap_open_max[1], overlap_open_max[2],
             overlap_margin_min, overlap_refused, overlap_refusal_max);
  endtask

  // Core reset alone in mid-traffic, during a table load
  task automatic run_core_reset();
    logic [31:0] data;
    int ticket_read;
    int ticket_write;
    int turn_base;
    int n_after[4] = '{240, 234, 228, 222};
    int n[4] = '{252, 236, 220, 204};
    int r[4] = '{16, 12, 8, 4};
    int block[4] = '{1, 3, 5, 7};
    int depth[4] = '{1, 2, 3, 4};
    sweep_core_reset();
    sweep_short_core_reset();
    feed_mode = FEED_HONOUR;
    ready_mode = READY_RANDOM;
    ready_low_percent = 10;

    // plane 0 ends up active with known counts on every line
    for (int l = 0; l < 4; l++)
      load_line(l, n[l], r[l], block[l], depth[l], 256, COUNTS_MIXED);
    apb_flush();
    set_lines(4'hf, 4'hf);
    strobe(4'hf);
    for (int l = 0; l < 4; l++) begin
      fill_counts(256, COUNTS_MIXED);
      load_counts(l, 256);
    end
    apb_flush();
    strobe(4'hf);
    wait_symbol_done();

    // the core reset first, then APB's, in mid-traffic
    overlap_sweep(1'b1, n, r, block, depth, 256);

    // a pending load and a symbol in progress when the reset comes
    for (int l = 0; l < 4; l++) begin
      fill_counts(256, COUNTS_HEAVY);
      load_counts(l, 256);
    end
    turn_base = first_beats[1];
    strobe(4'h0);
    while (first_beats[1] == turn_base)
      next_cycle();
    wait_cycles(7);
    core_reset_pulse(12);

    // the APB side answers with an error while the core is in reset
    wait_cycles(12);
    apb_write(lcfg(1, LCFG_TONES), 32'd100, 1);
    apb_read(REG_ID, data, 1);
    check_scan_mode_holds_resets();

    // first cycle after release: strobe, a beat and an APB read and write
    apb_wait_core = 1'b1;
    ticket_read = apb_push(1'b0, REG_ID, 32'h0, -1);
    ticket_write = apb_push(1'b1, lcfg(0, LCFG_TONES), 32'd64, -1);
    feed_mode = FEED_ALTERNATE;
    feed_mask = 4'h1;
    wait_cycles(2);
    next_cycle();
    core_rst_n = 1'b1;
    st_strobe = 1'b1;
    st_sync = 4'hf;
    next_cycle();
    st_strobe = 1'b0;
    st_sync = 4'h0;
    wait_cycles(10);
    if (sent[0] != 0)
      fail("a framer beat was accepted right after the core reset");
    feed_mask = '0;
    feed_holding = 1'b0;
    feed_mode = FEED_HONOUR;
    apb_wait_for(ticket_write);
    apb_wait_core = 1'b0;
    data = apb_result_data[ticket_read];
    if (!apb_result_error[ticket_read] && data !== ID_VALUE)
      fail($sformatf("ID read in the first cycle after core reset gave %08h without an error", data));
    $display("first access after core reset: read %s, write %s", outcome(apb_result_error[ticket_read]),
             outcome(apb_result_error[ticket_write]));
    if (!apb_result_error[ticket_write])
      model.lines[0].configure(252, 16, 1, 1, 64);

    // registers at reset values, planes as the first-cycle strobe left them
    apb_read(REG_STATUS, data);
    if (data[11:8] != 4'h0 && data[11:8] != 4'hf)
      fail($sformatf("planes %04b after a strobe with four sync flags in the first cycle", data[11:8]));
    if (data[11:8] == 4'hf) begin
      for (int l = 0; l < 4; l++)
        model.plane[l] = 1'b1;
      strobe(4'hf);
    end
    apb_expect(REG_CTRL, 32'hf, 32'h0, "CTRL after reset");
    apb_expect(REG_TBL_ADDR, 32'h7fff, 32'h0, "TBL_ADDR after reset");
    apb_expect(lcfg(1, LCFG_RS), 32'h1fff, 32'h10fc, "LCFG_RS after reset");
    apb_expect(lcfg(1, LCFG_ILV), 32'h7fff, 32'h0101, "LCFG_ILV after reset");
    apb_expect(lcfg(1, LCFG_TONES), 32'h3fff, 32'h2000, "LCFG_TONES after reset");
    apb_expect(lcfg(0, LCFG_TONES), 32'h3fff, apb_result_error[ticket_write] ? 32'h2000 : 32'd64,
               "LCFG_TONES written in the first cycle");
    check_status(4'h0, 1'b0);

    // tables were kept: plane 0 codes the next symbols
    for (int l = 0; l < 4; l++)
      config_line(l, n_after[l], 2 * l, 1 + 2 * l, 1 + l, 256);
    apb_flush();
    set_lines(4'hf, 4'hf);
    strobe(4'h0);
    strobe(4'h0);
    wait_symbol_done();
    check_status(4'h0, 1'b0);
  endtask

  // APB reset alone during a table load, traffic going on
  // A read cut by a short APB reset in its first access cycle, then reads from
  // the first cycle after the release. The core still answers the cut read,
  // and that answer must not complete the next one.
  task automatic cut_read_resets();
    int fall_ns[4] = '{1, 6, 11, 16};
    int length_ns[3] = '{21, 26, 31};
    apb_write(lcfg(0, LCFG_RS), 32'h0a55);
    apb_write(REG_TBL_ADDR, 32'h1234);
    for (int f = 0; f < 4; f++)
      for (int n = 0; n < 3; n++) begin
        int cut;
        int tickets[3];
        string what;
        what = $sformatf("read cut by an APB reset %0d ns after its setup edge, %0d ns long", fall_ns[f], length_ns[n]);
        @(negedge apb_clk);
        cut = apb_push(1'b0, lcfg(0, LCFG_RS), 32'h0, -1);
        @(posedge apb_penable);
        #(fall_ns[f]);
        apb_rst_n = 1'b0;
        #(length_ns[n]);
        if (!apb_done.exists(cut) || !apb_result_error[cut])
          fail($sformatf("%s: the cut read was not dropped", what));
        tickets[0] = apb_push(1'b0, REG_TBL_ADDR, 32'h0, 0);
        tickets[1] = apb_push(1'b0, REG_ID, 32'h0, 0);
        tickets[2] = apb_push(1'b0, REG_STATUS, 32'h0, 0);
        apb_rst_n = 1'b1;
        apb_wait_for(tickets[2]);
        if (apb_result_data[tickets[0]] !== 32'h1234)
          fail($sformatf("%s: TBL_ADDR read %08h, expected 00001234", what, apb_result_data[tickets[0]]));
        if (apb_result_data[tickets[1]] !== ID_VALUE)
          fail($sformatf("%s: ID read %08h, expected %08h", what, apb_result_data[tickets[1]], ID_VALUE));
        repeat (20)
          @(negedge apb_clk);
      end
    apb_write(REG_TBL_ADDR, 32'h0);
    $display("APB reset in a read: 12 reset timings, the next reads served with their own data");
  endtask

  task automatic run_apb_reset();
    logic [31:0] data;
    int ticket;
    sweep_apb_reset();
    cut_read_resets();
    feed_mode = FEED_HONOUR;
    ready_mode = READY_RANDOM;
    ready_low_percent = 10;

    for (int l = 0; l < 4; l++)
      load_line(l, 200, 8, 7, 1 + l, 512, COUNTS_MIXED);
    apb_flush();
    set_lines(4'hf, 4'hf);
    strobe(4'hf);

    // APB's reset first, then the core's, in mid-traffic. Plane 0, which every
    // core reset makes active, is loaded and made active first, so that the
    // count writes of the bursts go to plane 1.
    for (int l = 0; l < 4; l++) begin
      fill_counts(512, COUNTS_MIXED);
      load_counts(l, 512);
    end
    apb_flush();
    strobe(4'hf);
    overlap_sweep(1'b0, '{200, 200, 200, 200}, '{8, 8, 8, 8}, '{7, 7, 7, 7}, '{1, 2, 3, 4}, 512);

    // reset in the middle of the pending loads of lines 1 and 2
    wait_idle();
    strobe(4'h0);
    for (int l = 1; l < 3; l++) begin
      fill_counts(512, COUNTS_HEAVY);
      load_counts(l, 512);
    end
    repeat (40)
      @(negedge apb_clk);
    @(negedge apb_clk);
    apb_rst_n = 1'b0;
    repeat (3)
      @(negedge apb_clk);
    apb_cancel();
    ticket = apb_push(1'b0, REG_ID, 32'h0, 0);
    apb_rst_n = 1'b1;
    apb_wait_for(ticket);
    if (apb_result_data[ticket] !== ID_VALUE)
      fail($sformatf("ID read in the first cycle after APB reset gave %08h", apb_result_data[ticket]));

    // an access right after it, then no stale write may appear
    apb_write(REG_TBL_ADDR, 32'h2000 | 32'h1000 | 32'd17);
    apb_expect(REG_TBL_ADDR, 32'h7fff, 32'h3011, "TBL_ADDR written after APB reset");
    apb_expect(REG_CTRL, 32'hf, 32'hf, "CTRL after APB reset");
    for (int l = 0; l < 4; l++) begin
      apb_expect(lcfg(l, LCFG_RS), 32'h1fff, 32'h08c8, "LCFG_RS after APB reset");
      apb_expect(lcfg(l, LCFG_TONES), 32'h3fff, 32'd512, "LCFG_TONES after APB reset");
    end
    strobe(4'h0);

    // reload both pending tables and use them
    for (int l = 1; l < 3; l++) begin
      fill_counts(512, COUNTS_MIXED);
      load_counts(l, 512);
    end
    apb_flush();
    strobe(4'b0110);
    strobe(4'h0);
    wait_symbol_done();
    check_status(4'h0, 1'b0);
  endtask

  // BIST in mid-traffic, write and read back every macro
  logic [63:0] bist_image[16][4];

  task automatic bist_access(int sel, bit write, int addr, logic [63:0] din, logic [63:0] bm);
    next_cycle();
    bist_sel = 4'(sel);
    bist_addr = 11'(addr);
    bist_din = din;
    bist_bm = bm;
    bist_men = 1'b1;
    bist_wen = write;
    bist_ren = !write;
    next_cycle();
    bist_men = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
  endtask

  // Read data appears four cycles after the read is on the port
  task automatic bist_check(int sel, int addr, logic [63:0] expected);
    logic [63:0] early;
    bist_access(sel, 1'b0, addr, '0, '0);
    wait_cycles(2);
    early = bist_dout;
    next_cycle();
    if (bist_dout !== expected)
      fail($sformatf("BIST read of macro %0d address %0d: %016h, expected %016h", sel, addr, bist_dout, expected));
    if (early === expected && expected !== '0 && sel < MACROS)
      fail($sformatf("BIST read of macro %0d came a cycle early", sel));
    wait_cycles(2);
  endtask

  task automatic bist_session();
    int addresses[4] = '{0, 2047, 513, 1234};
    for (int sel = 0; sel < MACROS; sel++)
      for (int a = 0; a < 4; a++) begin
        bist_image[sel][a] = {rnd(4), rnd(4)};
        bist_access(sel, 1'b1, addresses[a], bist_image[sel][a], '1);
      end
    for (int sel = 0; sel < MACROS; sel++) begin
      logic [63:0] mask;
      logic [63:0] data;
      mask = 64'h00ff_f00f_0f0f_ff00 ^ (64'(sel) << 20);
      data = {rnd(4), rnd(4)};
      bist_access(sel, 1'b1, addresses[2], data, mask);
      bist_image[sel][2] = (bist_image[sel][2] & ~mask) | (data & mask);
    end
    for (int sel = MACROS - 1; sel >= 0; sel--)
      for (int a = 0; a < 4; a++)
        bist_check(sel, addresses[a], bist_image[sel][a]);
    for (int sel = MACROS; sel < 16; sel++)
      bist_check(sel, 5, 64'h0);
  endtask

  task automatic run_bist();
    int block[4] = '{1, 5, 9, 13};
    int depth[4] = '{1, 2, 4, 5};
    int turn_base;
    feed_mode = FEED_HONOUR;
    ready_mode = READY_RANDOM;
    ready_low_percent = 10;
    for (int l = 0; l < 4; l++)
      load_line(l, 232, 16, block[l], depth[l], 512, COUNTS_MIXED);
    apb_flush();
    set_lines(4'hf, 4'hf);
    strobe(4'hf);
    wait_idle();
    turn_base = first_beats[1];
    strobe(4'h0);

    // enter in the middle of line 1, with table writes in flight
    while (first_beats[1] == turn_base)
      next_cycle();
    wait_cycles(20);
    fill_counts(512, COUNTS_MIXED);
    load_counts(3, 512);
    repeat (6)
      @(negedge apb_clk);
    next_cycle();
    bist_en = 1'b1;
    hold_waive_until = int'(cycle) + 8;
    wait_cycles(4);
    quiet_check = 1'b1;
    model.expected.delete();
    await_symbol = -1;
    feed_mask = '0;
    feed_holding = 1'b0;
    for (int l = 0; l < 4; l++)
      model.set_enable(l, 1'b0);
    enables_changed = int'(cycle);
    wait_cycles(8);
    bist_session();
    next_cycle();
    bist_en = 1'b0;
    wait_cycles(12);
    apb_flush();

    // a second entry with APB idle shows the status
    next_cycle();
    bist_en = 1'b1;
    wait_cycles(10);
    apb_expect(REG_STATUS, 32'h2000, 32'h2000, "STATUS.BIST_ACTIVE in BIST");
    apb_expect(REG_CTRL, 32'hf, 32'h0, "CTRL in BIST");
    bist_check(7, 2047, bist_image[7][1]);

    // a CTRL write in BIST is kept, and line 2 runs once BIST has ended
    apb_write(REG_CTRL, 32'h4);
    apb_expect(REG_CTRL, 32'hf, 32'h4, "CTRL written in BIST");
    wait_cycles(4);
    next_cycle();
    bist_en = 1'b0;
    quiet_check = 1'b0;
    model.set_enable(2, 1'b1);
    enables_changed = int'(cycle);
    wait_cycles(12);
    apb_expect(REG_STATUS, 32'h2000, 32'h0, "STATUS.BIST_ACTIVE after BIST");
    apb_expect(REG_CTRL, 32'hf, 32'h4, "CTRL after BIST");
    begin
      int waited;
      waited = 0;
      while (fr_ready[2] !== 1'b1 && waited < 40) begin
        next_cycle();
        waited++;
      end
      if (fr_ready !== 4'b0100)
        fail($sformatf("fr_ready %b after BIST with line 2 written in it, expected 0100", fr_ready));
    end
    set_lines(4'h0, 4'h0);
    wait_cycles(20);

    // tables again, then traffic as from enable
    for (int l = 0; l < 4; l++)
      load_line(l, 232, 16, block[l], depth[l], 512, COUNTS_MIXED);
    apb_flush();
    quiet_check = 1'b0;
    set_lines(4'hf, 4'hf);
    strobe(4'hf);
    strobe(4'h0);
    wait_symbol_done();
    check_status(4'h0, 1'b0);
  endtask

  // Register map, sticky bits, writes that must be ignored, staged-word refresh
  task automatic run_registers();
    logic [31:0] data;
    logic [11:0] unmapped[10] = '{12'h018, 12'h01c, 12'h0fc, 12'h10c, 12'h11c, 12'h12c, 12'h17c, 12'h180,
                                  12'h800, 12'hffc};
    logic [12:0] old_tone;
    int turn_base;

    apb_expect(REG_ID, 32'hffff_ffff, ID_VALUE, "ID");
    apb_expect(REG_CTRL, 32'hffff_ffff, 32'h0, "CTRL reset");
    apb_expect(REG_STATUS, 32'hffff_ffff, 32'h0, "STATUS reset");
    apb_expect(REG_PEND, 32'hffff_ffff, 32'h0, "PEND reset");
    apb_expect(REG_TBL_ADDR, 32'hffff_ffff, 32'h0, "TBL_ADDR reset");
    for (int l = 0; l < 4; l++) begin
      apb_expect(lcfg(l, LCFG_RS), 32'h1fff, 32'h10fc, "LCFG_RS reset");
      apb_expect(lcfg(l, LCFG_ILV), 32'h7fff, 32'h0101, "LCFG_ILV reset");
      apb_expect(lcfg(l, LCFG_TONES), 32'h3fff, 32'h2000, "LCFG_TONES reset");
    end
    apb_write(REG_TBL_ADDR, 32'h5a5a);
    apb_expect(REG_TBL_ADDR, 32'h7fff, 32'h5a5a, "TBL_ADDR");
    apb_expect(REG_TBL_DATA, 32'hffff_ffff, 32'h0, "TBL_DATA read");
    foreach (unmapped[i]) begin
      apb_write(unmapped[i], 32'hffff_ffff, 1);
      apb_read(unmapped[i], data, 1);
      if (data !== 32'h0)
        fail($sformatf("unmapped read at %03h returned %08h", unmapped[i], data));
    end
    apb_write(REG_PEND, 32'h5);
    pend_shadow = 4'h5;
    apb_write(REG_PEND, 32'h0);
    apb_expect(REG_PEND, 32'hf, 32'h5, "PEND after writes of 1 and 0");

    feed_mode = FEED_HONOUR;
    ready_mode = READY_RANDOM;
    ready_low_percent = 5;
    load_line(0, 252, 16, 1, 1, 1024, COUNTS_MIXED);
    load_line(1, 68, 4, 1, 1, 64, COUNTS_MIXED);
    load_line(2, 136, 8, 5, 2, 256, COUNTS_MIXED);
    load_line(3, 248, 8, 1, 1, 128, COUNTS_MIXED);
    apb_flush();
    set_lines(4'b0111, 4'b0111);
    apb_expect(REG_CTRL, 32'hf, 32'h7, "CTRL");
    strobe(4'hf);
    wait_symbol_done();
    check_status(4'h0, 1'b0);

    // both planes loaded, then writes to word 0 during line 0's turn
    for (int l = 0; l < 4; l++) begin
      fill_counts(model.lines[l].tones, COUNTS_MIXED);
      load_counts(l, model.lines[l].tones);
    end
    apb_write(REG_PEND, 32'hf);
    apb_flush();
    turn_base = first_beats[0];
    strobe(4'h0);
    while (first_beats[0] == turn_base)
      next_cycle();
    turn_base = first_beats[1];
    apb_post(REG_TBL_ADDR, 32'(1 << 12));
    apb_post(REG_TBL_DATA, 32'h1f2e_3d4c);
    apb_post(REG_TBL_ADDR, 32'((2 << 13) | (1 << 12)));
    apb_post(REG_TBL_DATA, 32'hc4d3_e2f1);
    apb_flush();
    if (first_beats[1] != turn_base)
      fail("bench: line 0's turn ended before the staged-word writes were applied");

    // writes ignored while enabled: LCFG and the order
    old_tone = model.lines[0].order[0];
    apb_write(lcfg(0, LCFG_TONES), 32'd16);
    apb_write(lcfg(1, LCFG_RS), 32'h0440);
    apb_write(REG_TBL_ADDR, 32'h0);
    apb_write(REG_TBL_DATA, 32'h0000_1fff ^ 32'(old_tone));
    apb_expect(lcfg(0, LCFG_TONES), 32'h3fff, 32'd1024, "LCFG_TONES of an enabled line");
    apb_expect(lcfg(1, LCFG_RS), 32'h1fff, 32'h0444, "LCFG_RS of an enabled line");
    apb_flush();
    wait_symbol_done();
    strobe(4'b0101);
    wait_symbol_done();
    check_status(4'h0, 1'b0);

    // strobe during a symbol: ignored and flagged
    turn_base = first_beats[1];
    strobe(4'h0);
    while (first_beats[1] == turn_base)
      next_cycle();
    strobe(4'h2, 1'b1);
    wait_symbol_done();
    check_status(4'h0, 1'b1);
    apb_write(REG_STATUS, 32'h0000_1000);
    check_status(4'h0, 1'b0);

    // fr_first on a beat inside a codeword
    bad_first_line = 2;
    strobe(4'h0);
    while (bad_first_done == 0)
      next_cycle();
    wait_cycles(20);
    apb_write(REG_STATUS, 32'h0000_0000);
    check_status(4'h4, 1'b0);
    apb_write(REG_STATUS, 32'h0000_000b);
    check_status(4'h4, 1'b0);
    apb_write(REG_STATUS, 32'h0000_0004);
    check_status(4'h0, 1'b0);

    // line 3 joins between symbols
    set_lines(4'hf, 4'hf);
    strobe(4'b1000);
    wait_symbol_done();
    check_status(4'h0, 1'b0);
  endtask

  // Line 0's ring full: only line 0 is held back
  // Four lines with the same settings and no strobe, the framer offering each
  // line a beat in every fourth cycle (its slot) while the line is ready: each
  // line's ring, packer and bit extractor fill alike, so the lines must take the
  // same framer bytes before their ready stays low, within the one beat that the
  // registered ready lets past the ring's limit at one beat in four cycles. (A
  // framer that gives a line a beat in every cycle once the other lines are full
  // lets up to four beats past.)
  task automatic run_ring_fill_lines();
    int least;
    int most;
    feed_mode = FEED_HONOUR;
    ready_mode = READY_ALWAYS;
    clear_lines();
    for (int l = 0; l < 4; l++)
      load_line(l, 252, 16, 1, 1, 256, COUNTS_MIXED);
    apb_flush();
    feed_slots = 1'b1;
    set_lines(4'hf, 4'hf);
    wait_rings_full(4'hf, 40000);
    wait_cycles(200);
    feed_slots = 1'b0;
    $display("ring fill: framer bytes taken by lines 0 to 3 with their rings full: %0d %0d %0d %0d", sent[0], sent[1],
             sent[2], sent[3]);
    least = sent[0];
    most = sent[0];
    for (int l = 1; l < 4; l++) begin
      least = sent[l] < least ? sent[l] : least;
      most = sent[l] > most ? sent[l] : most;
    end
    if (most - least > 4)
      fail($sformatf("ring fill: the lines took from %0d to %0d framer bytes before their ready stayed low", least,
                     most));
    clear_lines();
  endtask

  task automatic run_ring_full();
    int start;
    int taken[4];
    feed_mode = FEED_HONOUR;
    ready_mode = READY_ALWAYS;
    for (int l = 0; l < 4; l++)
      load_line(l, 252, 16, 1, 1, 256, COUNTS_MIXED);
    apb_flush();
    set_lines(4'hf, 4'h1);
    wait_rings_full(4'h1, 40000);

    // the other lines flow at full rate while line 0 waits
    feed_mask = 4'he;
    for (int l = 0; l < 4; l++)
      taken[l] = accepted_beats[l];
    start = int'(cycle);
    wait_cycles(600);
    if (fr_ready[0] !== 1'b0 || ready_low_run[0] < 600)
      fail("line 0's ready rose with its ring still full");
    if (accepted_beats[1] + accepted_beats[2] + accepted_beats[3] - taken[1] - taken[2] - taken[3] < 500)
      fail($sformatf("lines 1 to 3 took only %0d beats in 600 cycles next to a full line 0, offered one every cycle",
                     accepted_beats[1] + accepted_beats[2] + accepted_beats[3] - taken[1] - taken[2] - taken[3]));

    // a beat offered to the full line waits until line 0's turn makes room
    wait_staged(4'he, 4'hf, 40000);
    feed_mode = FEED_ALTERNATE;
    feed_mask = 4'h1;
    taken[0] = accepted_beats[0];
    wait_cycles(50);
    if (accepted_beats[0] != taken[0])
      fail("a beat was taken by line 0 with its ring full");
    strobe(4'hf);
    start = int'(cycle);
    while (accepted_beats[0] == taken[0]) begin
      next_cycle();
      if (int'(cycle) - start > 4000)
        fail("line 0 took no beat after its turn");
    end
    feed_mode = FEED_HONOUR;
    feed_mask = 4'hf;
    strobe(4'h0);
    wait_symbol_done();
    check_status(4'h0, 1'b0);
  endtask

  // Ring capacity: every depth gets the whole 16,384-byte ring. Line 0 alone, with
  // 8,192 tones at 11 bits (B = 90,112 - 4,096 coded pairs - 4 = 86,012 bits, so a
  // symbol is 10,752 bytes). At D = 24 and I = 127 three shorter symbols pass the ring's
  // end. At D = 9 and I = 64 the ring rule needs 10,752 + 8 x 63 + 128 = 11,384 bytes, so
  // a ring of 9,216 bytes would never stage the symbol.
  task automatic ring_symbol(int tones, int limit);
    int beats;
    int length;
    wait_staged(4'h1, 4'h1, limit);
    strobe(4'h1);
    wait_symbol_done();
    beats = (tones + TONES_PER_CYCLE - 1) / TONES_PER_CYCLE;
    length = symbol_last[model.symbols - 1] - symbol_first[model.symbols - 1] + 1;
    $display("ring: D = %0d, I = %0d, strobe latency %0d, %0d cycles for %0d beats", model.lines[0].depth,
             model.lines[0].block, latency_last, length, beats);
    if (latency_last > LATENCY_LIMIT)
      fail($sformatf("strobe to first tone %0d cycles with the line staged, limit %0d", latency_last, LATENCY_LIMIT));
    if (length != beats)
      fail($sformatf("a staged symbol of %0d beats took %0d cycles", beats, length));
  endtask

  task automatic run_ring_capacity();
    feed_mode = FEED_HONOUR;
    ready_mode = READY_ALWAYS;
    report_staging = 1'b1;
    set_lines(4'h0, 4'h0);

    config_line(0, 252, 16, 127, 24, 4096);
    load_order(0, 4096, 1);
    fill_counts(4096, COUNTS_HEAVY);
    load_counts(0, 4096);
    apb_write(REG_PEND, 32'h1);
    apb_flush();
    set_lines(4'h1, 4'h1);
    for (int s = 0; s < 3; s++) begin
      ring_symbol(4096, 12000);
      fill_counts(4096, COUNTS_HEAVY);
      load_counts(0, 4096);
      apb_write(REG_PEND, 32'h1);
      apb_flush();
    end

    set_lines(4'h0, 4'h0);
    config_line(0, 252, 16, 64, 9, MAX_TONES);
    load_order(0, MAX_TONES, 1);
    for (int i = 0; i < MAX_TONES; i++)
      count_buffer[i] = 4'd11;
    load_counts(0, MAX_TONES);
    apb_write(REG_PEND, 32'h1);
    apb_flush();
    set_lines(4'h1, 4'h1);
    ring_symbol(MAX_TONES, 8000);
    check_status(4'h0, 1'b0);
  endtask

  // Interleaver input rate of line 0 alone, from an empty ring with the framer offering a
  // beat every cycle and R = 0, so that framer bytes are ring bytes. Only the packer reads.
  // The block lengths 176, 93, 61 and 23 are the largest that the ring rule allows at
  // D = 9, 16, 24 and 64 at the full load of 8,192 tones at 15 bits.
  task automatic run_ilv_rates();
    int depth[19] = '{1, 1, 1, 5, 5, 5, 8, 8, 9, 9, 9, 16, 16, 16, 24, 24, 64, 64, 64};
    int block[19] = '{2, 3, 253, 2, 3, 253, 3, 253, 2, 253, 176, 3, 253, 93, 253, 61, 3, 253, 23};
    int taken;
    feed_mode = FEED_HONOUR;
    ready_mode = READY_ALWAYS;
    for (int c = 0; c < 19; c++) begin
      set_lines(4'h0, 4'h0);
      config_line(0, 252, 0, block[c], depth[c], 64);
      apb_flush();
      set_lines(4'h1, 4'h1);
      wait_cycles(200);
      taken = accepted_beats[0];
      wait_cycles(1000);
      $display("interleaver input D = %0d, I = %0d: %0.2f bytes a cycle", depth[c], block[c],
               4.0 * real'(accepted_beats[0] - taken) / 1000.0);
    end
    set_lines(4'h0, 4'h0);
  endtask

  // pc_ready low for one to four cycles from every last beat of a short
  // four-line symbol, then the random stalls at line edges of run_backpressure
  task automatic run_gap_backpressure();
    feed_mode = FEED_HONOUR;
    ready_mode = READY_LAST;
    load_line(0, 252, 16, 1, 1, 24, COUNTS_MIXED);
    load_line(1, 100, 4, 1, 1, 10, COUNTS_MIXED);
    load_line(2, 40, 8, 3, 4, 36, COUNTS_MIXED);
    load_line(3, 36, 0, 1, 1, 2, COUNTS_MIXED);
    apb_flush();
    set_lines(4'hf, 4'hf);
    for (int s = 0; s < 4; s++)
      strobe(s == 0 ? 4'hf : 4'h0);
    wait_symbol_done();
    $display("%0d last beats held with pc_ready low", boundary_stalls);
    if (boundary_stalls != 16)
      fail($sformatf("bench: %0d last beats held, expected 16", boundary_stalls));
    check_status(4'h0, 1'b0);

    wait_idle();
    set_lines(4'h0, 4'h0);
    run_backpressure();
  endtask

  // Line 0's framer feed stops after exactly its first symbol, so its window
  // is dry at the next strobes. Lines 1 to 3 must still run, line 2 with its
  // swap, while line 0 is skipped and keeps its sync flag until it runs again.
  task automatic run_starved_line();
    longint bits;
    int chunks;
    feed_mode = FEED_HONOUR;
    ready_mode = READY_ALWAYS;
    stall_limit = 3000;

    // line 0 without parity or interleaving: 66 tones of 15 bits take 953
    // bits, which leaves 7 bits of 15 whole chunks after the last pair's 27
    config_line(0, 120, 0, 1, 1, 66);
    load_order(0, 66, 1);
    for (int i = 0; i < MAX_TONES; i++)
      count_buffer[i] = i < 66 ? 4'd15 : 4'd0;
    load_counts(0, 66);
    load_line(1, 120, 8, 1, 1, 64, COUNTS_MIXED);
    load_line(2, 200, 16, 7, 3, 128, COUNTS_MIXED);
    load_line(3, 60, 4, 1, 1, 62, COUNTS_MIXED);
    apb_write(REG_PEND, 32'hf);
    apb_flush();
    bits = model.symbol_bits(0, !model.plane[0]);
    chunks = int'((bits + 63) / 64);
    if (64 * chunks - bits >= PAIRS_PER_CYCLE * 29)
      fail($sformatf("bench: line 0's table leaves %0d bits, enough for a beat", 64 * chunks - bits));
    feed_limit[0] = 8 * chunks;
    set_lines(4'hf, 4'hf);
    while (sent[0] < feed_limit[0])
      next_cycle();
    wait_staged(4'he, 4'hf, 20000);
    strobe(4'hf);
    wait_symbol_done();

    // bit swaps for lines 0 and 2, then sync flags for both while line 0 is dry
    fill_counts(66, COUNTS_MIXED);
    load_counts(0, 66);
    fill_counts(128, COUNTS_MIXED);
    load_counts(2, 128);
    apb_write(REG_PEND, 32'h5);
    apb_flush();
    starve_mask = 4'h1;
    strobe(4'b0101);
    wait_symbol_done();
    check_status(4'h0, 1'b0);

    // a second flag for line 0 while it holds one has no further effect
    strobe(4'b0001);
    wait_symbol_done();
    check_status(4'h0, 1'b0);
    apb_write(REG_STATUS, 32'h0001_0000);
    skip_shadow = '0;
    check_status(4'h0, 1'b0);

    // feed back: line 0 runs with its held swap
    starve_mask = 4'h0;
    feed_limit[0] = -1;
    wait_staged(4'h1, 4'h1, 20000);
    strobe(4'h0);
    wait_symbol_done();
    check_status(4'h0, 1'b0);
    strobe(4'h0);
    wait_symbol_done();
    check_status(4'h0, 1'b0);
    run_skip_cases();
  endtask

  // Lines in mask start again from their enable with the framer data of exactly
  // one symbol, which the next strobe uses up. Their bytes must reach the ring
  // unchanged (R = 0, I = D = 1), and their tables must leave fewer bits than a
  // beat takes after the symbol but the largest take before its last beat, so
  // that the turn ends and the window is then dry.
  task automatic run_dry(logic [3:0] mask, logic [3:0] sync);
    logic [3:0] others;
    longint bits;
    int chunks;
    int last;
    bit p;
    others = '0;
    for (int l = 0; l < 4; l++)
      others[l] = model.enabled[l] && !mask[l];
    set_lines(others, others);
    for (int l = 0; l < 4; l++) begin
      if (!mask[l])
        continue;
      if (model.lines[l].r != 0 || model.lines[l].block != 1 || model.lines[l].depth != 1)
        fail($sformatf("bench: line %0d needs R = 0 and I = D = 1 to run dry", l));
      p = model.plane[l] ^ sync[l];
      bits = model.symbol_bits(l, p);
      chunks = int'((bits + 63) / 64);
      last = 0;
      for (int m = model.lines[l].tones / 2 - PAIRS_PER_CYCLE; m < model.lines[l].tones / 2; m++)
        last += model.lines[l].pair_coded(p, m) ? model.lines[l].counts[p][2 * m] + model.lines[l].counts[p][2 * m + 1] - 3
                                                : model.lines[l].counts[p][2 * m] + model.lines[l].counts[p][2 * m + 1];
      if (64 * chunks - bits >= PAIRS_PER_CYCLE * 29 || 64 * chunks - bits + last < PAIRS_PER_CYCLE * 29)
        fail($sformatf("bench: line %0d's table leaves %0d bits after its symbol and %0d before its last beat",
                       l, 64 * chunks - bits, 64 * chunks - bits + last));
      feed_limit[l] = 8 * chunks;
    end
    set_lines(others | mask, others | mask);
    for (int l = 0; l < 4; l++)
      while (mask[l] && sent[l] < feed_limit[l])
        next_cycle();
    strobe(sync);
    wait_symbol_done();
  endtask

  // New order and 15-bit counts for a disabled line, with R = 0 and no
  // interleaving so that it can run dry
  task automatic reload_dry_table(int l, int tones);
    config_line(l, 120, 0, 1, 1, tones);
    load_order(l, tones, 1);
    for (int i = 0; i < MAX_TONES; i++)
      count_buffer[i] = i < tones ? 4'd15 : 4'd0;
    load_counts(l, tones);
  endtask

  // Lines 3 and then 2 run dry, skips follow at consecutive strobes, and both
  // are skipped at one strobe. Line 2 is reconfigured while line 3 is skipped,
  // first with its LCFG writes and then with its table writes in flight, and
  // its own flag flips its plane while it is still disabled. Each dry line
  // holds a flag over strobes without one and runs with its swap once fed,
  // line 2 first.
  task automatic run_skip_cases();
    wait_idle();
    set_lines(4'b0111, 4'b0111);
    reload_dry_table(3, 70);
    apb_write(REG_PEND, 32'h8);
    apb_flush();
    run_dry(4'h8, 4'h8);
    check_status(4'h0, 1'b0);

    // line 3 skipped with its flag while line 2's LCFG writes are in flight
    fill_counts(70, COUNTS_MIXED);
    load_counts(3, 70);
    apb_write(REG_PEND, 32'h8);
    apb_flush();
    set_lines(4'b1011, 4'b1011);
    starve_mask = 4'h8;
    config_line(2, 120, 0, 1, 1, 74);
    strobe(4'b1000);
    wait_symbol_done();
    check_status(4'h0, 1'b0);

    // skipped again, with line 2's order and counts in flight
    load_order(2, 74, 1);
    for (int i = 0; i < MAX_TONES; i++)
      count_buffer[i] = i < 74 ? 4'd15 : 4'd0;
    load_counts(2, 74);
    apb_post(REG_PEND, 32'h4);
    strobe(4'h0);
    wait_symbol_done();
    apb_flush();
    check_status(4'h0, 1'b0);

    // line 2's flag flips its plane while it is disabled
    strobe(4'b0100);
    wait_symbol_done();
    check_status(4'h0, 1'b0);

    // line 2 back on its new table, and dry after it
    run_dry(4'h4, 4'h0);
    check_status(4'h0, 1'b0);

    // lines 2 and 3 skipped at one strobe, line 2 with a new flag, line 0 swapping
    fill_counts(66, COUNTS_MIXED);
    load_counts(0, 66);
    fill_counts(74, COUNTS_MIXED);
    load_counts(2, 74);
    apb_write(REG_PEND, 32'h5);
    apb_flush();
    starve_mask = 4'hc;
    strobe(4'b0101);
    wait_symbol_done();
    check_status(4'h0, 1'b0);
    strobe(4'h0);
    wait_symbol_done();
    check_status(4'h0, 1'b0);

    // line 2 fed again runs with its held swap, line 3 is still skipped
    starve_mask = 4'h8;
    feed_limit[2] = -1;
    wait_staged(4'h4, 4'h4, 20000);
    strobe(4'h0);
    wait_symbol_done();
    check_status(4'h0, 1'b0);

    // then line 3
    starve_mask = 4'h0;
    feed_limit[3] = -1;
    wait_staged(4'h8, 4'h8, 20000);
    strobe(4'h0);
    wait_symbol_done();
    check_status(4'h0, 1'b0);
    apb_write(REG_STATUS, 32'h000f_0000);
    skip_shadow = '0;
    check_status(4'h0, 1'b0);
    strobe(4'h0);
    wait_symbol_done();
    check_status(4'h0, 1'b0);
  endtask

  // Line 3 starts again while line 0 is dry and the sequencer idle. With its
  // symbol's framer bytes in for 300 cycles the line is staged, and its window
  // should have been refilled between symbols, so it must run at the strobe.
  task automatic run_restart_beside_dry_line();
    logic [31:0] data;
    wait_idle();
    for (int i = 0; i < MAX_TONES; i++)
      count_buffer[i] = i < 66 ? 4'd15 : 4'd0;
    load_counts(0, 66);
    apb_write(REG_PEND, 32'h1);
    apb_flush();
    run_dry(4'h1, 4'h1);
    set_lines(4'b0111, 4'b0111);
    set_lines(4'hf, 4'hf);
    starve_mask = 4'h1;
    wait_staged(4'h8, 4'h0, 20000);
    strobe(4'h0);
    wait_cycles(4);
    apb_read(REG_STATUS, data);
    if (data[19])
      fail($sformatf("line 3 was skipped at cycle %0d, although its symbol's framer bytes had been in for 300 cycles, with line 0 dry",
                     strobe_at));
    wait_symbol_done();
    check_status(4'h0, 1'b0);
    starve_mask = 4'h0;
    feed_limit[0] = -1;
  endtask

  // Every line disabled, fed without limit, STATUS clean, before a run that
  // sets up its own lines
  task automatic clear_lines();
    wait_idle();
    set_lines(4'h0, 4'h0);
    starve_mask = '0;
    for (int l = 0; l < 4; l++)
      feed_limit[l] = -1;
    apb_write(REG_STATUS, 32'h000f_100f);
    skip_shadow = '0;
  endtask

  // Line 0's framer stops after the 32 bytes of symbols 0 and 1 (R = 0, no
  // interleaving, 128 bits a symbol). Its last pair takes 23 bits, fewer than the
  // largest take of a beat, and they are the last bits in its window. Symbol 1 must
  // end, and at strobe 2 line 0 is skipped while lines 1 to 3 run.
  task automatic run_framer_stop();
    int counts[10] = '{14, 14, 14, 14, 14, 14, 14, 13, 13, 13};
    int next_strobe;
    int last_symbol;
    int beats;
    int length;
    feed_mode = FEED_HONOUR;
    ready_mode = READY_ALWAYS;
    stall_limit = 3000;
    clear_lines();

    config_line(0, 8, 0, 1, 1, 10);
    load_order(0, 10, 1);
    for (int i = 0; i < MAX_TONES; i++)
      count_buffer[i] = i < 10 ? 4'(counts[i]) : 4'd0;
    load_counts(0, 10);
    load_line(1, 120, 8, 1, 1, 64, COUNTS_MIXED);
    load_line(2, 200, 16, 7, 3, 128, COUNTS_MIXED);
    load_line(3, 60, 4, 1, 1, 62, COUNTS_MIXED);
    apb_write(REG_PEND, 32'hf);
    apb_flush();
    if (model.symbol_bits(0, !model.plane[0]) != 128)
      fail($sformatf("bench: line 0's table takes %0d bits, not 128", model.symbol_bits(0, !model.plane[0])));
    feed_limit[0] = 32;
    set_lines(4'hf, 4'hf);
    while (sent[0] < feed_limit[0])
      next_cycle();
    wait_staged(4'he, 4'hf, 20000);

    // symbols 0 and 1 use line 0's 256 bits
    strobe(4'hf);
    next_strobe = strobe_at + SYMBOL_PERIOD;
    for (int s = 1; s <= 3; s++) begin
      wait_symbol_done();
      while (int'(cycle) < next_strobe - 1)
        next_cycle();
      starve_mask = s >= 2 ? 4'h1 : 4'h0;
      strobe(4'h0);
      if (strobe_at != next_strobe)
        fail($sformatf("bench: strobe %0d came %0d cycles late", s, strobe_at - next_strobe));
      next_strobe = strobe_at + SYMBOL_PERIOD;
      if (s == 1)
        last_symbol = model.symbols - 1;
    end
    wait_symbol_done();

    // line 0's last symbol, with every bit of its turn in the window, goes one beat a cycle
    beats = (LINES - 1) * LINE_GAP;
    for (int l = 0; l < 4; l++)
      beats += model.line_beats(l);
    length = symbol_last[last_symbol] - symbol_first[last_symbol] + 1;
    $display("framer stop: symbol 1 took %0d cycles for %0d beats and gaps, then line 0 was skipped at strobes 2 and 3",
             length, beats);
    if (length != beats)
      fail($sformatf("symbol 1 with line 0's last bits took %0d cycles, expected %0d", length, beats));
    check_status(4'h0, 1'b0);

    // fed again, line 0 runs at the next strobe
    starve_mask = 4'h0;
    feed_limit[0] = -1;
    wait_staged(4'h1, 4'h0, 20000);
    strobe(4'h0);
    wait_symbol_done();
    check_status(4'h0, 1'b0);
  endtask

  // Line 0, its framer stopped, is skipped at the next strobe, then runs once fed again
  task automatic skip_and_feed_line0();
    starve_mask = 4'h1;
    strobe(4'h0);
    wait_symbol_done();
    check_status(4'h0, 1'b0);

    starve_mask = 4'h0;
    feed_limit[0] = -1;
    wait_staged(4'h1, 4'h0, 20000);
    strobe(4'h0);
    wait_symbol_done();
    check_status(4'h0, 1'b0);
  endtask

  // One interleaved line whose framer stops after 37,952 data bytes (N = 110,
  // R = 2, so n_in = 38,654). With I = 136 and D = 61, P0 = 8,235 is 3 mod 8, so
  // every chunk of the line's stream straddles two ring words. A table of 9,733
  // bits a symbol puts the last bit of turn 25 at position 38,650, the end of a
  // chunk, and the ring word that holds it ends at 38,655. Turn 25 must end, and
  // turn 26 is skipped.
  task automatic run_framer_stop_interleaved();
    int length;
    feed_mode = FEED_HONOUR;
    ready_mode = READY_ALWAYS;
    stall_limit = 3000;
    clear_lines();

    config_line(0, 110, 2, 136, 61, 1354);
    load_order(0, 1354, 1);
    for (int i = 0; i < MAX_TONES; i++)
      count_buffer[i] = i < 936 ? 4'd8 : i < 1354 ? 4'd7 : 4'd0;
    load_counts(0, 1354);
    apb_write(REG_PEND, 32'h1);
    apb_flush();
    if (model.symbol_bits(0, !model.plane[0]) != 9733 || model.lines[0].p0 != 8235)
      fail($sformatf("bench: line 0 takes %0d bits a symbol from P0 = %0d", model.symbol_bits(0, !model.plane[0]),
                     model.lines[0].p0));
    feed_limit[0] = 37952;
    set_lines(4'h1, 4'h1);
    for (int s = 0; s < 25; s++) begin
      strobe(s == 0 ? 4'h1 : 4'h0);
      wait_symbol_done();
      wait_cycles(400);
    end
    length = symbol_last[model.symbols - 1] - symbol_first[model.symbols - 1] + 1;
    $display("framer stop, interleaved: 25 turns ended with %0d framer bytes, stream bit %0d, the last in %0d cycles",
             sent[0], model.lines[0].bit_pos, length);
    if (length != model.line_beats(0))
      fail($sformatf("turn 25 took %0d cycles for %0d beats", length, model.line_beats(0)));
    skip_and_feed_line0();
  endtask

  // Ring bytes of a line after f framer bytes, parity counted once its codeword is complete
  function automatic int ring_bytes(int l, int f);
    return f / model.lines[l].k * model.lines[l].n + f % model.lines[l].k;
  endfunction

  // The last symbol, from its first to its last beat, against the beats and line gaps of lines
  task automatic expect_one_beat_a_cycle(logic [3:0] lines, string what, string label);
    int symbol;
    int beats;
    int length;
    symbol = model.symbols - 1;
    beats = -LINE_GAP;
    for (int l = 0; l < 4; l++)
      if (lines[l])
        beats += model.line_beats(l) + LINE_GAP;
    length = symbol_last[symbol] - symbol_first[symbol] + 1;
    $display("%s: %s took %0d cycles for %0d beats and gaps, strobe latency %0d", what, label, length, beats,
             latency_last);
    if (length != beats || latency_last > LATENCY_LIMIT)
      fail($sformatf("%s: %s took %0d cycles for %0d beats and gaps, strobe latency %0d", what, label, length, beats,
                     latency_last));
  endtask

  // Counts from 2 to 15, so that every pair is coded, moved a bit at a time until a
  // symbol takes the given bits
  function automatic void coded_counts(int tones, int bits);
    int total;
    int i;
    total = -(tones / 2) - 4;
    for (int t = 0; t < MAX_TONES; t++) begin
      count_buffer[t] = t < tones ? 4'(2 + rnd(3) % 14) : 4'd0;
      total += int'(count_buffer[t]);
    end
    while (total != bits) begin
      i = int'(rnd(3) % 32'(tones));
      if (total < bits && count_buffer[i] < 4'd15) begin
        count_buffer[i]++;
        total++;
      end else if (total > bits && count_buffer[i] > 4'd2) begin
        count_buffer[i]--;
        total--;
      end
    end
  endfunction

  // Line 0's framer stops after feed bytes, which hold the 160 bits of symbols 0 and 1
  // (five uncoded pairs of 15 and 1 bits a symbol) and end inside a 64-bit chunk counted
  // from P0. Lines 1 to 3 keep their feed. Symbol 1 must end on the line's last bytes,
  // and at strobe 2, with the sync flags of lines 0 and 2, line 0 is skipped while lines
  // 1 to 3 run one beat a cycle, line 2 with its new table.
  task automatic run_framer_stop_partial(int n, int r, int block, int depth, int feed, string what);
    int readable;
    feed_mode = FEED_HONOUR;
    ready_mode = READY_ALWAYS;
    stall_limit = 3000;
    clear_lines();

    config_line(0, n, r, block, depth, 10);
    load_order(0, 10, 1);
    for (int i = 0; i < MAX_TONES; i++)
      count_buffer[i] = i >= 10 ? 4'd0 : i % 2 == 0 ? 4'd15 : 4'd1;
    load_counts(0, 10);
    for (int l = 1; l < 4; l++) begin
      config_line(l, 8, 0, 1, 1, 10);
      load_order(l, 10, 1);
      for (int i = 0; i < MAX_TONES; i++)
        count_buffer[i] = i < 10 ? 4'(2 + rnd(3) % 14) : 4'd0;
      load_counts(l, 10);
    end
    apb_write(REG_PEND, 32'hf);
    apb_flush();

    // the bytes that the stop leaves must hold symbol 1 but not a beat after it,
    // and end inside the chunk with symbol 1's last bit
    readable = ring_bytes(0, feed) - model.lines[0].p0;
    $display("%s: N = %0d, R = %0d, I = %0d, D = %0d, P0 = %0d, framer stops at %0d bytes, n_in = %0d", what, n, r, block,
             depth, model.lines[0].p0, feed, ring_bytes(0, feed));
    if (model.symbol_bits(0, !model.plane[0]) != 80 || 8 * readable < 160 || 8 * readable - 160 >= 29
        || readable % 8 == 0 || 64 * (readable / 8) >= 160)
      fail($sformatf("bench: %0d readable stream bytes after a stop at %0d framer bytes do not end symbol 1 in a chunk",
                     readable, feed));
    feed_limit[0] = feed;
    set_lines(4'hf, 4'hf);
    while (sent[0] < feed_limit[0])
      next_cycle();
    wait_staged(4'hf, 4'hf, 20000);
    strobe(4'hf);
    wait_symbol_done();
    check_status(4'h0, 1'b0);

    // new tables pending for lines 0 and 2; symbol 1 reads line 0's last bits
    fill_counts(10, COUNTS_MIXED);
    load_counts(0, 10);
    fill_counts(10, COUNTS_MIXED);
    load_counts(2, 10);
    apb_write(REG_PEND, 32'h5);
    apb_flush();
    wait_staged(4'hf, 4'h0, 20000);
    strobe(4'h0);
    wait_symbol_done();
    expect_one_beat_a_cycle(4'hf, what, "symbol 1");
    if (model.lines[0].bit_pos != 160)
      fail($sformatf("bench: line 0 ends symbol 1 at stream bit %0d", model.lines[0].bit_pos));
    check_status(4'h0, 1'b0);

    // strobe 2 skips line 0, which holds its flag
    starve_mask = 4'h1;
    strobe(4'b0101);
    wait_symbol_done();
    expect_one_beat_a_cycle(4'he, what, "symbol 2 without line 0");
    check_status(4'h0, 1'b0);

    // fed again, line 0 runs with its held swap, on from its short chunk
    starve_mask = 4'h0;
    feed_limit[0] = -1;
    wait_staged(4'h1, 4'h1, 20000);
    strobe(4'h0);
    wait_symbol_done();
    check_status(4'h0, 1'b0);
    strobe(4'h0);
    wait_symbol_done();
    check_status(4'h0, 1'b0);
  endtask

  // Line 0 alone, with coded counts of the given bits a symbol, stops after feed
  // framer bytes. Its last turn's positions are all readable, and the line's data
  // ends inside a 64-bit chunk counted from P0 with fewer bits after the turn than a
  // beat takes. That turn must end one beat a cycle, and the next strobe skips the line.
  task automatic run_framer_stop_alone(int n, int r, int block, int depth, int tones, int bits, int turns, int feed,
                                       string what);
    int readable;
    feed_mode = FEED_HONOUR;
    ready_mode = READY_ALWAYS;
    stall_limit = 3000;
    clear_lines();

    config_line(0, n, r, block, depth, tones);
    load_order(0, tones, 1);
    coded_counts(tones, bits);
    load_counts(0, tones);
    apb_write(REG_PEND, 32'h1);
    apb_flush();
    readable = ring_bytes(0, feed) - model.lines[0].p0;
    $display("%s: N = %0d, R = %0d, I = %0d, D = %0d, P0 = %0d, framer stops at %0d bytes, n_in = %0d, turn %0d ends at stream byte %0d",
             what, n, r, block, depth, model.lines[0].p0, feed, ring_bytes(0, feed), turns, (turns * bits - 1) / 8);
    if (model.symbol_bits(0, !model.plane[0]) != bits || 8 * readable < turns * bits
        || 8 * readable - turns * bits >= 29 || readable % 8 == 0 || 64 * (readable / 8) >= turns * bits)
      fail($sformatf("bench: %0d readable stream bytes after a stop at %0d framer bytes do not end turn %0d in a chunk",
                     readable, feed, turns));
    feed_limit[0] = feed;
    set_lines(4'h1, 4'h1);
    for (int s = 0; s < turns; s++) begin
      wait_staged(4'h1, s == 0 ? 4'h1 : 4'h0, 20000);
      strobe(s == 0 ? 4'h1 : 4'h0);
      wait_symbol_done();
    end
    expect_one_beat_a_cycle(4'h1, what, $sformatf("turn %0d", turns));
    if (sent[0] != feed || model.lines[0].bit_pos != longint'(turns) * bits)
      fail($sformatf("bench: turn %0d ended at stream bit %0d with %0d framer bytes", turns, model.lines[0].bit_pos,
                     sent[0]));
    skip_and_feed_line0();
  endtask

  task automatic run_framer_stop_short();
    run_framer_stop_partial(20, 0, 1, 1, 20, "framer stop, short chunk");
  endtask

  task automatic run_framer_stop_parity();
    run_framer_stop_partial(22, 2, 1, 1, 20, "framer stop, parity");
  endtask

  // P0 = 9, so chunks start at byte lane 1
  task automatic run_framer_stop_offset();
    run_framer_stop_partial(20, 0, 4, 3, 32, "framer stop, offset");
  endtask

  // n_in = 1,404, and turn 4 reads positions up to 1,401
  task automatic run_framer_stop_codewords();
    run_framer_stop_alone(76, 4, 1, 1, 350, 2803, 4, 1332, "framer stop, codewords");
  endtask

  // P0 = 37 and n_in = 1,056, and turn 2 reads positions up to 1,054
  task automatic run_framer_stop_block();
    run_framer_stop_alone(238, 14, 38, 1, 490, 4070, 2, 1000, "framer stop, block");
  endtask

  // A line's framer, once the line's turn has ended, sends single beats gap cycles
  // apart, each of which leaves the line dry, and then the rest of the line's next
  // symbol at one beat a cycle.
  task automatic feed_after_turn(int l, int turns, int gap, int singles, int feed);
    while (last_beats[l] < turns)
      next_cycle();
    wait_cycles(100);
    for (int b = 0; b < singles; b++) begin
      feed_limit[l] = sent[l] + 4;
      wait_cycles(gap);
    end
    feed_limit[l] = feed;
  endtask

  // Line 0 alone at N, R, I, D and the first tones tones of bits bits, every
  // other line disabled, its framer held back
  task automatic load_line0_alone(int n, int r, int block, int depth, int tones, int bits);
    clear_lines();
    config_line(0, n, r, block, depth, tones);
    load_order(0, tones, 1);
    for (int i = 0; i < MAX_TONES; i++)
      count_buffer[i] = i < tones ? 4'(bits) : 4'd0;
    load_counts(0, tones);
    apb_write(REG_PEND, 32'h1);
    apb_flush();
    feed_limit[0] = 0;
    set_lines(4'h1, 4'h1);
  endtask

  // Line 0's framer sends feed bytes and stops; 1,000 cycles later symbol 0's
  // strobe comes. After symbol 0's turn the framer sends singles single beats gap
  // cycles apart and then the rest of symbol 1, and 500 cycles after its last byte
  // symbol 1's strobe comes. Staged, each symbol must take one cycle a beat.
  task automatic stop_then_pause_line0(string what, int feed, int gap, int singles);
    feed_limit[0] = feed;
    while (sent[0] < feed)
      next_cycle();
    wait_cycles(1000);
    strobe(4'h1);
    wait_symbol_done();
    expect_one_beat_a_cycle(4'h1, what, "symbol 0");

    feed = model.staged_bytes(0, 1'b0);
    feed_after_turn(0, last_beats[0], gap, singles, feed);
    while (sent[0] < feed)
      next_cycle();
    wait_cycles(500);
    strobe(4'h0);
    wait_symbol_done();
    expect_one_beat_a_cycle(4'h1, what, "symbol 1");
    check_status(4'h0, 1'b0);
    clear_lines();
  endtask

  // Line 0 alone at N = 138, R = 2, I = 5, D = 1 (P0 = 4) and 234 tones of 15 bits:
  // every pair is coded, a beat takes 29 bits and the last two 27. The framer sends
  // the 424 bytes that stage symbol 0 (n_in = 430), and after symbol 0 three single
  // beats 32 cycles apart, each of which reaches the bit extractor as short chunks,
  // then the rest of symbol 1. Staged, symbol 1 must take one cycle a beat.
  task automatic run_framer_pause();
    string what = "framer pause";
    feed_mode = FEED_HONOUR;
    ready_mode = READY_ALWAYS;
    stall_limit = 3000;
    load_line0_alone(138, 2, 5, 1, 234, 15);
    if (model.lines[0].p0 != 4 || (model.staged_bytes(0, 1'b1) + 3) / 4 != 106)
      fail($sformatf("bench: %s: P0 = %0d and symbol 0 needs %0d framer bytes", what, model.lines[0].p0,
                     model.staged_bytes(0, 1'b1)));
    stop_then_pause_line0(what, 424, 32, 3);
  endtask

  // Line 0 alone at the settings of the plusargs pn, pr, pi, pd (N, R, I, D), pt
  // tones of pc bits, with framer pauses: the framer stops at the end of symbol 0's
  // data, and after symbol 0's turn it sends ps single beats pg cycles apart and
  // then the rest of symbol 1. Staged, each symbol must take one cycle a beat.
  // make wide-bench and make pause-sweep run it over many settings.
  task automatic run_pause_probe();
    string what = "pause probe";
    int n = 138, r = 2, block = 5, depth = 1, tones = 234, bits = 15, gap = 32, singles = 3;
    void'($value$plusargs("pn=%d", n));
    void'($value$plusargs("pr=%d", r));
    void'($value$plusargs("pi=%d", block));
    void'($value$plusargs("pd=%d", depth));
    void'($value$plusargs("pt=%d", tones));
    void'($value$plusargs("pc=%d", bits));
    void'($value$plusargs("pg=%d", gap));
    void'($value$plusargs("ps=%d", singles));
    feed_mode = FEED_HONOUR;
    ready_mode = READY_ALWAYS;
    stall_limit = 3000;
    load_line0_alone(n, r, block, depth, tones, bits);
    $display("%s: N = %0d, R = %0d, I = %0d, D = %0d, P0 = %0d, %0d tones of %0d bits, %0d single beats %0d cycles apart",
             what, n, r, block, depth, model.lines[0].p0, tones, bits, singles, gap);
    stop_then_pause_line0(what, (model.staged_bytes(0, 1'b1) + 3) / 4 * 4, gap, singles);
  endtask

  // Four lines of 8,192 tones at N = 178, R = 2, I = 5, D = 1 (P0 = 4), counts of 15
  // but 31 tones of 14 bits, none among the first 32 or the last four: a symbol takes 118,749 bits and
  // leaves 19 bits of its last framer beat in the window, and n_in = 14,850 puts each
  // later beat into two reads of 2 bytes. Each framer holds to symbol 0 until its
  // line's turn has ended, then sends single beats 28 cycles apart and the rest of
  // symbol 1. The next strobe, 21,875 cycles after the first, finds every line staged,
  // and symbol 1 must take one cycle a beat and gap.
  task automatic run_framer_pause_lines();
    string what = "framer pause, four lines";
    int start;
    int feed[4];
    int turns[4];
    feed_mode = FEED_HONOUR;
    ready_mode = READY_ALWAYS;
    stall_limit = 3000;
    clear_lines();

    for (int l = 0; l < 4; l++) begin
      config_line(l, 178, 2, 5, 1, MAX_TONES);
      load_order(l, MAX_TONES, 1);
      for (int i = 0; i < MAX_TONES; i++)
        count_buffer[i] = 4'd15;
      for (int k = 0; k < 31; k++)
        count_buffer[64 * k + 2 * l + 32] = 4'd14;
      load_counts(l, MAX_TONES);
    end
    apb_write(REG_PEND, 32'hf);
    apb_flush();
    for (int l = 0; l < 4; l++)
      feed_limit[l] = 0;
    set_lines(4'hf, 4'hf);
    for (int l = 0; l < 4; l++) begin
      feed_limit[l] = (model.staged_bytes(l, 1'b1) + 3) / 4 * 4;
      if (model.symbol_bits(l, !model.plane[l]) != 118749 || 8 * (ring_bytes(l, feed_limit[l]) - 4) - 118749 != 19)
        fail($sformatf("bench: %s: line %0d takes %0d bits with %0d framer bytes", what, l,
                       model.symbol_bits(l, !model.plane[l]), feed_limit[l]));
    end
    wait_staged(4'hf, 4'hf, 40000);
    strobe(4'hf);
    start = strobe_at;
    for (int l = 0; l < 4; l++) begin
      feed[l] = model.staged_bytes(l, 1'b0);
      turns[l] = last_beats[l] + 1;
    end
    fork
      feed_after_turn(0, turns[0], 28, 3, feed[0]);
      feed_after_turn(1, turns[1], 28, 3, feed[1]);
      feed_after_turn(2, turns[2], 28, 3, feed[2]);
      feed_after_turn(3, turns[3], 28, 3, feed[3]);
    join
    wait_symbol_done();
    expect_one_beat_a_cycle(4'hf, what, "symbol 0");
    while (int'(cycle) - start < 21874)
      next_cycle();
    if (!staged(4'hf, 4'h0))
      fail($sformatf("bench: %s: lines not staged for symbol 1 at %0d cycles after the first strobe", what,
                     int'(cycle) - start));
    strobe(4'h0);
    if (strobe_at - start != 21875)
      fail($sformatf("bench: %s: the second strobe came %0d cycles after the first", what, strobe_at - start));
    wait_symbol_done();
    expect_one_beat_a_cycle(4'hf, what, "symbol 1");
    check_status(4'h0, 1'b0);
    clear_lines();
  endtask

  // K = 4 with R = 16 and 14: every beat completes a codeword, so each beat past
  // the registered ready brings its parity too. The framer offers a beat of a
  // ready line in every cycle and no strobe comes until the rings are long full.
  // The beats then matched against the model read the ring bytes written last,
  // which an overrun of the write limit would have overwritten.
  task automatic ring_margin_case(int l, int n, int r, int block, int depth, logic [3:0] others, int idle);
    logic [3:0] lines;
    int ring_bytes;
    clear_lines();
    lines = others | 4'(1 << l);
    for (int m = 0; m < 4; m++)
      if (lines[m])
        load_line(m, m == l ? n : 120, m == l ? r : 8, m == l ? block : 1, m == l ? depth : 1, 64, COUNTS_HEAVY);
    apb_write(REG_PEND, 32'(lines));
    apb_flush();
    set_lines(lines, lines);
    wait_cycles(idle);
    ring_bytes = sent[l] / model.lines[l].k * n + sent[l] % model.lines[l].k;
    $display("ring margin: N = %0d, R = %0d, I = %0d, D = %0d: %0d ring bytes and span %0d after %0d cycles, fr_ready %b",
             n, r, block, depth, ring_bytes, (block - 1) * (depth - 1), idle, fr_ready);
    if (fr_ready[l] !== 1'b0)
      fail($sformatf("line %0d's ready is still high after %0d cycles with no strobe", l, idle));
    strobe(lines);
    for (int s = 0; s < 4; s++)
      strobe(4'h0);
    wait_symbol_done();
    check_status(4'h0, 1'b0);
  endtask

  task automatic run_ring_margin();
    feed_mode = FEED_HONOUR;
    ready_mode = READY_ALWAYS;
    ring_margin_case(0, 20, 16, 1, 1, 4'h0, 40000);
    ring_margin_case(0, 20, 16, 120, 19, 4'h0, 12000);
    ring_margin_case(2, 18, 14, 43, 28, 4'hb, 12000);
  endtask

  //--------------------------------------------------------------------------
  // Main sequence
  // Start and end of the run named by +test (initial blocks after the main one)
  bit run_go = 1'b0;
  bit run_done = 1'b0;
  int watchdog_cycles = 300000;
  string settings_file;

  initial begin
    #0.01;
    for (int i = 0; i < 8; i++)
      rng[i] = (32'h9e37_79b9 * 32'(i + 1)) ^ (seed * 32'h85eb_ca6b) | 32'h1;
    model = new(seed);
    if (test_name == "workload")
      watchdog_cycles = 400000;
    if (test_name == "interleaver" || test_name == "full_load")
      watchdog_cycles = 700000;
    if (test_name == "starved_line")
      watchdog_cycles = 450000;
    if (test_name == "full_load" && $value$plusargs("settings=%s", settings_file)) begin
      read_settings(settings_file);
      watchdog_cycles = 100000 + 250000 * list_depth.size();
    end
    $display("txenc_tb: test %s seed %0d core period %0.3f ns, %0d tones a cycle", test_name, seed, core_period,
             TONES_PER_CYCLE);

    // both resets asserted from the start
    #1;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    wait_cycles(6);
    core_rst_n = 1'b1;
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    wait_cycles(6);

    // The run named by +test starts in its own initial block below
    if (!(test_name inside {"workload", "traffic", "backpressure", "interleaver", "full_load", "bit_tables", "termination",
                            "half_beat", "odd_points", "trellis_code", "sync_strobe", "core_reset", "apb_reset", "bist",
                            "registers", "ring_full", "framer_stop", "framer_stop_interleaved", "framer_stop_short",
                            "framer_stop_parity", "framer_stop_offset", "framer_stop_codewords", "framer_stop_block",
                            "ring_margin", "ring_capacity", "ilv_rates", "gap_backpressure", "starved_line",
                            "framer_pause", "framer_pause_lines", "ring_fill_lines", "pause_probe"}))
      fail($sformatf("unknown test %s", test_name));
    run_go = 1'b1;
    wait (run_done);

    // dry lines and stopped framers, after the starved line
    if (test_name == "starved_line") begin
      run_restart_beside_dry_line();
      run_framer_stop();
      run_framer_stop_interleaved();
      run_framer_stop_short();
      run_framer_stop_parity();
      run_framer_stop_offset();
      run_framer_stop_codewords();
      run_framer_stop_block();
      run_framer_pause();
      run_framer_pause_lines();
    end

    wait_symbol_done();
    wait_cycles(20);
    if (model.expected.size() != 0)
      fail($sformatf("%0d beats never came", model.expected.size()));
    if (!failed) begin
      $display("%0d beats checked, %0d symbols, strobe latency %0d (worst %0d), %0d cycles", beats_taken,
               model.symbols, latency_last, latency_max, cycle);
      $display("BENCH PASS");
      $finish;
    end
  end

  // One initial block a run, so that the simulator builds each as a routine of
  // its own. With every run inlined into the main block, the C++ compile of that
  // one routine took about 20 minutes (runs/ci_time.rst).
  `define TXENC_RUN(NAME, CALLS) \
    initial begin \
      wait (run_go); \
      if (test_name == NAME) begin \
        CALLS \
        run_done = 1'b1; \
      end \
    end
  `TXENC_RUN("workload", run_workload();)
  `TXENC_RUN("traffic", run_traffic();)
  `TXENC_RUN("backpressure", run_backpressure();)
  `TXENC_RUN("interleaver", run_interleaver(); run_full_load();)
  `TXENC_RUN("full_load", run_full_load();)
  `TXENC_RUN("bit_tables", run_odd_points(); run_trellis_code(); run_bit_tables(); run_termination(); run_half_beat();)
  `TXENC_RUN("termination", run_termination();)
  `TXENC_RUN("half_beat", run_half_beat();)
  `TXENC_RUN("odd_points", run_odd_points();)
  `TXENC_RUN("trellis_code", run_trellis_code();)
  `TXENC_RUN("sync_strobe", run_sync_strobe();)
  `TXENC_RUN("core_reset", run_core_reset();)
  `TXENC_RUN("apb_reset", run_apb_reset();)
  `TXENC_RUN("bist", run_bist();)
  `TXENC_RUN("registers", run_registers();)
  `TXENC_RUN("ring_full", run_ring_fill_lines(); run_ring_full(); run_ring_capacity(); run_ring_margin();)
  `TXENC_RUN("ring_fill_lines", run_ring_fill_lines();)
  `TXENC_RUN("framer_stop", run_framer_stop();)
  `TXENC_RUN("framer_stop_interleaved", run_framer_stop_interleaved();)
  `TXENC_RUN("framer_stop_short", run_framer_stop_short();)
  `TXENC_RUN("framer_stop_parity", run_framer_stop_parity();)
  `TXENC_RUN("framer_stop_offset", run_framer_stop_offset();)
  `TXENC_RUN("framer_stop_codewords", run_framer_stop_codewords();)
  `TXENC_RUN("framer_stop_block", run_framer_stop_block();)
  `TXENC_RUN("ring_margin", run_ring_margin();)
  `TXENC_RUN("ring_capacity", run_ring_capacity();)
  `TXENC_RUN("ilv_rates", run_ilv_rates();)
  `TXENC_RUN("gap_backpressure", run_gap_backpressure();)
  `TXENC_RUN("starved_line", run_starved_line();)
  `TXENC_RUN("framer_pause", run_framer_pause();)
  `TXENC_RUN("framer_pause_lines", run_framer_pause_lines();)
  `TXENC_RUN("pause_probe", run_pause_probe();)
  `undef TXENC_RUN

  // Watchdog
  initial begin
    #1;
    while (int'(cycle) < watchdog_cycles)
      @(negedge core_clk);
    fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, watchdog_cycles));
  end

endmodule
