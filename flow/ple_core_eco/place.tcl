read_db $::env(ECO_IN)
set block [ord::get_db_block]

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc is_new {inst} {
  return [expr {[odb::dbStringProperty_find $inst eco_new] ne "NULL"}]
}

proc unit_of {inst} {
  set property [odb::dbStringProperty_find $inst eco_unit]
  return [expr {$property eq "NULL" ? "" : [$property getValue]}]
}

# ECO RESERVE
# The reserve's placement blockage is the one whose box the floorplan stored
# in the block property eco_reserve.
set property [odb::dbStringProperty_find $block eco_reserve]
if {$property eq "NULL"} {
  utl::error FLW 988 "The database has no eco_reserve property."
}
lassign [lmap value [$property getValue] {ord::microns_to_dbu $value}] reserve_x1 reserve_y1 reserve_x2 reserve_y2
set reserve_blockage NULL
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] == $reserve_x1 && [$box yMin] == $reserve_y1 && [$box xMax] == $reserve_x2 && [$box yMax] == $reserve_y2} {
    set reserve_blockage $blockage
  }
}
if {$reserve_blockage ne "NULL"} {
  odb::dbBlockage_destroy $reserve_blockage
  puts [format "ECO place: reserve blockage (%.1f, %.1f)-(%.1f, %.1f) removed" [microns $reserve_x1] [microns $reserve_y1] \
    [microns $reserve_x2] [microns $reserve_y2]]
} else {
  puts "ECO place: no reserve blockage left, the reserve was opened before"
}

# FIRST PLACES
# Each new cell goes to the mean place of the cells that it is wired to, a
# few times over so that the new cells pull on each other. Cells of the units
# beside the reserve are held inside it. Nets of more than 32 pins (resets,
# enables) pull nothing.
set new_cells {}
foreach inst [$block getInsts] {
  if {[is_new $inst]} {
    lappend new_cells $inst
  }
}
if {![llength $new_cells]} {
  utl::error FLW 989 "No new cells in the database."
}
set centre_x [expr {($reserve_x1 + $reserve_x2) / 2}]
set centre_y [expr {($reserve_y1 + $reserve_y2) / 2}]
set place [dict create]
set neighbours [dict create]
foreach inst $new_cells {
  dict set place [$inst getName] [list $centre_x $centre_y]
  set others {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
    if {[llength [$net getITerms]] > 32} continue
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend others [$other getInst]
      }
    }
  }
  dict set neighbours [$inst getName] $others
}
set reserve_units $::env(ECO_RESERVE_UNITS)

# WHICH CELLS THE RESERVE HOLDS
# On the fourth and fifth passes' ECO every new cell of the reserve's units
# was held inside it, and the new compare logic of the scorer's lanes, whose
# other pins lie some 500 um away beside the lanes, made 210 changed nets
# longer than 600 um; global routing ended with congestion and detailed
# routing did not converge. Now each new cell is first placed freely at the
# mean of its neighbours. The reserve holds the new registers and every cell
# of its units whose free place lies within ECO_RESERVE_REACH um (default
# 150) of the reserve; the others stay beside the cells that they are wired
# to, in the room that the removed cells and the fillers leave.
proc ::eco_mean_places {new_cells neighbours place held reserve passes} {
  lassign $reserve x1 y1 x2 y2
  for {set pass 0} {$pass < $passes} {incr pass} {
    foreach inst $new_cells {
      set name [$inst getName]
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach other [dict get $neighbours $name] {
        if {[odb::dbStringProperty_find $other eco_new] ne "NULL"} {
          lassign [dict get $place [$other getName]] x y
        } else {
          lassign [$other getLocation] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
      if {!$count} continue
      set x [expr {int($sum_x / $count)}]
      set y [expr {int($sum_y / $count)}]
      if {[dict exists $held $name]} {
        set x [expr {min(max($x, $x1), $x2)}]
        set y [expr {min(max($y, $y1), $y2)}]
      }
      dict set place $name [list $x $y]
    }
  }
  return $place
}
set reach [ord::microns_to_dbu [expr {[info exists ::env(ECO_RESERVE_REACH)] ? $::env(ECO_RESERVE_REACH) : 150}]]
set reserve_box [list $reserve_x1 $reserve_y1 $reserve_x2 $reserve_y2]
set free_place [::eco_mean_places $new_cells $neighbours $place [dict create] $reserve_box 20]
set held [dict create]
set away 0
foreach inst $new_cells {
  set name [$inst getName]
  if {!([unit_of $inst] in $reserve_units || [unit_of $inst] eq "")} continue
  lassign [dict get $free_place $name] x y
  set dx [expr {max(0, $reserve_x1 - $x, $x - $reserve_x2)}]
  set dy [expr {max(0, $reserve_y1 - $y, $y - $reserve_y2)}]
  if {[[$inst getMaster] isSequential] || max($dx, $dy) <= $reach} {
    dict set held $name 1
  } else {
    incr away
  }
}
puts "ECO place: [dict size $held] cells of [join $reserve_units {, }] held in the reserve, $away placed beside their neighbours"
set place [::eco_mean_places $new_cells $neighbours $free_place $held $reserve_box 20]


# SPREADING
# The reserve's cells keep their order in x and in y but are spread evenly
# over it in columns, so that legalization moves them little.
set reserve_cells {}
foreach inst $new_cells {
  if {[dict exists $held [$inst getName]]} {
    lappend reserve_cells [list $inst {*}[dict get $place [$inst getName]]]
  }
}
set count [llength $reserve_cells]
set width [expr {$reserve_x2 - $reserve_x1}]
set height [expr {$reserve_y2 - $reserve_y1}]
set columns [expr {max(1, int(round(sqrt(double($count) * $width / $height))))}]
set per_column [expr {int(ceil(double($count) / $columns))}]
set sorted [lsort -integer -index 1 $reserve_cells]
for {set column 0} {$column < $columns} {incr column} {
  set members [lsort -integer -index 2 [lrange $sorted [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]]
  set index 0
  foreach member $members {
    set x [expr {$reserve_x1 + int(($column + 0.5) * $width / $columns)}]
    set y [expr {$reserve_y1 + int(($index + 0.5) * $height / max(1, [llength $members]))}]
    dict set place [[lindex $member 0] getName] [list $x $y]
    incr index
  }
}
foreach inst $new_cells {
  lassign [dict get $place [$inst getName]] x y
  set master [$inst getMaster]
  $inst setOrient R0
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# LEGALIZATION
# Every cell that was there before is locked, so only the new ones move.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {![is_new $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set inside 0
set reserve_area 0.0
foreach inst $new_cells {
  set box [$inst getBBox]
  if {[$box xMin] >= $reserve_x1 && [$box xMax] <= $reserve_x2 && [$box yMin] >= $reserve_y1 && [$box yMax] <= $reserve_y2} {
    incr inside
    set master [$inst getMaster]
    set reserve_area [expr {$reserve_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set reserve_total [expr {double($width) * $height}]
puts [format "ECO place: %d new cells, %d inside the reserve, which they fill to %.1f%%" \
  [llength $new_cells] $inside [expr {100.0 * $reserve_area / $reserve_total}]]
write_db $::env(ECO_OUT)
