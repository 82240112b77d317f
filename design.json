{
  "top": "pinnacle_ldpc",
  "files": [
    "rtl/ldpc_tables_pkg.sv",
    "rtl/ldpc_sync.sv",
    "rtl/ldpc_reset_sync.sv",
    "rtl/ldpc_clock_gate.sv",
    "rtl/ldpc_sram_256x64.sv",
    "rtl/ldpc_sram_64x512.sv",
    "rtl/ldpc_sram_256x128.sv",
    "rtl/ldpc_ahb_regs.sv",
    "rtl/ldpc_input_buffer.sv",
    "rtl/ldpc_scheduler.sv",
    "rtl/ldpc_demap_datapath.sv",
    "rtl/ldpc_demapper.sv",
    "rtl/ldpc_shifter.sv",
    "rtl/ldpc_check_lane.sv",
    "rtl/ldpc_record_unit.sv",
    "rtl/ldpc_decoder.sv",
    "rtl/ldpc_output_stage.sv",
    "rtl/pinnacle_ldpc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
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
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "pinnacle_ldpc_tb",
    "files": [
      "tb/pinnacle_ldpc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=clean",
      "+test=noisy",
      "+test=backpressure",
      "+test=boundary",
      "+test=ahb",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=both_resets",
      "+test=noisy +seed=2 +gaps=random +stalls=random",
      "+test=both_resets +seed=2",
      "+test=step_wait"
    ],
    "seconds": 40
  },
  "spec": "doc/specification.rst",
  "model": "model/pinnacle_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
