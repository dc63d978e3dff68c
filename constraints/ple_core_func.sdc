current_design ple_core

# CORE CLOCK
create_clock -name clk_core -period 7.5 [get_ports core_clk]

# HOST CLOCKS
# clk_host is created on the host test mux output, after the divider flop.
# Its source is the core clock port, because OpenSTA does not finish the
# latency search from the divider's own clock pin.
create_generated_clock -name clk_host -divide_by 2 -source [get_ports core_clk] \
    [get_pins u_clocks/u_host_mux/u_cell/X]

# The forwarded clock leaves straight from the divider, and every host port is
# timed against it at the pin.
create_generated_clock -name clk_host_out -divide_by 2 \
    -source [get_ports core_clk] [get_ports host_clk]

# PIXEL AND SPI CLOCKS
create_clock -name clk_pix -period 10.0 [get_ports cam_pclk]
create_clock -name clk_spi -period 40.0 [get_ports spi_sclk]

# MODE
# Functional mode holds the test clock muxes on their functional input and
# the clock gates' test enables low.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is low in every functional cycle.
set_case_analysis 0 [get_ports scan_en]
# The tester holds scan_clk low in functional mode, where no mux selects it.
set_case_analysis 0 [get_ports scan_clk]

source constraints/ple_core_common.tcl
source /opt/signoff/sdc.tcl

# PLANNED SKEW BEFORE THE TREE
# The tree makes the clk_host branch about 1 ns late, so that host_ready keeps
# its setup margin, and runs the SRAM clock pins about 1 ns early, which pays
# the macro input hold. Ideal latencies stand in for both until it is built.
if {!([info exists ::clock_tree_built] && $::clock_tree_built)} {
    set_clock_latency 1.0 [get_clocks clk_host]
    foreach sram [all_registers -cells] {
        if {[string match RM_IHPSG13_* [get_property $sram ref_name]]} {
            set_clock_latency -1.0 [get_pins [get_full_name $sram]/*_CLK]
        }
    }
}

# CAMERA
# The camera is source synchronous, so its budget counts from cam_pclk at the pin.
set camera_inputs [get_ports {cam_data[*] cam_lv cam_fv}]
set_input_delay -clock clk_pix -max 4.0 $camera_inputs
set_input_delay -clock clk_pix -min 1.0 $camera_inputs

# HOST
set host_outputs [get_ports {host_data[*] host_valid host_fs}]
set_output_delay -clock clk_host_out -max 9.8 $host_outputs
set_output_delay -clock clk_host_out -min 0.0 $host_outputs
set_input_delay -clock clk_host_out -max 9.8 [get_ports host_ready]
set_input_delay -clock clk_host_out -min 0.0 [get_ports host_ready]

# The host_clk pin is where clk_host_out is defined, so its delay is referred
# to clk_core, which clocks the divider. The divider's path to the pin is the
# forwarded clock itself, not data that the host captures, so it is not checked.
set_output_delay -clock clk_core 0.0 [get_ports host_clk]
set_false_path -to [get_ports host_clk]

# SPI
set spi_budget [expr {0.45 * 40.0}]
set spi_outside [at_mean_arrival clk_spi]
set_input_delay {*}$spi_outside -max $spi_budget [get_ports {spi_cs_n spi_mosi}]
set_input_delay {*}$spi_outside -min 0.0 [get_ports {spi_cs_n spi_mosi}]
set_output_delay {*}$spi_outside -max $spi_budget [get_ports spi_miso]
set_output_delay {*}$spi_outside -min 0.0 [get_ports spi_miso]

# spi_cs_n also reaches a core synchronizer. Its arrival there carries the SPI
# input delay, so the bound is that budget plus one core period.
set_max_delay [expr {$spi_budget + 7.5}] -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_clocks clk_core]
set_false_path -hold -from [get_ports spi_cs_n] -to [get_clocks clk_core]

# RESET
# rst_n asserts asynchronously and is released through a synchronizer in each
# domain. It is referred to clk_core only to give it an arrival, is bounded to
# one core period, and has no hold.
set_input_delay -clock clk_core 0.0 [get_ports rst_n]
set_max_delay 7.5 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# CLOCK CROSSINGS
# clk_pix, clk_core and clk_spi are asynchronous. The pixel FIFO crosses by
# Gray pointers and the SPI requests and replies by toggle synchronizers with
# held data, so each crossing is bounded to the faster clock's period, and
# hold across it has no meaning.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_pix] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks clk_core]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_pix]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_pix]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_spi] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_spi] -to [get_clocks clk_core]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_spi]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_spi]
