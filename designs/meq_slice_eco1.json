{
  "top": "meq_slice",
  "files": [
    "build/eco1/src/rtl/meq_pkg.sv",
    "build/eco1/src/rtl/meq_clock_gate.sv",
    "build/eco1/src/rtl/meq_sync.sv",
    "build/eco1/src/rtl/meq_sram_256x64.sv",
    "build/eco1/src/rtl/meq_sram_256x32.sv",
    "build/eco1/src/rtl/meq_lane.sv",
    "build/eco1/src/rtl/meq_lane_input.sv",
    "build/eco1/src/rtl/meq_lane_pilot.sv",
    "build/eco1/src/rtl/meq_lane_product.sv",
    "build/eco1/src/rtl/meq_lane_shadow.sv",
    "build/eco1/src/rtl/meq_lane_sum.sv",
    "build/eco1/src/rtl/meq_lane_update.sv",
    "build/eco1/src/rtl/meq_corr.sv",
    "build/eco1/src/rtl/meq_corr_array.sv",
    "build/eco1/src/rtl/meq_corr_capture.sv",
    "build/eco1/src/rtl/meq_corr_input.sv",
    "build/eco1/src/rtl/meq_corr_output.sv",
    "build/eco1/src/rtl/meq_corr_sequencer.sv",
    "build/eco1/src/rtl/meq_corr_window.sv",
    "build/eco1/src/rtl/meq_slice.sv",
    "build/eco1/src/rtl/meq_slice_counter.sv",
    "build/eco1/src/rtl/meq_metal_rev.sv",
    "build/eco1/src/rtl/meq_slice_csr.sv",
    "build/eco1/src/rtl/meq_slice_frame.sv",
    "build/eco1/src/rtl/meq_slice_input.sv",
    "build/eco1/src/rtl/meq_slice_output.sv",
    "build/eco1/src/rtl/meq_slice_port_core.sv",
    "build/eco1/src/rtl/meq_slice_port_rp.sv",
    "build/eco1/src/rtl/meq_slice_reset.sv",
    "build/eco1/src/rtl/meq_slice_tap_load.sv",
    "build/eco1/src/rtl/meq_slice_transmit.sv"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "rp_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rp_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "meq_slice_tb",
    "files": [
      "build/eco1/src/tb/meq_tb_port.sv",
      "build/eco1/src/tb/meq_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco1/src/tests/cases",
      "+test=registers +cases=build/eco1/src/tests/cases",
      "+test=offsets +cases=build/eco1/src/tests/cases",
      "+test=commit_phase +cases=build/eco1/src/tests/cases",
      "+test=markers +cases=build/eco1/src/tests/cases",
      "+test=corr_lags +cases=build/eco1/src/tests/cases",
      "+test=reset_core +cases=build/eco1/src/tests/cases",
      "+test=reset_port +cases=build/eco1/src/tests/cases",
      "+test=reset_transfer +cases=build/eco1/src/tests/cases",
      "+test=seq_wait +cases=build/eco1/src/tests/cases",
      "+test=races +cases=build/eco1/src/tests/cases",
      "+test=counters +cases=build/eco1/src/tests/cases"
    ],
    "timescale": "1ns/1ps"
  },
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "meq_lane",
    "meq_corr"
  ],
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/meq_slice.sdc"
    ]
  },
  "inc": [],
  "spec": "build/eco1/src/doc/specification.rst",
  "model": "build/eco1/src/model/meq_model.py",
  "platform": "asap7",
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
