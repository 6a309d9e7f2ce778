{
  "top": "txenc",
  "files": [
    "rtl/txenc_pkg.sv",
    "rtl/txenc_cg.sv",
    "rtl/txenc_sync.sv",
    "rtl/txenc_rst_sync.sv",
    "rtl/txenc_sram.sv",
    "rtl/txenc_apb_fifo.sv",
    "rtl/txenc_apb.sv",
    "rtl/txenc_status_hook.sv",
    "rtl/txenc_regs.sv",
    "rtl/txenc_bist.sv",
    "rtl/txenc_in.sv",
    "rtl/txenc_rs.sv",
    "rtl/txenc_ilv_cfg.sv",
    "rtl/txenc_ilv_setup.sv",
    "rtl/txenc_ilv_wgen.sv",
    "rtl/txenc_ilv_wqueue.sv",
    "rtl/txenc_ilv_wmerge.sv",
    "rtl/txenc_ilv_flow.sv",
    "rtl/txenc_ilv_rsched.sv",
    "rtl/txenc_ilv_pack.sv",
    "rtl/txenc_ilv.sv",
    "rtl/txenc_tbl_fifo.sv",
    "rtl/txenc_tbl_line.sv",
    "rtl/txenc_tbl.sv",
    "rtl/txenc_bitx.sv",
    "rtl/txenc_tcm.sv",
    "rtl/txenc_qam.sv",
    "rtl/txenc_seq.sv",
    "rtl/txenc_out.sv",
    "rtl/txenc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 11.428,
      "target_ns": 11.428
    },
    {
      "port": "apb_clk",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "txenc_tb",
    "files": [
      "tb/txenc_model.sv",
      "tb/txenc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=traffic",
      "+test=gap_backpressure",
      "+test=interleaver",
      "+test=bit_tables",
      "+test=starved_line",
      "+test=sync_strobe",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=bist",
      "+test=registers",
      "+test=ring_full"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/txenc_model.sv",
  "macros": [
    "RM_IHPSG13_1P_2048x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/txenc_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}