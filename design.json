{
  "top": "anise_evc",
  "files": [
    "rtl/evc_pkg.sv",
    "rtl/sync_bit.sv",
    "rtl/clock_gate.sv",
    "rtl/core_reset.sv",
    "rtl/evt_reset.sv",
    "rtl/model_sram.sv",
    "rtl/hist_sram.sv",
    "rtl/hit_input.sv",
    "rtl/cluster_table.sv",
    "rtl/close_select.sv",
    "rtl/model_lookup.sv",
    "rtl/reply_merge.sv",
    "rtl/hist_link.sv",
    "rtl/event_queue.sv",
    "rtl/evc_lane.sv",
    "rtl/hist_xbar.sv",
    "rtl/hist_bank.sv",
    "rtl/config_unit.sv",
    "rtl/anise_evc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 7.5,  "target_ns": 7.5},
    {"port": "clk_evt",  "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "rst_evt_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "anise_evc_tb",
    "files": ["model/evc_model_pkg.sv", "tb/evc_tb_pkg.sv", "tb/anise_evc_tb.sv"],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=single_bin",
      "+test=config",
      "+test=rows",
      "+test=overflow",
      "+test=seams",
      "+test=banks",
      "+test=row_errors",
      "+test=burst",
      "+test=reset_core",
      "+test=reset_evt",
      "+test=owner_row"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/",
  "macros": ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_hits_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
