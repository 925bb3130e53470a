{
  "top": "talc_hpe",
  "files": [
    "rtl/talc_sync.sv",
    "rtl/talc_reset_sync.sv",
    "rtl/talc_core_reset.sv",
    "rtl/talc_clock_gate.sv",
    "rtl/talc_sram_256x128.sv",
    "rtl/talc_sram_256x64.sv",
    "rtl/talc_lane_class.sv",
    "rtl/talc_lane_parse.sv",
    "rtl/talc_lane_event_fifo.sv",
    "rtl/talc_lane.sv",
    "rtl/talc_distributor.sv",
    "rtl/talc_flow_store.sv",
    "rtl/talc_pairing_arbiter.sv",
    "rtl/talc_pairing.sv",
    "rtl/talc_histogram_bin.sv",
    "rtl/talc_histogram_bank.sv",
    "rtl/talc_histogram.sv",
    "rtl/talc_export.sv",
    "rtl/talc_ahb_fabric.sv",
    "rtl/talc_ahb_core.sv",
    "rtl/talc_ahb.sv",
    "rtl/talc_hpe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8695,
      "target_ns": 0.8695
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
      "sync": false
    }
  ],
  "bench": {
    "top": "talc_hpe_tb",
    "files": [
      "tb/talc_hpe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=rate",
      "+test=protocol",
      "+test=drops",
      "+test=export",
      "+test=malformed",
      "+test=ahb",
      "+test=segments",
      "+test=onebank",
      "+test=resets",
      "+test=random",
      "+test=order"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/talc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/talc_hpe_func.sdc",
      "constraints/talc_hpe_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
