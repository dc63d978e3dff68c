# SCAN CHAINS
# Eight chains run west to east, from cam_data[i] to host_data[i]. Each ends
# at the flop or scan mux that drives host_data[i], so no chain ends on a
# synchronizer's first stage. The flops are shared out in equal bands from
# south to north. Within a band, each channel between macro rows is threaded
# in a snake through 40 um columns, west to east and back in turn, so that a
# chain crosses a macro row only at the west or east end of a channel.
# Chains are stitched after global placement, because the pins are fixed at
# the floorplan and the placer then skips its pass without them.
set chains 8
set ::scan_column_width 40.0
set ::scan_lockups 0

set block [ord::get_db_block]


proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 931 "No port $name."
  }
  return [$bterm getNet]
}

# The driver of $net, looking back through the port buffers.
proc output_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [output_driver [[$inst findITerm A] getNet]]
    }
    return $iterm
  }
  return NULL
}

proc join_pin {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc flop_output {inst} {
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $q connect $net
  }
  return [$q getNet]
}

# CLOCK DOMAINS
# A flop's clock root is the clock mux that its clock net leads back to,
# through clock gates. Where a chain passes from one root to another, the
# branches reach the two flops at different times in shift mode too, so a
# lockup latch, open while the launching clock is low, holds the bit for half
# a scan period.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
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
    set clock_input [$driver findITerm CLK]
    if {$clock_input eq "NULL"} {
      return [$driver getName]
    }
    set net [$clock_input getNet]
  }
  return unknown
}

proc lockup_latch {clock_net data_net x y} {
  set block [ord::get_db_block]
  set index $::scan_lockups
  incr ::scan_lockups
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dllrq_1] scan_lockup_$index]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] scan_lockup_${index}_tie]
  set tie_net [odb::dbNet_create $block scan_lockup_${index}_reset_n]
  set out_net [odb::dbNet_create $block scan_lockup_${index}_q]
  [$latch findITerm D] connect $data_net
  [$latch findITerm GATE_N] connect $clock_net
  [$latch findITerm RESET_B] connect $tie_net
  [$tie findITerm L_HI] connect $tie_net
  [$latch findITerm Q] connect $out_net
  foreach inst [list $latch $tie] {
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
  }
  return $out_net
}

# CHAIN ENDS
set heads {}
set tails {}
set tail_flops {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set head [port_net "cam_data\[$chain\]"]
  set driver [output_driver [port_net "host_data\[$chain\]"]]
  if {$driver eq "NULL"} {
    utl::error FLW 932 "host_data\[$chain\] has no driver."
  }
  set inst [$driver getInst]
  if {[$inst findITerm SCD] ne "NULL"} {
    set tail [$inst findITerm SCD]
    lappend tail_flops $inst
  } elseif {[[$inst getMaster] getName] eq "sg13g2_mux2_1" && [$inst findITerm A1] ne "NULL"} {
    set tail [$inst findITerm A1]
  } else {
    utl::error FLW 933 "host_data\[$chain\] is driven by [$inst getName], neither a scan flop nor a scan mux."
  }
  set pin [lindex [[$block findBTerm "cam_data\[$chain\]"] getBPins] 0]
  lappend heads [list $chain [ord::dbu_to_microns [[$pin getBBox] yMin]] $head]
  dict set tails $chain $tail
}

# MACRO ROWS
set macro_tops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_tops [ord::dbu_to_microns [[$inst getBBox] yMax]]
  }
}
set ::scan_macro_tops [lsort -real -unique $macro_tops]

proc macro_rows_below {y} {
  set count 0
  foreach top $::scan_macro_tops {
    if {$top <= $y} {
      incr count
    }
  }
  return $count
}

# The flops of one band in channel order, each channel threaded through 40 um
# columns, west to east and back in turn.
proc snake {flops} {
  set channels {}
  foreach flop $flops {
    dict lappend channels [macro_rows_below [lindex $flop 2]] $flop
  }
  set order {}
  set upward 1
  set eastward 1
  foreach channel [lsort -integer [dict keys $channels]] {
    set columns {}
    foreach flop [dict get $channels $channel] {
      dict lappend columns [expr {int([lindex $flop 1] / $::scan_column_width)}] $flop
    }
    set column_order [lsort -integer [dict keys $columns]]
    if {!$eastward} {
      set column_order [lreverse $column_order]
    }
    set eastward [expr {!$eastward}]
    foreach column $column_order {
      set members [lsort -real -index 2 [dict get $columns $column]]
      if {!$upward} {
        set members [lreverse $members]
      }
      set upward [expr {!$upward}]
      lappend order {*}$members
    }
  }
  return $order
}

# SEGMENT ENDS
# The last flop of each root's segment feeds a lockup latch or the chain's
# tail, both outside its own shift path. A synchronizer's first stage (meta_q)
# must feed only its second stage, so such a flop never ends a segment: the
# last other flop of the segment moves to its end.
proc synchronizer_first_stage {inst} {
  return [string match *meta_q* [$inst getName]]
}

proc off_synchronizer_end {order} {
  if {[llength $order] == 0 || ![synchronizer_first_stage [lindex [lindex $order end] 0]]} {
    return $order
  }
  for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
    set flop [lindex $order $index]
    if {![synchronizer_first_stage [lindex $flop 0]]} {
      return [concat [lreplace $order $index $index] [list $flop]]
    }
  }
  utl::error FLW 935 "A scan segment holds only synchronizer first stages."
}

# FLOPS BY PLACE
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || $inst in $tail_flops} continue
  lassign [$inst getLocation] x y
  lappend flops [list $inst [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
set flops [lsort -real -index 2 $flops]
set count [llength $flops]

set bands {}
for {set rank 0} {$rank < $chains} {incr rank} {
  lappend bands [lrange $flops [expr {$rank * $count / $chains}] [expr {($rank + 1) * $count / $chains - 1}]]
}

# A band in which a clock root has only synchronizer first stages, such as the
# SPI slave's in the register fence, hands those flops to the nearest band
# where the same root has other flops.
proc root_has_ends {band root} {
  foreach flop $band {
    if {[clock_root [lindex $flop 0]] eq $root && ![synchronizer_first_stage [lindex $flop 0]]} {
      return 1
    }
  }
  return 0
}
for {set rank 0} {$rank < $chains} {incr rank} {
  set stranded {}
  foreach flop [lindex $bands $rank] {
    set root [clock_root [lindex $flop 0]]
    if {[synchronizer_first_stage [lindex $flop 0]] && ![root_has_ends [lindex $bands $rank] $root]} {
      dict lappend stranded $root $flop
    }
  }
  dict for {root moved} $stranded {
    set target -1
    for {set step 1} {$step < $chains && $target < 0} {incr step} {
      foreach other [list [expr {$rank + $step}] [expr {$rank - $step}]] {
        if {$other >= 0 && $other < $chains && [root_has_ends [lindex $bands $other] $root]} {
          set target $other
          break
        }
      }
    }
    if {$target < 0} {
      utl::error FLW 935 "Clock root $root has only synchronizer first stages."
    }
    lset bands $rank [lmap flop [lindex $bands $rank] {expr {$flop in $moved ? [continue] : $flop}}]
    lset bands $target [concat [lindex $bands $target] $moved]
    utl::info FLW 938 "[llength $moved] synchronizer first stages of $root move from band $rank to band $target."
  }
}

set rank 0
foreach head [lsort -real -index 1 $heads] {
  lassign $head chain y net
  set band [lindex $bands $rank]
  incr rank

  # Each clock root's flops are threaded on their own, the largest first, so
  # that a chain changes root at most three times.
  set roots {}
  foreach flop $band {
    dict lappend roots [clock_root [lindex $flop 0]] $flop
  }
  set order {}
  foreach root [lsort -command {apply {{a b} {
    expr {[llength [dict get $::scan_roots $b]] - [llength [dict get $::scan_roots $a]]}
  }}} [dict keys [set ::scan_roots $roots]]] {
    lappend order {*}[off_synchronizer_end [snake [dict get $roots $root]]]
  }

  set previous_root ""
  set previous_clock NULL
  set lockups 0
  foreach flop $order {
    set inst [lindex $flop 0]
    set root [clock_root $inst]
    if {$previous_root ne "" && $root ne $previous_root} {
      set net [lockup_latch $previous_clock $net [lindex $flop 1] [lindex $flop 2]]
      incr lockups
    }
    join_pin [$inst findITerm SCD] $net
    set net [flop_output $inst]
    set previous_root $root
    set previous_clock [[$inst findITerm CLK] getNet]
  }
  join_pin [dict get $tails $chain] $net
  utl::info FLW 934 "Scan chain $chain: cam_data\[$chain\] to host_data\[$chain\], [llength $order] flops ahead of [[[dict get $tails $chain] getInst] getName], $lockups lockup latches."
}

# UNLOADED TIE CELLS
# Synthesis ties the scan input of each scan output mux low until the chains
# exist. The chain tails now drive those inputs, and the tie cells that are
# left without a load are removed with their nets.
set unloaded_ties 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  set loads 0
  set tie_nets {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend tie_nets $net
    incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
  }
  if {$loads > 0} continue
  odb::dbInst_destroy $inst
  foreach net $tie_nets {
    odb::dbNet_destroy $net
  }
  incr unloaded_ties
}
utl::info FLW 937 "Removed $unloaded_ties tie cells without loads."

# OUTPUT PORT BUFFERS
# The placer pulls each output port buffer towards the logic that drives it,
# and the wire from the buffer to the pin was then the core's output load
# (0.24 pF on spi_miso), which the chip's route adds to at the pad. Each output
# port buffer moves onto its pin, inside the core area, and the wire ahead of
# it is repaired as an inner net.
# Output port buffers are sg13g2_buf_8: the chip's routes from the east
# column to the north edge's host pads run up to 0.65 mm, which took 0.4 ns
# of edge at the pad from sg13g2_buf_4.
set ::ple_output_buffer sg13g2_buf_8
set core_box [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2 - $width / 2, [$core_box xMin]), [$core_box xMax] - $width)}]
    set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2 - $height / 2, [$core_box yMin]), [$core_box yMax] - $height)}]
    $inst setLocation $x $y
    if {[[$inst getMaster] getName] ne $::ple_output_buffer} {
      $inst swapMaster [[ord::get_db] findMaster $::ple_output_buffer]
    }
    incr moved
  }
}
utl::info FLW 936 "Moved $moved output port buffers onto their pins."

# SUPPLIES
# Port buffers and scan nets came after the power grid, so the supply rules
# are applied again.
global_connect
