{
  "top": "pec_engine",
  "files": [
    "build/eco/rtl/pec_clock_gate.sv",
    "build/eco/rtl/pec_sram_local.sv",
    "build/eco/rtl/pec_sram_rf.sv",
    "build/eco/rtl/pec_load_align.sv",
    "build/eco/rtl/pec_execute.sv",
    "build/eco/rtl/pec_decode.sv",
    "build/eco/rtl/pec_thread_pick.sv",
    "build/eco/rtl/pec_issue.sv",
    "build/eco/rtl/pec_local_memory.sv",
    "build/eco/rtl/pec_prefetch.sv",
    "build/eco/rtl/pec_register_file.sv",
    "build/eco/rtl/pec_request_slots.sv",
    "build/eco/rtl/pec_thread_control.sv",
    "build/eco/rtl/pec_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "pec_cluster_tb",
    "instance": "dut.u_engine_0",
    "files": [
      "build/eco/rtl/pec_sync.sv",
      "build/eco/rtl/pec_sram_bank.sv",
      "build/eco/rtl/pec_config_decoder.sv",
      "build/eco/rtl/pec_control_store.sv",
      "build/eco/rtl/pec_memory_merge.sv",
      "build/eco/rtl/pec_bank_arbiter.sv",
      "build/eco/rtl/pec_refill_crossbar.sv",
      "build/eco/rtl/pec_reset_control.sv",
      "build/eco/rtl/pec_response_router.sv",
      "build/eco/rtl/pec_cluster.sv",
      "build/eco_bench/tb/pec_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco_bench/tests/cases"
    ],
    "plusargs": [
      "+test=isa",
      "+test=workload",
      "+test=idle",
      "+test=swap",
      "+test=backpressure",
      "+test=reset",
      "+test=commands",
      "+test=config",
      "+test=errors",
      "+test=local",
      "+test=lone",
      "+test=thread0"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pec_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/pec_engine/setup.tcl",
    "sdc": [
      "constraints/pec_engine.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}