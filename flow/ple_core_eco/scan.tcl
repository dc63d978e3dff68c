read_db $::env(ECO_IN)
set block [ord::get_db_block]
set chains 8
set column_width [ord::microns_to_dbu 40.0]

proc is_new {inst} {
  return [expr {[odb::dbStringProperty_find $inst eco_new] ne "NULL"}]
}

proc pass_through {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[$inst findITerm A] ne "NULL" && [$inst findITerm X] ne "NULL"
    && ([string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master])}]
}

# The next scan cell on a chain: a scan input or a lockup latch, looking
# through buffers and delay cells. Shift-mode hold repair puts up to a
# dozen delay cells in a row on a scan input.
proc next_scan_pin {net} {
  set work [list $net]
  for {set depth 0} {$depth < 32 && [llength $work]} {incr depth} {
    set following {}
    foreach current $work {
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD" || ($pin eq "D" && [string match sg13g2_dllrq* [[$inst getMaster] getName]])} {
          return $iterm
        }
        if {[pass_through $inst]} {
          lappend following [[$inst findITerm X] getNet]
        }
      }
    }
    set work $following
  }
  return NULL
}

proc chain_lengths {} {
  set lengths {}
  for {set chain 0} {$chain < $::chains} {incr chain} {
    set net [[[ord::get_db_block] findBTerm "cam_data\[$chain\]"] getNet]
    set count 0
    while {[set iterm [next_scan_pin $net]] ne "NULL"} {
      set inst [$iterm getInst]
      if {[$inst findITerm SCD] ne "NULL"} {
        incr count
      }
      set net [[$inst findITerm Q] getNet]
      if {$net eq "NULL" || $count > 100000} break
    }
    lappend lengths $count
  }
  return $lengths
}

proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    if {[string match u_clocks/*_mux/* [$driver getName]]} {
      return [$driver getName]
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return [$driver getName]
    }
    set net [$input getNet]
  }
  return unknown
}

# Changed nets lose their wires.
proc touch {net} {
  if {[odb::dbStringProperty_find $net eco_touched] eq "NULL"} {
    odb::dbStringProperty_create $net eco_touched 1
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

set before [chain_lengths]

# NEW FLOPS BY UNIT
set units [dict create]
foreach inst [$block getInsts] {
  if {![is_new $inst] || [$inst findITerm SCD] eq "NULL"} continue
  dict lappend units [[odb::dbStringProperty_find $inst eco_unit] getValue] $inst
}
if {![dict size $units]} {
  puts "ECO scan: no new flops"
}

# Each unit's new flops are threaded through 40 um columns, west to east, up
# and down in turn, as the chains are in the rest of the core, and spliced as
# one segment between the two neighbouring flops of one chain on the same
# clock root that lie nearest them, so no lockup latch is needed.
dict for {unit members} $units {
  set flops {}
  set sum_x 0
  set sum_y 0
  foreach inst $members {
    lassign [$inst getLocation] x y
    lappend flops [list $inst [expr {$x / $column_width}] $y]
    incr sum_x $x
    incr sum_y $y
  }
  set centre_x [expr {$sum_x / [llength $flops]}]
  set centre_y [expr {$sum_y / [llength $flops]}]
  set order {}
  set upward 1
  foreach column [lsort -integer -unique [lmap flop $flops {lindex $flop 1}]] {
    set column_flops [lsort -integer -index 2 [lsearch -all -inline -index 1 $flops $column]]
    if {!$upward} {
      set column_flops [lreverse $column_flops]
    }
    set upward [expr {!$upward}]
    lappend order {*}[lmap flop $column_flops {lindex $flop 0}]
  }
  set root [clock_root [lindex $order 0]]
  foreach inst $order {
    if {[clock_root $inst] ne $root} {
      utl::error FLW 982 "New flop [$inst getName] is on clock root [clock_root $inst], not $root."
    }
  }

  set best NULL
  set best_distance 1e18
  foreach inst [$block getInsts] {
    if {[is_new $inst] || [$inst findITerm SCD] eq "NULL"} continue
    set scan_in [[$inst findITerm SCD] getNet]
    if {$scan_in eq "NULL"} continue
    lassign [$inst getLocation] x y
    set gap [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$gap >= $best_distance} continue
    set previous NULL
    foreach iterm [$scan_in getITerms] {
      if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "Q"} {
        set previous [$iterm getInst]
      }
    }
    if {$previous eq "NULL" || [$previous findITerm SCD] eq "NULL" || [is_new $previous]} continue
    if {[clock_root $inst] ne $root || [clock_root $previous] ne $root} continue
    set best $inst
    set best_distance $gap
    set best_previous $previous
  }
  if {$best eq "NULL"} {
    utl::error FLW 983 "No pair of neighbouring flops on $root to splice the new flops of $unit between."
  }

  set scan_enable [[$best findITerm SCE] getNet]
  set net [[$best findITerm SCD] getNet]
  [$best findITerm SCD] disconnect
  foreach inst $order {
    foreach pin {SCD SCE} {
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
    }
    [$inst findITerm SCD] connect $net
    [$inst findITerm SCE] connect $scan_enable
    touch $net
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
    }
    set net [$q getNet]
  }
  [$best findITerm SCD] connect $net
  touch $net
  touch $scan_enable
  puts "ECO scan: [llength $order] new flops of $unit between [$best_previous getName] and [$best getName], on $root"
}

set after [chain_lengths]
set report [open $::env(ECO_CHAINS) w]
puts $report "chain before after"
for {set chain 0} {$chain < $chains} {incr chain} {
  puts $report "$chain [lindex $before $chain] [lindex $after $chain]"
}
close $report
puts "ECO scan: chain lengths before $before"
puts "ECO scan: chain lengths after $after"
foreach length [concat $before $after] {
  if {$length == 0} {
    utl::error FLW 992 "A scan chain could not be traced from its scan input port."
  }
}
write_db $::env(ECO_OUT)
