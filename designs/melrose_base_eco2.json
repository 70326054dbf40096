{
  "top": "melrose",
  "files": [
    "build/eco2/source/rtl/melrose_sync.sv",
    "build/eco2/source/rtl/melrose_clock_gate.sv",
    "build/eco2/source/rtl/melrose_sram_512x32.sv",
    "build/eco2/source/rtl/melrose_sram_256x32.sv",
    "build/eco2/source/rtl/melrose_reset.sv",
    "build/eco2/source/rtl/melrose_ahb_sub.sv",
    "build/eco2/source/rtl/melrose_mem.sv",
    "build/eco2/source/rtl/melrose_ctrl.sv",
    "build/eco2/source/rtl/melrose_rng.sv",
    "build/eco2/source/rtl/melrose_hold.sv",
    "build/eco2/source/rtl/melrose_mul.sv",
    "build/eco2/source/rtl/melrose_div.sv",
    "build/eco2/source/rtl/melrose_predecode.sv",
    "build/eco2/source/rtl/melrose_fetch.sv",
    "build/eco2/source/rtl/melrose_issue.sv",
    "build/eco2/source/rtl/melrose_decode.sv",
    "build/eco2/source/rtl/melrose_regfile.sv",
    "build/eco2/source/rtl/melrose_shadow.sv",
    "build/eco2/source/rtl/melrose_alu.sv",
    "build/eco2/source/rtl/melrose_execute.sv",
    "build/eco2/source/rtl/melrose_lsu.sv",
    "build/eco2/source/rtl/melrose_ahb_mgr.sv",
    "build/eco2/source/rtl/melrose_csr.sv",
    "build/eco2/source/rtl/base/melrose_crypto.sv",
    "build/eco2/source/rtl/melrose.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.194,
      "target_ns": 8.194
    },
    {
      "port": "pclk",
      "period_ns": 31.25,
      "target_ns": 31.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low"
    }
  ],
  "bench": {
    "top": "melrose_tb",
    "files": [
      "build/eco2/source/tb/melrose_tb_program.sv",
      "build/eco2/source/tb/melrose_tb_manager.sv",
      "build/eco2/source/tb/melrose_tb_entropy.sv",
      "build/eco2/source/tb/melrose_tb.sv"
    ],
    "inc": [
      "build/eco2/source/tb"
    ],
    "data": [
      "build/eco2/source/tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=limits +seed=3",
      "+test=stores +seed=4",
      "+test=hazards +seed=5",
      "+test=alarms +seed=6",
      "+test=entropy +seed=7",
      "+test=traps +seed=8",
      "+test=crypto +seed=9",
      "+test=dma +seed=10",
      "+test=resets +seed=11",
      "+test=timing +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco2/source/model/melrose_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/melrose_base/config.mk",
    "sdc": [
      "constraints/melrose_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ipc_permille",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
