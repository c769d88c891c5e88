{
  "top": "chukar",
  "files": [
    "build/grade/src/rtl/chukar_pkg.sv",
    "build/grade/src/rtl/adc_capture.sv",
    "build/grade/src/rtl/bank_pipeline.sv",
    "build/grade/src/rtl/bank_queue.sv",
    "build/grade/src/rtl/cal_histogram.sv",
    "build/grade/src/rtl/channel.sv",
    "build/grade/src/rtl/chukar.sv",
    "build/grade/src/rtl/chukar_core.sv",
    "build/grade/src/rtl/clock_gate.sv",
    "build/grade/src/rtl/clock_mux.sv",
    "build/grade/src/rtl/count_crossing.sv",
    "build/grade/src/rtl/delay_line.sv",
    "build/grade/src/rtl/event_builder.sv",
    "build/grade/src/rtl/event_fifo.sv",
    "build/grade/src/rtl/histogram_sram.sv",
    "build/grade/src/rtl/jtag_tap.sv",
    "build/grade/src/rtl/mbist_engine.sv",
    "build/grade/src/rtl/peak_fitter.sv",
    "build/grade/src/rtl/reg_file.sv",
    "build/grade/src/rtl/remap_lane.sv",
    "build/grade/src/rtl/reset_sync.sv",
    "build/grade/src/rtl/shaper.sv",
    "build/grade/src/rtl/spectrum_sram.sv",
    "build/grade/src/rtl/spi_slave.sv",
    "build/grade/src/rtl/sum_spectrum.sv",
    "build/grade/src/rtl/synchronizer.sv",
    "build/grade/src/rtl/value_crossing.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "adc_dco",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "spi_sck",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "jtag_tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "chukar_tb",
    "files": [
      "build/grade/src/tb/chukar_tb_pkg.sv",
      "build/grade/src/tb/chip_pins.sv",
      "build/grade/src/tb/chukar_hosts_pkg.sv",
      "build/grade/src/tb/chukar_runs_pkg.sv",
      "build/grade/src/tb/adc_source.sv",
      "build/grade/src/tb/chukar_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=one_channel",
      "+test=shaping",
      "+test=readout",
      "+test=clear",
      "+test=resets",
      "+test=lanes",
      "+test=bist",
      "+test=registers",
      "+test=calibration",
      "+test=time_base,time_base_soft_clear,clear_row,time_base_restart"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/chukar_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "grade/flow/settings/common.tcl",
    "sdc": [
      "constraints/grade/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_workload_kcps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
