{
  "top": "holbeach_atc",
  "files": [
    "rtl/atc_pkg.sv",
    "rtl/atc_clock_mux.sv",
    "rtl/atc_clock_divider.sv",
    "rtl/atc_clock_gate.sv",
    "rtl/atc_reset_sync.sv",
    "rtl/atc_clock_reset.sv",
    "rtl/atc_csr.sv",
    "rtl/atc_security_port.sv",
    "rtl/atc_request_builder.sv",
    "rtl/atc_completion_parser.sv",
    "rtl/atc_sram_256x64.sv",
    "rtl/atc_regfile_128x64.sv",
    "rtl/atc_regfile_64x64.sv",
    "rtl/atc_lookup_port.sv",
    "rtl/atc_slot_arbiter.sv",
    "rtl/atc_pasid_table.sv",
    "rtl/atc_tdi_state.sv",
    "rtl/atc_lookup_pipe.sv",
    "rtl/atc_miss_table.sv",
    "rtl/atc_replay_queue.sv",
    "rtl/atc_invalidation_engine.sv",
    "rtl/atc_sweep_engine.sv",
    "rtl/atc_core.sv",
    "rtl/holbeach_atc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "scan_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_dev_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_sec_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "holbeach_atc_tb",
    "files": [
      "model/atc_model_pkg.sv",
      "tb/atc_tb_pkg.sv",
      "tb/atc_bench_pkg.sv",
      "tb/holbeach_atc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=misses+fill_rate+misses_in_flight",
      "+test=completions+completion_timer+late_completion+late_completion_reset",
      "+test=invalidation",
      "+test=purge",
      "+test=rebind+pool_empty",
      "+test=registers+responses",
      "+test=resets+reset_assertion+stale_tag_reuse",
      "+test=reset_lengths",
      "+test=protocol",
      "+test=random +seed=1",
      "+test=tables"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/atc_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/holbeach_atc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookup_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
