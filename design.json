{
  "top": "alc_cluster",
  "files": [
    "rtl/alc_pkg.sv",
    "rtl/alc_alu.sv",
    "rtl/alc_clock_gate.sv",
    "rtl/alc_cluster.sv",
    "rtl/alc_control.sv",
    "rtl/alc_crossbar.sv",
    "rtl/alc_datapath.sv",
    "rtl/alc_div.sv",
    "rtl/alc_flags.sv",
    "rtl/alc_inbound.sv",
    "rtl/alc_issue.sv",
    "rtl/alc_mul.sv",
    "rtl/alc_outbound.sv",
    "rtl/alc_regfile.sv",
    "rtl/alc_reset.sv",
    "rtl/alc_ring.sv",
    "rtl/alc_scratchpad.sv",
    "rtl/alc_settings.sv",
    "rtl/alc_sram_256x32.sv",
    "rtl/alc_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "clk_ring",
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
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "alc_cluster_tb",
    "files": [
      "tb/alc_tb_pkg.sv",
      "tb/alc_tb_sequencer.sv",
      "tb/alc_tb_stream_source.sv",
      "tb/alc_tb_stream_sink.sv",
      "tb/alc_tb_ring_driver.sv",
      "tb/alc_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=ops",
      "+test=latency",
      "+test=collide",
      "+test=flow",
      "+test=frames",
      "+test=reset",
      "+test=ring"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/cluster.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/alc_cluster.sdc"
    ]
  },
  "goal": {
    "figure": "macro_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "An ALU Cluster Design for Media Streaming Processors Architecture, sections 3.1 and 3.3"
    ]
  }
}
