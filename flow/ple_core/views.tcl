# CORE VIEWS
# One corner per session: with several corners loaded, the fast view takes the
# slow corner's clock-to-output and would hide hold misses at the chip.
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
file mkdir $views

read_db $::env(RESULTS_DIR)/6_final.odb
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}

# Functional constraints without the pads, with the tree as built
set ::clock_tree_built 1
set ::ple_core_views 1
read_sdc $::env(CORE_SDC_FUNC)
read_spef $::env(RESULTS_DIR)/6_final.spef
set_clock_latency -source 0 [get_clocks {clk_core clk_pix clk_spi}]
report_worst_slack -max
report_worst_slack -min

set view_file $views/ple_core_$corner.lib
write_timing_model -library_name ple_core_$corner $view_file

# HOST PORT ARCS
# write_timing_model relates a port only to clocks created on input ports, and
# the host ports are launched and captured by clk_host, which the divider makes
# inside the core. Their arcs are measured here without derates or
# uncertainty and related to host_clk, where the chip creates clk_host. The
# host_clk pin is taken to carry 0.1 pF at the chip (its pad and route).
unset_timing_derate
set_clock_uncertainty 0.0 [all_clocks]
set host_outputs {host_data[*] host_valid host_fs}
set_load 0.1 [get_ports host_clk]
# The input delay is counted from clk_host at the host mux, whose arrival there
# is taken off again.
set_input_delay -clock clk_host 0.0 [get_ports host_ready]

proc path_value {property args} {
  set ends [find_timing_paths {*}$args]
  if {[llength $ends] != 1} {
    utl::error FLW 960 "No single path for $args."
  }
  return [expr {[[lindex $ends 0] $property] * 1e9}]
}

proc liberty_values {values} {
  return "\"[join [lmap value $values {format %.5f $value}] ,]\""
}

set host_clk_arrival [path_value data_arrival_time -rise_to [get_ports host_clk] -path_delay max]
puts "host_clk rises [format %.3f $host_clk_arrival] ns after core_clk"

set view [open $view_file]
set text [read $view]
close $view
if {![regexp {lu_table_template\(template_1\) \{\s*variable_1 : total_output_net_capacitance;\s*index_1\("([^"]+)"\)} $text -> load_axis]} {
  utl::error FLW 961 "No load template in $view_file."
}
set loads [lmap value [split $load_axis ,] {string trim $value}]

proc insert_into_pin {text pin_name arcs} {
  set start [string first "    pin(\"$pin_name\") \{" $text]
  if {$start < 0} {
    utl::error FLW 962 "Pin $pin_name is not in the view."
  }
  set end [string first "\n    \}" $text $start]
  return [string replace $text $end $end "\n$arcs\n"]
}

# Outputs: clock-to-output from host_clk, one table per edge over the load axis
array set delays {}
array set slews {}
foreach load $loads {
  set_load $load [get_ports $host_outputs]
  foreach port [get_ports $host_outputs] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      set arrival [path_value data_arrival_time -${edge}_to $port -path_delay max]
      lappend delays($name,$edge) [expr {$arrival - $host_clk_arrival}]
      lappend slews($name,$edge) [get_property $port slew_max_$edge]
    }
  }
}
foreach port [get_ports $host_outputs] {
  set name [get_full_name $port]
  set arcs "      timing() \{\n        related_pin : \"host_clk\";\n        timing_type : rising_edge;\n"
  foreach {table edge source} {cell_rise rise delays rise_transition rise slews cell_fall fall delays fall_transition fall slews} {
    append arcs "        $table\(template_1\) \{\n          index_1([liberty_values $loads]);\n"
    append arcs "          values([liberty_values [set ${source}($name,$edge)]]);\n        \}\n"
  }
  append arcs "      \}"
  set text [insert_into_pin $text $name $arcs]
}

# host_ready: setup and hold at the clk_host registers, referred to host_clk
set arcs ""
foreach {timing_type path_delay} {setup_rising max hold_rising min} {
  append arcs "      timing() \{\n        related_pin : \"host_clk\";\n        timing_type : $timing_type;\n"
  foreach edge {rise fall} {
    set arrival [expr {[path_value data_arrival_time -from [get_ports host_ready] -${edge}_to [all_registers -data_pins] -path_delay $path_delay]
      - [get_property [get_pins u_clocks/u_host_mux/u_cell/X] arrival_${path_delay}_rise]}]
    set capture [path_value target_clk_delay -from [get_ports host_ready] -${edge}_to [all_registers -data_pins] -path_delay $path_delay]
    set margin [path_value margin -from [get_ports host_ready] -${edge}_to [all_registers -data_pins] -path_delay $path_delay]
    if {$timing_type eq "setup_rising"} {
      set value [expr {$arrival + $margin - ($capture - $host_clk_arrival)}]
    } else {
      set value [expr {$capture + $margin - $host_clk_arrival - $arrival}]
    }
    puts "host_ready $timing_type $edge: [format %.3f $value] ns against host_clk (path [format %.3f $arrival], capture clock [format %.3f $capture], [format %.3f $margin])"
    append arcs "        ${edge}_constraint(scalar) \{\n          values(\"[format %.5f $value]\");\n        \}\n"
  }
  append arcs "      \}\n"
}
set text [insert_into_pin $text host_ready [string trimright $arcs]]

set view [open $view_file w]
puts -nonewline $view $text
close $view

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/ple_core.lef
  write_verilog $views/ple_core.v
}
puts "Core view for the $corner corner in $views"
