VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hooks_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200160 200340 ) ;
COMPONENTS 31 ;
- u_regs.read_addr\[1\]$_DFFE_PP0P_ sg13g2_dfrbpq_1 + PLACED ( 10080 3780 ) N ;
- u_regs.read_addr\[5\]$_DFFE_PP0P_ sg13g2_dfrbpq_1 + PLACED ( 20160 3780 ) N ;
- u_regs.tbl_index\[0\]$_DFFE_PP0P_ sg13g2_dfrbpq_1 + PLACED ( 30240 3780 ) N ;
- u_apb.u_fifo.entry\[2\]$_DFFE_PP_ sg13g2_dfrbpq_1 + PLACED ( 40320 3780 ) N ;
- u_apb.u_fifo.entry\[4\]$_DFFE_PP_ sg13g2_dfrbpq_1 + PLACED ( 50400 3780 ) N ;
- u_apb.u_fifo.entry\[5\]$_DFFE_PP_ sg13g2_dfrbpq_1 + PLACED ( 60480 3780 ) N ;
- u_apb.u_fifo.entry\[6\]$_DFFE_PP_ sg13g2_dfrbpq_1 + PLACED ( 70560 3780 ) N ;
- u_apb.u_fifo.entry\[7\]$_DFFE_PP_ sg13g2_dfrbpq_1 + PLACED ( 80640 3780 ) N ;
- u_apb.u_fifo.entry\[32\]$_DFFE_PP_ sg13g2_dfrbpq_1 + PLACED ( 90720 3780 ) N ;
- u_apb.u_fifo.entry\[33\]$_DFFE_PP_ sg13g2_dfrbpq_1 + PLACED ( 100800 3780 ) N ;
- u_apb.u_fifo.entry\[34\]$_DFFE_PP_ sg13g2_dfrbpq_1 + PLACED ( 110880 3780 ) N ;
- u_apb.u_fifo.entry\[37\]$_DFFE_PP_ sg13g2_dfrbpq_1 + PLACED ( 120960 3780 ) N ;
- u_regs.creg_rd_data\[4\]$_DFFE_PP0P_ sg13g2_dfrbpq_1 + PLACED ( 10080 90720 ) N ;
- u_regs.creg_rd_data\[5\]$_DFFE_PP0P_ sg13g2_dfrbpq_1 + PLACED ( 20160 90720 ) N ;
- u_regs.creg_rd_data\[6\]$_DFFE_PP0P_ sg13g2_dfrbpq_1 + PLACED ( 30240 90720 ) N ;
- u_regs.creg_rd_data\[7\]$_DFFE_PP0P_ sg13g2_dfrbpq_1 + PLACED ( 40320 90720 ) N ;
- _read_select_ sg13g2_nor2b_1 + PLACED ( 10080 45360 ) N ;
- _write_strobe_ sg13g2_and4_1 + PLACED ( 90720 45360 ) N ;
- u_regs.gen_hook\[0\].u_hook.u_tie sg13g2_tielo + PLACED ( 10080 60480 ) N ;
- u_regs.gen_hook\[0\].u_hook.u_read sg13g2_a21o_1 + PLACED ( 10080 75600 ) N ;
- u_regs.gen_hook\[0\].u_hook.u_clear sg13g2_nand2_1 + PLACED ( 50400 75600 ) N ;
- u_regs.gen_hook\[1\].u_hook.u_tie sg13g2_tielo + PLACED ( 20160 60480 ) N ;
- u_regs.gen_hook\[1\].u_hook.u_read sg13g2_a21o_1 + PLACED ( 20160 75600 ) N ;
- u_regs.gen_hook\[1\].u_hook.u_clear sg13g2_nand2_1 + PLACED ( 60480 75600 ) N ;
- u_regs.gen_hook\[2\].u_hook.u_tie sg13g2_tielo + PLACED ( 30240 60480 ) N ;
- u_regs.gen_hook\[2\].u_hook.u_read sg13g2_a21o_1 + PLACED ( 30240 75600 ) N ;
- u_regs.gen_hook\[2\].u_hook.u_clear sg13g2_nand2_1 + PLACED ( 70560 75600 ) N ;
- u_regs.gen_hook\[3\].u_hook.u_tie sg13g2_tiehi + PLACED ( 40320 60480 ) N ;
- u_regs.gen_hook\[3\].u_hook.u_read sg13g2_a21o_1 + PLACED ( 40320 75600 ) N ;
- u_regs.gen_hook\[3\].u_hook.u_clear sg13g2_nand2_1 + PLACED ( 80640 75600 ) N ;
- u_regs.tbl_index\[9\]$_DFFE_PP0P_ sg13g2_dfrbpq_1 + PLACED ( 130560 3780 ) N ;
END COMPONENTS
NETS 22 ;
- read_addr_1 ( u_regs.read_addr\[1\]$_DFFE_PP0P_ Q ) ( _read_select_ A ) ;
- read_addr_5 ( u_regs.read_addr\[5\]$_DFFE_PP0P_ Q ) ( _read_select_ B_N ) ;
- read_select ( _read_select_ Y ) ( u_regs.gen_hook\[0\].u_hook.u_read A1 ) ( u_regs.gen_hook\[2\].u_hook.u_read A1 ) ( u_regs.gen_hook\[3\].u_hook.u_read A1 ) ;
- tbl_index_0 ( u_regs.tbl_index\[0\]$_DFFE_PP0P_ Q ) ( u_regs.gen_hook\[1\].u_hook.u_read A1 ) ;
- other ( u_regs.tbl_index\[9\]$_DFFE_PP0P_ Q ) ( u_regs.gen_hook\[0\].u_hook.u_read B1 ) ( u_regs.gen_hook\[1\].u_hook.u_read B1 ) ( u_regs.gen_hook\[2\].u_hook.u_read B1 ) ( u_regs.gen_hook\[3\].u_hook.u_read B1 ) ;
- address_32 ( u_apb.u_fifo.entry\[32\]$_DFFE_PP_ Q ) ( _write_strobe_ A ) ;
- address_33 ( u_apb.u_fifo.entry\[33\]$_DFFE_PP_ Q ) ( _write_strobe_ B ) ;
- address_34 ( u_apb.u_fifo.entry\[34\]$_DFFE_PP_ Q ) ( _write_strobe_ C ) ;
- address_37 ( u_apb.u_fifo.entry\[37\]$_DFFE_PP_ Q ) ( _write_strobe_ D ) ;
- write_strobe ( _write_strobe_ X ) ( u_regs.gen_hook\[0\].u_hook.u_clear A ) ( u_regs.gen_hook\[1\].u_hook.u_clear A ) ( u_regs.gen_hook\[2\].u_hook.u_clear A ) ( u_regs.gen_hook\[3\].u_hook.u_clear A ) ;
- data_2 ( u_apb.u_fifo.entry\[2\]$_DFFE_PP_ Q ) ( u_regs.gen_hook\[2\].u_hook.u_clear B ) ;
- data_4 ( u_apb.u_fifo.entry\[4\]$_DFFE_PP_ Q ) ( u_regs.gen_hook\[0\].u_hook.u_clear B ) ;
- data_5 ( u_apb.u_fifo.entry\[5\]$_DFFE_PP_ Q ) ( u_regs.gen_hook\[1\].u_hook.u_clear B ) ;
- data_7 ( u_apb.u_fifo.entry\[7\]$_DFFE_PP_ Q ) ( u_regs.gen_hook\[3\].u_hook.u_clear B ) ;
- tie_0 ( u_regs.gen_hook\[0\].u_hook.u_tie L_LO ) ( u_regs.gen_hook\[0\].u_hook.u_read A2 ) ;
- tie_1 ( u_regs.gen_hook\[1\].u_hook.u_tie L_LO ) ( u_regs.gen_hook\[1\].u_hook.u_read A2 ) ;
- tie_2 ( u_regs.gen_hook\[2\].u_hook.u_tie L_LO ) ( u_regs.gen_hook\[2\].u_hook.u_read A2 ) ;
- tie_3 ( u_regs.gen_hook\[3\].u_hook.u_tie L_HI ) ( u_regs.gen_hook\[3\].u_hook.u_read A2 ) ;
- read_0 ( u_regs.gen_hook\[0\].u_hook.u_read X ) ( u_regs.creg_rd_data\[4\]$_DFFE_PP0P_ D ) ;
- read_1 ( u_regs.gen_hook\[1\].u_hook.u_read X ) ( u_regs.creg_rd_data\[5\]$_DFFE_PP0P_ D ) ;
- read_2 ( u_regs.gen_hook\[2\].u_hook.u_read X ) ( u_regs.creg_rd_data\[6\]$_DFFE_PP0P_ D ) ;
- read_3 ( u_regs.gen_hook\[3\].u_hook.u_read X ) ( u_regs.creg_rd_data\[6\]$_DFFE_PP0P_ D ) ;
END NETS
END DESIGN
