{
  "top": "lahti_bcd",
  "files": [
    "rtl/bcd_sync.sv",
    "rtl/bcd_reset_sync.sv",
    "rtl/bcd_clock_gate.sv",
    "rtl/bcd_metal_revision.sv",
    "rtl/bcd_sram_512x64.sv",
    "rtl/bcd_sram_256x64.sv",
    "rtl/bcd_sram_64x64.sv",
    "rtl/bcd_cfg_port.sv",
    "rtl/bcd_ingest.sv",
    "rtl/bcd_llr_port.sv",
    "rtl/bcd_sched.sv",
    "rtl/bcd_result.sv",
    "rtl/bcd_polar_pe.sv",
    "rtl/bcd_polar_path.sv",
    "rtl/bcd_list_sort.sv",
    "rtl/bcd_path_ptr.sv",
    "rtl/bcd_polar_ctrl.sv",
    "rtl/bcd_polar.sv",
    "rtl/bcd_acs.sv",
    "rtl/bcd_viterbi.sv",
    "rtl/lahti_bcd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "cfg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lahti_bcd_tb",
    "files": [
      "tb/lahti_bcd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=steal",
      "+test=alternate",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=backpressure",
      "+test=queue",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=test_mode",
      "+test=lte_memory",
      "+test=descriptors"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bcd_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/lahti_bcd_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_nr_decode_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "The implementation challenges of polar codes"
    ]
  }
}
