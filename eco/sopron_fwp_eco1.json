{
  "top": "sopron_fwp",
  "files": [
    "build/eco1/src/rtl/fwp_sync.v",
    "build/eco1/src/rtl/fwp_clock_gate.v",
    "build/eco1/src/rtl/fwp_clock_mux.v",
    "build/eco1/src/rtl/fwp_sram_2p.v",
    "build/eco1/src/rtl/fwp_clock_reset.v",
    "build/eco1/src/rtl/fwp_capture.v",
    "build/eco1/src/rtl/fwp_sample_fifo.v",
    "build/eco1/src/rtl/fwp_accumulate.v",
    "build/eco1/src/rtl/fwp_filter.v",
    "build/eco1/src/rtl/fwp_detect.v",
    "build/eco1/src/rtl/fwp_refine.v",
    "build/eco1/src/rtl/fwp_report_fifo.v",
    "build/eco1/src/rtl/fwp_report_tx.v",
    "build/eco1/src/rtl/fwp_ring.v",
    "build/eco1/src/rtl/fwp_registers.v",
    "build/eco1/src/rtl/fwp_core.v",
    "build/eco1/src/rtl/sopron_fwp.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "adc_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "ring_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "sopron_fwp_tb",
    "files": [
      "build/eco1/src/tb/sopron_fwp_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=virus",
      "+test=idle",
      "+test=basic",
      "+test=shots256",
      "+test=peaks",
      "+test=shots4",
      "+test=backpressure",
      "+test=core_reset",
      "+test=adc_reset",
      "+test=rst_n",
      "+test=ring",
      "+test=spacing"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/src/model/fwp_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
