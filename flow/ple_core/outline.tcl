package require json

# SETTINGS
set settings_file [open $::env(FLOORPLAN_SETTINGS)]
set settings [json::json2dict [read $settings_file]]
close $settings_file
set utilization [dict get $settings utilization]
set gap [dict get $settings central_gap_um]
set back_to_back [dict get $settings back_to_back_um]
set min_column [dict get $settings min_column_um]
set min_channel [dict get $settings min_channel_um]

set block [ord::get_db_block]
set site [[lindex [[ord::get_db] getLibs] 0] findSite $::env(PLACE_SITE)]
if {$site eq "NULL"} {
  foreach lib [[ord::get_db] getLibs] {
    if {[set site [$lib findSite $::env(PLACE_SITE)]] ne "NULL"} break
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set track_y 0.42

# SYNTHESIZED AREA
# Buffers that ABC left are removed at the floorplan, so they are not counted.
set cell_area 0.0
set macro_area 0.0
set unit_area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match sg13g2_buf_* [$master getName]]} continue
  set cell_area [expr {$cell_area + $area}]
  set unit [lindex [split [$inst getName] /] 0]
  if {![dict exists $unit_area $unit]} {
    dict set unit_area $unit 0.0
  }
  dict set unit_area $unit [expr {[dict get $unit_area $unit] + $area}]
}
proc region_area {region} {
  upvar settings settings unit_area unit_area
  set total 0.0
  foreach unit [dict get $settings units $region] {
    if {[dict exists $unit_area $unit]} {
      set total [expr {$total + [dict get $unit_area $unit]}]
    }
  }
  return $total
}

# MACRO ROWS
# The widest row sets the inner width; each row's height is its tallest macro.
set macro_rows {}
set row_width 0.0
set stacked_height 0.0
foreach row [dict get $settings rows] {
  set width 0.0
  set height 0.0
  foreach pattern [dict get $row macros] {
    set found {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [string match "*/$pattern/*" [$inst getName]]} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      utl::error FLW 901 "Macro $pattern of row [dict get $row row] matches [llength $found] instances."
    }
    set master [[lindex $found 0] getMaster]
    set width [expr {$width + [ord::dbu_to_microns [$master getWidth]]}]
    set height [expr {max($height, [ord::dbu_to_microns [$master getHeight]])}]
  }
  set width [expr {$width + $gap * ([llength [dict get $row macros]] - 1)}]
  set row_width [expr {max($row_width, $width)}]
  set stacked_height [expr {$stacked_height + $height}]
}
set stacked_height [expr {$stacked_height + 2 * $back_to_back}]

# COLUMNS AND HEIGHT
# The outline is fixed at RTL freeze. The west column is sized for its units
# at the target utilization and the east column takes the rest of the width.
set width [dict get $settings core_width_um]
set height [dict get $settings core_height_um]
set west_area [region_area west]
set west [expr {max($min_column, $west_area / ($utilization * $height))}]
set west [expr {ceil($west / $site_width) * $site_width}]
set east [expr {$width - $row_width - $west}]
if {$east < $min_column} {
  utl::error FLW 904 [format "The fixed outline leaves an east column of %.1f um." $east]
}

# CHANNELS
# The height left beside the macro rows is shared among the three channels in
# proportion to the logic that each one holds.
set slack [expr {$height - $stacked_height}]
set channel_weights {}
set weight_total 0.0
foreach channel {tester map output} {
  set weight [expr {max([region_area $channel], 1.0)}]
  dict set channel_weights $channel $weight
  set weight_total [expr {$weight_total + $weight}]
}
set channels {}
foreach channel {tester map output} {
  set channel_height [expr {$slack * [dict get $channel_weights $channel] / $weight_total}]
  set channel_height [expr {max($min_channel, floor($channel_height / $row_height) * $row_height)}]
  dict set channels $channel $channel_height
}
set used [expr {$stacked_height + [tcl::mathop::+ {*}[dict values $channels]]}]
if {$used > $height} {
  utl::error FLW 905 [format "The macro rows and channels need %.1f um of the fixed %.1f um." $used $height]
}
dict set channels tester [expr {[dict get $channels tester] + $height - $used}]

# OUTLINE
set margin [dict get $settings die_margin_um]
set margin_x [expr {ceil($margin / $site_width) * $site_width}]
set margin_y [expr {ceil($margin / $track_y) * $track_y}]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin_x + $width}] [expr {2 * $margin_y + $height}]]

utl::info FLW 902 [format "Synthesized cells %.0f um2, macros %.0f um2, core %.0f x %.0f um at %.1f%%." \
  $cell_area $macro_area $width $height [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]
utl::info FLW 903 [format "Columns west %.1f and east %.1f um, channels tester %.1f, map %.1f, output %.1f um." \
  $west $east [dict get $channels tester] [dict get $channels map] [dict get $channels output]]

# PLAN FOR THE MACRO STEP
set plan [open $::env(OBJECTS_DIR)/floorplan_plan.tcl w]
puts $plan [list set floorplan_plan [dict create \
  cell_area $cell_area macro_area $macro_area west $west east $east \
  channels $channels width $width height $height]]
close $plan
