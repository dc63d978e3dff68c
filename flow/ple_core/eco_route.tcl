# ECO ROUTING
# In a new session the detailed router routes every net again, and it cannot
# read back the off-grid jogs of its own wires at the SRAM pins and the core's
# ports (DRT-1010). Every signal wire is therefore removed and the core routed
# afresh from the guides of the last ECO round.
read_db $::env(ECO_IN)
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# CELLS AT THE ROUTE'S LEFT VIOLATIONS
# The first detailed route of the fourth pass kept 16 shorts at one pin of a
# cell in the register fence for many iterations. Each cell under a violation
# that the last route left moves two sites west and is legalized again,
# which gives the router new pin access there. The wires are all routed again
# below.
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
}
puts "Cells moved at the last route's violations: [llength $nudged] ([join [lrange $nudged 0 9] {, }])"

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
set antenna_round 0
while {[check_antennas] && $antenna_round < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_round
}
check_antennas

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(ECO_OUT)
