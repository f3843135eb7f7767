{
  "top": "irec",
  "files": [
    "rtl/irec_sync.sv",
    "rtl/irec_reset_sync.sv",
    "rtl/irec_clock_gate.sv",
    "rtl/irec_sram.sv",
    "rtl/irec_fetch_pipe.sv",
    "rtl/irec_apb.sv",
    "rtl/irec_bist.sv",
    "rtl/irec_coef_in.sv",
    "rtl/irec_iscan.sv",
    "rtl/irec_pred.sv",
    "rtl/irec_xform.sv",
    "rtl/irec_overlap.sv",
    "rtl/irec_fmt.sv",
    "rtl/irec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "irec_tb",
    "files": [
      "tb/irec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=power_virus",
      "+test=inter_sizes,pred_quant",
      "+test=overlap_mix",
      "+test=dc_rate,narrow",
      "+test=stalls",
      "+test=core_reset",
      "+test=apb_copy_reset,apb_reset",
      "+test=config",
      "+test=bist +sram_fault=u_pred_ram_1,u_pred_ram_2,u_ovl_ram_0,u_ovl_ram_3,u_ovl_ram_5 +sram_fault_run=2",
      "+test=bist +sram_fault=u_pred_ram_0,u_pred_ram_3,u_ovl_ram_1,u_ovl_ram_2,u_ovl_ram_4 +sram_fault_run=1",
      "+test=dc_tie,ac_rescale,empty_beats",
      "+test=broken_framing,random_stream"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/irec_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/irec_func.sdc",
      "constraints/irec_shift.sdc",
      "constraints/irec_capture.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mb_cycles",
    "claimed": 192
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
