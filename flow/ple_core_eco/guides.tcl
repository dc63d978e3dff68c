read_db $::env(ECO_IN)
set block [ord::get_db_block]
source $::env(FASTROUTE_TCL)

set touched {}
set guided 0
foreach net [$block getNets] {
  if {!$guided && [llength [$net getGuides]]} {
    set guided 1
  }
  if {[odb::dbStringProperty_find $net eco_touched] ne "NULL"} {
    lappend touched $net
  }
}
# NETS IN THE NEW CELLS' WAY
# The closed core's router ran other nets' wires over the empty reserve on
# every layer, and Metal2 wires over the fillers' sites where the new cells
# outside the reserve now stand. Routed globally around those kept routes,
# the changed nets ended with congestion (GRT-0115) on the fourth pass's ECO,
# and a detailed route that kept the wires met 30,764 violations, mostly
# shorts, in its first iteration. Those nets are made again with the changed
# ones, so that both the global and the detailed router lay them anew around
# the new cells: every kept net with a wire shape over the reserve, and every
# one with a Metal1 or Metal2 shape or a via over a new cell outside it.
proc ::eco_cleared_nets {block} {
  set property [odb::dbStringProperty_find $block eco_reserve]
  if {$property eq "NULL"} {
    utl::error FLW 993 "The database has no eco_reserve property."
  }
  lassign [lmap value [$property getValue] {ord::microns_to_dbu $value}] rx1 ry1 rx2 ry2
  # New cells outside the reserve, in tiles of 20 um.
  set tile [ord::microns_to_dbu 20]
  set tiles [dict create]
  set outside 0
  foreach inst [$block getInsts] {
    if {[odb::dbStringProperty_find $inst eco_new] eq "NULL"} continue
    set box [$inst getBBox]
    if {[$box xMin] >= $rx1 && [$box xMax] <= $rx2 && [$box yMin] >= $ry1 && [$box yMax] <= $ry2} continue
    incr outside
    set cell [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    for {set tx [expr {[$box xMin] / $tile}]} {$tx <= [$box xMax] / $tile} {incr tx} {
      for {set ty [expr {[$box yMin] / $tile}]} {$ty <= [$box yMax] / $tile} {incr ty} {
        dict lappend tiles $tx,$ty $cell
      }
    }
  }
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set over_reserve {}
  set over_cells {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[odb::dbStringProperty_find $net eco_touched] ne "NULL"} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set hit ""
    $itr begin $wire
    while {$hit eq "" && [$itr getNextPath $path]} {
      while {[$itr getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        set x1 [$shape xMin]; set y1 [$shape yMin]; set x2 [$shape xMax]; set y2 [$shape yMax]
        if {$x2 > $rx1 && $x1 < $rx2 && $y2 > $ry1 && $y1 < $ry2} {
          set hit reserve
          break
        }
        set layer [[odb::dbWirePathShape_layer_get $path_shape] getName]
        if {$layer ni {Metal1 Metal2} && ![$shape isVia]} continue
        for {set tx [expr {$x1 / $tile}]} {$hit eq "" && $tx <= $x2 / $tile} {incr tx} {
          for {set ty [expr {$y1 / $tile}]} {$hit eq "" && $ty <= $y2 / $tile} {incr ty} {
            if {![dict exists $tiles $tx,$ty]} continue
            foreach cell [dict get $tiles $tx,$ty] {
              lassign $cell cx1 cy1 cx2 cy2
              if {$x2 > $cx1 && $x1 < $cx2 && $y2 > $cy1 && $y1 < $cy2} {
                set hit cells
                break
              }
            }
          }
        }
        if {$hit ne ""} break
      }
    }
    if {$hit eq "reserve"} {
      lappend over_reserve $net
    } elseif {$hit eq "cells"} {
      lappend over_cells $net
    }
  }
  puts "ECO guides: [llength $over_reserve] kept nets have wires over the reserve, [llength $over_cells] have Metal1 or Metal2 wires or vias over $outside new cells outside it"
  return [concat $over_reserve $over_cells]
}

if {$guided} {
  foreach net [::eco_cleared_nets $block] {
    lappend touched $net
  }
}

if {!$guided} {
  puts "ECO guides: the database has no global routes, so none are made for [llength $touched] changed nets"
  write_db $::env(ECO_OUT)
  exit
}

# The incremental router routes only nets that are created or changed in
# its own session, and the edits were made in earlier ones. Each changed net
# is therefore made again here under its own name, with the same pins.
global_route -start_incremental
set remade {}
foreach net $touched {
  set name [$net getName]
  set type [$net getSigType]
  set iterms [$net getITerms]
  set bterms [$net getBTerms]
  $net rename "${name}_eco_old"
  set fresh [odb::dbNet_create $block $name]
  $fresh setSigType $type
  if {[$net getNonDefaultRule] ne "NULL"} {
    $fresh setNonDefaultRule [$net getNonDefaultRule]
  }
  odb::dbStringProperty_create $fresh eco_touched 1
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $fresh
  }
  foreach bterm $bterms {
    $bterm disconnect
    $bterm connect $fresh
  }
  odb::dbNet_destroy $net
  lappend remade $fresh
}
global_route -end_incremental -allow_congestion
set unguided 0
foreach net $remade {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
    incr unguided
  }
}
set touched $remade
puts "ECO guides: [llength $touched] changed nets routed globally, $unguided of them without guides"
if {$unguided} {
  utl::error FLW 990 "$unguided changed nets have no guides."
}
write_db $::env(ECO_OUT)
