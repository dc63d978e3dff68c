# FANOUT TREES ON PLACED NETS
# Procedures sourced by post_cts.tcl. They split nets that the flow's repair
# leaves alone: clock nets, which repair_design skips, and the test_mode net,
# which the flow's constraints hold constant. Each new buffer sits at the
# centre of the loads it takes over, moved off the macros, and the caller
# legalises the placement afterwards.

# Point {x y} in DBU moved out of any macro and its halo, to the nearest edge.
proc ::fanout_off_macros {x y} {
  set halo [ord::microns_to_dbu 15.0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
  }
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [ord::microns_to_dbu 10.0])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [ord::microns_to_dbu 10.0])}]
  return [list $x $y]
}

# Loads of a net as {iterm x y}, driver left out.
proc ::fanout_loads {net} {
  set loads [list]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend loads [list $iterm $x $y]
  }
  return $loads
}

proc ::fanout_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Groups of at most $size loads, by halving along the wider spread.
proc ::fanout_groups {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$spread_x >= $spread_y ? 1 : 2}]
  set sorted [lsort -integer -index $index $loads]
  set half [expr {([llength $sorted] + 1) / 2}]
  # Halves are rounded up to whole groups, so a net of 2n loads gets n groups.
  set half [expr {(($half + $size - 1) / $size) * $size}]
  if {$half >= [llength $sorted]} {
    set half [expr {[llength $sorted] / 2}]
  }
  return [concat [::fanout_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [::fanout_groups [lrange $sorted $half end] $size]]
}

# A buffer that takes $loads off their net, at their centre.
proc ::fanout_buffer {net loads master_name name} {
  set block [ord::get_db_block]
  set sum_x 0.0
  set sum_y 0.0
  foreach load $loads {
    set sum_x [expr {$sum_x + [lindex $load 1]}]
    set sum_y [expr {$sum_y + [lindex $load 2]}]
  }
  lassign [::fanout_off_macros [expr {int($sum_x / [llength $loads])}] \
    [expr {int($sum_y / [llength $loads])}]] x y
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set out [odb::dbNet_create $block ${name}_net]
  $out setSigType [$net getSigType]
  foreach load $loads {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $out
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $out
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Splits $net until its driver sees at most $size loads. Returns the buffers.
proc ::fanout_split {net size master_name prefix} {
  set added [list]
  while {[llength [set loads [::fanout_loads $net]]] > $size} {
    foreach group [::fanout_groups $loads $size] {
      if {[llength $group] == 1} continue
      lappend added [::fanout_buffer $net $group $master_name ${prefix}_[incr ::fanout_index]]
    }
  }
  return $added
}

# Macro boxes in DBU, kept for the separation test.
proc ::fanout_macro_boxes {} {
  if {![info exists ::fanout_macros]} {
    set ::fanout_macros [list]
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      lappend ::fanout_macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $::fanout_macros
}

proc ::fanout_segment_hits {x0 y0 x1 y1} {
  set lx [expr {min($x0, $x1)}]
  set ux [expr {max($x0, $x1)}]
  set ly [expr {min($y0, $y1)}]
  set uy [expr {max($y0, $y1)}]
  foreach box [::fanout_macro_boxes] {
    lassign $box bx0 by0 bx1 by1
    if {$ux > $bx0 && $lx < $bx1 && $uy > $by0 && $ly < $by1} { return 1 }
  }
  return 0
}

# Two points are separated by a macro when both L-shaped routes between them
# cross one.
proc ::fanout_separated {x0 y0 x1 y1} {
  return [expr {([::fanout_segment_hits $x0 $y0 $x1 $y0] || [::fanout_segment_hits $x1 $y0 $x1 $y1])
    && ([::fanout_segment_hits $x0 $y0 $x0 $y1] || [::fanout_segment_hits $x0 $y1 $x1 $y1])}]
}

# Register loads further than $reach um from the driver, or separated from it
# by a macro, go behind a buffer at their centre, one for those north of the
# driver and one for those south. Nets into macros are left alone. Returns the
# buffers.
proc ::fanout_reach {net reach master_name prefix} {
  set driver [::fanout_driver $net]
  if {$driver eq "NULL"} { return {} }
  lassign [$driver getAvgXY] found drive_x drive_y
  set limit [ord::microns_to_dbu $reach]
  set far [dict create north {} south {}]
  foreach load [::fanout_loads $net] {
    lassign $load iterm x y
    # The SRAM clock branch is laid out by hand and stays as it is.
    if {[[[$iterm getInst] getMaster] isBlock]} { return {} }
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]
        || [string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]]} continue
    if {abs($x - $drive_x) + abs($y - $drive_y) <= $limit && ![::fanout_separated $drive_x $drive_y $x $y]} continue
    dict lappend far [expr {$y >= $drive_y ? "north" : "south"}] $load
  }
  set added [list]
  foreach side {north south} {
    if {[llength [dict get $far $side]] == 0} continue
    lappend added [::fanout_buffer $net [dict get $far $side] $master_name ${prefix}_[incr ::fanout_index]]
  }
  return $added
}

# Clock nets driven by a tree buffer, an inverter or a clock gate.
proc ::fanout_clock_nets {} {
  set nets [list]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [::fanout_driver $net]
    if {$driver eq "NULL"} continue
    if {![regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} [[[$driver getInst] getMaster] getName]]} continue
    lappend nets $net
  }
  return $nets
}
set ::fanout_index 0
