{
  "top": "ptu",
  "files": [
    "rtl/ptu_clock_gate.v",
    "rtl/ptu_clock_divider.v",
    "rtl/ptu_reset_sync.v",
    "rtl/ptu_sram_256x64.v",
    "rtl/ptu_capture.v",
    "rtl/ptu_timebase.v",
    "rtl/ptu_delta_encoder.v",
    "rtl/ptu_packer.v",
    "rtl/ptu_trace_store.v",
    "rtl/ptu_rule_lane.v",
    "rtl/ptu_grant_window.v",
    "rtl/ptu_trigger.v",
    "rtl/ptu_revision_id.v",
    "rtl/ptu_regs.v",
    "rtl/ptu_axi_slave.v",
    "rtl/ptu.v"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.833, "target_ns": 0.833}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "ptu_tb",
    "files": ["tb/ptu_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=ack_check",
      "+test=ack_exempt",
      "+test=checks",
      "+test=grants",
      "+test=trigger",
      "+test=overflow",
      "+test=sparse",
      "+test=reset_core +seed=1",
      "+test=reset_axi +seed=2",
      "+test=reset_both +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ptu_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/ptu.sdc", "constraints/ptu_scan.sdc"]},
  "goal": {"figure": "bench_records_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
