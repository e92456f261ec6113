{
  "top": "lrm_quad",
  "files": [
    "rtl/lrm_pkg.sv",
    "rtl/lrm_sync.sv",
    "rtl/lrm_gray_sync.sv",
    "rtl/lrm_reset_sync.sv",
    "rtl/lrm_sync_clear.sv",
    "rtl/lrm_rate_hold.sv",
    "rtl/lrm_clock_mux.sv",
    "rtl/lrm_fifo_ram.sv",
    "rtl/lrm_lane_align.sv",
    "rtl/lrm_lane_descramble.sv",
    "rtl/lrm_lane_crc.sv",
    "rtl/lrm_lane_health.sv",
    "rtl/lrm_lane_fifo.sv",
    "rtl/lrm_quad.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lnk_full_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lnk_red_clk",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_lnk_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "core_rst_sync_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_por_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "salalah_lrm_tb",
    "files": [
      "rtl/lrm_core_reset.sv",
      "rtl/lrm_reg_port.sv",
      "rtl/lrm_csr.sv",
      "rtl/lrm_table_ram.sv",
      "rtl/lrm_tables.sv",
      "rtl/lrm_sequencer.sv",
      "rtl/lrm_xbar.sv",
      "rtl/lrm_gearbox.sv",
      "rtl/lrm_release_ram.sv",
      "rtl/lrm_release.sv",
      "rtl/salalah_lrm.sv",
      "tb/salalah_lrm_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_quad0",
    "plusargs": [
      "+test=workload",
      "+test=switch",
      "+test=reduced",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=errors",
      "+test=wraps",
      "+test=wraps +seed=2",
      "+test=lanes",
      "+test=wander",
      "+test=wander_beyond",
      "+test=scan_clocks"
    ]
  },
  "spec": null,
  "model": null,
  "macros": [
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "tools/flow.mk",
    "sdc": [
      "sdc/lrm_quad.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
