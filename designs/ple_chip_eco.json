{
  "top": "ple_chip",
  "files": [
    "build/eco/rtl/ple_pkg.sv",
    "build/eco/rtl/ple_camera_port.sv",
    "build/eco/rtl/ple_clock_divider.sv",
    "build/eco/rtl/ple_clock_gate.sv",
    "build/eco/rtl/ple_clock_mux.sv",
    "build/eco/rtl/ple_clocks.sv",
    "build/eco/rtl/ple_continuity_scorer.sv",
    "build/eco/rtl/ple_core.sv",
    "build/eco/rtl/ple_host_port.sv",
    "build/eco/rtl/ple_output_stage.sv",
    "build/eco/rtl/ple_peak_buffer.sv",
    "build/eco/rtl/ple_peak_extractor.sv",
    "build/eco/rtl/ple_peak_queue.sv",
    "build/eco/rtl/ple_pixel_fifo.sv",
    "build/eco/rtl/ple_plane_tester.sv",
    "build/eco/rtl/ple_reciprocal.sv",
    "build/eco/rtl/ple_register_file.sv",
    "build/eco/rtl/ple_reset_sync.sv",
    "build/eco/rtl/ple_scan_mux.sv",
    "build/eco/rtl/ple_segment_linker.sv",
    "build/eco/rtl/ple_spi_slave.sv",
    "build/eco/rtl/ple_sram_1p_256x64.sv",
    "build/eco/rtl/ple_sram_2p_256x32.sv",
    "build/eco/rtl/ple_sync.sv",
    "build/eco/rtl/ple_tester_lane.sv",
    "build/eco/rtl/ple_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "cam_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ple_tb",
    "files": [
      "build/eco/tb/ple_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/eco",
      "build/eco/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/eco/cases/",
      "+test=reset_rst +cases=build/eco/cases/",
      "+test=reset_datapath +cases=build/eco/cases/",
      "+test=reset_spi_bits +cases=build/eco/cases/",
      "+test=coef_reload +cases=build/eco/cases/",
      "+test=tolerance +cases=build/eco/cases/",
      "+test=eco_entries +cases=tests/cases/eco/",
      "+test=eco_outer +cases=tests/cases/eco/",
      "+test=eco_soft_reset +cases=tests/cases/eco/",
      "+test=eco_first_access +cases=tests/cases/eco/",
      "+test=eco_window +cases=tests/cases/eco/",
      "+test=eco_sweep +cases=tests/cases/eco/"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/model/ple_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "ple_core"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ple_chip/config.mk",
    "sdc": [
      "constraints/ple_chip_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_peak_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
