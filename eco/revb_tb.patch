Rev B changes to tb/, written by make revb-patches from build/txenc/revb_edit
--- a/tb/txenc_model.sv
+++ b/tb/txenc_model.sv
@@ -3,6 +3,10 @@
 
   import txenc_pkg::*;
 
+  // Revision that the model follows. Rev B has no line gap, and a sync flag
+  // applied while the line's PEND_DONE is 0 sets SYNC_EARLY in place of the swap.
+  localparam bit REV_B = 1'b1;
+
   // One precoder beat, laid out as the pc_* ports
   typedef struct packed {
     logic [1:0] line;
@@ -319,6 +323,8 @@
     bit plane[LINES];
     bit enabled[LINES];
     bit held[LINES];
+    bit pend_done[LINES];
+    bit sync_early[LINES];
     logic [LINES-1:0] flipped;
     int symbols;
     string error;
@@ -340,6 +346,8 @@
         plane[l] = 0;
         enabled[l] = 0;
         held[l] = 0;
+        pend_done[l] = 0;
+        sync_early[l] = 0;
         lines[l].configure(252, 16, 1, 1, 8192);
         lines[l].restart();
       end
@@ -351,6 +359,24 @@
       enabled[l] = value;
     endfunction
 
+    // PEND write of ones, and STATUS write of ones to SYNC_EARLY
+    function void pend_write(logic [LINES-1:0] mask);
+      for (int l = 0; l < LINES; l++)
+        if (mask[l])
+          pend_done[l] = 1;
+    endfunction
+
+    function void sync_early_clear(logic [LINES-1:0] mask);
+      for (int l = 0; l < LINES; l++)
+        if (mask[l])
+          sync_early[l] = 0;
+    endfunction
+
+    // A sync flag applied now swaps the line's table
+    function bit swap_allowed(int l);
+      return !REV_B || pend_done[l];
+    endfunction
+
     // Table writes as txenc_regs delivers them
     function void table_write(int l, bit sel, int index, logic [31:0] data);
       if (!sel) begin
@@ -366,14 +392,19 @@
 
     // Symbol strobe with the sequencer idle: expected beats of every enabled line.
     // A skipped line keeps its sync flag until a strobe that it does not skip.
+    // flipped marks the lines whose flag was applied, which clears PEND_DONE.
     function void strobe(logic [LINES-1:0] sync, logic [LINES-1:0] skip = '0);
       bit swapped[LINES];
       bit skipped;
       for (int l = 0; l < LINES; l++) begin
         skipped = enabled[l] && skip[l];
-        swapped[l] = !skipped && (sync[l] || held[l]);
+        flipped[l] = !skipped && (sync[l] || held[l]);
         held[l] = skipped && (sync[l] || held[l]);
-        flipped[l] = swapped[l];
+        swapped[l] = flipped[l] && swap_allowed(l);
+        if (flipped[l] && !swapped[l])
+          sync_early[l] = 1;
+        if (flipped[l])
+          pend_done[l] = 0;
         if (swapped[l])
           plane[l] = !plane[l];
       end
@@ -480,7 +511,7 @@
 
     // Framer bytes a line needs before its next turn has every bit in the ring
     function int staged_bytes(int l, bit flip);
-      return framer_bytes(l, lines[l].bit_pos + symbol_bits(l, plane[l] ^ flip));
+      return framer_bytes(l, lines[l].bit_pos + symbol_bits(l, plane[l] ^ (flip && swap_allowed(l))));
     endfunction
 
     // Framer bytes a line needs before its window holds the largest take of a beat
--- a/tb/txenc_tb.sv
+++ b/tb/txenc_tb.sv
@@ -6,8 +6,8 @@
   import txenc_pkg::*;
   import txenc_model::*;
 
-  // Rev A idles the output for one cycle between two lines
-  localparam int LINE_GAP = 1;
+  // Rev A idles the output for one cycle between two lines, Rev B does not
+  localparam int LINE_GAP = REV_B ? 0 : 1;
   localparam int SYMBOL_PERIOD = 21875;
   localparam real APB_PERIOD = 20.0;
   localparam int LATENCY_LIMIT = 8;
@@ -145,9 +145,16 @@
   end
 
   // Clocks, apb_clk offset so that edges rarely meet
+  // core_clk_held stops the clock low, on its own grid of half periods
+  bit core_clk_held = 1'b0;
+
   initial begin
     #0.1;
-    forever #(core_period / 2.0) core_clk = ~core_clk;
+    forever begin
+      #(core_period / 2.0);
+      if (core_clk || !core_clk_held)
+        core_clk = ~core_clk;
+    end
   end
 
   initial begin
@@ -296,6 +303,9 @@
       tbl_dirty = 1'b1;
     end else if (addr == REG_PEND) begin
       pend_shadow = pend_shadow | data[3:0];
+      model.pend_write(data[3:0]);
+    end else if (addr == REG_STATUS) begin
+      model.sync_early_clear(data[7:4]);
     end
   endfunction
 
@@ -390,6 +400,8 @@
   bit report_staging = 1'b0;
   bit last_taken = 1'b0;
   int boundary_stalls = 0;
+  int taken_symbol = -1;
+  int line_switches = 0;
 
   function automatic beat_t port_beat();
     beat_t b;
@@ -571,8 +583,19 @@
       fail($sformatf("pc_valid high in the cycle after pc_last of line %0d was taken (line %0d first %0b)",
                      hold_beat.line, pc_line, pc_first));
 
+    // Rev B: the next line of the symbol follows a taken last beat at once
+    if (LINE_GAP == 0 && last_taken && model.expected.size() > 0 && model.expected[0].index == 0
+        && model.expected[0].symbol == taken_symbol) begin
+      line_switches++;
+      if (pc_valid !== 1'b1)
+        fail($sformatf("pc_valid low in the cycle after pc_last of line %0d was taken, with line %0d next in the symbol",
+                       hold_beat.line, model.expected[0].beat.line));
+    end
+
     last_taken = pc_valid === 1'b1 && pc_ready && pc_last === 1'b1;
     if (pc_valid === 1'b1 && pc_ready) begin
+      if (model.expected.size() > 0)
+        taken_symbol = model.expected[0].symbol;
       take_beat(now);
       last_take_cycle = int'(cycle);
       beats_taken++;
@@ -881,7 +904,10 @@
     end
   endfunction
 
-  // Count table of the pending plane from count_buffer
+  // Count table of the pending plane from count_buffer. Unless pend_with_counts
+  // is cleared, PEND_DONE follows as software sets it for a complete table.
+  bit pend_with_counts = REV_B;
+
   task automatic load_counts(int l, int tones);
     apb_post(REG_TBL_ADDR, 32'((l << 13) | (1 << 12)));
     for (int i = 0; i < (tones + 7) / 8; i++) begin
@@ -890,6 +916,8 @@
         data[4 * j +: 4] = count_buffer[8 * i + j];
       apb_post(REG_TBL_DATA, data);
     end
+    if (pend_with_counts)
+      apb_post(REG_PEND, 32'(1 << l));
   endtask
 
   task automatic load_line(int l, int n, int r, int block, int depth, int tones, int kind);
@@ -988,6 +1016,8 @@
     expected_status = '0;
     expected_status[3:0] = frame_err;
     for (int l = 0; l < 4; l++)
+      expected_status[4 + l] = model.sync_early[l];
+    for (int l = 0; l < 4; l++)
       expected_status[8 + l] = model.plane[l];
     expected_status[12] = overrun;
     expected_status[19:16] = skip_shadow;
@@ -1683,6 +1713,8 @@
       apb_post(REG_TBL_ADDR, 32'((1 << 12)));
       apb_post(REG_TBL_DATA, {count_buffer[7], count_buffer[6], count_buffer[5], count_buffer[4],
                               count_buffer[3], count_buffer[2], count_buffer[1], count_buffer[0]});
+      if (pend_with_counts)
+        apb_post(REG_PEND, 32'h1);
       apb_flush();
     end
 
@@ -2498,6 +2530,12 @@
         model.plane[l] = 1'b1;
       strobe(4'hf);
     end
+    if (REV_B && (data[11:8] != 4'h0 || (data[7:4] != 4'h0 && data[7:4] != 4'hf)))
+      fail($sformatf("planes %04b and SYNC_EARLY %04b after a sync strobe in the first cycle, with PEND_DONE cleared",
+                     data[11:8], data[7:4]));
+    if (REV_B)
+      for (int l = 0; l < 4; l++)
+        model.sync_early[l] = data[4 + l];
     apb_expect(REG_CTRL, 32'hf, 32'h0, "CTRL after reset");
     apb_expect(REG_TBL_ADDR, 32'h7fff, 32'h0, "TBL_ADDR after reset");
     apb_expect(lcfg(1, LCFG_RS), 32'h1fff, 32'h10fc, "LCFG_RS after reset");
@@ -3288,6 +3326,318 @@
     feed_limit[0] = -1;
   endtask
 
+  //--------------------------------------------------------------------------
+  // Rev B: SYNC_EARLY
+  // Consume PEND_DONE and clear SYNC_EARLY of the disabled lines in mask
+  task automatic sync_early_reset_lines(logic [3:0] mask);
+    logic [3:0] done;
+    done = pend_shadow & mask;
+    if (done != 0)
+      strobe(done);
+    apb_write(REG_STATUS, 32'(mask) << 4);
+  endtask
+
+  // One try of a write that meets a sync flag of line l, with every line
+  // disabled, so that the strobe only applies the flag. The core clock is held
+  // while the write crosses, so that the write reaches the register file a fixed
+  // number of core_clk edges after the clock runs again, whatever the phase of
+  // apb_clk. Three writes of zero to PEND go first, so that the strobe can
+  // also come a few cycles ahead of the write. The strobe is sampled at edge
+  // offset + 1 of the running clock. The outcome is read back and taken into
+  // the model.
+  task automatic collision_try(int l, logic [11:0] addr, int offset, output bit swapped, output bit flag,
+                               output bit done);
+    int ticket;
+    logic [31:0] status;
+    logic [31:0] pend;
+    @(negedge core_clk);
+    core_clk_held = 1'b1;
+    repeat (3)
+      void'(apb_push(1'b1, REG_PEND, 32'h0, -1));
+    ticket = apb_push(1'b1, addr, addr == REG_PEND ? 32'(1 << l) : 32'(1 << (4 + l)), -1);
+    apb_wait_for(ticket);
+    repeat (2)
+      @(negedge apb_clk);
+    if (offset == 0) begin
+      st_strobe = 1'b1;
+      st_sync = 4'(1 << l);
+      core_clk_held = 1'b0;
+    end else begin
+      core_clk_held = 1'b0;
+      repeat (offset)
+        @(negedge core_clk);
+      #1;
+      st_strobe = 1'b1;
+      st_sync = 4'(1 << l);
+    end
+    next_cycle();
+    st_strobe = 1'b0;
+    st_sync = '0;
+    wait_cycles(8);
+    strobe_at = int'(cycle);
+
+    apb_read(REG_STATUS, status);
+    apb_read(REG_PEND, pend);
+    swapped = status[8 + l] != model.plane[l];
+    flag = status[4 + l];
+    done = pend[l];
+    if (swapped && (flag || done))
+      fail($sformatf("write at %03h against a sync flag of line %0d at offset %0d: swap with SYNC_EARLY %0b, PEND_DONE %0b",
+                     addr, l, offset, flag, done));
+    model.plane[l] = status[8 + l];
+    model.sync_early[l] = flag;
+    model.pend_done[l] = done;
+    pend_shadow[l] = done;
+  endtask
+
+  // A PEND_DONE set against the flag, strobe stepped a cycle a try. Until the
+  // set is applied the flag finds PEND_DONE at 0: SYNC_EARLY is set and the swap
+  // withheld. The flag's own clear of PEND_DONE, a cycle after the flag, wins
+  // over a set in that cycle. A set applied in the flag's cycle is also cleared,
+  // so exactly two tries end with PEND_DONE at 0 and no swap. Returns the
+  // offset of the first swap.
+  task automatic pend_collision_sweep(output int first_swap);
+    bit swapped;
+    bit flag;
+    bit done;
+    int early_run;
+    first_swap = -1;
+    early_run = 0;
+    for (int offset = 0; offset < 40 && first_swap < 0; offset++) begin
+      collision_try(offset % 4, REG_PEND, offset, swapped, flag, done);
+      if (swapped)
+        first_swap = offset;
+      else if (!flag)
+        fail($sformatf("sync flag of line %0d at offset %0d neither swapped nor set SYNC_EARLY", offset % 4, offset));
+      else if (!done)
+        early_run++;
+      else if (early_run > 0)
+        fail($sformatf("PEND_DONE kept after a sync flag at offset %0d, following one that cleared it", offset));
+      sync_early_reset_lines(4'(1 << (offset % 4)));
+    end
+    if (first_swap < 0)
+      fail("bench: no strobe offset up to 40 came after the PEND write");
+    if (first_swap < 3)
+      fail($sformatf("bench: the PEND write arrived by offset %0d, too soon to see the collisions", first_swap));
+    if (early_run != 2)
+      fail($sformatf("%0d strobe offsets before offset %0d ended with PEND_DONE cleared and no swap, expected 2",
+                     early_run, first_swap));
+  endtask
+
+  // A SYNC_EARLY clear against the flag that sets it. The clear is applied in
+  // the cycle of the try one before the first swap of the PEND sweep, where the
+  // set must win.
+  task automatic clear_collision_sweep(int first_swap);
+    bit swapped;
+    bit flag;
+    bit done;
+    for (int offset = first_swap - 3; offset <= first_swap + 1; offset++) begin
+      collision_try(offset % 4, REG_STATUS, offset, swapped, flag, done);
+      if (swapped || done)
+        fail($sformatf("sync flag of line %0d with PEND_DONE at 0 at offset %0d: swap %0b, PEND_DONE %0b",
+                       offset % 4, offset, swapped, done));
+      if (flag != (offset >= first_swap - 1))
+        fail($sformatf("SYNC_EARLY of line %0d is %0b after its clear met the flag at offset %0d; the clear reaches the register file at offset %0d",
+                       offset % 4, flag, offset, first_swap - 1));
+      sync_early_reset_lines(4'(1 << (offset % 4)));
+    end
+  endtask
+
+  // Register behaviour, the collisions, and a withheld swap in traffic
+  task automatic run_sync_early_registers();
+    int first_swap;
+    pend_with_counts = 1'b0;
+    wait_idle();
+    set_lines(4'h0, 4'h0);
+    sync_early_reset_lines(4'hf);
+    check_status(4'h0, 1'b0);
+
+    // a flag with PEND_DONE at 0 sets SYNC_EARLY and keeps the plane
+    strobe(4'b0101);
+    check_status(4'h0, 1'b0);
+
+    // zeros, and ones to the other STATUS flags, leave it set
+    apb_write(REG_STATUS, 32'h0);
+    apb_write(REG_STATUS, 32'h000f_100f);
+    check_status(4'h0, 1'b0);
+
+    // a one clears its own line only
+    apb_write(REG_STATUS, 32'h0000_0010);
+    check_status(4'h0, 1'b0);
+
+    // with PEND_DONE set the next flag swaps, and SYNC_EARLY stays until cleared
+    apb_write(REG_PEND, 32'h4);
+    apb_flush();
+    strobe(4'b0110);
+    check_status(4'h0, 1'b0);
+    apb_write(REG_STATUS, 32'h0000_00f0);
+    check_status(4'h0, 1'b0);
+
+    pend_collision_sweep(first_swap);
+    clear_collision_sweep(first_swap);
+    $display("sync flag collisions: a write sent with the core clock held reaches the register file at offset %0d",
+             first_swap - 1);
+    check_status(4'h0, 1'b0);
+
+    // traffic: new counts without PEND_DONE are not swapped in, then are
+    feed_mode = FEED_HONOUR;
+    ready_mode = READY_RANDOM;
+    ready_low_percent = 10;
+    for (int l = 1; l < 4; l += 2) begin
+      fill_counts(model.lines[l].tones, COUNTS_MIXED);
+      load_counts(l, model.lines[l].tones);
+    end
+    apb_flush();
+    set_lines(4'b1010, 4'b1010);
+    strobe(4'b1010);
+    wait_symbol_done();
+    check_status(4'h0, 1'b0);
+    apb_write(REG_PEND, 32'ha);
+    apb_flush();
+    strobe(4'b1010);
+    wait_symbol_done();
+    check_status(4'h0, 1'b0);
+    apb_write(REG_STATUS, 32'h0000_00a0);
+    check_status(4'h0, 1'b0);
+  endtask
+
+  // Line 0 from its enable with exactly one symbol of framer data, then dry
+  task automatic sync_early_dry_line0();
+    longint bits;
+    int chunks;
+    wait_idle();
+    starve_mask = '0;
+    set_lines(4'b1110, 4'b1110);
+    bits = model.symbol_bits(0, model.plane[0]);
+    chunks = int'((bits + 63) / 64);
+    if (64 * chunks - bits >= PAIRS_PER_CYCLE * 29)
+      fail($sformatf("bench: line 0's table leaves %0d bits, enough for a beat", 64 * chunks - bits));
+    feed_limit[0] = 8 * chunks;
+    set_lines(4'hf, 4'hf);
+    while (sent[0] < feed_limit[0])
+      next_cycle();
+    strobe(4'h0);
+    wait_symbol_done();
+  endtask
+
+  // A flag held by a skipped line is judged against PEND_DONE when it is
+  // applied: first with the table completed while the flag is held, then
+  // without
+  task automatic run_sync_early_skipped();
+    pend_with_counts = 1'b0;
+    for (int i = 0; i < MAX_TONES; i++)
+      count_buffer[i] = i < 66 ? 4'd15 : 4'd0;
+    load_counts(0, 66);
+    apb_write(REG_PEND, 32'h1);
+    apb_flush();
+    strobe(4'h1);
+    wait_symbol_done();
+    load_counts(0, 66);
+    apb_flush();
+
+    for (int c = 0; c < 2; c++) begin
+      sync_early_dry_line0();
+      starve_mask = 4'h1;
+      strobe(4'h1);
+      wait_symbol_done();
+      check_status(4'h0, 1'b0);
+      if (c == 0) begin
+        apb_write(REG_PEND, 32'h1);
+        check_status(4'h0, 1'b0);
+      end
+
+      starve_mask = '0;
+      feed_limit[0] = -1;
+      wait_staged(4'h1, 4'h1, 20000);
+      strobe(4'h0);
+      wait_symbol_done();
+      check_status(4'h0, 1'b0);
+      if (model.sync_early[0] != (c == 1))
+        fail("bench: the held flag was not judged as the case intends");
+    end
+    apb_write(REG_STATUS, 32'h000f_0010);
+    skip_shadow = '0;
+    check_status(4'h0, 1'b0);
+  endtask
+
+  // SYNC_EARLY set on lines 1 and 2, then a core reset alone in line 1's turn,
+  // with a STATUS read in the first cycle after it
+  task automatic run_sync_early_core_reset();
+    logic [31:0] data;
+    int ticket;
+    int turn_base;
+    pend_with_counts = 1'b0;
+    for (int l = 1; l < 3; l++) begin
+      fill_counts(256, COUNTS_MIXED);
+      load_counts(l, 256);
+    end
+    apb_flush();
+    turn_base = first_beats[1];
+    strobe(4'b0110);
+    while (first_beats[1] == turn_base)
+      next_cycle();
+    check_status(4'h0, 1'b0);
+    if (!model.sync_early[1] || !model.sync_early[2])
+      fail("bench: SYNC_EARLY of lines 1 and 2 not set before the core reset");
+    if (model.expected.size() == 0)
+      fail("bench: the symbol ended before the core reset");
+    core_reset_pulse(12);
+
+    apb_wait_core = 1'b1;
+    ticket = apb_push(1'b0, REG_STATUS, 32'h0, -1);
+    next_cycle();
+    core_rst_n = 1'b1;
+    apb_wait_for(ticket);
+    apb_wait_core = 1'b0;
+    data = apb_result_data[ticket];
+    if (!apb_result_error[ticket] && data[7:4] !== 4'h0)
+      fail($sformatf("STATUS read in the first cycle after core reset gave SYNC_EARLY %04b", data[7:4]));
+    $display("STATUS read in the first cycle after core reset: %s", outcome(apb_result_error[ticket]));
+    check_status(4'h0, 1'b0);
+  endtask
+
+  // SYNC_EARLY set on lines 0 and 3, then an APB reset alone in line 1's turn,
+  // with a STATUS read in the first cycle after it; the core goes on
+  task automatic run_sync_early_apb_reset();
+    logic [31:0] data;
+    int ticket;
+    int turn_base;
+    pend_with_counts = 1'b0;
+    for (int l = 0; l < 4; l += 3) begin
+      fill_counts(512, COUNTS_MIXED);
+      load_counts(l, 512);
+    end
+    apb_flush();
+    turn_base = first_beats[1];
+    strobe(4'b1001);
+    while (first_beats[1] == turn_base)
+      next_cycle();
+    @(negedge apb_clk);
+    apb_rst_n = 1'b0;
+    repeat (3)
+      @(negedge apb_clk);
+    apb_cancel();
+    ticket = apb_push(1'b0, REG_STATUS, 32'h0, 0);
+    apb_rst_n = 1'b1;
+    apb_wait_for(ticket);
+    data = apb_result_data[ticket];
+    if (data[7:4] !== 4'b1001 || data[11:8] !== {model.plane[3], model.plane[2], model.plane[1], model.plane[0]})
+      fail($sformatf("STATUS read in the first cycle after APB reset gave SYNC_EARLY %04b and PLANE %04b", data[7:4],
+                     data[11:8]));
+    if (model.expected.size() == 0)
+      fail("bench: the symbol ended before the STATUS read after the APB reset");
+    wait_symbol_done();
+    check_status(4'h0, 1'b0);
+
+    // the next flags swap once the tables are complete
+    apb_write(REG_PEND, 32'h9);
+    apb_write(REG_STATUS, 32'h0000_0090);
+    apb_flush();
+    strobe(4'b1001);
+    wait_symbol_done();
+    check_status(4'h0, 1'b0);
+  endtask
+
   // Every line disabled, fed without limit, STATUS clean, before a run that
   // sets up its own lines
   task automatic clear_lines();
@@ -3818,6 +4168,18 @@
     run_go = 1'b1;
     wait (run_done);
 
+    // Rev B cases, each after the run of its name
+    if (REV_B) begin
+      case (test_name)
+        "registers": run_sync_early_registers();
+        "starved_line": run_sync_early_skipped();
+        "core_reset": run_sync_early_core_reset();
+        "apb_reset": run_sync_early_apb_reset();
+        default: ;
+      endcase
+      $display("line switches checked for no idle cycle: %0d", line_switches);
+    end
+
     // dry lines and stopped framers, after the starved line
     if (test_name == "starved_line") begin
       run_restart_beside_dry_line();
