{
  "top": "iqp_carrier",
  "files": [
    "rtl/lib/iqp_sram_sp_128x64.sv",
    "rtl/lib/iqp_sram_2p_128x64.sv",
    "rtl/lib/iqp_clock_gate.sv",
    "rtl/carrier/stream_in.sv",
    "rtl/carrier/carrier_config.sv",
    "rtl/carrier/resampler.sv",
    "rtl/carrier/carry_save_tree.sv",
    "rtl/carrier/fir_lane.sv",
    "rtl/carrier/fir_mac.sv",
    "rtl/carrier/compressor.sv",
    "rtl/carrier/packer.sv",
    "rtl/carrier/block_fifo.sv",
    "rtl/carrier/iqp_carrier.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9434,
      "target_ns": 0.9434
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "iqp_carrier_tb",
    "files": [
      "tb/iqp_carrier_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/carrier"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=ratios",
      "+test=grants",
      "+test=overflow",
      "+test=coefwrite",
      "+test=config",
      "+test=saturation",
      "+test=reset",
      "+test=reset +seed=2",
      "+test=config +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/iqp_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/carrier/settings.tcl",
    "sdc": [
      "constraints/iqp_carrier_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_block",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
