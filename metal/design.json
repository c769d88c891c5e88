{
  "top": "chukar",
  "files": [
    "build/metal/src/rtl/chukar_pkg.sv",
    "build/metal/src/rtl/adc_capture.sv",
    "build/metal/src/rtl/bank_pipeline.sv",
    "build/metal/src/rtl/bank_queue.sv",
    "build/metal/src/rtl/cal_histogram.sv",
    "build/metal/src/rtl/channel.sv",
    "build/metal/src/rtl/chukar.sv",
    "build/metal/src/rtl/chukar_core.sv",
    "build/metal/src/rtl/clock_gate.sv",
    "build/metal/src/rtl/clock_mux.sv",
    "build/metal/src/rtl/count_crossing.sv",
    "build/metal/src/rtl/delay_line.sv",
    "build/metal/src/rtl/event_builder.sv",
    "build/metal/src/rtl/event_fifo.sv",
    "build/metal/src/rtl/histogram_sram.sv",
    "build/metal/src/rtl/jtag_tap.sv",
    "build/metal/src/rtl/mbist_engine.sv",
    "build/metal/src/rtl/peak_fitter.sv",
    "build/metal/src/rtl/reg_file.sv",
    "build/metal/src/rtl/remap_lane.sv",
    "build/metal/src/rtl/reset_sync.sv",
    "build/metal/src/rtl/shaper.sv",
    "build/metal/src/rtl/spectrum_sram.sv",
    "build/metal/src/rtl/spi_slave.sv",
    "build/metal/src/rtl/sum_spectrum.sv",
    "build/metal/src/rtl/synchronizer.sv",
    "build/metal/src/rtl/value_crossing.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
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
      "build/metal/src/tb/chukar_tb_pkg.sv",
      "build/metal/src/tb/chip_pins.sv",
      "build/metal/src/tb/chukar_hosts_pkg.sv",
      "build/metal/src/tb/chukar_runs_pkg.sv",
      "build/metal/src/tb/adc_source.sv",
      "build/metal/src/tb/chukar_tb.sv"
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
    "config": "flow/settings/common.tcl",
    "sdc": [
      "constraints/func.sdc"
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
