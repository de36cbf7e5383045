{
  "top": "uvira_lsu",
  "files": [
    "build/base/src/rtl/lsu_pkg.sv",
    "build/base/src/rtl/lsu_clock_gate.sv",
    "build/base/src/rtl/lsu_reset_sync.sv",
    "build/base/src/rtl/lsu_sync.sv",
    "build/base/src/rtl/lsu_sram_data.sv",
    "build/base/src/rtl/lsu_sram_tag.sv",
    "build/base/src/rtl/lsu_csr.sv",
    "build/base/src/rtl/lsu_mbist.sv",
    "build/base/src/rtl/lsu_lru.sv",
    "build/base/src/rtl/lsu_store_buffer.sv",
    "build/base/src/rtl/lsu_miss_table.sv",
    "build/base/src/rtl/lsu_thread_switch.sv",
    "build/base/src/rtl/lsu_refill.sv",
    "build/base/src/rtl/lsu_pipe.sv",
    "build/base/src/rtl/uvira_lsu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "clk_cfg",
      "period_ns": 15.036,
      "target_ns": 15.036
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "uvira_lsu_tb",
    "files": [
      "build/base/src/tb/lsu_tb_pkg.sv",
      "build/base/src/tb/lsu_reference.sv",
      "build/base/src/tb/axi_memory.sv",
      "build/base/src/tb/axil_driver.sv",
      "build/base/src/tb/core_model.sv",
      "build/base/src/tb/lsu_scoreboard.sv",
      "build/base/src/tb/lsu_tests.sv",
      "build/base/src/tb/uvira_lsu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=hits",
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=flush",
      "+test=axi",
      "+test=parity",
      "+test=resets",
      "+test=mbist_fault",
      "+test=lru",
      "+test=directed",
      "+test=parity_pair"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/base/src/tb/lsu_reference.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_ops_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
