{
  "top": "chukar",
  "files": [
    "rtl/chukar_pkg.sv",
    "rtl/adc_capture.sv",
    "rtl/bank_pipeline.sv",
    "rtl/bank_queue.sv",
    "rtl/cal_histogram.sv",
    "rtl/channel.sv",
    "rtl/chukar.sv",
    "rtl/chukar_core.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/count_crossing.sv",
    "rtl/delay_line.sv",
    "rtl/event_builder.sv",
    "rtl/event_fifo.sv",
    "rtl/histogram_sram.sv",
    "rtl/jtag_tap.sv",
    "rtl/mbist_engine.sv",
    "rtl/peak_fitter.sv",
    "rtl/reg_file.sv",
    "rtl/remap_lane.sv",
    "rtl/reset_sync.sv",
    "rtl/shaper.sv",
    "rtl/spectrum_sram.sv",
    "rtl/spi_slave.sv",
    "rtl/sum_spectrum.sv",
    "rtl/synchronizer.sv",
    "rtl/value_crossing.sv"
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
      "tb/chukar_tb_pkg.sv",
      "tb/chip_pins.sv",
      "tb/chukar_hosts_pkg.sv",
      "tb/chukar_runs_pkg.sv",
      "tb/adc_source.sv",
      "tb/chukar_tb.sv"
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
      "+test=calibration"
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
