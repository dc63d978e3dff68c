source [file join [file dirname [info script]] levels.tcl]

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
set signoff_views [expr {$::env(FLAT_DEVELOPMENT) eq "0"}]
file mkdir $reports

# DESIGN
read_corner_libraries $corner
read_flat_netlists $::env(FLAT_CHIP) $::env(FLAT_CORE)
if {$::env(FLAT_SPEF) ne ""} {
  read_spef $::env(FLAT_SPEF)
} elseif {$signoff_views} {
  error "signed-off views need their parasitics"
}

# CONSTRAINTS
# Signed-off views carry a built tree, so the SDC takes its propagated branch.
if {$signoff_views} { set ::clock_tree_built 1 }
read_sdc constraints/ple_chip_$mode.sdc
flat_inner_constraints $mode
if {$signoff_views} { set_propagated_clock [all_clocks] }

# A load or drive set after the parasitics is timed wrongly until they are
# read again, so they are read again once every constraint stands, as the
# sign-off sessions do.
if {$::env(FLAT_SPEF) ne ""} { read_spef $::env(FLAT_SPEF) }
set_operating_conditions -analysis_type on_chip_variation

# SLACK
# Figures go to flat_timing.py as lines "FLAT name value".
proc figure {name value} {
  if {![string is double -strict $value] || abs($value) > 1e20} { set value none }
  puts "FLAT $name $value"
}

figure setup_wns [worst_slack -max]
figure setup_tns [total_negative_slack -max]
figure hold_wns [worst_slack -min]
figure hold_tns [total_negative_slack -min]

# COMPLETENESS
# host_clk is the forwarded clock itself, so it is no data endpoint.
with_output_to_variable setup_report { check_setup -verbose -no_clock -unconstrained_endpoints }
set unclocked 0
set unconstrained 0
set counting ""
foreach line [split $setup_report \n] {
  if {[string match "*unclocked register*" $line]} { set counting unclocked; continue }
  if {[string match "*unconstrained endpoint*" $line]} { set counting unconstrained; continue }
  set name [string trim $line]
  if {$counting eq "" || $name eq "" || $name eq "host_clk"} continue
  incr $counting
}
figure unclocked $unclocked
figure unconstrained $unconstrained

# PARASITICS
# A driver without parasitics is accepted only where its net has no wire: it
# drives nothing (tree dummy loads, unread macro outputs, unused tie cells), or
# it joins a chip port to its pad cell and the bond pad above it. Any other is
# listed, and fails the check.
proc wireless_net {pin} {
  set net [expr {[$pin is_top_level_port] ? [[$pin term] net] : [$pin net]}]
  if {$net eq "NULL"} { return unconnected }
  set others 0
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {$other eq $pin || [$other is_top_level_port]} continue
    incr others
    set cell [[$other instance] liberty_cell]
    if {$cell eq "NULL" && [string match bondpad_* [get_name [[$other instance] cell]]]} continue
    if {$cell ne "NULL" && [string match sg13g2_IOPad* [get_name $cell]] && [get_name [$other port]] eq "pad"} continue
    $pins finish
    return ""
  }
  $pins finish
  return [expr {$others ? "bond pad" : "no load"}]
}

if {$::env(FLAT_SPEF) ne ""} {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set kind ""
  set wireless [dict create]
  set missing {}
  set parasitics_report [open $reports/parasitics.rpt w]
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (unannotated|partially)} $line -> kind]} continue
    set name [string trim $line]
    if {$kind eq "" || $name eq ""} continue
    set pin [sta::find_pin $name]
    set reason [expr {$kind eq "partially" ? "partial" : ($pin eq "NULL" ? "not found" : [wireless_net $pin])}]
    if {$reason in {"" "partial" "not found"}} {
      lappend missing $name
      puts $parasitics_report "missing $name [expr {$reason eq "" ? "has loads" : $reason}]"
    } else {
      dict incr wireless $reason
      puts $parasitics_report "no wire ($reason) $name"
    }
  }
  close $parasitics_report
  if {$kind eq ""} { error "report_parasitic_annotation gave no count" }
  foreach reason {"no load" "bond pad" unconnected} {
    figure "wireless_[string map {{ } _} $reason]" [expr {[dict exists $wireless $reason] ? [dict get $wireless $reason] : 0}]
  }
  figure missing_parasitics [llength $missing]
  foreach name $missing { puts "FLAT_MISSING $name" }
}

# HOST PORT
# The host port is the case of finding R8: host_ready is captured by the late
# clk_host branch, and the outputs pay for that branch.
if {$mode eq "func"} {
  set host_outputs [get_ports {host_data[*] host_valid host_fs}]
  foreach {name side from to} [list \
      host_ready_setup max [get_ports host_ready] {} \
      host_ready_hold min [get_ports host_ready] {} \
      host_outputs_setup max {} $host_outputs \
      host_outputs_hold min {} $host_outputs] {
    set arguments [list -path_delay $side]
    if {$from ne ""} { lappend arguments -from $from }
    if {$to ne ""} { lappend arguments -to $to }
    set ends [find_timing_paths {*}$arguments]
    if {[llength $ends]} {
      figure $name [get_property [lindex $ends 0] slack]
    } else {
      figure $name none
    }
  }
  report_checks -from [get_ports host_ready] -path_delay min_max -format full_clock_expanded \
    > $reports/host_ready.rpt
  report_checks -to $host_outputs -path_delay min_max -format full_clock_expanded \
    > $reports/host_outputs.rpt
}

# SPI AND SCAN PORTS
# Their budgets count from spi_sclk and scan_clk at the pins, so each port's
# worst setup and hold is given on its own.
if {$mode eq "func"} {
  set port_checks [list spi_inputs [get_ports {spi_cs_n spi_mosi}] {} spi_output {} [get_ports spi_miso]]
} else {
  set port_checks [list scan_inputs [all_inputs -no_clocks] {} scan_outputs {} [all_outputs]]
}
foreach {name from to} $port_checks {
  foreach side {max min} suffix {setup hold} {
    set arguments [list -path_delay $side]
    if {$from ne ""} { lappend arguments -from $from }
    if {$to ne ""} { lappend arguments -to $to }
    set ends [find_timing_paths {*}$arguments]
    if {[llength $ends]} {
      figure ${name}_$suffix [get_property [lindex $ends 0] slack]
    } else {
      figure ${name}_$suffix none
    }
  }
  if {$from ne ""} {
    report_checks -from $from -path_delay min_max -format full_clock_expanded > $reports/$name.rpt
  } else {
    report_checks -to $to -path_delay min_max -format full_clock_expanded > $reports/$name.rpt
  }
}

# PATHS
# The worst paths first, over all path groups, each endpoint once.
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded > $reports/setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded > $reports/hold.rpt
puts $setup_report
puts "FLAT done 1"
