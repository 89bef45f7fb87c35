{
  "top": "gyongyos_ibc",
  "files": [
    "build/eco/src/rtl/ibc_pkg.sv",
    "build/eco/src/rtl/ibc_sync.sv",
    "build/eco/src/rtl/ibc_reset_sync.sv",
    "build/eco/src/rtl/ibc_clock_gate.sv",
    "build/eco/src/rtl/ibc_sram_256x64.sv",
    "build/eco/src/rtl/ibc_axil_regs.sv",
    "build/eco/src/rtl/ibc_cfg_cdc.sv",
    "build/eco/src/rtl/ibc_org_in.sv",
    "build/eco/src/rtl/ibc_rec_in.sv",
    "build/eco/src/rtl/ibc_bitmap.sv",
    "build/eco/src/rtl/ibc_cmd.sv",
    "build/eco/src/rtl/ibc_cur_load.sv",
    "build/eco/src/rtl/ibc_valid.sv",
    "build/eco/src/rtl/ibc_seq.sv",
    "build/eco/src/rtl/ibc_ref_align.sv",
    "build/eco/src/rtl/ibc_sad_lane.sv",
    "build/eco/src/rtl/ibc_cost.sv",
    "build/eco/src/rtl/ibc_select.sv",
    "build/eco/src/rtl/ibc_result.sv",
    "build/eco/src/rtl/ibc_load_count.sv",
    "build/eco/src/rtl/gyongyos_ibc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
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
      "build/eco/src/tb/gyongyos_ibc_tb.sv"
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
      "+test=random +seed=1",
      "+test=random +seed=2 +axil_phase_ns=0.7"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/ibc_model/__init__.py",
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
