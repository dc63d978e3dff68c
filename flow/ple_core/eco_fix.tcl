# LAST FIXES ON THE ROUTED CORE
# A stage after the timing ECO's passes, on the routed core, for the misses
# that its rounds cannot see: both come from nets that a round makes new and
# times without wires. It edits the database in place, gives the changed nets
# new guides, and eco_route.tcl then routes them incrementally (make
# core-eco-fix). Timed at the slow corner in functional mode, with the same
# extraction as the rounds and sign-off.
#
# 1. Saturation detect of a 32-bit counter. count_up32 in the register file
#    counts only while the value is not all ones, so the clock gate of
#    BUSY_CYCLES is enabled by an all-ones detect of its 32 bits. Synthesis
#    shares it with the increment's carry: a ripple of nand4 and nor3 gates
#    from bit 0 to bit 31. Sign-off read that gate's enable at -0.228 ns at
#    slow after the second pass (u_regs/busy_cycles_q[0] to the clock gate),
#    while the rounds, which time their new buffers on that chain without
#    wires, read +0.28 ns. The last stage of the chain, the nand4 of bits 29
#    to 31 with the carry of bits 0 to 28, is replaced by a tree with the same
#    output: one nand4 for each four bits, two nor4 and a nand2. The chain
#    stays for the increment. check-netlist-equiv and sign-off's equiv prove
#    the result equal to the design.
#
# 2. Macro data pins over their slew limit. The flop that drives a peak
#    buffer SRAM's A_DIN[1] also drives a buffer 350 um away, and the pin read
#    0.749 ns against its 0.595 ns limit at slow. Each macro input pin over
#    its limit gets a buffer beside the driver for the net's other loads, so
#    that the long wire hangs off the buffer.
#
# ECO_FIX_COUNTERS lists the counters (register bases) whose detect is
# rebuilt.
read_db $::env(ECO_IN)
set block [ord::get_db_block]
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(CORE_SDC_FUNC)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)

set spef $::env(OBJECTS_DIR)/eco_fix_func_slow.spef
set ::env(EXTRACT_DB) $::env(ECO_IN)
set ::env(EXTRACT_CORNER) slow
set ::env(EXTRACT_SPEF) $spef
exec $::env(OPENROAD_EXE) -no_init -no_splash -threads 1 -exit \
  [file join [file dirname [info script]] extract_session.tcl] > $::env(LOG_DIR)/extract_fix_func_slow.log 2>@1
read_spef $spef

proc ::fix_fail {message} {
  puts "ECO fix FAIL: $message"
  exit 1
}

proc ::fix_report {when} {
  puts "ECO fix, $when"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -violators
}

# The macro input pins over their slew limit, read from the report.
proc ::slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}

::fix_report before
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
global_route -start_incremental
set touched [dict create]

proc ::master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    ::fix_fail "no master $name"
  }
  return $found
}

proc ::new_inst {master_name name x y} {
  set block [ord::get_db_block]
  if {[$block findInst $name] ne "NULL"} {
    ::fix_fail "instance $name exists already"
  }
  set master [::master $master_name]
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient R0
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc ::new_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    ::fix_fail "net $name exists already"
  }
  return [odb::dbNet_create $block $name]
}

proc ::centre {nets} {
  set xs 0; set ys 0; set n 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} continue
      lassign [$iterm getAvgXY] found x y
      incr xs $x; incr ys $y; incr n
    }
  }
  return [list [expr {$xs / $n}] [expr {$ys / $n}]]
}

proc ::touch {net} {
  upvar #0 touched touched
  dict set touched [$net getName] $net
}

# 1. SATURATION DETECT
set counters [expr {[info exists ::env(ECO_FIX_COUNTERS)] ? $::env(ECO_FIX_COUNTERS) : "u_regs/busy_cycles_q"}]
foreach counter $counters {
  set bits {}
  for {set i 0} {$i < 32} {incr i} {
    # The database keeps the bit's brackets escaped.
    set net [$block findNet "$counter\\\[$i\\\]"]
    if {$net eq "NULL"} {
      ::fix_fail "no net $counter\[$i\]"
    }
    lappend bits $net
  }
  # The chain's last stage: a nand4 on bits 29, 30 and 31 and one more net.
  set top [lrange $bits 29 31]
  set last {}
  foreach iterm [[lindex $bits 31] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "sg13g2_nand4_1"} continue
    set inputs [lmap term [$inst getITerms] {
      if {[$term getIoType] ne "INPUT" || [$term getNet] eq "NULL"} continue
      [$term getNet] getName
    }]
    if {[llength [lmap net $top {if {[$net getName] in $inputs} {set net} else continue}]] == 3} {
      lappend last $inst
    }
  }
  if {[llength $last] != 1} {
    ::fix_fail "$counter: [llength $last] nand4 gates on bits 29 to 31, one expected"
  }
  set last [lindex $last 0]
  set detect [[$last findITerm Y] getNet]
  set base [string map {/ _} $counter]
  set unit [file dirname $counter]
  puts "ECO fix: $counter detect [$detect getName] from [$last getName], rebuilt as a tree"

  # Four bits a nand4, each beside its bits' flops.
  set quads {}
  for {set q 0} {$q < 8} {incr q} {
    set group [lrange $bits [expr {4 * $q}] [expr {4 * $q + 3}]]
    lassign [::centre $group] x y
    set inst [::new_inst sg13g2_nand4_1 "$unit/eco_fix_${base}_nand_$q" $x $y]
    foreach pin {A B C D} net $group {
      [$inst findITerm $pin] connect $net
      ::touch $net
    }
    set out [::new_net "$unit/eco_fix_${base}_quad_$q"]
    [$inst findITerm Y] connect $out
    ::touch $out
    lappend quads $out
  }
  # Two nor4 give the two halves all ones, and a nand2 their nand, which is
  # the detect's value: not all ones.
  set halves {}
  foreach h {0 1} {
    set group [lrange $quads [expr {4 * $h}] [expr {4 * $h + 3}]]
    lassign [::centre $group] x y
    set inst [::new_inst sg13g2_nor4_2 "$unit/eco_fix_${base}_nor_$h" $x $y]
    foreach pin {A B C D} net $group {
      [$inst findITerm $pin] connect $net
    }
    set out [::new_net "$unit/eco_fix_${base}_half_$h"]
    [$inst findITerm Y] connect $out
    ::touch $out
    lappend halves $out
  }
  lassign [$last getLocation] x y
  set root [::new_inst sg13g2_nand2_2 "$unit/eco_fix_${base}_root" $x $y]
  foreach term [$last getITerms] {
    if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] ni {POWER GROUND}} {
      ::touch [$term getNet]
    }
  }
  odb::dbInst_destroy $last
  [$root findITerm A] connect [lindex $halves 0]
  [$root findITerm B] connect [lindex $halves 1]
  [$root findITerm Y] connect $detect
  ::touch $detect
}
global_connect

# 2. MACRO PINS OVER THEIR SLEW LIMIT
set split 0
foreach name [::slew_violators] {
  set pin [get_pins $name]
  set iterm [sta::sta_to_db_pin $pin]
  if {![[[$iterm getInst] getMaster] isBlock]} continue
  set net [$iterm getNet]
  set others [lmap other [get_pins -of_objects [get_nets [$net getName]]] {
    if {[get_property $other direction] ne "input" || [get_full_name $other] eq $name} continue
    set other
  }]
  if {[llength $others] == 0} {
    ::fix_fail "$name is the only load of [$net getName]"
  }
  set driver ""
  foreach term [$net getITerms] {
    if {[$term getIoType] eq "OUTPUT"} { set driver $term }
  }
  lassign [$driver getAvgXY] found x y
  insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$net getName]] -load_pins $others \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name eco_fix_split
  puts "ECO fix: $name ([$net getName]): [llength $others] other loads behind a buffer at the driver"
  incr split
}
puts "ECO fix: $split macro pin nets split"

# LEGALIZATION AND GUIDES
# Cells that were there before are locked, so that only the new ones move.
set locked [list]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      ::touch $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO fix: $changed cells new or moved, [dict size $touched] nets routed again"
# The new nets are timed without wires here, so this reading is an estimate.
::fix_report "after the edits (new nets without wires)"
global_route -end_incremental -allow_congestion
write_db $::env(ECO_OUT)
