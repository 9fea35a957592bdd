{
  "top": "tseq",
  "files": [
    "rtl/tseq_sync.sv",
    "rtl/tseq_reset_sync.sv",
    "rtl/tseq_clock_gate.sv",
    "rtl/tseq_lockup.sv",
    "rtl/tseq_sram_256x64.sv",
    "rtl/tseq_sram_256x32.sv",
    "rtl/tseq_input.sv",
    "rtl/tseq_match_slice.sv",
    "rtl/tseq_event.sv",
    "rtl/tseq_map_lane.sv",
    "rtl/tseq_prefix.sv",
    "rtl/tseq_compose.sv",
    "rtl/tseq_timestamp.sv",
    "rtl/tseq_state.sv",
    "rtl/tseq_delay.sv",
    "rtl/tseq_capture.sv",
    "rtl/tseq_drain.sv",
    "rtl/tseq_mbist.sv",
    "rtl/tseq_regs.sv",
    "rtl/tseq_ring_node.sv",
    "rtl/tseq.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.0, "target_ns": 7.0},
    {"port": "ring_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "tseq_tb",
    "files": ["model/tseq_model.sv", "tb/tseq_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=directed +seed=2",
      "+test=wrap +seed=3",
      "+test=drain +seed=4",
      "+test=ring +seed=5",
      "+test=core_reset +seed=6",
      "+test=ring_reset +seed=7",
      "+test=selftest +seed=8",
      "+test=matchers +seed=9",
      "+test=random +seed=11",
      "+test=random +seed=12",
      "+test=random +seed=13"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tseq_model.sv",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/tseq_func.sdc"]},
  "goal": {"figure": "bench_groups_per_cycle", "claimed": 1.0},
  "lineage": {"kind": "own", "documents": []}
}
