{
  "top": "idir_bank",
  "files": [
    "rtl/idir_pkg.sv",
    "rtl/idir_clock_gate.sv",
    "rtl/idir_sram_256x64.sv",
    "rtl/idir_secded_encode.sv",
    "rtl/idir_secded_decode.sv",
    "rtl/idir_march.sv",
    "rtl/idir_bank_bist.sv",
    "rtl/idir_request_queue.sv",
    "rtl/idir_pending_table.sv",
    "rtl/idir_tag_lookup.sv",
    "rtl/idir_presence_rmw.sv",
    "rtl/idir_probe_issue.sv",
    "rtl/idir_bank.sv"
  ],
  "inc": [],
  "spec": "doc/specification.rst",
  "model": "model/idir_model.sv",
  "platform": "asap7",
  "goal": {
    "figure": "bench_request_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "idir_tb",
    "files": [
      "rtl/idir_sync.sv",
      "rtl/idir_reset_sync.sv",
      "rtl/idir_regfile_32x46.sv",
      "rtl/idir_tap.sv",
      "rtl/idir_bist_control.sv",
      "rtl/idir_config_decoder.sv",
      "rtl/idir_bank_arbiter.sv",
      "rtl/idir_ownership_table.sv",
      "rtl/idir_probe_queue.sv",
      "rtl/idir_fill_stage.sv",
      "rtl/idir.sv",
      "model/idir_model.sv",
      "tb/idir_core_model.sv",
      "tb/idir_l2_model.sv",
      "tb/idir_scoreboard.sv",
      "tb/idir_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload",
      "+test=quarter",
      "+test=idle",
      "+test=latency",
      "+test=same_set",
      "+test=back_invalidation",
      "+test=config",
      "+test=bist",
      "+test=reset_clk +stuck_macro=u_bank0.u_tag1,u_bank1.u_presence2,u_bank2.u_presence1,u_bank3.u_tag3 +stuck_address=90",
      "+test=reset_tap",
      "+test=random +seed=1",
      "+test=ordering"
    ]
  },
  "macros": [
    "fakeram_256x64"
  ],
  "flow": {
    "config": "flow/idir_bank/config.mk",
    "sdc": [
      "constraints/idir_bank.sdc"
    ]
  }
}
