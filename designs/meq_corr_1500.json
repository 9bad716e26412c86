{
  "top": "meq_corr",
  "files": [
    "rtl/meq_pkg.sv",
    "rtl/meq_clock_gate.sv",
    "rtl/meq_sram_256x64.sv",
    "rtl/meq_sram_256x32.sv",
    "rtl/meq_corr.sv",
    "rtl/meq_corr_array.sv",
    "rtl/meq_corr_capture.sv",
    "rtl/meq_corr_input.sv",
    "rtl/meq_corr_output.sv",
    "rtl/meq_corr_sequencer.sv",
    "rtl/meq_corr_window.sv"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.666,
      "target_ns": 0.666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "meq_slice_tb",
    "files": [
      "rtl/meq_sync.sv",
      "rtl/meq_lane.sv",
      "rtl/meq_lane_input.sv",
      "rtl/meq_lane_pilot.sv",
      "rtl/meq_lane_product.sv",
      "rtl/meq_lane_shadow.sv",
      "rtl/meq_lane_sum.sv",
      "rtl/meq_lane_update.sv",
      "rtl/meq_slice.sv",
      "rtl/meq_slice_counter.sv",
      "rtl/meq_metal_rev.sv",
      "rtl/meq_slice_csr.sv",
      "rtl/meq_slice_frame.sv",
      "rtl/meq_slice_input.sv",
      "rtl/meq_slice_output.sv",
      "rtl/meq_slice_port_core.sv",
      "rtl/meq_slice_port_rp.sv",
      "rtl/meq_slice_reset.sv",
      "rtl/meq_slice_tap_load.sv",
      "rtl/meq_slice_transmit.sv",
      "tb/meq_tb_port.sv",
      "tb/meq_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=offsets",
      "+test=commit_phase",
      "+test=markers",
      "+test=corr_lags",
      "+test=reset_core",
      "+test=reset_port",
      "+test=reset_transfer",
      "+test=seq_wait",
      "+test=races",
      "+test=counters"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_corr"
  },
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/meq_corr.sdc"
    ]
  },
  "inc": [],
  "spec": "doc/specification.rst",
  "model": "model/meq_model.py",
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
