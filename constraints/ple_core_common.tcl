# BOARD
# The core ports are the chip's signals one to one, so they carry the board's
# driver and load. The input edge is that of the driver's own input.
set board_driver sg13g2_buf_4
set board_load_pf 10.0
set board_edge_ns 0.5

set_driving_cell -lib_cell $board_driver -pin X \
    -input_transition_rise $board_edge_ns -input_transition_fall $board_edge_ns [all_inputs]
set_load $board_load_pf [all_outputs]

# LIMITS
set_max_fanout 8 [current_design]

# MARGINS
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# CLOCK TREE
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
