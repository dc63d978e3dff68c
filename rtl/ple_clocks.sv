// Clock roots, host clock divider and reset generation of the core.
module ple_clocks (
  input  logic core_clk,
  input  logic cam_pclk,
  input  logic spi_sclk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic rst_n,
  input  logic ctrl_pixel_reset,
  input  logic ctrl_datapath_reset,
  output logic clk_core,
  output logic clk_pix,
  output logic clk_spi,
  output logic clk_host,
  output logic host_clk,
  output logic host_phase,
  output logic rst_core_n,
  output logic rst_dp_n,
  output logic rst_host_n,
  output logic rst_pix_n,
  output logic rst_fifo_rd_n
);

  logic host_divided;
  logic datapath_run_q;     // 0 while the datapath soft reset is set
  logic pixel_run_q;        // 0 while either soft reset is set
  logic phase_q;

  // TEST CLOCK MUXES
  ple_clock_mux u_core_mux (
    .clk_functional (core_clk),
    .clk_test       (scan_clk),
    .test_mode      (test_mode),
    .clk_out        (clk_core)
  );

  ple_clock_mux u_pix_mux (
    .clk_functional (cam_pclk),
    .clk_test       (scan_clk),
    .test_mode      (test_mode),
    .clk_out        (clk_pix)
  );

  ple_clock_mux u_spi_mux (
    .clk_functional (spi_sclk),
    .clk_test       (scan_clk),
    .test_mode      (test_mode),
    .clk_out        (clk_spi)
  );

  // HOST CLOCK
  // The host_clk pin is driven from the divider flop directly and clk_host is taken after the mux.
  ple_clock_divider u_host_div (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .clk_divided (host_divided)
  );

  assign host_clk = host_divided;

  ple_clock_mux u_host_mux (
    .clk_functional (host_divided),
    .clk_test       (scan_clk),
    .test_mode      (test_mode),
    .clk_out        (clk_host)
  );

  // A copy of the divider phase for core logic, so the divider output drives clocks only
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      phase_q <= 1'b1;
    end else begin
      phase_q <= ~phase_q;
    end
  end

  assign host_phase = phase_q;

  // CHIP RESET
  ple_reset_sync u_core_rst_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_n)
  );

  // SOFT RESETS
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      datapath_run_q <= 1'b0;
      pixel_run_q <= 1'b0;
    end else begin
      datapath_run_q <= ~ctrl_datapath_reset;
      pixel_run_q <= ~(ctrl_pixel_reset | ctrl_datapath_reset);
    end
  end

  assign rst_dp_n = datapath_run_q | test_mode;
  assign rst_fifo_rd_n = pixel_run_q | test_mode;

  // DOMAIN RESET SYNCHRONIZERS
  ple_reset_sync u_pix_rst_sync (
    .clk       (clk_pix),
    .rst_in_n  (pixel_run_q),
    .test_mode (test_mode),
    .rst_out_n (rst_pix_n)
  );

  ple_reset_sync u_host_rst_sync (
    .clk       (clk_host),
    .rst_in_n  (datapath_run_q),
    .test_mode (test_mode),
    .rst_out_n (rst_host_n)
  );

endmodule
