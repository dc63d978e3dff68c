current_design ple_core

# SCAN CLOCK
create_clock -name clk_scan -period 40.0 [get_ports scan_clk]

# MODE
# Shift mode selects scan_clk at every test clock mux.
set_case_analysis 1 [get_ports test_mode]
# Scan enable is high throughout the shift, which also holds every clock gate open.
set_case_analysis 1 [get_ports scan_en]
# The tester holds the functional clocks low during the shift, where no mux selects them.
set_case_analysis 0 [get_ports {core_clk cam_pclk spi_sclk}]

source constraints/ple_core_common.tcl
source /opt/signoff/sdc.tcl

# SCAN PORTS
# Every data port takes 40% of the scan period each way at the chip pins,
# carried here through the pads as in functional mode. scan_clk reaches the
# core behind its input pad (0.208 ns rising at 500 um of route).
#   inputs max 16.0 + 1.05 x 0.929 - 0.95 x 0.208 = 16.778 ns
#   inputs min 0.0 + 0.95 x 0.125 - 1.05 x 0.208 = -0.100 ns
#   outputs max 16.0 + 1.05 x 4.465 + 1.05 x 0.208 = 20.907 ns
#   outputs min 0.95 x 4.048 + 0.95 x 0.208 = 4.043 ns
# The subtracted clock pad makes these budgets count from scan_clk at the
# core pin, so the core's tree comes out of them.
set scan_outside [list -clock clk_scan]
set data_inputs [get_ports {cam_data[*] cam_lv cam_fv host_ready spi_cs_n spi_mosi rst_n}]
set_input_delay {*}$scan_outside -max 16.78 $data_inputs
set_input_delay {*}$scan_outside -min -0.10 $data_inputs
set_output_delay {*}$scan_outside -max 20.91 [all_outputs]
set_output_delay {*}$scan_outside -min 4.04 [all_outputs]

# DESELECTED SCAN FLOP INPUTS
# scan_en holds every scan flop's SCE pin at 1, so its D input is deselected
# and has no setup or hold in this mode. The cells' Liberty gives those checks
# no scan-enable condition.
set_disable_timing -from CLK -to D [get_lib_cells */sg13g2_sdfrbpq_*]
