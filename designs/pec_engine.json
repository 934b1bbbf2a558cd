{
  "top": "pec_engine",
  "files": [
    "rtl/pec_clock_gate.sv",
    "rtl/pec_sram_local.sv",
    "rtl/pec_sram_rf.sv",
    "rtl/pec_load_align.sv",
    "rtl/pec_execute.sv",
    "rtl/pec_decode.sv",
    "rtl/pec_thread_pick.sv",
    "rtl/pec_issue.sv",
    "rtl/pec_local_memory.sv",
    "rtl/pec_prefetch.sv",
    "rtl/pec_register_file.sv",
    "rtl/pec_request_slots.sv",
    "rtl/pec_thread_control.sv",
    "rtl/pec_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.5, "target_ns": 7.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "pec_cluster_tb",
    "instance": "dut.u_engine_0",
    "files": [
      "rtl/pec_sync.sv",
      "rtl/pec_sram_bank.sv",
      "rtl/pec_config_decoder.sv",
      "rtl/pec_control_store.sv",
      "rtl/pec_memory_merge.sv",
      "rtl/pec_bank_arbiter.sv",
      "rtl/pec_refill_crossbar.sv",
      "rtl/pec_reset_control.sv",
      "rtl/pec_response_router.sv",
      "rtl/pec_cluster.sv",
      "tb/pec_cluster_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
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
      "+test=lone"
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
    "sdc": ["constraints/pec_engine.sdc"]
  },
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
