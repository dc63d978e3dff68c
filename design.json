{
  "top": "ple_chip",
  "files": [
    "rtl/ple_pkg.sv",
    "rtl/ple_camera_port.sv",
    "rtl/ple_clock_divider.sv",
    "rtl/ple_clock_gate.sv",
    "rtl/ple_clock_mux.sv",
    "rtl/ple_clocks.sv",
    "rtl/ple_continuity_scorer.sv",
    "rtl/ple_core.sv",
    "rtl/ple_host_port.sv",
    "rtl/ple_output_stage.sv",
    "rtl/ple_peak_buffer.sv",
    "rtl/ple_peak_extractor.sv",
    "rtl/ple_peak_queue.sv",
    "rtl/ple_pixel_fifo.sv",
    "rtl/ple_plane_tester.sv",
    "rtl/ple_reciprocal.sv",
    "rtl/ple_register_file.sv",
    "rtl/ple_reset_sync.sv",
    "rtl/ple_scan_mux.sv",
    "rtl/ple_segment_linker.sv",
    "rtl/ple_spi_slave.sv",
    "rtl/ple_sram_1p_256x64.sv",
    "rtl/ple_sram_2p_256x32.sv",
    "rtl/ple_sync.sv",
    "rtl/ple_tester_lane.sv",
    "rtl/ple_chip.sv"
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
      "tb/ple_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_rst",
      "+test=reset_pixel",
      "+test=reset_datapath",
      "+test=reset_min",
      "+test=reset_spi_bits",
      "+test=r1_meeting",
      "+test=host_pause",
      "+test=id_recycle",
      "+test=coef_reload",
      "+test=r7_truncate",
      "+test=tolerance"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ple_model.py",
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
