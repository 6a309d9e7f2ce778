// Convolutional interleaver
//
// Byte n = kI + j of a line goes to ring position P = kI + jD, and the line's output
// stream reads the positions in order from P0 = (I-1)D. Each line owns a quarter of
// each of the four banks, a ring of 16,384 bytes in which every aligned group of four
// words lies in four banks, in plain word order or, at depths whose beats would keep to
// one or two banks, in one of two skewed orders. The bytes of a beat that share a word
// make one masked write, writes wait in a queue per bank, reads go first, and each
// line's packer hands out its stream in 64-bit chunks.

module txenc_ilv
  import txenc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_mode,

  // From the RS encoder
  input  logic                       rs_valid,
  output logic                       rs_ready,
  input  logic [1:0]                 rs_line,
  input  logic [31:0]                rs_data,
  input  logic                       rs_two,

  // Line configuration
  input  logic [LINES-1:0]           line_en,
  input  logic [LINES-1:0][7:0]      ilv_i,
  input  logic [LINES-1:0][6:0]      ilv_d,
  input  logic [1:0]                 active_line,
  output logic [LINES-1:0]           ring_ok,

  // To the bit extractor
  output logic [LINES-1:0]           ck_valid,
  input  logic [LINES-1:0]           ck_ready,
  output logic [LINES-1:0][63:0]     ck_data,
  output logic [LINES-1:0][2:0]      ck_len,

  // BIST
  input  logic                       bist_active,
  input  logic [3:0]                 bist_mode,
  input  logic [3:0]                 block,
  input  logic                       bist_men,
  input  logic                       bist_wen,
  input  logic                       bist_ren,
  input  logic [10:0]                bist_addr,
  input  logic [63:0]                bist_din,
  input  logic [63:0]                bist_bm,
  output logic [3:0][63:0]           bank_dout
);

  // Ring geometry
  logic [LINES-1:0][7:0]  set_i;
  logic [LINES-1:0][6:0]  set_d;
  logic [LINES-1:0]       cfg_identity;
  logic [LINES-1:0][6:0]  cfg_dstep;
  logic [LINES-1:0]       cfg_skew;
  logic [LINES-1:0]       cfg_gray;
  logic [LINES-1:0]       identity;
  logic [LINES-1:0][6:0]  dstep;
  logic [LINES-1:0]       skew;
  logic [LINES-1:0]       gray;

  // Line start
  logic [LINES-1:0] running;
  logic [LINES-1:0] drained;
  logic [LINES-1:0] held_lines;
  logic [LINES-1:0] flow_drained;
  logic             init_valid;
  logic [1:0]       init_line;
  logic [14:0]      init_p0;
  logic [15:0]      init_slack;

  // Write path
  logic             take_valid;
  logic [1:0]       take_line;
  logic [2:0]       take_bytes;
  logic             s2_valid;
  logic [1:0]       s2_line;
  logic [3:0]       s2_slot;
  logic [3:0][1:0]  s2_bank;
  logic [3:0][8:0]  s2_addr;
  logic [3:0][2:0]  s2_lane;
  logic [3:0][7:0]  s2_byte;
  logic             s2_take;
  logic [3:0]       s2_sent;
  logic [3:0][1:0]        push;
  logic [3:0][1:0][10:0]  push_addr;
  logic [3:0][1:0][3:0]   push_member;
  logic [2:0]             push_store;
  logic                   push_tag;
  logic [7:0][3:0][2:0]   store_lane;
  logic [7:0][3:0][7:0]   store_byte;
  logic                   enq_valid;
  logic [1:0]             enq_line;
  logic [2:0]             enq_bytes;
  logic [2:0]             enq_entries;
  logic [3:0]             pop;
  logic [3:0]             head_valid;
  logic [3:0][10:0]       head_addr;
  logic [3:0][3:0]        head_member;
  logic [3:0][2:0]        head_store;
  logic [3:0]             head_tag;
  logic [3:0][3:0]        queue_free;
  logic [3:0][7:0]        queue_held;
  logic [3:0][1:0]        pop_line;

  // Ring accounting
  logic [LINES-1:0][15:0] avail;
  logic [LINES-1:0]       tag;
  logic [LINES-1:0][6:0]  credit;
  logic [LINES-1:0]       dry;

  // Read path
  logic             rd_valid;
  logic [1:0]       rd_line;
  logic [4:0]       rd_bytes;
  logic             ret_valid;
  logic [1:0]       ret_line;
  logic [1:0]       ret_bank_a;
  logic [3:0]       ret_len_a;
  logic [2:0]       ret_start_a;
  logic             ret_b;
  logic [1:0]       ret_bank_b;
  logic [3:0]       ret_len_b;

  // Bank commands
  logic [3:0]       cmd_req;
  logic [3:0]       cmd_wen;
  logic [3:0][10:0] cmd_addr;
  logic [3:0][3:0]  cmd_member;
  logic [3:0][2:0]  cmd_store;
  logic [3:0][3:0][2:0] cmd_lanes;
  logic [3:0][3:0][7:0] cmd_bytes;
  logic [3:0][7:0][3:0] lane_hit;
  logic [3:0][63:0] cmd_din;
  logic [3:0][63:0] cmd_bm;

  // Line settings change only while the line is disabled, and a line starts some cycles
  // after its enable rises, so we register them and their ring settings to keep the
  // settings registers out of the address paths.
  for (genvar l = 0; l < LINES; l++) begin : g_cfg
    txenc_ilv_cfg u_cfg (
      .ival     (ilv_i[l]),
      .dval     (ilv_d[l]),
      .identity (cfg_identity[l]),
      .dstep    (cfg_dstep[l]),
      .skew     (cfg_skew[l]),
      .gray     (cfg_gray[l])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_i <= '0;
      set_d <= '0;
      identity <= '0;
      dstep <= '0;
      skew <= '0;
      gray <= '0;
    end else begin
      set_i <= ilv_i;
      set_d <= ilv_d;
      identity <= cfg_identity;
      dstep <= cfg_dstep;
      skew <= cfg_skew;
      gray <= cfg_gray;
    end
  end

  // A line starts once nothing of its previous run is left in the write path
  assign drained = flow_drained & ~held_lines;

  txenc_ilv_setup u_setup (
    .clk        (clk),
    .rst_n      (rst_n),
    .line_en    (line_en),
    .ilv_i      (set_i),
    .ilv_d      (set_d),
    .drained    (drained),
    .running    (running),
    .init_valid (init_valid),
    .init_line  (init_line),
    .init_p0    (init_p0),
    .init_slack (init_slack)
  );

  txenc_ilv_wgen u_wgen (
    .clk         (clk),
    .rst_n       (rst_n),
    .bist_active (bist_active),
    .rs_valid    (rs_valid),
    .rs_ready    (rs_ready),
    .rs_line     (rs_line),
    .rs_data     (rs_data),
    .rs_two      (rs_two),
    .running     (running),
    .ilv_i       (set_i),
    .identity    (identity),
    .dstep       (dstep),
    .skew        (skew),
    .gray        (gray),
    .init_valid  (init_valid),
    .init_line   (init_line),
    .take_valid  (take_valid),
    .take_line   (take_line),
    .take_bytes  (take_bytes),
    .held_lines  (held_lines),
    .s2_valid    (s2_valid),
    .s2_line     (s2_line),
    .s2_slot     (s2_slot),
    .s2_bank     (s2_bank),
    .s2_addr     (s2_addr),
    .s2_lane     (s2_lane),
    .s2_byte     (s2_byte),
    .s2_take     (s2_take),
    .s2_sent     (s2_sent)
  );

  txenc_ilv_wmerge u_merge (
    .clk         (clk),
    .rst_n       (rst_n),
    .s2_valid    (s2_valid),
    .s2_line     (s2_line),
    .s2_slot     (s2_slot),
    .s2_bank     (s2_bank),
    .s2_addr     (s2_addr),
    .s2_lane     (s2_lane),
    .s2_byte     (s2_byte),
    .s2_take     (s2_take),
    .s2_sent     (s2_sent),
    .running     (running),
    .tag         (tag),
    .queue_free  (queue_free),
    .queue_held  (queue_held),
    .push        (push),
    .push_addr   (push_addr),
    .push_member (push_member),
    .push_store  (push_store),
    .push_tag    (push_tag),
    .store_lane  (store_lane),
    .store_byte  (store_byte),
    .enq_valid   (enq_valid),
    .enq_line    (enq_line),
    .enq_bytes   (enq_bytes),
    .enq_entries (enq_entries)
  );

  for (genvar b = 0; b < 4; b++) begin : g_queue
    txenc_ilv_wqueue u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .push        (push[b]),
      .push_addr   (push_addr[b]),
      .push_member (push_member[b]),
      .push_store  (push_store),
      .push_tag    (push_tag),
      .pop         (pop[b]),
      .head_valid  (head_valid[b]),
      .head_addr   (head_addr[b]),
      .head_member (head_member[b]),
      .head_store  (head_store[b]),
      .head_tag    (head_tag[b]),
      .free        (queue_free[b]),
      .held        (queue_held[b])
    );
    assign pop_line[b] = head_addr[b][10:9];
  end

  txenc_ilv_flow u_flow (
    .clk         (clk),
    .rst_n       (rst_n),
    .running     (running),
    .init_valid  (init_valid),
    .init_line   (init_line),
    .init_p0     (init_p0),
    .init_slack  (init_slack),
    .take_valid  (take_valid),
    .take_line   (take_line),
    .take_bytes  (take_bytes),
    .enq_valid   (enq_valid),
    .enq_line    (enq_line),
    .enq_bytes   (enq_bytes),
    .enq_entries (enq_entries),
    .pop         (pop),
    .pop_line    (pop_line),
    .pop_tag     (head_tag),
    .rd_valid    (rd_valid),
    .rd_line     (rd_line),
    .rd_bytes    (rd_bytes),
    .avail       (avail),
    .tag         (tag),
    .ring_ok     (ring_ok),
    .drained     (flow_drained)
  );

  txenc_ilv_rsched u_rsched (
    .clk         (clk),
    .rst_n       (rst_n),
    .bist_active (bist_active),
    .running     (running),
    .active_line (active_line),
    .skew        (skew),
    .gray        (gray),
    .init_valid  (init_valid),
    .init_line   (init_line),
    .init_p0     (init_p0[13:0]),
    .avail       (avail),
    .credit      (credit),
    .take_valid  (take_valid),
    .take_line   (take_line),
    .head_valid  (head_valid),
    .head_addr   (head_addr),
    .head_member (head_member),
    .head_store  (head_store),
    .pop         (pop),
    .cmd_req     (cmd_req),
    .cmd_wen     (cmd_wen),
    .cmd_addr    (cmd_addr),
    .cmd_member  (cmd_member),
    .cmd_store   (cmd_store),
    .rd_valid    (rd_valid),
    .rd_line     (rd_line),
    .rd_bytes    (rd_bytes),
    .ret_valid   (ret_valid),
    .ret_line    (ret_line),
    .ret_bank_a  (ret_bank_a),
    .ret_len_a   (ret_len_a),
    .ret_start_a (ret_start_a),
    .ret_b       (ret_b),
    .ret_bank_b  (ret_bank_b),
    .ret_len_b   (ret_len_b),
    .dry         (dry)
  );

  txenc_ilv_pack u_pack (
    .clk         (clk),
    .rst_n       (rst_n),
    .running     (running),
    .line_en     (line_en),
    .dry         (dry),
    .rd_valid    (rd_valid),
    .rd_line     (rd_line),
    .rd_bytes    (rd_bytes),
    .credit      (credit),
    .ret_valid   (ret_valid),
    .ret_line    (ret_line),
    .ret_bank_a  (ret_bank_a),
    .ret_len_a   (ret_len_a),
    .ret_start_a (ret_start_a),
    .ret_b       (ret_b),
    .ret_bank_b  (ret_bank_b),
    .ret_len_b   (ret_len_b),
    .bank_dout   (bank_dout),
    .ck_valid    (ck_valid),
    .ck_ready    (ck_ready),
    .ck_data     (ck_data),
    .ck_len      (ck_len)
  );

  // Word write: each lane takes the slot byte that the entry places there.
  // The store slot is read in the command cycle. It can be reused by a take in that
  // cycle, but it is written only at the edge where the bank takes the command.
  for (genvar b = 0; b < 4; b++) begin : g_mask
    assign cmd_lanes[b] = store_lane[cmd_store[b]];
    assign cmd_bytes[b] = store_byte[cmd_store[b]];
    for (genvar i = 0; i < 8; i++) begin : g_lane
      for (genvar t = 0; t < 4; t++) begin : g_slot
        assign lane_hit[b][i][t] = cmd_member[b][t] & (cmd_lanes[b][t] == 3'(i));
      end
      assign cmd_bm[b][8 * i +: 8] = {8{lane_hit[b][i] != 4'd0}};
      assign cmd_din[b][8 * i +: 8] = cmd_bytes[b][{lane_hit[b][i][3] | lane_hit[b][i][2],
                                                    lane_hit[b][i][3] | lane_hit[b][i][1]}];
    end
  end

  // Banks
  txenc_sram u_bank0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .func_req  (cmd_req[0]),
    .func_wen  (cmd_wen[0]),
    .func_addr (cmd_addr[0]),
    .func_din  (cmd_din[0]),
    .func_bm   (cmd_bm[0]),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   (bist_bm),
    .bist_mode (bist_mode[0]),
    .block     (block[0]),
    .dout_q    (bank_dout[0]),
    .scan_mode (scan_mode)
  );

  txenc_sram u_bank1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .func_req  (cmd_req[1]),
    .func_wen  (cmd_wen[1]),
    .func_addr (cmd_addr[1]),
    .func_din  (cmd_din[1]),
    .func_bm   (cmd_bm[1]),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   (bist_bm),
    .bist_mode (bist_mode[1]),
    .block     (block[1]),
    .dout_q    (bank_dout[1]),
    .scan_mode (scan_mode)
  );

  txenc_sram u_bank2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .func_req  (cmd_req[2]),
    .func_wen  (cmd_wen[2]),
    .func_addr (cmd_addr[2]),
    .func_din  (cmd_din[2]),
    .func_bm   (cmd_bm[2]),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   (bist_bm),
    .bist_mode (bist_mode[2]),
    .block     (block[2]),
    .dout_q    (bank_dout[2]),
    .scan_mode (scan_mode)
  );

  txenc_sram u_bank3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .func_req  (cmd_req[3]),
    .func_wen  (cmd_wen[3]),
    .func_addr (cmd_addr[3]),
    .func_din  (cmd_din[3]),
    .func_bm   (cmd_bm[3]),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   (bist_bm),
    .bist_mode (bist_mode[3]),
    .block     (block[3]),
    .dout_q    (bank_dout[3]),
    .scan_mode (scan_mode)
  );

endmodule
