{
  "top": "oba",
  "files": [
    "rtl/oba_pkg.sv",
    "rtl/oba_ingest_pkg.sv",
    "rtl/oba.sv",
    "rtl/oba_activity.sv",
    "rtl/oba_analysis.sv",
    "rtl/oba_attribution.sv",
    "rtl/oba_cdc_fifo.sv",
    "rtl/oba_cdc_fifo_read.sv",
    "rtl/oba_clock_ctrl.sv",
    "rtl/oba_clock_gate.sv",
    "rtl/oba_clock_mux.sv",
    "rtl/oba_config_load.sv",
    "rtl/oba_core_status.sv",
    "rtl/oba_decision.sv",
    "rtl/oba_divider.sv",
    "rtl/oba_energy_store.sv",
    "rtl/oba_equalizer.sv",
    "rtl/oba_estimator.sv",
    "rtl/oba_fe_status.sv",
    "rtl/oba_fifo_reset.sv",
    "rtl/oba_frame_store.sv",
    "rtl/oba_hypothesis.sv",
    "rtl/oba_ingest.sv",
    "rtl/oba_ingest_decode.sv",
    "rtl/oba_ingest_locate.sv",
    "rtl/oba_ingest_segment.sv",
    "rtl/oba_ingest_square.sv",
    "rtl/oba_ingest_window.sv",
    "rtl/oba_log2.sv",
    "rtl/oba_log2_staged.sv",
    "rtl/oba_mer.sv",
    "rtl/oba_minislot_reader.sv",
    "rtl/oba_reg_port.sv",
    "rtl/oba_reset_sync.sv",
    "rtl/oba_result_stream.sv",
    "rtl/oba_scan_enable.sv",
    "rtl/oba_slicer.sv",
    "rtl/oba_sram_128x64.sv",
    "rtl/oba_sram_256x128.sv",
    "rtl/oba_sram_256x64.sv",
    "rtl/oba_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "clk_fe",
      "period_ns": 1.220703,
      "target_ns": 1.220703
    },
    {
      "port": "clk_reg",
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
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fe_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "oba_tb",
    "files": [
      "tb/oba_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=workload",
      "+test=grants +case=grants +scan_en=1",
      "+test=load30 +case=load30",
      "+test=load70 +case=load70",
      "+test=reset_fe +case=reset_fe",
      "+test=reset_core +case=reset_core",
      "+test=reset_reg +case=reset_reg",
      "+test=config +case=config",
      "+test=config2 +case=config2",
      "+test=backpressure +case=backpressure",
      "+test=regs +case=regs",
      "+test=stress +case=stress"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/oba_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/oba_func.sdc"
    ]
  },
  "goal": {
    "figure": "slicer_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}