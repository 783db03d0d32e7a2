{
  "top": "tte",
  "files": [
    "rtl/tte_pkg.sv",
    "rtl/tte_async_fifo.sv",
    "rtl/tte_classify.sv",
    "rtl/tte_clock_gate.sv",
    "rtl/tte_clock_mux.sv",
    "rtl/tte_credit_advertise.sv",
    "rtl/tte_egress.sv",
    "rtl/tte_ingress.sv",
    "rtl/tte_link_control.sv",
    "rtl/tte_order.sv",
    "rtl/tte_order_age_matrix.sv",
    "rtl/tte_order_completion.sv",
    "rtl/tte_order_nonposted.sv",
    "rtl/tte_order_posted.sv",
    "rtl/tte_ram_256x128.sv",
    "rtl/tte_reasm.sv",
    "rtl/tte_regs.sv",
    "rtl/tte_reset_sync.sv",
    "rtl/tte_rf_128x64.sv",
    "rtl/tte_ring.sv",
    "rtl/tte_rx_deskew.sv",
    "rtl/tte_rx_lane.sv",
    "rtl/tte_rx_parse.sv",
    "rtl/tte_rx_reqq.sv",
    "rtl/tte_segment.sv",
    "rtl/tte_stage.sv",
    "rtl/tte_sync.sv",
    "rtl/tte_tag_entry.sv",
    "rtl/tte_tags.sv",
    "rtl/tte_tx_lane.sv",
    "rtl/tte.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "rx_lclk0",
      "period_ns": 0.9088,
      "target_ns": 0.9088
    },
    {
      "port": "rx_lclk1",
      "period_ns": 0.9088,
      "target_ns": 0.9088
    },
    {
      "port": "rx_lclk2",
      "period_ns": 0.9088,
      "target_ns": 0.9088
    },
    {
      "port": "rx_lclk3",
      "period_ns": 0.9088,
      "target_ns": 0.9088
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_lane0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_lane1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_lane2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_lane3_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tte_tb",
    "files": [
      "rtl/models/fakeregfile_128x64.v",
      "rtl/models/fakeram_256x128.v",
      "tb/tte_model.sv",
      "tb/tte_host.sv",
      "tb/tte_far_end.sv",
      "tb/tte_ring_master.sv",
      "tb/tte_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mixed +seed=1",
      "+test=mixed +seed=2",
      "+test=starve",
      "+test=reads",
      "+test=timeout",
      "+test=large_posted",
      "+test=align",
      "+test=reset_core",
      "+test=reset_lane",
      "+test=reset_ring",
      "+test=reset_min"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/tte_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/tte_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_posted_write_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
