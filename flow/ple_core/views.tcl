# CORE VIEWS
# One corner and one mode per session: with several corners loaded, the fast
# view takes the slow corner's clock-to-output and would hide hold misses at
# the chip. The shift session runs first and leaves its model in the shift
# folder, and the functional session merges it into the corner's view.
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set views $::env(VIEW_DIR)
file mkdir $views $views/shift

read_db $::env(RESULTS_DIR)/6_final.odb
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}

# Mode constraints without the pads, with the tree as built
set ::clock_tree_built 1
set ::ple_core_views 1
read_sdc $::env(CORE_SDC_[string toupper $mode])
set spef $::env(OBJECTS_DIR)/views_${mode}_${corner}.spef
source [file join [file dirname [info script]] extract.tcl]
set_clock_latency -source 0 [get_clocks [dict get {func {clk_core clk_pix clk_spi} shift clk_scan} $mode]]

# SCAN FLOP CHECKS
# scan_en holds every scan enable low in functional mode and high in shift
# mode, but the library's checks on a scan flop's D and SCD pins carry no
# condition. Each mode's model leaves out the checks on the input that the
# scan mux deselects, which is exact only while every SCE pin is held.
# Otherwise the functional model relates the scan inputs (cam_data[7:0]) to
# core_clk through the first flop of each chain, and the shift model relates
# the functional inputs to scan_clk.
set enable [dict get {func 0 shift 1} $mode]
set deselected [dict get {func SCD shift D} $mode]
foreach pin [get_pins -hierarchical */SCE] {
  if {[sta::pin_sim_logic_value $pin] ne $enable} {
    utl::error FLW 963 "[get_full_name $pin] is not held at $enable in $mode mode."
  }
}
set scan_cells {}
foreach pin [get_pins -hierarchical */SCD] {
  dict set scan_cells [get_property [$pin instance] ref_name] 1
}
foreach cell [dict keys $scan_cells] {
  set_disable_timing -from CLK -to $deselected [get_lib_cells */$cell]
}
puts "Checks on $deselected disabled in [dict keys $scan_cells]"
report_worst_slack -max
report_worst_slack -min

if {$mode eq "shift"} {
  set shift_file $views/shift/ple_core_$corner.lib
  write_timing_model -library_name ple_core_${corner}_shift $shift_file
  puts "Core shift model for the $corner corner in $shift_file"
  exit
}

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

# SHIFT MODEL
# Every timing group of the shift model is related to scan_clk, or is the
# scan_clk pin's own clock tree path. They join the same pins here. The shift
# model's table templates are renamed so that they stay apart from these.
set shift_file $views/shift/ple_core_$corner.lib
if {![file exists $shift_file]} {
  utl::error FLW 964 "No shift model $shift_file: run the shift session first."
}
set view [open $shift_file]
set shift [read $view]
close $view
regsub -all {\(template_(\d+)\)} $shift {(shift_template_\1)} shift

set templates [regexp -all -inline {  lu_table_template\(shift_template_\d+\) \{[^\}]*\}\n} $shift]
set cell_start [string first "  cell (\"ple_core\")" $text]
set text "[string range $text 0 [expr {$cell_start - 1}]][join $templates ""][string range $text $cell_start end]"

set merged 0
set pin_start 0
while {[regexp -start $pin_start -indices {\n    pin\("([^"]+)"\) \{} $shift match name_range]} {
  set pin_name [string range $shift {*}$name_range]
  set pin_end [string first "\n    \}" $shift [lindex $match 1]]
  set body [string range $shift [lindex $match 1] $pin_end]
  set pin_start $pin_end

  set groups {}
  set group_start 0
  while {[set group_start [string first "      timing() \{" $body $group_start]] >= 0} {
    set group_end [string first "\n      \}" $body $group_start]
    set group [string range $body $group_start [expr {$group_end + 7}]]
    set group_start $group_end
    set related ""
    regexp {related_pin : "([^"]+)"} $group -> related
    if {$related ne "scan_clk" && !($related eq "" && $pin_name eq "scan_clk")} {
      utl::error FLW 965 "Shift model group on $pin_name is related to '$related', not scan_clk."
    }
    lappend groups $group
  }
  if {![llength $groups]} continue
  set text [insert_into_pin $text $pin_name [join $groups \n]]
  incr merged [llength $groups]

  set view_pin [string first "    pin(\"$pin_name\") \{" $text]
  set view_body [string range $text $view_pin [string first "\n    \}" $text $view_pin]]
  if {[string match "*clock : true;*" $body] && ![string match "*clock : true;*" $view_body]} {
    set direction [string first "direction : input;" $text $view_pin]
    set text [string replace $text $direction [expr {$direction + 17}] "direction : input;\n      clock : true;"]
  }
}
if {!$merged} {
  utl::error FLW 966 "The shift model $shift_file has no timing groups."
}
puts "Merged $merged shift timing groups into the $corner view"

set view [open $view_file w]
puts -nonewline $view $text
close $view

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/ple_core.lef
  write_verilog $views/ple_core.v
}
puts "Core view for the $corner corner in $views"
