{
  "top": "visor_eq",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_synchronizer.sv",
    "rtl/common/synchronizer.sv",
    "rtl/top/deskew_control.sv",
    "rtl/top/fifo_clear.sv",
    "rtl/top/register_bank_apb.sv",
    "rtl/top/register_bank_dsp.sv",
    "rtl/top/rx_fifo.sv",
    "rtl/top/startup_sequencer.sv",
    "rtl/top/tx_credit.sv",
    "rtl/top/tx_fifo.sv",
    "rtl/top/visor_eq.sv",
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
    },
    {
      "port": "afe_rx_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "afe_tx_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "dsp_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "afe_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "afe_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "visor_eq_tb",
    "files": [
      "tb/apb_master.sv",
      "tb/afe_rx_driver.sv",
      "tb/pcs_tx_driver.sv",
      "tb/pcs_rx_monitor.sv",
      "tb/pcs_tx_monitor.sv",
      "tb/visor_eq_tb.sv"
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
      "+test=one_port",
      "+test=reset_dsp +then=presetn_performed_once",
      "+test=reset_afe_rx +then=reset_stopped_clock",
      "+test=reset_afe_tx_apb +then=presetn_waiting",
      "+test=capture",
      "+test=restart",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lane.py",
  "macros": [
    "eq_lane",
    "fakeram_256x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/visor_eq/setup.tcl",
    "sdc": [
      "constraints/visor_eq_func.sdc"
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
