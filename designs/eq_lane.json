{
  "top": "eq_lane",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/lane/adapt_queue.sv",
    "rtl/lane/deskew_buffer.sv",
    "rtl/lane/dfe.sv",
    "rtl/lane/eq_lane.sv",
    "rtl/lane/feedthrough.sv",
    "rtl/lane/ffe.sv",
    "rtl/lane/lane_capture.sv",
    "rtl/lane/lane_registers.sv",
    "rtl/lane/lane_rx.sv",
    "rtl/lane/lane_tx.sv",
    "rtl/lane/precoder.sv",
    "rtl/lane/slicer.sv",
    "rtl/lane/sram_capture.sv",
    "rtl/lane/sram_deskew.sv",
    "rtl/lane/training_sequence.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dsp_clk",
      "period_ns": 1.1765,
      "target_ns": 1.1765
    }
  ],
  "reset": {
    "port": "dsp_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "eq_lane_tb",
    "files": [
      "tb/lane_rx_model.sv",
      "tb/lane_tx_model.sv",
      "tb/eq_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=startup_skew0",
      "+test=startup_skew96",
      "+test=startup_limits",
      "+test=tapchange",
      "+test=deskew",
      "+test=capture",
      "+test=registers",
      "+test=reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lane.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/eq_lane/setup.tcl",
    "sdc": [
      "constraints/eq_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
