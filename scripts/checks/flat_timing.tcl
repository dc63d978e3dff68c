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
with_output_to_variable annotation { report_parasitic_annotation }
set unannotated none
regexp {Found (\d+) unannotated} $annotation -> unannotated
puts "FLAT unannotated $unannotated"

# CONSTRAINTS
# Signed-off views carry a built tree, so the SDC takes its propagated branch.
if {$signoff_views} { set ::clock_tree_built 1 }
read_sdc constraints/ple_chip_$mode.sdc
flat_inner_constraints $mode
if {$signoff_views} { set_propagated_clock [all_clocks] }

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

# PATHS
# The worst paths first, over all path groups, each endpoint once.
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded > $reports/setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded > $reports/hold.rpt
puts $setup_report
puts "FLAT done 1"
