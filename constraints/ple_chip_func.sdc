current_design ple_chip

# CORE CLOCK
create_clock -name clk_core -period 7.5 [get_ports core_clk]

# HOST CLOCKS
# The host divider sits inside the core, whose host_clk pin is its only visible
# point at this level, so clk_host is created there.
create_generated_clock -name clk_host -divide_by 2 \
    -source [get_ports core_clk] [get_pins u_core/host_clk]

# The forwarded clock is the divider output after the output pad, and every
# host port is timed against it at the pin.
create_generated_clock -name clk_host_out -combinational \
    -source [get_pins u_core/host_clk] [get_ports host_clk]

# PIXEL AND SPI CLOCKS
create_clock -name clk_pix -period 10.0 [get_ports cam_pclk]
create_clock -name clk_spi -period 40.0 [get_ports spi_sclk]

# MODE
# Functional mode holds the test clock muxes on their functional input.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is low in every functional cycle.
set_case_analysis 0 [get_ports scan_en]
# The tester holds scan_clk low in functional mode, where no mux selects it.
set_case_analysis 0 [get_ports scan_clk]

# CLOCK TREE
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# BOARD
# The board driver's own input edge is stated, and the slew at each input pad
# follows from that driver into the pad.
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

# CAMERA
# The camera is source synchronous, and its budget holds at the pins (the port
# plan's "input 1.0 / 4.0 ns at the pin"): data and cam_pclk leave the camera
# together, so the delays count from cam_pclk at its own pin, and the capture
# clock carries its input pad and the core's tree. This is pin timing, which
# the sign-off's port rules take at pads. The core's constraints carry the
# same budget through the pads to cam_pclk at the core pin, and the core was
# closed against that reference, with the delay cells that its hold repair
# put on these inputs.
# Referred to the mean clk_pix arrival at the registers instead, the budget
# would lose the tree's insertion delay (about 3 ns at slow), which the camera
# never sees, and would no longer be the budget the core was built to.
set camera_inputs [get_ports {cam_data[*] cam_lv cam_fv}]
set_input_delay -clock clk_pix -max 4.0 $camera_inputs
set_input_delay -clock clk_pix -min 1.0 $camera_inputs

# HOST
set host_outputs [get_ports {host_data[*] host_valid host_fs}]
set_output_delay -clock clk_host_out -max 9.8 $host_outputs
set_output_delay -clock clk_host_out -min 0.0 $host_outputs
set_input_delay -clock clk_host_out -max 9.8 [get_ports host_ready]
set_input_delay -clock clk_host_out -min 0.0 [get_ports host_ready]

# SPI
# The budget is given at the pins, so it counts from spi_sclk at its pin. From
# the mean clk_spi arrival it would leave out the pad and the core's SPI tree,
# which hid hold misses at the inputs.
set spi_budget [expr {0.45 * 40.0}]
set_input_delay -clock clk_spi -max $spi_budget [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock clk_spi -min 0.0 [get_ports {spi_cs_n spi_mosi}]
set_output_delay -clock clk_spi -max $spi_budget [get_ports spi_miso]
set_output_delay -clock clk_spi -min 0.0 [get_ports spi_miso]

# spi_cs_n also reaches the core's two-flop synchronizer on clk_core, which
# holds the SPI logic in reset. As in the core's constraints, that crossing is
# bounded by the SPI input budget plus one core period and has no hold check.
set_max_delay [expr {$spi_budget + 7.5}] -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_clocks clk_core]
set_false_path -hold -from [get_ports spi_cs_n] -to [get_clocks clk_core]

# RESET
# rst_n asserts asynchronously and is released through a synchronizer in each
# domain, so it has no clock. The bound is the core's 7.5 ns plus 1.5 ns for the
# input pad and its wire to the core, and there is no hold.
set_max_delay 9.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
