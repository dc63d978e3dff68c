foreach library $::env(PAD_LIBS) {
  read_liberty $library
}
read_verilog $::env(PAD_NETLIST)
link_design pad_ring
set_cmd_units -time ns -capacitance pF

# BOARD LOAD
# 10 pF on the pad and a 0.2 ns edge at c2p.
set_load 10 [get_ports pad]
set_input_transition 0.2 [get_ports data]

foreach instance [get_cells *] {
  set cell [get_property $instance liberty_cell]
  puts "PAD_CELL [get_name $instance] [get_name $cell] [get_name [get_property $cell library]]"
}

# The slower edge is the max path, the faster the min path.
foreach side {max min} {
  set path [lindex [find_timing_paths -from [get_ports data] -to [get_ports pad] -unconstrained -path_delay $side] 0]
  puts "PAD_DELAY $side [get_property [lindex [get_property $path points] end] arrival]"
}
report_dcalc -from u_pad/c2p -to u_pad/pad -max -digits 4
