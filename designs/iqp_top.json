{
  "top": "iqp_top",
  "files": [
    "rtl/lib/iqp_sram_sp_128x64.sv",
    "rtl/lib/iqp_sram_2p_128x64.sv",
    "rtl/lib/iqp_sram_sp_256x32.sv",
    "rtl/lib/iqp_clock_gate.sv",
    "rtl/lib/iqp_sync.sv",
    "rtl/lib/iqp_reset_sync.sv",
    "rtl/carrier/stream_in.sv",
    "rtl/carrier/carrier_config.sv",
    "rtl/carrier/resampler.sv",
    "rtl/carrier/carry_save_tree.sv",
    "rtl/carrier/fir_lane.sv",
    "rtl/carrier/fir_mac.sv",
    "rtl/carrier/compressor.sv",
    "rtl/carrier/packer.sv",
    "rtl/carrier/block_fifo.sv",
    "rtl/carrier/iqp_carrier.sv",
    "rtl/top/cfg_arbiter.sv",
    "rtl/top/slot_schedule.sv",
    "rtl/top/slot_arbiter.sv",
    "rtl/top/framer.sv",
    "rtl/top/out_fifo_write.sv",
    "rtl/top/out_fifo_read.sv",
    "rtl/top/out_fifo.sv",
    "rtl/top/phy_out.sv",
    "rtl/top/iqp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9434,
      "target_ns": 0.9434
    },
    {
      "port": "phy_clk",
      "period_ns": 2.857,
      "target_ns": 2.857
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "phy_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "iqp_top_tb",
    "files": [
      "tb/iqp_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=consecutive",
      "+test=stopwalk",
      "+test=swap",
      "+test=reserved",
      "+test=flags",
      "+test=reconfig",
      "+test=core_reset",
      "+test=phy_reset",
      "+test=both_resets"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/iqp_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_128x64",
    "fakeram7_256x32",
    "iqp_carrier"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/settings.tcl",
    "sdc": [
      "constraints/iqp_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_frame",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
