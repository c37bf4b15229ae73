{
  "top": "tsync",
  "files": [
    "rtl/tsync_cg.sv",
    "rtl/tsync_sync.sv",
    "rtl/tsync_rst_sync.sv",
    "rtl/tsync_sbuf.sv",
    "rtl/tsync_softbuf.sv",
    "rtl/tsync_crc8.sv",
    "rtl/tsync_writer.sv",
    "rtl/tsync_descq.sv",
    "rtl/tsync_estq.sv",
    "rtl/tsync_sched.sv",
    "rtl/tsync_reader.sv",
    "rtl/tsync_interp.sv",
    "rtl/tsync_derot.sv",
    "rtl/tsync_symq.sv",
    "rtl/tsync_softmap.sv",
    "rtl/tsync_em.sv",
    "rtl/tsync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "chan_clk",
      "period_ns": 10.416,
      "target_ns": 10.416
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "chan_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tsync_tb",
    "files": [
      "tb/tsync_tb_decoder.sv",
      "tb/tsync_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=slow_decoder",
      "+test=reset_chan",
      "+test=reset_core",
      "+test=reset_both",
      "+test=stalls",
      "+test=errors",
      "+test=limits",
      "+test=est_resync",
      "+test=llr_reset",
      "+test=reset_fill",
      "+test=stalls +verilator+seed+3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/burst.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/tsync.sdc"
    ]
  },
  "goal": {
    "figure": "bench_burst_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
