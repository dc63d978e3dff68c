read_db $::env(ECO_IN)
set block [ord::get_db_block]
set fanout_limit 8

proc is_buffer {inst} {
  return [expr {[$inst findITerm A] ne "NULL" && [$inst findITerm X] ne "NULL"
    && [string match sg13g2_*buf* [[$inst getMaster] getName]]}]
}

proc sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Leaf nets of a clock source: the nets below it, through the tree's
# buffers, that reach clock pins.
proc leaf_nets {net} {
  set leaves {}
  set work [list $net]
  while {[llength $work]} {
    set current [lindex $work 0]
    set work [lrange $work 1 end]
    set reaches 0
    foreach iterm [sinks $current] {
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        # The tree builder leaves buffers with no load as dummy loads.
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend work $output
        }
      } else {
        set reaches 1
      }
    }
    if {$reaches} {
      lappend leaves $current
    }
  }
  return $leaves
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {inst net} {
  lassign [centre $inst] x y
  set best 1e18
  foreach iterm [sinks $net] {
    lassign [centre [$iterm getInst]] sink_x sink_y
    set best [expr {min($best, abs($sink_x - $x) + abs($sink_y - $y))}]
  }
  return $best
}

# SINKS BY SOURCE
# New clock gates come first, since the registers behind them join their
# outputs.
set groups [dict create]
set order {}
foreach inst [$block getInsts] {
  set property [odb::dbStringProperty_find $inst eco_clock]
  if {$property eq "NULL"} continue
  lassign [$property getValue] kind source
  set source_inst [$block findInst $source]
  if {$source_inst eq "NULL"} {
    utl::error FLW 985 "No clock source $source for [$inst getName]."
  }
  set pin [expr {$kind eq "gate" ? "GCLK" : "X"}]
  set net [[$source_inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 986 "The clock source $source drives no net."
  }
  set rank [expr {[$inst findITerm GCLK] ne "NULL" ? 0 : 1}]
  dict lappend groups [list $rank [$net getName]] $inst
}

set joined 0
set new_buffers 0
foreach group [lsort -index 0 -integer [dict keys $groups]] {
  set source_net [$block findNet [lindex $group 1]]
  set pending [dict get $groups $group]
  foreach inst $pending {
    set clock [$inst findITerm CLK]
    if {[$clock getNet] ne "NULL"} {
      $clock disconnect
    }
  }

  # Leaves with spare fanout take the sinks nearest to them.
  set leaves [leaf_nets $source_net]
  if {![llength $leaves]} {
    set leaves [list $source_net]
  }
  set unplaced {}
  foreach inst $pending {
    set best NULL
    set best_distance 1e18
    foreach leaf $leaves {
      if {[llength [sinks $leaf]] >= $fanout_limit} continue
      set gap [distance $inst $leaf]
      if {$gap < $best_distance} {
        set best $leaf
        set best_distance $gap
      }
    }
    if {$best ne "NULL" && $best_distance < [ord::microns_to_dbu 150]} {
      [$inst findITerm CLK] connect $best
      incr joined
    } else {
      lappend unplaced $inst
    }
  }
  if {![llength $unplaced]} continue

  # The rest hang from new leaf buffers, a copy of the nearest leaf's own,
  # fed by the net that feeds it. A source without a tree below it, such as
  # a new gate or a core without its tree, feeds them directly.
  set nearest NULL
  set nearest_distance 1e18
  foreach leaf $leaves {
    set gap [distance [lindex $unplaced 0] $leaf]
    if {$nearest eq "NULL" || $gap < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $gap
    }
  }
  set leaf_driver [driver $nearest]
  if {$nearest eq $source_net || $leaf_driver eq "NULL" || ![is_buffer $leaf_driver]} {
    foreach inst $unplaced {
      [$inst findITerm CLK] connect $nearest
      incr joined
    }
    puts "ECO clock: [llength $unplaced] sinks joined to [$nearest getName] directly"
    continue
  }
  set feed [[$leaf_driver findITerm A] getNet]
  set sorted [lsort -command {apply {{a b} {
    expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}
  }}} $unplaced]
  for {set start 0} {$start < [llength $sorted]} {incr start $fanout_limit} {
    set members [lrange $sorted $start [expr {$start + $fanout_limit - 1}]]
    incr new_buffers
    set name "[lindex [split [[lindex $members 0] getName] /] 0]/eco_clkbuf_$new_buffers"
    set buffer [odb::dbInst_create $block [$leaf_driver getMaster] $name]
    odb::dbStringProperty_create $buffer eco_new 1
    odb::dbStringProperty_create $buffer eco_unit [lindex [split $name /] 0]
    set leaf [odb::dbNet_create $block "${name}_clk"]
    $leaf setSigType CLOCK
    odb::dbStringProperty_create $leaf eco_touched 1
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $leaf
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      [$inst findITerm CLK] connect $leaf
      lassign [centre $inst] x y
      incr sum_x $x
      incr sum_y $y
      incr joined
    }
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    if {[odb::dbStringProperty_find $feed eco_touched] eq "NULL"} {
      odb::dbStringProperty_create $feed eco_touched 1
    }
  }
}

# ORPHANED TREE BRANCHES
# A removed clock gate leaves the tree's buffers below it without a driver,
# and its registers have moved to other leaves by now. Such a branch is
# removed, and one that still reaches a clock pin stops the step.
proc driverless {net} {
  if {[llength [$net getBTerms]] || [$net getSigType] in {POWER GROUND}} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return 0
    }
  }
  return [expr {[llength [$net getITerms]] > 0}]
}
set orphans 0
set orphan_roots {}
foreach net [$block getNets] {
  if {[driverless $net]} {
    lappend orphan_roots [$net getName]
  }
}
foreach name $orphan_roots {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set branch {}
  set nets [list $net]
  set work [list $net]
  while {[llength $work]} {
    set current [lindex $work 0]
    set work [lrange $work 1 end]
    foreach iterm [sinks $current] {
      set inst [$iterm getInst]
      if {![is_buffer $inst]} {
        utl::error FLW 987 "[$inst getName] is still clocked by the undriven net [$net getName]."
      }
      lappend branch $inst
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend work $output
        lappend nets $output
      }
    }
  }
  foreach inst $branch {
    odb::dbInst_destroy $inst
    incr orphans
  }
  foreach orphan $nets {
    odb::dbNet_destroy $orphan
  }
}
puts "ECO clock: $orphans buffers of orphaned tree branches removed"

# Clock nets that took sinks lose their wires, like every changed net.
foreach inst [$block getInsts] {
  if {[odb::dbStringProperty_find $inst eco_clock] eq "NULL"} continue
  set net [[$inst findITerm CLK] getNet]
  if {[odb::dbStringProperty_find $net eco_touched] eq "NULL"} {
    odb::dbStringProperty_create $net eco_touched 1
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# New leaf buffers are legalized with every other cell locked.
if {$new_buffers} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match */eco_clkbuf_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
global_connect
puts "ECO clock: $joined clock pins joined, $new_buffers leaf buffers added"
write_db $::env(ECO_OUT)
