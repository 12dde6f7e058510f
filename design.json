{
  "top": "esw",
  "files": [
    "rtl/esw_reset_sync.v",
    "rtl/esw_sync.v",
    "rtl/esw_clock_gate.v",
    "rtl/esw_sram_256x256.v",
    "rtl/esw_regfile_64x64.v",
    "rtl/esw_ingress.v",
    "rtl/esw_arbiter.v",
    "rtl/esw_parser.v",
    "rtl/esw_lookup.v",
    "rtl/esw_config.v",
    "rtl/esw_delay_line_order.v",
    "rtl/esw_delay_line.v",
    "rtl/esw_editor.v",
    "rtl/esw_dispatch.v",
    "rtl/esw_host_egress.v",
    "rtl/esw_recirc.v",
    "rtl/esw_uplink_fifo.v",
    "rtl/esw.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "mac_clk", "period_ns": 2.56, "target_ns": 2.56}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "mac_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "esw_tb",
    "files": ["model/esw_model.sv", "tb/esw_tb_pkg.sv", "tb/esw_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=uplink",
      "+test=vlan",
      "+test=config",
      "+test=recirc",
      "+test=core_reset",
      "+test=mac_reset",
      "+test=reset_order",
      "+test=stalls",
      "+test=random +seed=1 +rounds=2",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/esw_model.sv",
  "macros": ["fakeram7_256x256", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_parser_beats_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
