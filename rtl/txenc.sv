// Umnak-TXENC: four-line VDSL2 transmit encoder.
// Framer beats pass through the input buffer, the Reed-Solomon encoder and the
// interleaver banks. On each symbol strobe the sequencer runs the enabled lines
// in turn, and the bit extractor, trellis encoder and mapper turn each line's
// tone table and data into precoder beats. Registers are loaded over APB on
// apb_clk and cross into core_clk, and the BIST port reaches all twelve macros.

module txenc
  import txenc_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,

  // Framer
  input  logic         fr_valid,
  output logic [3:0]   fr_ready,
  input  logic [1:0]   fr_line,
  input  logic [31:0]  fr_data,
  input  logic         fr_first,

  // Symbol timer
  input  logic         st_strobe,
  input  logic [3:0]   st_sync,

  // Precoder
  output logic         pc_valid,
  input  logic         pc_ready,
  output logic [1:0]   pc_line,
  output logic         pc_first,
  output logic         pc_last,
  output logic         pc_swap,
  output logic [3:0]   pc_tone_valid,
  output logic [51:0]  pc_tone,
  output logic [39:0]  pc_x,
  output logic [39:0]  pc_y,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // SRAM BIST
  input  logic         bist_en,
  input  logic [3:0]   bist_sel,
  input  logic [10:0]  bist_addr,
  input  logic [63:0]  bist_din,
  input  logic [63:0]  bist_bm,
  input  logic         bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  output logic [63:0]  bist_dout,

  // Scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  localparam int LINE_W = $clog2(LINES);
  localparam int PAIRS = PAIRS_PER_CYCLE;
  localparam int TAKE_W = BITS_W + 1;
  localparam int TOTAL_W = BITS_W + 2;
  localparam int VALUE_W = (1 << BITS_W) - 1;

  // Chains are stitched in layout
  assign scan_out = '0;

  // Resets
  logic rst_n;
  logic apb_reset_n;
  logic core_run;
  logic core_up;
  logic rst_regs_n;
  logic rst_bist_n;
  logic rst_in_n;
  logic rst_rs_n;
  logic rst_ilv_n;
  logic rst_tbl_n;
  logic rst_seq_n;
  logic rst_bitx_n;
  logic rst_qam_n;
  logic rst_out_n;

  txenc_rst_sync u_core_rst (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (rst_n)
  );

  txenc_rst_sync u_apb_rst (
    .clk         (apb_clk),
    .async_rst_n (apb_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (apb_reset_n)
  );

  // Core reset seen by the APB crossing
  // Both halves take it as a level sampled at their own clock edges, never on
  // a reset pin, so no crossing flop changes between edges when the core resets.
  // core_run follows the release of every unit to the cycle.
  txenc_sync u_core_run (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (core_run)
  );

  txenc_sync u_core_up (
    .clk   (apb_clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (core_up)
  );

  // Reset distribution
  // The synchronized core reset reaches every unit through a local synchronizer
  // of the same depth, so that each net spans one unit and not the whole die;
  // every unit is released in one cycle.
  txenc_rst_sync u_rst_regs (
    .clk         (core_clk),
    .async_rst_n (rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (rst_regs_n)
  );

  txenc_rst_sync u_rst_bist (
    .clk         (core_clk),
    .async_rst_n (rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (rst_bist_n)
  );

  txenc_rst_sync u_rst_in (
    .clk         (core_clk),
    .async_rst_n (rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (rst_in_n)
  );

  txenc_rst_sync u_rst_rs (
    .clk         (core_clk),
    .async_rst_n (rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (rst_rs_n)
  );

  txenc_rst_sync u_rst_ilv (
    .clk         (core_clk),
    .async_rst_n (rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (rst_ilv_n)
  );

  txenc_rst_sync u_rst_tbl (
    .clk         (core_clk),
    .async_rst_n (rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (rst_tbl_n)
  );

  txenc_rst_sync u_rst_seq (
    .clk         (core_clk),
    .async_rst_n (rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (rst_seq_n)
  );

  txenc_rst_sync u_rst_bitx (
    .clk         (core_clk),
    .async_rst_n (rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (rst_bitx_n)
  );

  txenc_rst_sync u_rst_qam (
    .clk         (core_clk),
    .async_rst_n (rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (rst_qam_n)
  );

  txenc_rst_sync u_rst_out (
    .clk         (core_clk),
    .async_rst_n (rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (rst_out_n)
  );

  // Register file signals
  logic                        creg_wr_valid;
  logic                        creg_wr_ready;
  logic [5:0]                  creg_wr_addr;
  logic [31:0]                 creg_wr_data;
  logic                        creg_rd_req;
  logic [5:0]                  creg_rd_addr;
  logic [31:0]                 creg_rd_data;
  logic                        creg_rd_ack;
  logic [LINES-1:0]            line_en;
  logic [LINES-1:0][7:0]       rs_n;
  logic [LINES-1:0][4:0]       rs_r;
  logic [LINES-1:0][7:0]       ilv_i;
  logic [LINES-1:0][6:0]       ilv_d;
  logic [LINES-1:0][NT_W-1:0]  tones;
  logic                        tblw_valid;
  logic                        tblw_ready;
  logic [1:0]                  tblw_line;
  logic                        tblw_sel;
  logic [11:0]                 tblw_index;
  logic [31:0]                 tblw_data;
  logic [LINES-1:0]            frame_err_set;
  logic                        strobe_overrun_set;
  logic [LINES-1:0]            line_skip_set;
  logic [LINES-1:0]            plane;
  logic [LINES-1:0]            pend_clear;
  logic [LINES-1:0]            line_busy;

  // BIST signals
  logic                            bist_active;
  logic [MACROS-1:0]               sram_bist_mode;
  logic [MACROS-1:0]               sram_block;
  logic                            sram_bist_men;
  logic                            sram_bist_wen;
  logic                            sram_bist_ren;
  logic [SRAM_AW-1:0]              sram_bist_addr;
  logic [SRAM_DW-1:0]              sram_bist_din;
  logic [SRAM_DW-1:0]              sram_bist_bm;
  logic [MACROS-1:0][SRAM_DW-1:0]  sram_dout;

  // Framer to interleaver
  logic                        in_valid;
  logic                        in_ready;
  logic [1:0]                  in_line;
  logic [31:0]                 in_data;
  logic                        in_first;
  logic                        rs_valid;
  logic                        rs_ready;
  logic [1:0]                  rs_line;
  logic [31:0]                 rs_data;
  logic                        rs_two;
  logic [LINES-1:0]            ring_ok;
  logic [LINES-1:0]            ck_valid;
  logic [LINES-1:0]            ck_ready;
  logic [LINES-1:0][63:0]      ck_data;
  logic [LINES-1:0][2:0]       ck_len;

  // Tables to sequencer
  logic [LINES-1:0]                   tw_valid;
  logic [LINES-1:0]                   tw_ready;
  logic [LINES-1:0][3:0][TONE_W-1:0]  tw_order;
  logic [LINES-1:0][3:0][BITS_W-1:0]  tw_cnt0;
  logic [LINES-1:0][3:0][BITS_W-1:0]  tw_cnt1;
  logic [LINES-1:0][3:0]              tw_tvalid;
  logic [LINES-1:0]                   tw_last;
  logic [LINES-1:0][1:0]              tw_term;
  logic [LINES-1:0]                   sym_start;
  logic [LINES-1:0]                   sym_plane;
  logic [LINE_W-1:0]                  active_line;

  // Issue register
  logic                                    s1_valid;
  logic [LINE_W-1:0]                       s1_line;
  logic                                    s1_first;
  logic                                    s1_last;
  logic                                    s1_swap;
  logic [TONES_PER_CYCLE-1:0]              s1_tvalid;
  logic [TONES_PER_CYCLE-1:0][TONE_W-1:0]  s1_tone;
  logic [PAIRS-1:0][BITS_W-1:0]            s1_bits_x;
  logic [PAIRS-1:0][BITS_W-1:0]            s1_bits_y;
  logic [PAIRS-1:0]                        s1_coded;
  logic [PAIRS-1:0]                        s1_term;
  logic [PAIRS-1:0][TAKE_W-1:0]            s1_take;
  logic [TOTAL_W-1:0]                      s1_total;
  logic                                    issue;
  logic [LINE_W-1:0]                       issue_line;
  logic [TOTAL_W-1:0]                      issue_total;
  logic                                    out_full;
  logic                                    bits_short;
  logic [LINES-1:0]                        ample;

  // Recursion register
  logic                                     rx_valid;
  logic [LINE_W-1:0]                        rx_line;
  logic                                     rx_first;
  logic                                     rx_last;
  logic                                     rx_swap;
  logic [TONES_PER_CYCLE-1:0]               rx_tvalid;
  logic [TONES_PER_CYCLE-1:0][TONE_W-1:0]   rx_tone;
  logic [TONES_PER_CYCLE-1:0][BITS_W-1:0]   rx_bits;
  logic [TONES_PER_CYCLE-1:0][VALUE_W-1:0]  rx_value;

  // Mapped beat
  logic                                     q_valid;
  logic [LINE_W-1:0]                        q_line;
  logic                                     q_first;
  logic                                     q_last;
  logic                                     q_swap;
  logic [TONES_PER_CYCLE-1:0]               q_tvalid;
  logic [TONES_PER_CYCLE-1:0][TONE_W-1:0]   q_tone;
  logic [TONES_PER_CYCLE-1:0][COORD_W-1:0]  q_x;
  logic [TONES_PER_CYCLE-1:0][COORD_W-1:0]  q_y;

  // APB slave and crossing
  txenc_apb u_apb (
    .apb_clk          (apb_clk),
    .apb_rst_n        (apb_reset_n),
    .core_up          (core_up),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .clk              (core_clk),
    .core_run         (core_run),
    .creg_wr_valid    (creg_wr_valid),
    .creg_wr_ready    (creg_wr_ready),
    .creg_wr_addr     (creg_wr_addr),
    .creg_wr_data     (creg_wr_data),
    .creg_rd_req      (creg_rd_req),
    .creg_rd_addr     (creg_rd_addr),
    .creg_rd_data     (creg_rd_data),
    .creg_rd_ack      (creg_rd_ack)
  );

  txenc_regs u_regs (
    .clk                (core_clk),
    .rst_n              (rst_regs_n),
    .creg_wr_valid      (creg_wr_valid),
    .creg_wr_ready      (creg_wr_ready),
    .creg_wr_addr       (creg_wr_addr),
    .creg_wr_data       (creg_wr_data),
    .creg_rd_req        (creg_rd_req),
    .creg_rd_addr       (creg_rd_addr),
    .creg_rd_data       (creg_rd_data),
    .creg_rd_ack        (creg_rd_ack),
    .frame_err_set      (frame_err_set),
    .strobe_overrun_set (strobe_overrun_set),
    .line_skip_set      (line_skip_set),
    .plane              (plane),
    .line_busy          (line_busy),
    .pend_clear         (pend_clear),
    .bist_active        (bist_active),
    .line_en            (line_en),
    .rs_n               (rs_n),
    .rs_r               (rs_r),
    .ilv_i              (ilv_i),
    .ilv_d              (ilv_d),
    .tones              (tones),
    .tblw_valid         (tblw_valid),
    .tblw_ready         (tblw_ready),
    .tblw_line          (tblw_line),
    .tblw_sel           (tblw_sel),
    .tblw_index         (tblw_index),
    .tblw_data          (tblw_data)
  );

  // BIST port
  txenc_bist u_bist (
    .clk            (core_clk),
    .rst_n          (rst_bist_n),
    .bist_en        (bist_en),
    .bist_sel       (bist_sel),
    .bist_addr      (bist_addr),
    .bist_din       (bist_din),
    .bist_bm        (bist_bm),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_dout      (bist_dout),
    .sram_bist_mode (sram_bist_mode),
    .sram_block     (sram_block),
    .sram_bist_men  (sram_bist_men),
    .sram_bist_wen  (sram_bist_wen),
    .sram_bist_ren  (sram_bist_ren),
    .sram_bist_addr (sram_bist_addr),
    .sram_bist_din  (sram_bist_din),
    .sram_bist_bm   (sram_bist_bm),
    .sram_dout      (sram_dout),
    .bist_active    (bist_active)
  );

  // Framer input and Reed-Solomon encoder
  txenc_in u_in (
    .clk         (core_clk),
    .rst_n       (rst_in_n),
    .fr_valid    (fr_valid),
    .fr_ready    (fr_ready),
    .fr_line     (fr_line),
    .fr_data     (fr_data),
    .fr_first    (fr_first),
    .line_en     (line_en),
    .ring_ok     (ring_ok),
    .bist_active (bist_active),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_line     (in_line),
    .in_data     (in_data),
    .in_first    (in_first)
  );

  txenc_rs u_rs (
    .clk           (core_clk),
    .rst_n         (rst_rs_n),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_line       (in_line),
    .in_data       (in_data),
    .in_first      (in_first),
    .line_en       (line_en),
    .rs_n          (rs_n),
    .rs_r          (rs_r),
    .rs_valid      (rs_valid),
    .rs_ready      (rs_ready),
    .rs_line       (rs_line),
    .rs_data       (rs_data),
    .rs_two        (rs_two),
    .frame_err_set (frame_err_set)
  );

  // Interleaver, banks 0 to 3 are BIST macros 0 to 3
  txenc_ilv u_ilv (
    .clk         (core_clk),
    .rst_n       (rst_ilv_n),
    .rs_valid    (rs_valid),
    .rs_ready    (rs_ready),
    .rs_line     (rs_line),
    .rs_data     (rs_data),
    .rs_two      (rs_two),
    .line_en     (line_en),
    .ilv_i       (ilv_i),
    .ilv_d       (ilv_d),
    .active_line (active_line),
    .ck_valid    (ck_valid),
    .ck_ready    (ck_ready),
    .ck_data     (ck_data),
    .ck_len      (ck_len),
    .ring_ok     (ring_ok),
    .bist_active (bist_active),
    .bist_mode   (sram_bist_mode[3:0]),
    .block       (sram_block[3:0]),
    .bist_men    (sram_bist_men),
    .bist_wen    (sram_bist_wen),
    .bist_ren    (sram_bist_ren),
    .bist_addr   (sram_bist_addr),
    .bist_din    (sram_bist_din),
    .bist_bm     (sram_bist_bm),
    .bank_dout   (sram_dout[3:0]),
    .scan_mode   (scan_mode)
  );

  // Tone tables, order macros are BIST macros 4 to 7 and count macros 8 to 11
  txenc_tbl u_tbl (
    .clk        (core_clk),
    .rst_n      (rst_tbl_n),
    .line_en    (line_en),
    .tones      (tones),
    .tblw_valid (tblw_valid),
    .tblw_ready (tblw_ready),
    .tblw_line  (tblw_line),
    .tblw_sel   (tblw_sel),
    .tblw_index (tblw_index),
    .tblw_data  (tblw_data),
    .sym_start  (sym_start),
    .sym_plane  (sym_plane),
    .plane      (plane),
    .tw_valid   (tw_valid),
    .tw_ready   (tw_ready),
    .tw_order   (tw_order),
    .tw_cnt0    (tw_cnt0),
    .tw_cnt1    (tw_cnt1),
    .tw_tvalid  (tw_tvalid),
    .tw_last    (tw_last),
    .tw_term    (tw_term),
    .bist_mode  (sram_bist_mode[11:4]),
    .block      (sram_block[11:4]),
    .bist_men   (sram_bist_men),
    .bist_wen   (sram_bist_wen),
    .bist_ren   (sram_bist_ren),
    .bist_addr  (sram_bist_addr),
    .bist_din   (sram_bist_din),
    .bist_bm    (sram_bist_bm),
    .macro_dout (sram_dout[11:4]),
    .scan_mode  (scan_mode)
  );

  // Sequencer
  txenc_seq u_seq (
    .clk                (core_clk),
    .rst_n              (rst_seq_n),
    .st_strobe          (st_strobe),
    .st_sync            (st_sync),
    .line_en            (line_en),
    .bist_active        (bist_active),
    .plane              (plane),
    .pend_clear         (pend_clear),
    .line_busy          (line_busy),
    .strobe_overrun_set (strobe_overrun_set),
    .line_skip_set      (line_skip_set),
    .active_line        (active_line),
    .tw_valid           (tw_valid),
    .tw_ready           (tw_ready),
    .tw_order           (tw_order),
    .tw_cnt0            (tw_cnt0),
    .tw_cnt1            (tw_cnt1),
    .tw_tvalid          (tw_tvalid),
    .tw_last            (tw_last),
    .tw_term            (tw_term),
    .sym_start          (sym_start),
    .sym_plane          (sym_plane),
    .out_full           (out_full),
    .bits_short         (bits_short),
    .ample              (ample),
    .s1_valid           (s1_valid),
    .s1_line            (s1_line),
    .s1_first           (s1_first),
    .s1_last            (s1_last),
    .s1_swap            (s1_swap),
    .s1_tvalid          (s1_tvalid),
    .s1_tone            (s1_tone),
    .s1_bits_x          (s1_bits_x),
    .s1_bits_y          (s1_bits_y),
    .s1_coded           (s1_coded),
    .s1_term            (s1_term),
    .s1_take            (s1_take),
    .s1_total           (s1_total),
    .issue              (issue),
    .issue_line         (issue_line),
    .issue_total        (issue_total)
  );

  // Bit extraction and trellis coding
  txenc_bitx u_bitx (
    .clk         (core_clk),
    .rst_n       (rst_bitx_n),
    .line_en     (line_en),
    .bist_active (bist_active),
    .out_full    (out_full),
    .active_line (active_line),
    .ck_valid    (ck_valid),
    .ck_ready    (ck_ready),
    .ck_data     (ck_data),
    .ck_len      (ck_len),
    .s1_valid    (s1_valid),
    .s1_line     (s1_line),
    .s1_first    (s1_first),
    .s1_last     (s1_last),
    .s1_swap     (s1_swap),
    .s1_tvalid   (s1_tvalid),
    .s1_tone     (s1_tone),
    .s1_bits_x   (s1_bits_x),
    .s1_bits_y   (s1_bits_y),
    .s1_coded    (s1_coded),
    .s1_term     (s1_term),
    .s1_take     (s1_take),
    .s1_total    (s1_total),
    .issue       (issue),
    .issue_line  (issue_line),
    .issue_total (issue_total),
    .bits_short  (bits_short),
    .ample       (ample),
    .rx_valid    (rx_valid),
    .rx_line     (rx_line),
    .rx_first    (rx_first),
    .rx_last     (rx_last),
    .rx_swap     (rx_swap),
    .rx_tvalid   (rx_tvalid),
    .rx_tone     (rx_tone),
    .rx_bits     (rx_bits),
    .rx_value    (rx_value)
  );

  // Mapper and output
  txenc_qam u_qam (
    .clk         (core_clk),
    .rst_n       (rst_qam_n),
    .bist_active (bist_active),
    .out_full    (out_full),
    .rx_valid    (rx_valid),
    .rx_line     (rx_line),
    .rx_first    (rx_first),
    .rx_last     (rx_last),
    .rx_swap     (rx_swap),
    .rx_tvalid   (rx_tvalid),
    .rx_tone     (rx_tone),
    .rx_bits     (rx_bits),
    .rx_value    (rx_value),
    .q_valid     (q_valid),
    .q_line      (q_line),
    .q_first     (q_first),
    .q_last      (q_last),
    .q_swap      (q_swap),
    .q_tvalid    (q_tvalid),
    .q_tone      (q_tone),
    .q_x         (q_x),
    .q_y         (q_y)
  );

  txenc_out u_out (
    .clk           (core_clk),
    .rst_n         (rst_out_n),
    .bist_active   (bist_active),
    .q_valid       (q_valid),
    .q_line        (q_line),
    .q_first       (q_first),
    .q_last        (q_last),
    .q_swap        (q_swap),
    .q_tvalid      (q_tvalid),
    .q_tone        (q_tone),
    .q_x           (q_x),
    .q_y           (q_y),
    .out_full      (out_full),
    .pc_valid      (pc_valid),
    .pc_ready      (pc_ready),
    .pc_line       (pc_line),
    .pc_first      (pc_first),
    .pc_last       (pc_last),
    .pc_swap       (pc_swap),
    .pc_tone_valid (pc_tone_valid),
    .pc_tone       (pc_tone),
    .pc_x          (pc_x),
    .pc_y          (pc_y)
  );

endmodule
