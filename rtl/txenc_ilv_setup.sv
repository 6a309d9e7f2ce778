// Interleaver line start
//
// When a line is enabled we work out its first read position P0 = (I-1)D with one
// shift-add multiplier shared by the four lines. P0 and the line's starting ring slack
// go out on the init bus for one cycle, and the line then runs.

module txenc_ilv_setup
  import txenc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [LINES-1:0]       line_en,
  input  logic [LINES-1:0][7:0]  ilv_i,
  input  logic [LINES-1:0][6:0]  ilv_d,
  input  logic [LINES-1:0]       drained,
  output logic [LINES-1:0]       running,
  output logic                   init_valid,
  output logic [1:0]             init_line,
  output logic [14:0]            init_p0,
  output logic [15:0]            init_slack
);

  localparam logic [15:0] CAP = 16'd16384;

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    MUL_P0,
    START
  } phase_t;

  phase_t           phase;
  logic [1:0]       line;
  logic [LINES-1:0] line_en_q;
  logic [LINES-1:0] pending;
  logic [LINES-1:0] ready_lines;
  logic             pick_valid;
  logic [1:0]       pick;
  logic [15:0]      acc;
  logic [15:0]      mcand;
  logic [7:0]       mplier;
  logic [14:0]      p0;

  logic [7:0]       cur_i;
  logic [6:0]       cur_d;
  logic [7:0]       i_minus1;
  logic             mul_done;
  logic [15:0]      acc_next;
  logic             abort;

  // Line under setup
  assign cur_i = ilv_i[line];
  assign cur_d = ilv_d[line];
  assign i_minus1 = cur_i - 8'd1;

  // Next line to start
  assign ready_lines = pending & drained & line_en;

  always_comb begin
    pick_valid = 1'b0;
    pick = 2'd0;
    for (int l = LINES - 1; l >= 0; l--) begin
      if (ready_lines[l]) begin
        pick_valid = 1'b1;
        pick = 2'(l);
      end
    end
  end

  // Shift-add step
  assign mul_done = (mplier == 8'd0);
  assign acc_next = mplier[0] ? acc + mcand : acc;
  assign abort = (phase != IDLE) & ~line_en[line];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      line <= 2'd0;
      acc <= '0;
      mcand <= '0;
      mplier <= '0;
      p0 <= '0;
    end else if (abort) begin
      phase <= IDLE;
    end else begin
      case (phase)
        IDLE: begin
          if (pick_valid) begin
            line <= pick;
            phase <= LOAD;
          end
        end

        LOAD: begin
          acc <= '0;
          mcand <= {9'd0, cur_d};
          mplier <= i_minus1;
          phase <= MUL_P0;
        end

        MUL_P0: begin
          if (mul_done) begin
            p0 <= acc[14:0];
            phase <= START;
          end else begin
            acc <= acc_next;
            mcand <= mcand << 1;
            mplier <= mplier >> 1;
          end
        end

        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // Line states
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_en_q <= '0;
      pending <= '0;
      running <= '0;
    end else begin
      line_en_q <= line_en;
      for (int l = 0; l < LINES; l++) begin
        if (!line_en[l]) begin
          pending[l] <= 1'b0;
          running[l] <= 1'b0;
        end else if (line_en[l] && !line_en_q[l]) begin
          pending[l] <= 1'b1;
          running[l] <= 1'b0;
        end else if (init_valid && init_line == 2'(l)) begin
          pending[l] <= 1'b0;
          running[l] <= 1'b1;
        end
      end
    end
  end

  // Init bus
  assign init_valid = (phase == START) & line_en[line];
  assign init_line = line;
  assign init_p0 = p0;
  assign init_slack = CAP + {8'd0, i_minus1};

endmodule
