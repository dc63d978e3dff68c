package ple_bench_state;

  // The bench sets this only while test_mode has been 1 for a while and stays 1, so the
  // clock mux switching at either edge of test_mode is never inside the window.
  bit test_mode_steady = 1'b0;

  // The bench counts every release of rst_n and of the datapath soft reset, after which
  // the linker holds no segment.
  int unsigned linker_resets = 0;

endpackage
