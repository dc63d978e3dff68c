current_design ple_chip

# SCAN CLOCK
create_clock -name clk_scan -period 40.0 [get_ports scan_clk]

# MODE
# Shift mode selects scan_clk at every test clock mux.
set_case_analysis 1 [get_ports test_mode]
# Scan enable is high throughout the shift, which also holds every clock gate open.
set_case_analysis 1 [get_ports scan_en]
# The tester holds the functional clocks low during the shift, where no mux selects them.
set_case_analysis 0 [get_ports {core_clk cam_pclk spi_sclk}]
# The core view's host port arcs count from its host_clk pin, which carries the
# divided core clock in functional mode only. During the shift that pin carries
# the divider flop's scan bit, which no tester compare uses, while the host
# registers take scan_clk through their test mux and the view's scan_clk arcs
# time them. The pin is held low here to keep the functional arcs out.
set_case_analysis 0 [get_pins u_core/host_clk]

# CLOCK TREE
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# BOARD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X \
    -input_transition_rise 0.5 -input_transition_fall 0.5 [all_inputs]
set_load 10.0 [all_outputs]

# LIMITS
set_max_fanout 8 [current_design]

# MARGINS
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SCAN PORTS
# Every data port takes 40% of the scan period each way, counted from scan_clk
# at its pin. From the mean clk_scan arrival it would leave out the pad and the
# core's scan tree, which hid hold misses at the inputs.
set scan_budget [expr {0.40 * 40.0}]
set data_inputs [get_ports {cam_data[*] cam_lv cam_fv host_ready spi_cs_n spi_mosi rst_n}]
set_input_delay -clock clk_scan -max $scan_budget $data_inputs
set_input_delay -clock clk_scan -min 0.0 $data_inputs
set_output_delay -clock clk_scan -max $scan_budget [all_outputs]
set_output_delay -clock clk_scan -min 0.0 [all_outputs]
