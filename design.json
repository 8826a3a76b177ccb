{
  "top": "csu",
  "files": [
    "rtl/csu_classify_pkg.sv",
    "rtl/csu_lane_pkg.sv",
    "rtl/csu_area.sv",
    "rtl/csu_area_to_fp.sv",
    "rtl/csu_bbox.sv",
    "rtl/csu_booth_rows.sv",
    "rtl/csu_classify.sv",
    "rtl/csu_clock_gate.sv",
    "rtl/csu_core_ctrl.sv",
    "rtl/csu_csa_tree.sv",
    "rtl/csu_dispatch.sv",
    "rtl/csu_emitter.sv",
    "rtl/csu_fix_to_fp.sv",
    "rtl/csu_fp_add.sv",
    "rtl/csu_fp_mul.sv",
    "rtl/csu_lane.sv",
    "rtl/csu_plane_cache.sv",
    "rtl/csu_recip.sv",
    "rtl/csu_regs.sv",
    "rtl/csu_reset_sync.sv",
    "rtl/csu_sram_sp64x256.sv",
    "rtl/csu_sram_tp64x64.sv",
    "rtl/csu_sync.sv",
    "rtl/csu_tofix.sv",
    "rtl/csu_tri_buffer.sv",
    "rtl/csu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.68,
      "target_ns": 0.68
    },
    {
      "port": "clk_reg",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "csu_tb",
    "files": [
      "tb/csu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=single,oneface",
      "+test=mixed_guard,reconfig",
      "+test=flush_idle",
      "+test=regs,reg_reset",
      "+test=resets,reset_flush",
      "+test=idle",
      "+test=halfrate",
      "+test=face_mask",
      "+test=mask_change",
      "+test=mask_resets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/csu_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/csu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_record_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
