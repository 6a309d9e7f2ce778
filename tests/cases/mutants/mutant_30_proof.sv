// Mutant 30 against the RTL: the table reader of one line with its count macro wrapper,
// once from the RTL and once with the request register that has no reset. The rest of
// the design gives both the same inputs, with the line disabled and no count write
// while the reader is in reset, as the register file's reset holds them. The two count
// macros stand for one memory, since they take the same writes: a read of the same
// address in the same cycle returns the same word to both, and any other read returns
// any word.
module mutant_30_proof
  import txenc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   line_en,
  input  logic [NT_W-1:0]        tones,
  input  logic                   sym_start,
  input  logic                   sym_plane,
  input  logic                   ord_wr,
  input  logic [SRAM_AW-1:0]     ord_wr_addr,
  input  logic                   cnt_wr,
  input  logic [9:0]             cnt_wr_addr,
  input  logic [4*TONE_W-1:0]    ord_dout,
  input  logic                   tw_ready,
  input  logic [SRAM_DW-1:0]     cnt_din,
  input  logic [SRAM_DW-1:0]     cnt_bm,
  input  logic                   bist_men,
  input  logic                   bist_wen,
  input  logic                   bist_ren,
  input  logic [SRAM_AW-1:0]     bist_addr,
  input  logic [SRAM_DW-1:0]     bist_din,
  input  logic [SRAM_DW-1:0]     bist_bm,
  input  logic                   bist_mode,
  input  logic                   block,
  input  logic                   scan_mode,
  input  logic [SRAM_DW-1:0]     shared_word,
  input  logic [SRAM_DW-1:0]     mutant_word
);

  // Start from a reset, and keep the line's enable and count writes off in reset
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      assume (!rst_n);
    end
    if (!rst_n) begin
      assume (!line_en);
      assume (!cnt_wr);
    end
  end

  // RTL side
  logic                   rtl_cnt_rd_want;
  logic                   rtl_ord_req;
  logic                   rtl_ord_wen;
  logic [SRAM_AW-1:0]     rtl_ord_addr;
  logic                   rtl_cnt_req;
  logic                   rtl_cnt_wen;
  logic [SRAM_AW-1:0]     rtl_cnt_addr;
  logic [SRAM_DW-1:0]     rtl_cnt_dout;
  logic                   rtl_tw_valid;
  logic [4*TONE_W-1:0]    rtl_tw_order;
  logic [4*BITS_W-1:0]    rtl_tw_cnt0;
  logic [4*BITS_W-1:0]    rtl_tw_cnt1;
  logic [3:0]             rtl_tw_tvalid;
  logic                   rtl_tw_last;
  logic [1:0]             rtl_tw_term;

  txenc_tbl_line u_rtl_line (
    .clk         (clk),
    .rst_n       (rst_n),
    .line_en     (line_en),
    .tones       (tones),
    .sym_start   (sym_start),
    .sym_plane   (sym_plane),
    .ord_wr      (ord_wr),
    .ord_wr_addr (ord_wr_addr),
    .cnt_wr      (cnt_wr),
    .cnt_wr_addr (cnt_wr_addr),
    .cnt_rd_want (rtl_cnt_rd_want),
    .ord_req     (rtl_ord_req),
    .ord_wen     (rtl_ord_wen),
    .ord_addr    (rtl_ord_addr),
    .cnt_req     (rtl_cnt_req),
    .cnt_wen     (rtl_cnt_wen),
    .cnt_addr    (rtl_cnt_addr),
    .ord_dout    (ord_dout),
    .cnt_dout    (rtl_cnt_dout),
    .tw_valid    (rtl_tw_valid),
    .tw_ready    (tw_ready),
    .tw_order    (rtl_tw_order),
    .tw_cnt0     (rtl_tw_cnt0),
    .tw_cnt1     (rtl_tw_cnt1),
    .tw_tvalid   (rtl_tw_tvalid),
    .tw_last     (rtl_tw_last),
    .tw_term     (rtl_tw_term)
  );

  txenc_sram u_rtl_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .func_req  (rtl_cnt_req),
    .func_wen  (rtl_cnt_wen),
    .func_addr (rtl_cnt_addr),
    .func_din  (cnt_din),
    .func_bm   (cnt_bm),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   (bist_bm),
    .bist_mode (bist_mode),
    .block     (block),
    .dout_q    (rtl_cnt_dout),
    .scan_mode (scan_mode)
  );

  // Mutant side
  logic                   mutant_cnt_rd_want;
  logic                   mutant_ord_req;
  logic                   mutant_ord_wen;
  logic [SRAM_AW-1:0]     mutant_ord_addr;
  logic                   mutant_cnt_req;
  logic                   mutant_cnt_wen;
  logic [SRAM_AW-1:0]     mutant_cnt_addr;
  logic [SRAM_DW-1:0]     mutant_cnt_dout;
  logic                   mutant_tw_valid;
  logic [4*TONE_W-1:0]    mutant_tw_order;
  logic [4*BITS_W-1:0]    mutant_tw_cnt0;
  logic [4*BITS_W-1:0]    mutant_tw_cnt1;
  logic [3:0]             mutant_tw_tvalid;
  logic                   mutant_tw_last;
  logic [1:0]             mutant_tw_term;

  txenc_tbl_line_mutant #(
    .CNT_REQ_UNRESET (1'b1)
  ) u_mutant_line (
    .clk         (clk),
    .rst_n       (rst_n),
    .line_en     (line_en),
    .tones       (tones),
    .sym_start   (sym_start),
    .sym_plane   (sym_plane),
    .ord_wr      (ord_wr),
    .ord_wr_addr (ord_wr_addr),
    .cnt_wr      (cnt_wr),
    .cnt_wr_addr (cnt_wr_addr),
    .cnt_rd_want (mutant_cnt_rd_want),
    .ord_req     (mutant_ord_req),
    .ord_wen     (mutant_ord_wen),
    .ord_addr    (mutant_ord_addr),
    .cnt_req     (mutant_cnt_req),
    .cnt_wen     (mutant_cnt_wen),
    .cnt_addr    (mutant_cnt_addr),
    .ord_dout    (ord_dout),
    .cnt_dout    (mutant_cnt_dout),
    .tw_valid    (mutant_tw_valid),
    .tw_ready    (tw_ready),
    .tw_order    (mutant_tw_order),
    .tw_cnt0     (mutant_tw_cnt0),
    .tw_cnt1     (mutant_tw_cnt1),
    .tw_tvalid   (mutant_tw_tvalid),
    .tw_last     (mutant_tw_last),
    .tw_term     (mutant_tw_term)
  );

  txenc_sram_mutant u_mutant_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .func_req  (mutant_cnt_req),
    .func_wen  (mutant_cnt_wen),
    .func_addr (mutant_cnt_addr),
    .func_din  (cnt_din),
    .func_bm   (cnt_bm),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   (bist_bm),
    .bist_mode (bist_mode),
    .block     (block),
    .dout_q    (mutant_cnt_dout),
    .scan_mode (scan_mode)
  );

  // Macro accesses at the coming clock edge, as the clock gate and the macro's BIST
  // select pass them
  logic                   rtl_clocked;
  logic                   rtl_enable;
  logic                   rtl_write;
  logic                   rtl_read;
  logic [SRAM_AW-1:0]     rtl_address;
  logic [SRAM_DW-1:0]     rtl_data;
  logic [SRAM_DW-1:0]     rtl_mask;
  logic                   mutant_clocked;
  logic                   mutant_enable;
  logic                   mutant_write;
  logic                   mutant_read;
  logic [SRAM_AW-1:0]     mutant_address;
  logic [SRAM_DW-1:0]     mutant_data;
  logic [SRAM_DW-1:0]     mutant_mask;

  assign rtl_clocked = u_rtl_count.access | scan_mode;
  assign rtl_enable = rtl_clocked & (bist_mode ? u_rtl_count.bist_access : u_rtl_count.func_access);
  assign rtl_write = rtl_enable & (bist_mode ? bist_wen : u_rtl_count.u_macro.A_WEN);
  assign rtl_read = rtl_enable & (bist_mode ? bist_ren : u_rtl_count.u_macro.A_REN);
  assign rtl_address = bist_mode ? bist_addr : u_rtl_count.u_macro.A_ADDR;
  assign rtl_data = bist_mode ? bist_din : u_rtl_count.u_macro.A_DIN;
  assign rtl_mask = bist_mode ? bist_bm : u_rtl_count.u_macro.A_BM;

  assign mutant_clocked = u_mutant_count.access | scan_mode;
  assign mutant_enable = mutant_clocked & (bist_mode ? u_mutant_count.bist_access : u_mutant_count.func_access);
  assign mutant_write = mutant_enable & (bist_mode ? bist_wen : u_mutant_count.u_macro.A_WEN);
  assign mutant_read = mutant_enable & (bist_mode ? bist_ren : u_mutant_count.u_macro.A_REN);
  assign mutant_address = bist_mode ? bist_addr : u_mutant_count.u_macro.A_ADDR;
  assign mutant_data = bist_mode ? bist_din : u_mutant_count.u_macro.A_DIN;
  assign mutant_mask = bist_mode ? bist_bm : u_mutant_count.u_macro.A_BM;

  // Read words of the two macros; they power up alike
  logic [SRAM_DW-1:0] rtl_word;
  logic [SRAM_DW-1:0] mutant_word_q;

  always_ff @(posedge clk) begin
    if (rtl_read) begin
      rtl_word <= shared_word;
    end
    if (mutant_read) begin
      if (rtl_read && mutant_address == rtl_address && mutant_write == rtl_write && mutant_data == rtl_data
          && mutant_mask == rtl_mask) begin
        mutant_word_q <= shared_word;
      end else begin
        mutant_word_q <= mutant_word;
      end
    end
  end

  always_comb begin
    if (first_cycle) begin
      assume (mutant_word_q == rtl_word);
    end
  end

  // Both memories take the same writes
  always_comb begin
    assert (mutant_write == rtl_write);
    if (rtl_write) begin
      assert (mutant_address == rtl_address);
      assert (mutant_data == rtl_data);
      assert (mutant_mask == rtl_mask);
    end
  end

  // Every output of the pair that the rest of the design reads
  always_comb begin
    assert (mutant_cnt_rd_want == rtl_cnt_rd_want);
    assert (mutant_ord_req == rtl_ord_req);
    assert (mutant_ord_wen == rtl_ord_wen);
    assert (mutant_ord_addr == rtl_ord_addr);
    assert (mutant_cnt_wen == rtl_cnt_wen);
    assert (mutant_cnt_addr == rtl_cnt_addr);
    assert (mutant_cnt_dout == rtl_cnt_dout);
    assert (mutant_tw_valid == rtl_tw_valid);
    assert (mutant_tw_order == rtl_tw_order);
    assert (mutant_tw_cnt0 == rtl_tw_cnt0);
    assert (mutant_tw_cnt1 == rtl_tw_cnt1);
    assert (mutant_tw_tvalid == rtl_tw_tvalid);
    assert (mutant_tw_last == rtl_tw_last);
    assert (mutant_tw_term == rtl_tw_term);
  end

  // Registers of the two sides, the request aside
  always_comb begin
    assert (u_mutant_line.word_q == u_rtl_line.word_q);
    assert (u_mutant_line.remain_q == u_rtl_line.remain_q);
    assert (u_mutant_line.tones_q == u_rtl_line.tones_q);
    assert (u_mutant_line.step_q == u_rtl_line.step_q);
    assert (u_mutant_line.done_q == u_rtl_line.done_q);
    assert (u_mutant_line.armed_q == u_rtl_line.armed_q);
    assert (u_mutant_line.occupied_q == u_rtl_line.occupied_q);
    assert (u_mutant_line.last_popped_q == u_rtl_line.last_popped_q);
    assert (u_mutant_line.push_pipe == u_rtl_line.push_pipe);
    assert (u_mutant_line.hold_pipe == u_rtl_line.hold_pipe);
    assert (u_mutant_line.both_pipe == u_rtl_line.both_pipe);
    assert (u_mutant_line.last_pipe == u_rtl_line.last_pipe);
    assert (u_mutant_line.penult_pipe == u_rtl_line.penult_pipe);
    assert (u_mutant_line.slice_pipe == u_rtl_line.slice_pipe);
    assert (u_mutant_line.hold_q == u_rtl_line.hold_q);
    assert (u_mutant_line.cnt_addr_q == u_rtl_line.cnt_addr_q);
    assert (u_mutant_line.u_fifo.entry == u_rtl_line.u_fifo.entry);
    assert (u_mutant_line.u_fifo.wr_ptr == u_rtl_line.u_fifo.wr_ptr);
    assert (u_mutant_line.u_fifo.rd_ptr == u_rtl_line.u_fifo.rd_ptr);
    assert (u_mutant_line.u_fifo.fill == u_rtl_line.u_fifo.fill);
    assert (u_mutant_count.read_done == u_rtl_count.read_done);
  end

  // The request differs only in reset, and each side's read word is the other's
  // whenever its capture register can take it
  always_comb begin
    if (rst_n) begin
      assert (mutant_cnt_req == rtl_cnt_req);
    end
    if (u_rtl_count.read_done) begin
      assert (mutant_word_q == rtl_word);
    end
  end

endmodule

// Macro of the proof: the read word comes from the proof's memory model
module RM_IHPSG13_1P_2048x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [10:0] A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [10:0] A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);
  assign A_DOUT = mutant_30_proof.rtl_word;
endmodule

module RM_IHPSG13_1P_2048x64_c2_bm_bist_mutant (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [10:0] A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [10:0] A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);
  assign A_DOUT = mutant_30_proof.mutant_word_q;
endmodule

// Clock gate of the proof: the macro model above takes its accesses from the gate's
// enable at the clock edge, so the gated clock itself is not used
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic CLK,
  input  logic GATE,
  input  logic SCE
);
  assign GCLK = CLK;
endmodule
