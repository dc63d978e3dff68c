package require json

# DESIGN AT THE SLOW CORNER
read_db $::env(CORE_ODB)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_sdc $::env(CORE_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# SUMMARY
puts "Slow corner, placement parasitics, ideal clocks with the planned latencies"
foreach clock [get_clocks *] {
  set name [get_name $clock]
  sta::redirect_string_begin
  report_checks -path_delay max -group_path_count 1 -path_group $name -format end
  set text [sta::redirect_string_end]
  puts "$name: [string trim $text]"
}
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min

# WORST PATH OF EACH UNIT
# Paths are grouped by the unit of their endpoint. Depth counts the cells on
# the data path; the dominant stage is the one with the largest delay.
sta::redirect_string_begin
report_checks -path_delay max -group_path_count 2000 -endpoint_path_count 1 -format json
set checks [dict get [json::json2dict [sta::redirect_string_end]] checks]

set worst_by_unit {}
foreach check $checks {
  set endpoint [dict get $check endpoint]
  set unit [lindex [split $endpoint /] 0]
  if {[string first / $endpoint] < 0} {
    set unit "(port)"
  }
  set slack [dict get $check slack]
  if {![dict exists $worst_by_unit $unit] || $slack < [dict get $worst_by_unit $unit slack]} {
    set points [dict get $check source_path]
    set cells {}
    set dominant ""
    set dominant_delay -1.0
    set previous ""
    foreach point $points {
      set instance [dict get $point instance]
      if {$instance ne "" && $instance ni $cells} {
        lappend cells $instance
      }
      if {$previous ne ""} {
        set delay [expr {[dict get $point arrival] - $previous}]
        if {$delay > $dominant_delay} {
          set dominant_delay $delay
          set dominant "[dict get $point pin] ([dict get $point cell])"
        }
      }
      set previous [dict get $point arrival]
    }
    dict set worst_by_unit $unit [dict create slack $slack \
      startpoint [dict get $check startpoint] endpoint $endpoint \
      depth [expr {max(0, [llength $cells] - 1)}] dominant $dominant \
      dominant_delay $dominant_delay arrival [dict get $check data_arrival_time] \
      group [dict get $check path_group]]
  }
}

puts "\nWorst setup path by endpoint unit (ns)"
set ranked {}
dict for {unit path} $worst_by_unit {
  lappend ranked [list $unit [dict get $path slack]]
}
foreach entry [lsort -real -index 1 $ranked] {
  set unit [lindex $entry 0]
  set path [dict get $worst_by_unit $unit]
  puts [format "%-16s %-14s slack %7.3f  arrival %6.3f  depth %3d" $unit [dict get $path group] \
    [expr {[dict get $path slack] * 1e9}] [expr {[dict get $path arrival] * 1e9}] [dict get $path depth]]
  puts "    from      [dict get $path startpoint]"
  puts "    to        [dict get $path endpoint]"
  puts [format "    dominant  %s, %.3f ns" [dict get $path dominant] [expr {[dict get $path dominant_delay] * 1e9}]]
}

# SLACK BY UNIT
# Every register data pin and output, grouped by the unit of the pin. Slack
# is the worst over the pin's checks, setup and recovery for max, hold and
# removal for min. host_clk carries a clock and no data, so it is left out.
set by_unit {}
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
  set name [get_full_name $pin]
  if {$name eq "host_clk"} continue
  set unit [expr {[string first / $name] < 0 ? "(ports)" : [lindex [split $name /] 0]}]
  if {[string match u_scan_out_mux_* $unit]} {
    set unit u_scan_out_mux
  }
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {![dict exists $by_unit $unit]} {
    dict set by_unit $unit [dict create wns 1e30 tns 0.0 failing 0 worst_hold 1e30 hold_failing 0 pins 0]
  }
  dict with by_unit $unit {
    incr pins
    if {[string is double -strict $setup]} {
      set wns [expr {min($wns, $setup)}]
      if {$setup < 0} {
        set tns [expr {$tns + $setup}]
        incr failing
      }
    }
    if {[string is double -strict $hold]} {
      set worst_hold [expr {min($worst_hold, $hold)}]
      if {$hold < 0} {
        incr hold_failing
      }
    }
  }
}

puts "\nSlack by unit (ns): setup WNS, TNS and failing endpoints, hold worst and failing"
puts [format "%-16s %7s %9s %8s %7s %8s %7s" unit wns tns failing hold failing pins]
dict for {unit figures} $by_unit {
  dict with figures {
    puts [format "%-16s %7.3f %9.2f %8d %7.3f %8d %7d" $unit \
      [expr {$wns > 1e29 ? 0.0 : $wns}] $tns $failing \
      [expr {$worst_hold > 1e29 ? 0.0 : $worst_hold}] $hold_failing $pins]
  }
}

# WORST PATHS IN FULL
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
