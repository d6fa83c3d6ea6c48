{
  "top": "margilan_rve",
  "files": [],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.143,
      "target_ns": 7.143
    },
    {
      "port": "clk_smp_f",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_smp_s",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "clk_fab",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_smp_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "margilan_rve_tb",
    "files": [
      "tb/margilan_rve_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rve_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/margilan_rve/setup.tcl",
    "sdc": [
      "constraints/margilan_rve_fast.sdc"
    ]
  },
  "goal": {
    "figure": "bench_chirp_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}