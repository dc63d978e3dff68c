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

# LOCAL GUIDES
# The incremental global route found the register file's region full and
# sent the changed nets' guides round it: on the first trial busy_cycles_q
# bits that had 16 to 51 fF of wire came back with 53 to 176 fF, and a
# carry net of the increment went from 27 to 132 fF, so the increment's own
# paths fell to -0.570 ns. With every layer adjustment at 0 the guides still
# reached up to 228 um beyond their pins. The changed nets are few and
# short, so each one's guides are replaced by the box of its pins, one
# global-route cell wider on each side, on every routing layer, and the
# detailed router, which sees the real wires, finds the way inside it.
# ECO_FIX_GLOBAL_GUIDES=1 keeps the global route's guides.
set grid [$block getGCellGrid]
set cell_x [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
set cell_y [expr {[lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]}]
set die [$block getDieArea]
set layers [lmap name {Metal1 Metal2 Metal3 Metal4 Metal5} {[ord::get_db_tech] findLayer $name}]
if {!([info exists ::env(ECO_FIX_GLOBAL_GUIDES)] && $::env(ECO_FIX_GLOBAL_GUIDES))} {
  dict for {name net} $touched {
    set xs {}; set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x; lappend ys $y
    }
    if {[llength $xs] == 0} continue
    set x1 [expr {max([$die xMin], (int([tcl::mathfunc::min {*}$xs] / $cell_x) - 1) * $cell_x)}]
    set y1 [expr {max([$die yMin], (int([tcl::mathfunc::min {*}$ys] / $cell_y) - 1) * $cell_y)}]
    set x2 [expr {min([$die xMax], (int([tcl::mathfunc::max {*}$xs] / $cell_x) + 2) * $cell_x)}]
    set y2 [expr {min([$die yMax], (int([tcl::mathfunc::max {*}$ys] / $cell_y) + 2) * $cell_y)}]
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    foreach layer $layers next [concat [lrange $layers 1 end] [list [lindex $layers end]]] {
      odb::dbGuide_create $net $layer $next [odb::new_Rect $x1 $y1 $x2 $y2] 0
    }
  }
  puts "ECO fix: local guides for [dict size $touched] nets"
}

# How far each changed net's guides reach beyond the box of its pins.
set detours {}
dict for {name net} $touched {
  set pins {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend pins $x $y
  }
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  if {[llength $pins] < 4 || [llength $guides] == 0} continue
  set pin_span 0
  set guide_span 0
  foreach {spans list} [list pin_span $pins guide_span $guides] {
    set xs [lmap {x y} $list {set x}]
    set ys [lmap {x y} $list {set y}]
    set $spans [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
  }
  lappend detours [list [expr {$guide_span - $pin_span}] $name]
}
set detours [lsort -real -decreasing -index 0 $detours]
puts "ECO fix: guide span beyond the pins' span, worst five: [join [lmap item [lrange $detours 0 4] {format "%s %.0f um" [lindex $item 1] [lindex $item 0]}] {, }]"
write_db $::env(ECO_OUT)
