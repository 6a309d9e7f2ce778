// Precoder output: two-beat skid buffer with registered pc_* outputs
//
// The skid register catches the one beat that is already on its way when pc_ready falls, and out_full
// (that register being occupied) holds the whole pipeline behind, so pc_ready reaches no further than
// this unit. A beat with no tone slot valid is the line gap: it takes its place in the buffer like a beat
// and then holds the output register for one cycle with pc_valid low, whatever pc_ready does. Slots above
// the mapper width are constant empty slots.
module txenc_out
  import txenc_pkg::*;
#(
  localparam int LINE_W = $clog2(LINES),
  localparam int SLOTS = 4
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    bist_active,

  // mapped beat
  input  logic                                    q_valid,
  input  logic [LINE_W-1:0]                       q_line,
  input  logic                                    q_first,
  input  logic                                    q_last,
  input  logic                                    q_swap,
  input  logic [TONES_PER_CYCLE-1:0]              q_tvalid,
  input  logic [TONES_PER_CYCLE-1:0][TONE_W-1:0]  q_tone,
  input  logic [TONES_PER_CYCLE-1:0][COORD_W-1:0] q_x,
  input  logic [TONES_PER_CYCLE-1:0][COORD_W-1:0] q_y,
  output logic                                    out_full,

  // precoder
  output logic                                    pc_valid,
  input  logic                                    pc_ready,
  output logic [LINE_W-1:0]                       pc_line,
  output logic                                    pc_first,
  output logic                                    pc_last,
  output logic                                    pc_swap,
  output logic [SLOTS-1:0]                        pc_tone_valid,
  output logic [SLOTS*TONE_W-1:0]                 pc_tone,
  output logic [SLOTS*COORD_W-1:0]                pc_x,
  output logic [SLOTS*COORD_W-1:0]                pc_y
);

  localparam int USED_W = TONES_PER_CYCLE;
  localparam int BEAT_W = LINE_W + 3 + USED_W * (1 + TONE_W + 2 * COORD_W);
  localparam int TVALID_LSB = USED_W * (TONE_W + 2 * COORD_W);

  logic [BEAT_W-1:0] q_beat;
  logic [BEAT_W-1:0] out_beat;
  logic [BEAT_W-1:0] skid_beat;
  logic              out_valid;
  logic              skid_valid;
  logic              out_free;
  logic              q_gap;
  logic              skid_gap;

  assign q_gap = ~|q_tvalid;
  assign skid_gap = ~|skid_beat[TVALID_LSB+:USED_W];
  assign q_beat = {q_line, q_first, q_last, q_swap, q_tvalid, q_tone, q_x, q_y};
  assign out_free = ~out_valid | pc_ready;
  assign out_full = skid_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (bist_active) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= skid_valid ? ~skid_gap : q_valid & ~q_gap;
      skid_valid <= 1'b0;
    end else if (q_valid && !skid_valid) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_beat <= '0;
      skid_beat <= '0;
    end else if (out_free) begin
      if (skid_valid) begin
        out_beat <= skid_beat;
      end else if (q_valid) begin
        out_beat <= q_beat;
      end
    end else if (q_valid && !skid_valid) begin
      skid_beat <= q_beat;
    end
  end

  // Port fields
  logic [USED_W-1:0]              used_tvalid;
  logic [USED_W*TONE_W-1:0]       used_tone;
  logic [USED_W*COORD_W-1:0]      used_x;
  logic [USED_W*COORD_W-1:0]      used_y;

  assign pc_valid = out_valid;
  assign {pc_line, pc_first, pc_last, pc_swap, used_tvalid, used_tone, used_x, used_y} = out_beat;

  generate
    if (USED_W < SLOTS) begin : g_empty_slots
      assign pc_tone_valid = {{(SLOTS - USED_W){1'b0}}, used_tvalid};
      assign pc_tone = {{((SLOTS - USED_W) * TONE_W){1'b0}}, used_tone};
      assign pc_x = {{((SLOTS - USED_W) * COORD_W){1'b0}}, used_x};
      assign pc_y = {{((SLOTS - USED_W) * COORD_W){1'b0}}, used_y};
    end else begin : g_all_slots
      assign pc_tone_valid = used_tvalid;
      assign pc_tone = used_tone;
      assign pc_x = used_x;
      assign pc_y = used_y;
    end
  endgenerate

endmodule
