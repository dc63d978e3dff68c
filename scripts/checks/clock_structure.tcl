source [file join [file dirname [info script]] levels.tcl]

set level $::env(CLOCK_LEVEL)
set corner $::env(CLOCK_CORNER)

# DESIGN
read_corner_libraries $corner
if {$level eq "chip"} {
  read_flat_netlists $::env(CLOCK_CHIP) $::env(CLOCK_CORE)
} else {
  if {![file exists $::env(CLOCK_CORE)/layout/final.v]} { error "missing netlist $::env(CLOCK_CORE)/layout/final.v" }
  read_verilog $::env(CLOCK_CORE)/layout/final.v
  link_design ple_core
}
if {$::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} elseif {$::env(CLOCK_DEVELOPMENT) eq "0"} {
  error "signed-off views need their parasitics"
}

# CONSTRAINTS
# The structure is that of the functional clocks, with the tree built.
set ::clock_tree_built 1
if {$level eq "chip"} {
  read_sdc constraints/ple_chip_func.sdc
  flat_inner_constraints func
} else {
  read_sdc constraints/ple_core_func.sdc
}
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# ARRIVALS
# The arrival of a clock pin's rising edge, less the time of the clock edge
# that launched it, midway between its early and late value.
proc arrival {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> name mark]} continue
      if {$name ne $clock} continue
      set edges [[sta::find_clock $name] waveform]
      lappend times [expr {[$path arrival] - [lindex $edges [expr {$mark eq "^" ? 0 : 1}]]}]
    }
    $paths finish
  }
  if {![llength $times]} { return "" }
  return [expr {1e9 * ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# REGISTERS
# Clock gates and the divider feed clocks, so they are not sinks of the tree.
set registers [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [$pin instance]
  if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} continue
  set feeds_clock 0
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $output]} { set feeds_clock 1 }
  }
  if {$feeds_clock} continue
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set time [arrival $pin $name]
    if {$time ne ""} { dict set registers [get_full_name $cell] $name $time }
  }
}

# INSERTION DELAY AND SKEW PER CLOCK
set per_clock [dict create]
dict for {cell clocks} $registers {
  dict for {name time} $clocks { dict lappend per_clock $name $time }
}
dict for {name times} $per_clock {
  puts [format "CLOCK %s %d %.4f %.4f %.4f" $name [llength $times] \
    [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times]]
}

# HOST BRANCH
# Every clk_host register against the forwarded clock where it leaves the
# core at host_clk. The chip sees that point at the input of its host_clk pad,
# after the route from the core pin, and the pad's output is shown beside it.
set port_pin [sta::get_port_pin_error host_clk [get_ports host_clk]]
if {$level eq "chip"} {
  set forwarded [list]
  foreach cell [get_cells -of_objects [get_nets host_clk]] {
    lappend forwarded {*}[get_pins -of_objects $cell -filter "direction == input"]
  }
  set forwarded_clock clk_host
} else {
  set forwarded [list $port_pin]
  set forwarded_clock clk_host_out
}
set forwarded_time ""
foreach pin $forwarded {
  set time [arrival $pin $forwarded_clock]
  if {$time ne ""} {
    set forwarded_time $time
    puts [format "FORWARDED %s %.4f" [get_full_name $pin] $time]
    break
  }
}
if {$level eq "chip"} {
  set time [arrival $port_pin clk_host_out]
  if {$time ne ""} { puts [format "PAD host_clk %.4f" $time] }
}
if {[dict exists $per_clock clk_host] && $forwarded_time ne ""} {
  set late [lmap time [dict get $per_clock clk_host] { expr {$time - $forwarded_time} }]
  puts [format "HOST %d %.4f %.4f %.4f" [llength $late] \
    [tcl::mathfunc::min {*}$late] [mean $late] [tcl::mathfunc::max {*}$late]]
}

# SRAM CLOCK PINS
# Each clocked pin of a macro against the registers that drive its inputs and
# capture its outputs on the same clock.
foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*" *] {
  set inputs [get_pins -of_objects $macro -filter "direction == input"]
  set outputs [get_pins -of_objects $macro -filter "direction == output"]
  set around {}
  foreach cell [concat \
      [get_fanin -to $inputs -startpoints_only -only_cells -flat] \
      [get_fanout -from $outputs -endpoints_only -only_cells -flat]] {
    set name [get_full_name $cell]
    if {[dict exists $registers $name]} { lappend around $name }
  }
  foreach pin [get_pins -of_objects $macro -filter "is_clock"] {
    foreach clock [all_clocks] {
      set clock_name [get_name $clock]
      set time [arrival $pin $clock_name]
      if {$time eq ""} continue
      set neighbours [lmap name [lsort -unique $around] {
        if {![dict exists $registers $name $clock_name]} continue
        dict get $registers $name $clock_name
      }]
      if {![llength $neighbours]} {
        puts "SRAM [get_full_name $pin] $clock_name 0 none"
        continue
      }
      puts [format "SRAM %s %s %d %.4f" [get_full_name $pin] $clock_name [llength $neighbours] \
        [expr {[mean $neighbours] - $time}]]
    }
  }
}
puts "CLOCK_DONE"
