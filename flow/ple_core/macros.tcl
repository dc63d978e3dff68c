package require json

# SETTINGS AND PLAN
set settings_file [open $::env(FLOORPLAN_SETTINGS)]
set settings [json::json2dict [read $settings_file]]
close $settings_file
source $::env(OBJECTS_DIR)/floorplan_plan.tcl
set pin_halo [dict get $settings pin_side_halo_um]
set end_halo [dict get $settings end_halo_um]
set gap [dict get $settings central_gap_um]
set back_to_back [dict get $settings back_to_back_um]

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]

proc snap {value origin pitch} {
  return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*/$pattern/*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 911 "Macro $pattern matches [llength $found] instances."
  }
  return [lindex $found 0]
}

proc blockage {x1 y1 x2 y2} {
  if {$x2 - $x1 < 0.01 || $y2 - $y1 < 0.01} {
    return NULL
  }
  return [odb::dbBlockage_create [ord::get_db_block] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]]
}

# MACRO ROWS
# Rows are laid from the north edge down. Each R0 row has its pins on its
# south edge and each MX row on its north edge, so the pins of the two rows
# around a channel face each other, and rows 2 and 3, and rows 4 and 5, stand
# back to back.
set channel_below {1 tester 3 map 5 output}
set west_edge [snap [expr {$core_lx + [dict get $floorplan_plan west]}] $core_lx $site_width]
set top $core_uy
set placed_rows {}
foreach row [dict get $settings rows] {
  set number [dict get $row row]
  set orientation [dict get $row orientation]
  set macros [lmap pattern [dict get $row macros] {find_macro $pattern}]
  set height [tcl::mathfunc::max {*}[lmap inst $macros {ord::dbu_to_microns [[$inst getMaster] getHeight]}]]
  set y [snap [expr {$top - $height}] $core_ly $row_height]
  if {$number == 6} {
    set y $core_ly
  }
  set x $west_edge
  foreach inst $macros {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    set x [snap [expr {$x + [ord::dbu_to_microns [[$inst getMaster] getWidth]] + $gap}] $core_lx $site_width]
  }
  dict set placed_rows $number [dict create macros $macros orientation $orientation bottom $y top [expr {$y + $height}]]

  if {[dict exists $channel_below $number]} {
    set top [expr {$y - [dict get $floorplan_plan channels [dict get $channel_below $number]]}]
  } else {
    set top [expr {$y - $back_to_back}]
  }
}

# HALOS
# Each macro keeps a placement blockage on its pin side, deep enough for pin
# access, and a narrow one at its ends. Back-to-back rows and the strips
# behind rows 1 and 6 are closed to cells.
dict for {number row} $placed_rows {
  foreach inst [dict get $row macros] {
    set box [$inst getBBox]
    set lx [ord::dbu_to_microns [$box xMin]]
    set ly [ord::dbu_to_microns [$box yMin]]
    set ux [ord::dbu_to_microns [$box xMax]]
    set uy [ord::dbu_to_microns [$box yMax]]
    if {[dict get $row orientation] eq "R0"} {
      blockage [expr {$lx - $end_halo}] [expr {$ly - $pin_halo}] [expr {$ux + $end_halo}] $ly
    } else {
      blockage [expr {$lx - $end_halo}] $uy [expr {$ux + $end_halo}] [expr {$uy + $pin_halo}]
    }
    blockage [expr {$lx - $end_halo}] $ly $lx $uy
    blockage $ux $ly [expr {$ux + $end_halo}] $uy
  }
}
set row_right [expr {$west_edge + 2 * [ord::dbu_to_microns [[[lindex [dict get $placed_rows 1 macros] 0] getMaster] getWidth]] + $gap}]
blockage $west_edge [dict get $placed_rows 1 top] $row_right $core_uy
blockage $west_edge [dict get $placed_rows 3 top] $row_right [dict get $placed_rows 2 bottom]
blockage $west_edge [dict get $placed_rows 5 top] $row_right [dict get $placed_rows 4 bottom]

# ECO RESERVE
# The reserve stands in the map channel just east of the central gap, beside
# the scorer, and holds the cells of the late change.
set gap_east [ord::dbu_to_microns [[[lindex [dict get $placed_rows 3 macros] 1] getBBox] xMin]]
set reserve_bottom [expr {[dict get $placed_rows 4 top] + $pin_halo}]
set reserve_top [expr {[dict get $placed_rows 3 bottom] - $pin_halo}]
set reserve_width [expr {[dict get $settings eco_reserve_um2] / ($reserve_top - $reserve_bottom)}]
set reserve_width [expr {ceil($reserve_width / $site_width) * $site_width}]
set reserve [blockage $gap_east $reserve_bottom [expr {$gap_east + $reserve_width}] $reserve_top]
odb::dbStringProperty_create $block eco_reserve \
  [format "%.3f %.3f %.3f %.3f" $gap_east $reserve_bottom [expr {$gap_east + $reserve_width}] $reserve_top]
utl::info FLW 912 [format "ECO reserve %.1f x %.1f um at (%.1f, %.1f)." \
  $reserve_width [expr {$reserve_top - $reserve_bottom}] $gap_east $reserve_bottom]

# REGISTER FENCE
# The register file and the SPI slave go into a box in the output region, at
# the south edge east of the central gap, and placement moves them there after
# global placement. Left free, the placer pulled the SPI slave into the tester
# channel and the register file into the map channel, and the SPI write
# request reached the register file's clock-gate enables across a macro row.
# A placement region was tried first, but the global placer's region mode
# diverged (GPL-0305) on this floorplan.
set fence [dict get $settings register_fence]
set fence_x1 [snap [expr {$gap_east + 10.0}] $core_lx $site_width]
set fence_y1 [snap [expr {$core_ly + $row_height}] $core_ly $row_height]
set fence_x2 [snap [expr {$fence_x1 + [dict get $fence width_um]}] $core_lx $site_width]
set fence_y2 [snap [expr {$fence_y1 + [dict get $fence height_um]}] $core_ly $row_height]
odb::dbStringProperty_create $block register_fence \
  [format "%.3f %.3f %.3f %.3f" $fence_x1 $fence_y1 $fence_x2 $fence_y2]
utl::info FLW 916 [format "Register fence %.1f x %.1f um at (%.1f, %.1f)." \
  [expr {$fence_x2 - $fence_x1}] [expr {$fence_y2 - $fence_y1}] $fence_x1 $fence_y1]

# PINS
# Each side takes its signals in the order of the chip's pads, so that no
# pad-to-pin net crosses another. Camera pins on the north edge stay over the
# west column and host pins over the east column, and the clock, reset and test
# pins gather at the south end of the central gap, with SPI east of them.
set pad_file [open $::env(CHIP_PAD_TCL)]
set pad_text [read $pad_file]
close $pad_file
set side_pins {}
set pad_rows {}
foreach side {WEST NORTH EAST SOUTH} {
  if {![regexp "place_pads -row IO_$side (.*?)\n\n" $pad_text -> pad_list]} {
    utl::error FLW 913 "No IO_$side row in $::env(CHIP_PAD_TCL)."
  }
  set names {}
  set pads {}
  foreach pad [regexp -all -inline {u_pad_\w+} $pad_list] {
    set name [regsub {^u_pad_} $pad {}]
    regsub {_(\d+)$} $name {[\1]} bus_name
    if {[$block findBTerm $bus_name] ne "NULL"} {
      lappend names $bus_name
      lappend pads $bus_name
    } elseif {[$block findBTerm $name] ne "NULL"} {
      lappend names $name
      lappend pads $name
    } else {
      lappend pads $pad
    }
  }
  dict set side_pins [string tolower $side] $names
  dict set pad_rows [string tolower $side] $pads
}

proc spread {names first last} {
  set positions {}
  set count [llength $names]
  set index 0
  foreach name $names {
    lappend positions $name [expr {$first + ($last - $first) * ($index + 0.5) / $count}]
    incr index
  }
  return $positions
}

proc put_pin {name layer x y} {
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {0.3 1.0} -force_to_die_boundary
}

set west_pins [dict get $side_pins west]
dict for {name y} [spread $west_pins $core_ly $core_uy] {
  put_pin $name Metal3 $core_lx [snap $y 0 0.42]
}
set east_pins [dict get $side_pins east]
dict for {name y} [spread $east_pins $core_ly $core_uy] {
  put_pin $name Metal3 $core_ux [snap $y 0 0.42]
}

set north_camera [lsearch -all -inline [dict get $side_pins north] cam_*]
set north_host [lsearch -all -inline [dict get $side_pins north] host_*]
dict for {name x} [spread $north_camera $core_lx $west_edge] {
  put_pin $name Metal2 [snap $x 0 0.48] $core_uy
}
# The north edge's host pads start at the middle of the chip, above the
# central gap, and the chip's route from the east column to the first two of
# them was 0.14 pF. Pins whose pad stands over the gap or within 60 um of it go
# into the gap below their pad, and the rest spread over the east column. The
# pad positions follow the chip's ring: 16 pads evenly along each side, whose
# I/O row runs from 320 um inside the die corner, and the core 393.12 um inside
# the die edge.
set chip_offset [dict get $settings chip_core_offset_um]
set io_row_start [dict get $settings chip_io_row_start_um]
set north_pads [dict get $pad_rows north]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set io_row_length [expr {$die_width + 2 * $chip_offset - 2 * $io_row_start}]
set gap_west [expr {$gap_east - $gap}]
set east_host {}
foreach name $north_host {
  set index [lsearch -exact $north_pads $name]
  set pad_x [expr {$io_row_start + ($index + 0.5) * $io_row_length / [llength $north_pads] - $chip_offset}]
  if {$pad_x > $gap_west - 60.0 && $pad_x < $gap_east + 60.0} {
    set x [expr {min(max($pad_x, $gap_west + 10.0), $gap_east - 10.0)}]
    put_pin $name Metal2 [snap $x 0 0.48] $core_uy
    utl::info FLW 915 [format "Pin %s in the central gap at x %.1f um, below its pad at %.1f um." $name $x $pad_x]
  } else {
    lappend east_host $name
  }
}
dict for {name x} [spread $east_host $row_right $core_ux] {
  put_pin $name Metal2 [snap $x 0 0.48] $core_uy
}

set gap_centre [expr {$gap_east - $gap / 2.0}]
set south_control [lsearch -all -inline -not [dict get $side_pins south] spi_*]
set south_spi [lsearch -all -inline [dict get $side_pins south] spi_*]
set control_pitch 10.0
set x [expr {$gap_centre - $control_pitch * ([llength $south_control] - 1)}]
foreach name $south_control {
  put_pin $name Metal2 [snap $x 0 0.48] $core_ly
  set x [expr {$x + $control_pitch}]
}
dict for {name x} [spread $south_spi [expr {$gap_east + $gap}] [expr {$core_ux - [dict get $floorplan_plan east]}]] {
  put_pin $name Metal2 [snap $x 0 0.48] $core_ly
}

set placed [llength [concat {*}[dict values $side_pins]]]
if {$placed != [llength [$block getBTerms]]} {
  utl::error FLW 914 "Placed $placed of [llength [$block getBTerms]] ports from the pad order."
}
