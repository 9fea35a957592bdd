{
  "top": "tseq",
  "files": [
    "build/eco1/src/rtl/tseq_sync.sv",
    "build/eco1/src/rtl/tseq_reset_sync.sv",
    "build/eco1/src/rtl/tseq_clock_gate.sv",
    "build/eco1/src/rtl/tseq_lockup.sv",
    "build/eco1/src/rtl/tseq_sram_256x64.sv",
    "build/eco1/src/rtl/tseq_sram_256x32.sv",
    "build/eco1/src/rtl/tseq_input.sv",
    "build/eco1/src/rtl/tseq_match_slice.sv",
    "build/eco1/src/rtl/tseq_event.sv",
    "build/eco1/src/rtl/tseq_map_lane.sv",
    "build/eco1/src/rtl/tseq_prefix.sv",
    "build/eco1/src/rtl/tseq_compose.sv",
    "build/eco1/src/rtl/tseq_timestamp.sv",
    "build/eco1/src/rtl/tseq_state.sv",
    "build/eco1/src/rtl/tseq_delay.sv",
    "build/eco1/src/rtl/tseq_capture.sv",
    "build/eco1/src/rtl/tseq_drain.sv",
    "build/eco1/src/rtl/tseq_mbist.sv",
    "build/eco1/src/rtl/tseq_regs.sv",
    "build/eco1/src/rtl/tseq_ring_node.sv",
    "build/eco1/src/rtl/tseq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.0,
      "target_ns": 7.0
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tseq_tb",
    "files": [
      "build/eco1/src/model/tseq_model.sv",
      "build/eco1/src/tb/tseq_tb.sv"
    ],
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
  "model": "build/eco1/src/model/tseq_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/tseq_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_groups_per_cycle",
    "claimed": 1.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}