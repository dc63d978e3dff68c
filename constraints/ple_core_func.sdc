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
# timed against it at the pin. The timing view refers the host ports to
# clk_host instead, because a clock created on an output port gives host_clk
# an arc to itself in the view and leaves the host ports without arcs.
if {[info exists ::ple_core_views] && $::ple_core_views} {
    set host_reference clk_host
} else {
    create_generated_clock -name clk_host_out -divide_by 2 \
        -source [get_ports core_clk] [get_ports host_clk]
    set host_reference clk_host_out
}

# PIXEL AND SPI CLOCKS
create_clock -name clk_pix -period 10.0 [get_ports cam_pclk]
create_clock -name clk_spi -period 40.0 [get_ports spi_sclk]

# MODE
# Functional mode holds the test clock muxes on their functional input and
# the clock gates' test enables low.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is low in every functional cycle. The flow's own constraints
# leave it free, so that its buffer tree is built and the shift paths get
# their hold repair.
if {!([info exists ::ple_scan_enable_free] && $::ple_scan_enable_free)} {
    set_case_analysis 0 [get_ports scan_en]
}
# With scan_en low, every scan flop's SCD input is deselected and has no
# setup or hold in this mode. The cells' Liberty gives those checks no
# scan-enable condition, and the shift-mode hold buffers on the scan inputs
# would otherwise read as a 4 ns miss of the camera's crossing bound. The
# flow keeps the checks, so that its hold repair reaches the shift paths.
if {!([info exists ::ple_scan_enable_free] && $::ple_scan_enable_free)} {
    set_disable_timing -from CLK -to SCD [get_lib_cells */sg13g2_sdfrbpq_*]
}
# The tester holds scan_clk low in functional mode, where no mux selects it.
# The flow leaves it free, so that its wire to the four test muxes is buffered.
if {!([info exists ::ple_scan_clock_free] && $::ple_scan_clock_free)} {
    set_case_analysis 0 [get_ports scan_clk]
}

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

# PORT BUDGETS
# The chip's budgets hold at its pins, and each one is carried here through
# the pads at the slow corner with 5% derates, late x1.05 and early x0.95.
# OpenSTA adds only the load-dependent part of a driving cell's delay, so each
# input delay carries its pad's own delay. Pad delays (slow corner, 1.08 V):
#   sg13g2_IOPadIn, p2c into 0.02 to 0.13 pF    rising 0.125 to 0.252 ns, falling 0.774 to 0.929 ns
#   sg13g2_IOPadOut16mA, pad into 10 pF         rising 4.281 to 4.465 ns, falling 4.048 to 4.080 ns
# The p2c loads (80 to 720 um of route) and the c2p edges (0.1 to 0.4 ns) are
# estimates from the chip floorplan until the pad-to-pin nets are routed.
# Maxima are rounded up and minima down to 10 ps.

# CAMERA
# The camera is source synchronous, so its budget counts from cam_pclk at the
# core pin, behind its own input pad (0.144 ns rising at 175 um of route).
#   max 4.0 + 1.05 x 0.929 - 0.95 x 0.144 = 4.839 ns
#   min 1.0 + 0.95 x 0.125 - 1.05 x 0.144 = 0.968 ns
set camera_inputs [get_ports {cam_data[*] cam_lv cam_fv}]
set_input_delay -clock clk_pix -max 4.84 $camera_inputs
set_input_delay -clock clk_pix -min 0.96 $camera_inputs

# HOST
# The forwarded clock and the host outputs each pass a 16 mA pad into 10 pF,
# so the clock's pad offsets the data's, less the spread of the two.
#   max 9.8 + 1.05 x 4.465 - 0.95 x 4.281 = 10.421 ns
#   min 0.0 - (1.05 x 4.465 - 0.95 x 4.048) = -0.843 ns
set host_outputs [get_ports {host_data[*] host_valid host_fs}]
set_output_delay -clock $host_reference -max 10.43 $host_outputs
set_output_delay -clock $host_reference -min -0.85 $host_outputs

# host_ready comes back through the forwarded clock's output pad and its own
# input pad (0.801 ns falling, 0.144 ns rising at 165 um of route). The
# maximum lies beyond the 15 ns period, which the late clk_host branch pays.
#   max 9.8 + 1.05 x 4.465 + 1.05 x 0.801 = 15.329 ns
#   min 0.0 + 0.95 x 4.281 + 0.95 x 0.144 = 4.204 ns
# This budget alone is taken at each corner. The late branch is made of
# cells, which are about twice as fast at the fast corner, while the two
# pads' 5.3 ns of the slow corner would stay fixed, so a slow-corner budget
# fails at the fast corner by the amount the pads gain there. Pad delays
# from the I/O library's tables at the same loads and edges:
#   typical  max 9.8 + 1.05 x 2.741 + 1.05 x 0.596 = 13.304 ns
#            min 0.0 + 0.95 x 2.604 + 0.95 x 0.092 = 2.561 ns
#   fast     max 9.8 + 1.05 x 1.963 + 1.05 x 0.453 = 12.337 ns
#            min 0.0 + 0.95 x 1.841 + 0.95 x 0.058 = 1.804 ns
# Sign-off names its corner's role, the timing ECO its corner, and the flow,
# which loads both corners at once, takes the slow budget.
set host_ready_budget {slow {15.33 4.20} typical {13.31 2.56} fast {12.34 1.80}}
set port_corner slow
if {[info exists ::env(SIGNOFF_ROLE)]} {
    set port_corner $::env(SIGNOFF_ROLE)
} elseif {[info exists ::env(ECO_CORNER)]} {
    set port_corner [string map {typ typical} $::env(ECO_CORNER)]
}
lassign [dict get $host_ready_budget $port_corner] host_ready_max host_ready_min
set_input_delay -clock $host_reference -max $host_ready_max [get_ports host_ready]
set_input_delay -clock $host_reference -min $host_ready_min [get_ports host_ready]

# host_clk carries clk_host_out and no data, since the divider's path to the
# pin is the clock network. The delay, referred to clk_core, only marks the
# pin as constrained for check_setup.
set_output_delay -clock clk_core 0.0 [get_ports host_clk]

# SPI
# spi_sclk reaches the core behind its input pad (0.163 ns rising at 270 um),
# as do spi_cs_n and spi_mosi (0.02 to 0.05 pF). spi_miso passes an output pad.
#   inputs max 18.0 + 1.05 x 0.827 - 0.95 x 0.163 = 18.713 ns
#   inputs min 0.0 + 0.95 x 0.125 - 1.05 x 0.163 = -0.052 ns
#   spi_miso max 18.0 + 1.05 x 4.465 + 1.05 x 0.163 = 22.859 ns
#   spi_miso min 0.95 x 4.048 + 0.95 x 0.163 = 4.000 ns
# The subtracted clock pad makes these budgets count from spi_sclk at the
# core pin, as the camera's do, so the core's SPI tree comes out of them.
set spi_outside [list -clock clk_spi]
set_input_delay {*}$spi_outside -max 18.72 [get_ports {spi_cs_n spi_mosi}]
set_input_delay {*}$spi_outside -min -0.06 [get_ports {spi_cs_n spi_mosi}]
set_output_delay {*}$spi_outside -max 22.86 [get_ports spi_miso]
set_output_delay {*}$spi_outside -min 4.00 [get_ports spi_miso]

# spi_cs_n also reaches a core synchronizer. Its arrival there carries the SPI
# input delay, so the bound is that delay plus one core period.
set_max_delay [expr {18.72 + 7.5}] -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_clocks clk_core]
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

# The scan chains join the pixel and host domains through lockup latches, and
# no functional path does. The flow keeps the scan data checks, so there the
# link is bounded like the other crossings; sign-off's functional mode has no
# such path.
if {[info exists ::ple_scan_enable_free] && $::ple_scan_enable_free} {
    set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_pix] -to [get_clocks clk_host]
    set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks clk_host]
}
