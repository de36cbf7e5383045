{
  "top": "uvira_lsu",
  "files": [
    "build/32k/src/rtl/lsu_pkg.sv",
    "build/32k/src/rtl/lsu_clock_gate.sv",
    "build/32k/src/rtl/lsu_reset_sync.sv",
    "build/32k/src/rtl/lsu_sync.sv",
    "build/32k/src/rtl/lsu_sram_data.sv",
    "build/32k/src/rtl/lsu_sram_tag.sv",
    "build/32k/src/rtl/lsu_csr.sv",
    "build/32k/src/rtl/lsu_mbist.sv",
    "build/32k/src/rtl/lsu_lru.sv",
    "build/32k/src/rtl/lsu_store_buffer.sv",
    "build/32k/src/rtl/lsu_miss_table.sv",
    "build/32k/src/rtl/lsu_thread_switch.sv",
    "build/32k/src/rtl/lsu_refill.sv",
    "build/32k/src/rtl/lsu_pipe.sv",
    "build/32k/src/rtl/uvira_lsu.sv"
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
      "build/32k/src/tb/lsu_tb_pkg.sv",
      "build/32k/src/tb/lsu_reference.sv",
      "build/32k/src/tb/axi_memory.sv",
      "build/32k/src/tb/axil_driver.sv",
      "build/32k/src/tb/core_model.sv",
      "build/32k/src/tb/lsu_scoreboard.sv",
      "build/32k/src/tb/lsu_tests.sv",
      "build/32k/src/tb/uvira_lsu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=hits +way_disable",
      "+test=workload",
      "+test=random +seed=1",
      "+test=way_disable",
      "+test=flush",
      "+test=axi",
      "+test=parity",
      "+test=resets",
      "+test=mbist_fault +way_disable",
      "+test=lru +way_disable",
      "+test=directed",
      "+test=parity_pair"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/lsu_reference.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/32k.mk",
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
