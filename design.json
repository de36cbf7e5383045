{
  "top": "uvira_lsu",
  "files": [
    "rtl/lsu_pkg.sv",
    "rtl/lsu_clock_gate.sv",
    "rtl/lsu_reset_sync.sv",
    "rtl/lsu_sync.sv",
    "rtl/lsu_sram_data.sv",
    "rtl/lsu_sram_tag.sv",
    "rtl/lsu_csr.sv",
    "rtl/lsu_mbist.sv",
    "rtl/lsu_lru.sv",
    "rtl/lsu_store_buffer.sv",
    "rtl/lsu_miss_table.sv",
    "rtl/lsu_thread_switch.sv",
    "rtl/lsu_refill.sv",
    "rtl/lsu_pipe.sv",
    "rtl/uvira_lsu.sv"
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
      "tb/lsu_tb_pkg.sv",
      "tb/lsu_reference.sv",
      "tb/axi_memory.sv",
      "tb/axil_driver.sv",
      "tb/core_model.sv",
      "tb/lsu_scoreboard.sv",
      "tb/lsu_tests.sv",
      "tb/uvira_lsu_tb.sv"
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
  "model": "tb/lsu_reference.sv",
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
