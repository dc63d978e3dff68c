# Physical cells (fill, taps, antenna diodes) are left out of the count.
proc logic_cells {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]
        || [$master getType] eq "CORE_ANTENNACELL" || [string match *tap* [$master getName]]} continue
    dict set cells [$inst getName] $master
  }
  return $cells
}

proc area {master} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

read_db $::env(ECO_FINAL_DB)
set closed_db [odb::dbDatabase_create]
odb::read_db $closed_db $::env(ECO_CLOSED_DB)
set closed [logic_cells [[$closed_db getChip] getBlock]]
set final [logic_cells [ord::get_db_block]]

set added 0
set added_area 0.0
set removed 0
set removed_area 0.0
set resized 0
set by_master [dict create]
dict for {name master} $final {
  if {![dict exists $closed $name]} {
    incr added
    set added_area [expr {$added_area + [area $master]}]
    dict incr by_master [$master getName]
  } elseif {[[dict get $closed $name] getName] ne [$master getName]} {
    incr resized
  }
}
dict for {name master} $closed {
  if {![dict exists $final $name]} {
    incr removed
    set removed_area [expr {$removed_area + [area $master]}]
  }
}
puts [format "ECO cells added: %d (%.1f um2)" $added $added_area]
puts [format "ECO cells removed: %d (%.1f um2)" $removed $removed_area]
puts "ECO cells resized: $resized"
puts [format "ECO cells: %d before, %d after" [dict size $closed] [dict size $final]]
foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing $by_master] {
  puts "ECO cells added as $master: $count"
}

# MACROS
# Every macro keeps its place and orientation, which the specification holds
# for the ECO.
set moved 0
set macros 0
foreach inst [[[$closed_db getChip] getBlock] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  set now [[ord::get_db_block] findInst [$inst getName]]
  if {$now eq "NULL" || [$now getLocation] ne [$inst getLocation] || [$now getOrient] ne [$inst getOrient]} {
    incr moved
    puts "ECO cells: macro [$inst getName] moved or removed"
  }
}
puts "ECO cells: [expr {$macros - $moved}] of $macros macros in place"
if {$moved} {
  utl::error FLW 991 "$moved macros moved or removed."
}

