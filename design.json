{
  "top": "gyongyos_ibc",
  "files": [
    "rtl/ibc_pkg.sv",
    "rtl/ibc_sync.sv",
    "rtl/ibc_reset_sync.sv",
    "rtl/ibc_clock_gate.sv",
    "rtl/ibc_sram_256x64.sv",
    "rtl/ibc_axil_regs.sv",
    "rtl/ibc_cfg_cdc.sv",
    "rtl/ibc_org_in.sv",
    "rtl/ibc_rec_in.sv",
    "rtl/ibc_bitmap.sv",
    "rtl/ibc_cmd.sv",
    "rtl/ibc_cur_load.sv",
    "rtl/ibc_valid.sv",
    "rtl/ibc_seq.sv",
    "rtl/ibc_ref_align.sv",
    "rtl/ibc_sad_lane.sv",
    "rtl/ibc_cost.sv",
    "rtl/ibc_select.sv",
    "rtl/ibc_result.sv",
    "rtl/ibc_load_count.sv",
    "rtl/gyongyos_ibc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "axil_clk",
      "period_ns": 1.883,
      "target_ns": 1.883
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gyongyos_ibc_tb",
    "files": [
      "tb/gyongyos_ibc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=r1",
      "+test=serial",
      "+test=backpressure",
      "+test=late_org",
      "+test=core_reset",
      "+test=axil_reset",
      "+test=both_resets",
      "+test=tags",
      "+test=edges",
      "+test=random +seed=4",
      "+test=random +seed=2 +axil_phase_ns=0.7"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ibc_model/__init__.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_ctu",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
