# LEGALITY
check_placement -verbose

# CORE MACRO
set block [ord::get_db_block]
set die_box [$block getDieArea]
set core [$block findInst u_core]
set core_box [$core getBBox]
set west [expr {[$core_box xMin] - [$die_box xMin]}]
set east [expr {[$die_box xMax] - [$core_box xMax]}]
set south [expr {[$core_box yMin] - [$die_box yMin]}]
set north [expr {[$die_box yMax] - [$core_box yMax]}]
if {[$core getOrient] ne "R0" || $west != $east || $south != $north} {
  utl::error FLW 920 "u_core is at [$core getLocation] [$core getOrient], not centred and unrotated."
}

# PAD RING
# Every pad on a side must keep I/O filler between itself and its neighbours. The I/O rows snap to whole
# microns, so a pad may lie up to 1 um deeper than the nominal 320 um from its edge.
foreach side {west north east south} {
  set spans {}
  foreach inst [$block getInsts] {
    if {![string match u_pad_* [$inst getName]]} continue
    set box [$inst getBBox]
    set reach [ord::microns_to_dbu 321]
    set on_side [dict get [dict create \
      west [expr {[$box xMax] <= [$die_box xMin] + $reach}] \
      east [expr {[$box xMin] >= [$die_box xMax] - $reach}] \
      south [expr {[$box yMax] <= [$die_box yMin] + $reach}] \
      north [expr {[$box yMin] >= [$die_box yMax] - $reach}]] $side]
    if {!$on_side} continue
    if {$side in {west east}} {
      lappend spans [list [$box yMin] [$box yMax] [$inst getName]]
    } else {
      lappend spans [list [$box xMin] [$box xMax] [$inst getName]]
    }
  }
  set spans [lsort -integer -index 0 $spans]
  set narrowest ""
  foreach this [lrange $spans 0 end-1] next [lrange $spans 1 end] {
    set gap [expr {[lindex $next 0] - [lindex $this 1]}]
    if {$gap <= 0} {
      utl::error FLW 921 "[lindex $this 2] abuts [lindex $next 2] with no I/O filler between them."
    }
    if {$narrowest eq "" || $gap < $narrowest} { set narrowest $gap }
  }
  utl::info FLW 922 [format "%s side: %d pads, narrowest filler %.2f um." \
    $side [llength $spans] [ord::dbu_to_microns $narrowest]]
}
