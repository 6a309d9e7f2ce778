// Bad input for scripts/check_resets.py: one Gray pointer bit on each side of a
// crossing, both reset through synchronizers of the AND of the two reset inputs
module resets_bad(core_clk, core_rst_n, apb_clk, apb_rst_n, push, pop, scan_mode, core_q, apb_q);
  input core_clk;
  input core_rst_n;
  input apb_clk;
  input apb_rst_n;
  input push;
  input pop;
  input scan_mode;
  output core_q;
  output apb_q;
  wire joint_rst_n;
  wire core_stage0;
  wire core_stage1;
  wire core_cross_rst_n;
  wire apb_stage0;
  wire apb_stage1;
  wire apb_cross_rst_n;
  wire core_clk_gated;
  wire tie_high;
  wire own_q;

  sg13g2_and2_1 joint (
    .A(core_rst_n),
    .B(apb_rst_n),
    .X(joint_rst_n)
  );
  sg13g2_tiehi tie (
    .L_HI(tie_high)
  );

  // core_clk half: a synchronizer of the joint reset, then the read pointer
  sg13g2_dfrbpq_1 \u_core_cross_rst.stage[0]$_DFF_PN0_  (
    .Q(core_stage0),
    .CLK(core_clk),
    .D(tie_high),
    .RESET_B(joint_rst_n)
  );
  sg13g2_dfrbpq_1 \u_core_cross_rst.stage[1]$_DFF_PN0_  (
    .Q(core_stage1),
    .CLK(core_clk),
    .D(core_stage0),
    .RESET_B(joint_rst_n)
  );
  sg13g2_or2_1 core_release (
    .A(core_stage1),
    .B(scan_mode),
    .X(core_cross_rst_n)
  );
  sg13g2_slgcp_1 core_gate (
    .GCLK(core_clk_gated),
    .CLK(core_clk),
    .GATE(pop),
    .SCE(scan_mode)
  );
  sg13g2_dfrbpq_1 \u_fifo.read_gray[0]$_DFFE_PP0P_  (
    .Q(core_q),
    .CLK(core_clk_gated),
    .D(pop),
    .RESET_B(core_cross_rst_n)
  );

  // A core_clk flop on its own reset alone, which passes
  sg13g2_dfrbpq_1 \u_core.own$_DFF_PN0_  (
    .Q(own_q),
    .CLK(core_clk),
    .D(pop),
    .RESET_B(core_rst_n)
  );

  // apb_clk half
  sg13g2_dfrbpq_1 \u_apb_cross_rst.stage[0]$_DFF_PN0_  (
    .Q(apb_stage0),
    .CLK(apb_clk),
    .D(tie_high),
    .RESET_B(joint_rst_n)
  );
  sg13g2_dfrbpq_1 \u_apb_cross_rst.stage[1]$_DFF_PN0_  (
    .Q(apb_stage1),
    .CLK(apb_clk),
    .D(apb_stage0),
    .RESET_B(joint_rst_n)
  );
  sg13g2_buf_1 apb_release (
    .A(apb_stage1),
    .X(apb_cross_rst_n)
  );
  sg13g2_dfrbpq_1 \u_fifo.write_gray[0]$_DFFE_PP0P_  (
    .Q(apb_q),
    .CLK(apb_clk),
    .D(push),
    .RESET_B(apb_cross_rst_n)
  );
endmodule
