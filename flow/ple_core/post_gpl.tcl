# REGISTER FENCE
# Each fenced unit goes into a share of the fence, west to east in the order
# of the settings and in proportion to its area. A cell's place in the share
# follows its rank among the unit's cells in x and in y, which keeps their
# order and spreads them evenly. A linear map of the unit's placed box kept
# its clusters, and on the RTL of 1bfff10 legalization packed the register
# file at 97% of the rows, where the detailed route stalled at 41 markers.
# The fenced cells are then held
# while a second global placement, from the present positions, moves the
# other cells off the fence, and legalization settles them later. The
# placer's incremental mode places only unplaced cells, so it is not used.
package require json
set settings_file [open $::env(FLOORPLAN_SETTINGS)]
set settings [json::json2dict [read $settings_file]]
close $settings_file
set block [ord::get_db_block]
set units [dict get $settings register_fence units]
set property [odb::dbStringProperty_find $block register_fence]
if {$property eq "NULL"} {
  utl::error FLW 941 "The floorplan has no register fence."
}
lassign [lmap value [$property getValue] {ord::microns_to_dbu $value}] fence_x1 fence_y1 fence_x2 fence_y2

set unit_cells [dict create]
set unit_area [dict create]
foreach unit $units {
  dict set unit_cells $unit {}
  dict set unit_area $unit 0.0
}
foreach inst [$block getInsts] {
  set unit [lindex [split [$inst getName] /] 0]
  if {$unit ni $units || [$inst isFixed]} continue
  dict lappend unit_cells $unit $inst
  set master [$inst getMaster]
  dict set unit_area $unit [expr {[dict get $unit_area $unit] + double([$master getWidth]) * [$master getHeight]}]
}
set total_area [tcl::mathop::+ {*}[dict values $unit_area]]

set share_x1 $fence_x1
set fenced {}
foreach unit $units {
  set cells [dict get $unit_cells $unit]
  if {[llength $cells] == 0} {
    utl::error FLW 942 "Fenced unit $unit has no cells."
  }
  set share_x2 [expr {$share_x1 + int(($fence_x2 - $fence_x1) * [dict get $unit_area $unit] / $total_area)}]
  set xs [lmap inst $cells {lindex [$inst getLocation] 0}]
  set ys [lmap inst $cells {lindex [$inst getLocation] 1}]
  set ux1 [tcl::mathfunc::min {*}$xs]
  set ux2 [tcl::mathfunc::max {*}$xs]
  set uy1 [tcl::mathfunc::min {*}$ys]
  set uy2 [tcl::mathfunc::max {*}$ys]
  set count [llength $cells]
  set rank_x [dict create]
  set rank_y [dict create]
  set rank 0
  foreach index [lsort -integer -indices $xs] {
    dict set rank_x $index $rank
    incr rank
  }
  set rank 0
  foreach index [lsort -integer -indices $ys] {
    dict set rank_y $index $rank
    incr rank
  }
  set index 0
  foreach inst $cells {
    set master [$inst getMaster]
    set new_x [expr {$share_x1 + int(([dict get $rank_x $index] + 0.5) / $count * ($share_x2 - $share_x1 - [$master getWidth]))}]
    set new_y [expr {$fence_y1 + int(([dict get $rank_y $index] + 0.5) / $count * ($fence_y2 - $fence_y1 - [$master getHeight]))}]
    incr index
    $inst setLocation $new_x $new_y
    $inst setPlacementStatus FIRM
    lappend fenced $inst
  }
  utl::info FLW 943 [format "%s: %d cells from (%.1f, %.1f)-(%.1f, %.1f) into the fence from x %.1f to %.1f um." \
    $unit [llength $cells] [ord::dbu_to_microns $ux1] [ord::dbu_to_microns $uy1] \
    [ord::dbu_to_microns $ux2] [ord::dbu_to_microns $uy2] \
    [ord::dbu_to_microns $share_x1] [ord::dbu_to_microns $share_x2]]
  set share_x1 $share_x2
}

set placement_args [list -skip_initial_place -density $::env(PLACE_DENSITY) -routability_driven \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)]
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend placement_args -timing_driven
}
global_placement {*}$placement_args
foreach inst $fenced {
  $inst setPlacementStatus PLACED
}
estimate_parasitics -placement

source [file join [file dirname [info script]] scan_stitch.tcl]
