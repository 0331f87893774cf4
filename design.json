{
  "top": "paq",
  "files": [
    "rtl/paq.v",
    "rtl/paq_accum_ram.v",
    "rtl/paq_clock_gate.v",
    "rtl/paq_divider.v",
    "rtl/paq_frame_queue.v",
    "rtl/paq_handshake_sink.v",
    "rtl/paq_handshake_source.v",
    "rtl/paq_host.v",
    "rtl/paq_host_core.v",
    "rtl/paq_ingest.v",
    "rtl/paq_lane_sum.v",
    "rtl/paq_map.v",
    "rtl/paq_map_bank.v",
    "rtl/paq_moment.v",
    "rtl/paq_moment_lane.v",
    "rtl/paq_offset_packer.v",
    "rtl/paq_reset_sync.v",
    "rtl/paq_select_add.v",
    "rtl/paq_select_subtract.v",
    "rtl/paq_similarity.v",
    "rtl/paq_skid.v",
    "rtl/paq_solver.v",
    "rtl/paq_solver_lane.v",
    "rtl/paq_summary.v",
    "rtl/paq_sync.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "HCLK",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "HRESETn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "paq_tb",
    "files": [
      "tb/paq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/frames.lst",
      "tests/cases/expected.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=context",
      "+test=realign",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=sensitivity",
      "+test=geometry",
      "+test=flow +seed=3",
      "+test=framing",
      "+test=registers",
      "+test=testmode",
      "+test=largest"
    ],
    "defines": {
      "PAQ_LANES": "4"
    }
  },
  "spec": "doc/spec.rst",
  "model": "model/paq_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_solve_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
