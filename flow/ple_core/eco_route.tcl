# ECO ROUTING
# By default every signal wire is removed and the core is routed afresh from
# the guides of the last ECO round, as in every pass so far.
#
# ECO_ROUTE_INCREMENTAL=1 keeps the wires instead and routes only the nets
# that the rounds or the ECO's edits left without one. The detailed router
# reads a routed core's wires back and keeps every wire that breaks no rule:
# on the fourth pass's routed core, with fillers removed and nothing changed,
# its first iteration left the wire length (4,476,204 um) and the via count
# (484,922) as they were. On the per-plane tolerance ECO, with 2,237 nets to
# route beside 66,967 kept ones, it did not: the first iteration marked
# 30,764 violations (mostly shorts) and laid 5,154,928 um of wire, and the
# next two left 8,192 and 7,239, so the run was stopped. The kept nets still
# had the closed core's guides (of 1,712 nets sampled by name, only 12 had
# other guides after the rounds), so new guides were not the cause; the
# cause is not found. On a trial fifth timing ECO pass of the closed core
# (92 nets to route beside 68,153 kept), it kept the wires: 4,479,111 um
# after the first iteration. Until the ECO's case is understood, the mode
# stays off by default.
read_db $::env(ECO_IN)
set block [ord::get_db_block]
set afresh [expr {!([info exists ::env(ECO_ROUTE_INCREMENTAL)] && $::env(ECO_ROUTE_INCREMENTAL))}]

proc ::eco_signal_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lappend nets $net
  }
  return $nets
}

proc ::eco_wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return -1
  }
  return [$wire getLength]
}

if {$afresh} {
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# GLOBAL ROUTE AGAIN
# ECO_ROUTE_GLOBAL=1, with the afresh mode, routes every net globally again
# before the detailed route, in place of the last round's guides. On the
# tolerance ECO those guides came from incremental global routes around the
# closed core's kept routes and ended with congestion (GRT-0115); detailed
# routes from them, afresh or incremental, stalled at 2,969 and 5,877
# markers.
# The closed core's layer adjustments (0.5 on Metal2, 0.4 on Metal3) left the
# tolerance ECO's global route in rounds of extra iterations for over 75
# minutes; with 0.35 and 0.3 it ended in 21 minutes with an overflow of 26
# (10 on Metal2, 14 on Metal4, 2 on Metal5), which detailed routing clears.
if {$afresh && [info exists ::env(ECO_ROUTE_GLOBAL)] && $::env(ECO_ROUTE_GLOBAL)} {
  source $::env(FASTROUTE_TCL)
  set_global_routing_layer_adjustment Metal2 0.35
  set_global_routing_layer_adjustment Metal3 0.3
  global_route -allow_congestion -verbose -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt
  puts "ECO route: every net routed globally again"
  # ECO_ROUTE_ANTENNA_GRT=1 repairs antennas on the global routes, before
  # the detailed route. Without it, on the tolerance ECO's afresh route,
  # check_antennas found 131 nets after the detailed route; the repair
  # round placed 51 diodes and its detailed route began again with 11,497
  # markers after iteration 0 and 2,683, 2,022, 1,102, 900, 834, 647, 561
  # and 509 after the next eight (about 15 minutes an iteration), against
  # 2 h 38 min for the whole first route. A trial on the same global route
  # found 153 nets, put 102 jumpers on 92 nets and 75 diodes, and was still
  # routing 1,049 nets again after 35 minutes when the session's runs had
  # to end; so the mode is off until a trial ends.
  if {[info exists ::env(ECO_ROUTE_ANTENNA_GRT)] && $::env(ECO_ROUTE_ANTENNA_GRT)} {
    repair_antennas -iterations 3
    check_placement -verbose
    check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_grt_antennas.log
  }
}

# CELLS AT THE ROUTE'S LEFT VIOLATIONS
# The first detailed route of the fourth pass kept 16 shorts at one pin of a
# cell in the register fence for many iterations. Each cell under a violation
# that the last route left moves two sites west and is legalized again,
# which gives the router new pin access there, and the nets on its pins are
# routed again.
set left_report $::env(REPORTS_DIR)/5_route_drc.rpt
set nudged {}
if {[file exists $left_report]} {
  set report_file [open $left_report]
  set boxes [regexp -all -inline {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} [read $report_file]]
  close $report_file
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  foreach {match x1 y1 x2 y2} $boxes {
    set box [lmap value [list $x1 $y1 $x2 $y2] {ord::microns_to_dbu $value}]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isFiller] || [$inst isFixed]} continue
      set cell [$inst getBBox]
      if {[$cell xMax] < [lindex $box 0] || [$cell xMin] > [lindex $box 2]
          || [$cell yMax] < [lindex $box 1] || [$cell yMin] > [lindex $box 3]} continue
      if {[$inst getName] in $nudged} continue
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x - 2 * $site_width}] $y
      lappend nudged [$inst getName]
    }
  }
}
if {[llength $nudged] > 0} {
  detailed_placement
  check_placement -verbose
  foreach name $nudged {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
puts "Cells moved at the last route's violations: [llength $nudged] ([join [lrange $nudged 0 9] {, }])"

# The nets that keep their wires.
set kept [dict create]
set open 0
foreach net [::eco_signal_nets $block] {
  set length [::eco_wire_length $net]
  if {$length < 0} {
    incr open
  } else {
    dict set kept [$net getName] $length
  }
}
puts "ECO route: [expr {$afresh ? "afresh" : "incremental"}], [dict size $kept] nets keep their wires, $open nets to route"

# On the fourth pass's routed core, read back with nothing changed, the router
# marked 1,033 Metal1 and Metal2 spacing violations between the unchanged
# wires of clock nets and the cells' supply rails or pins, which the
# sign-off's DRC and routing checks had passed on that same layout. Its first
# three iterations keep them; on the fifth pass's trial (92 nets to route)
# they went 1,569, 1,149, 1,129, then 40 and 32. An incremental route stops
# after ECO_ROUTE_END_ITER iterations (default 16) and reports how many of
# the markers it leaves touch a net that this run routed.
set end_iter [expr {$afresh ? 64 : ([info exists ::env(ECO_ROUTE_END_ITER)] ? $::env(ECO_ROUTE_END_ITER) : 16)}]
set drc_report $::env(REPORTS_DIR)/5_4_eco_route_drc.rpt
set route_args [list -output_drc $drc_report -droute_end_iter $end_iter -verbose 1]
detailed_route {*}$route_args
# A copy of the routed core before antenna repair, since each repair round
# routes again from the router's first passes: on the tolerance ECO's afresh
# route (2 h 38 min to no violation at 12 threads) the first round's
# iteration 0 left 11,497 markers around 51 new diodes. A stop in a round
# then loses only that round.
write_db [file rootname $::env(ECO_OUT)]_before_antenna.odb
set antenna_round 0
while {[check_antennas] && $antenna_round < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_round
}
check_antennas

# The router writes every wire back, so a kept net's wire cannot be told
# from a new one here; the router's total wire length in the log shows how
# much was laid again.
set unrouted 0
foreach net [::eco_signal_nets $block] {
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "ECO route: [dict size $kept] nets kept their wires before the route; $unrouted nets have no wire after it"

# Markers that the route leaves, by whether they touch a net that this run
# routed (one without a kept wire) or only kept wires, supplies and cells.
set markers 0
set on_routed 0
if {[file exists $drc_report]} {
  set report_file [open $drc_report]
  set text [read $report_file]
  close $report_file
  foreach {match sources} [regexp -all -inline {srcs: ([^\n]*)} $text] {
    incr markers
    foreach {net_match name} [regexp -all -inline {net:(\S+)} $sources] {
      set name [string map {\\ ""} $name]
      if {$name ni {VDD VSS} && ![dict exists $kept $name]} {
        incr on_routed
        break
      }
    }
  }
}
puts "ECO route: $markers markers left, $on_routed of them on nets routed in this run"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(ECO_OUT)
