// Scan output mux on a shared data pin: the chain tail replaces the functional bit in test mode.
module ple_scan_mux (
  input  logic functional_in,
  input  logic scan_in,
  input  logic test_mode,
  output logic data_out
);

  sg13g2_mux2_1 u_cell (
    .A0 (functional_in),
    .A1 (scan_in),
    .S  (test_mode),
    .X  (data_out)
  );

endmodule
