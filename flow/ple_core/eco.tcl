# TIMING ECO ON THE ROUTED CORE
# One corner and one mode per session, as sign-off times them. With both
# corners loaded, the divided and forwarded clocks take latencies from the
# wrong corner, so their hold is only repaired here. Nets that an earlier round
# changed have no wires until the core is routed again, so a later round reads
# them without parasitics.
set corner $::env(ECO_CORNER)
set mode $::env(ECO_MODE)
set repairs $::env(ECO_REPAIRS)

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ECO_IN)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(CORE_SDC_[string toupper $mode])
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# A net that a round changes has no wire until the final route, so this
# session times it without one. On the fourth pass's ECO, repair_design
# chose sg13g2_buf_1 for such nets, and one of them drove 176 fF with a
# 1.1 ns edge once routed. New and resized buffers are therefore at least
# sg13g2_buf_4.
set_dont_use {sg13g2_buf_1 sg13g2_buf_2}

# With those two barred, repair_design of the second pass took the delay cell
# sg13g2_dlygate4sd3_1 as its fanout buffer: two of them drove 228 and 85 fF
# on the tester's lane_v nets, 1.58 and 1.50 ns, and setup fell to -1.70 ns
# once routed. Delay cells serve hold repair only, and a design-repair buffer
# that is one becomes sg13g2_buf_8 before this round repairs (below).
set delay_cells [get_lib_cells sg13g2_dlygate*]
set_dont_use $delay_cells
source $::env(FASTROUTE_TCL)

# EXTRACTION
# In a session of its own (extract_session.tcl), so that this round's
# database keeps the router's own encoding of every wire that it does not
# change, and the final route can keep those wires.
set spef $::env(OBJECTS_DIR)/eco_${mode}_${corner}.spef
set ::env(EXTRACT_DB) $::env(ECO_IN)
set ::env(EXTRACT_CORNER) $corner
set ::env(EXTRACT_SPEF) $spef
exec $::env(OPENROAD_EXE) -no_init -no_splash -threads 1 -exit \
  [file join [file dirname [info script]] extract_session.tcl] > $::env(LOG_DIR)/extract_${mode}_${corner}.log 2>@1
puts [exec grep -E {^(Cut resistance|Capacitance unit)} $::env(LOG_DIR)/extract_${mode}_${corner}.log]
read_spef $spef
puts "ECO $mode at $corner, before"
report_worst_slack -max
report_worst_slack -min
report_tns

# EDITS
# Cells that exist now are locked, so that legalization moves only the new
# and resized ones, and every net that such a cell touches is routed again.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
global_route -start_incremental

# DESIGN BUFFERS THAT ARE DELAY CELLS
set design_delay_cells 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_dlygate* [[$inst getMaster] getName]]} continue
  if {![regexp {(^|/)(fanout|wire|load_slew|max_cap|max_length|split|rebuffer)[0-9]+$} [$inst getName]]} continue
  puts "ECO design buffer [$inst getName] ([[$inst getMaster] getName]) made sg13g2_buf_8"
  replace_cell [get_cells [$inst getName]] sg13g2_buf_8
  incr design_delay_cells
}
puts "ECO design buffers that were delay cells: $design_delay_cells"

# PORT BUFFERS
# Each data input port drives one buffer at its pin and nothing else, as
# sign-off's port check asks. On the fourth pass the hold repair after the
# tree took the port buffer of the eight scan inputs (cam_data[7:0]) and
# left the chains' first SCD pins on the port nets, and the test_mode port
# net ran to its four fanout buffers with 16 antenna diodes on it (1.78 ns
# at the slow corner). test_mode is held by case analysis, so repair_design
# leaves it alone. Clock ports are left to the tree.
set clock_ports {core_clk cam_pclk spi_sclk scan_clk}
set port_buffers 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || $port in $clock_ports} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set loads [lmap iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
    set iterm
  }]
  if {[llength $loads] == 1} {
    set master [[[lindex $loads 0] getInst] getMaster]
    set cell [sta::find_liberty_cell [$master getName]]
    if {$cell ne "" && [$cell is_buffer]} continue
  }
  if {[llength $loads] == 0} continue
  set box [$bterm getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$net getName]] \
    -location [list $x $y] -buffer_name eco_port_[regsub -all {[][]} $port _]
  incr port_buffers
  puts "ECO port buffer on $port ([llength $loads] loads)"
}
puts "ECO port buffers inserted: $port_buffers"

# CLOCK PINS FAR FROM THEIR LEAF BUFFER
# Sign-off holds every register clock pin to 150 ps at the typical corner.
# On the fourth pass 8 pins in the scorer read up to 447 ps: flops that sit
# 300 um from their leaf buffer, across a macro. Here each register clock pin
# whose edge at the slow corner exceeds 160 ps (about 130 ps at typical, by
# the fourth pass's ratio of 1.2) gets a buffer at the centre of the far pins
# of its net.
if {$corner eq "slow" && $mode eq "func"} {
  set far_pins [dict create]
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= 0.160} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    dict lappend far_pins [[$iterm getNet] getName] $pin
  }
  set clock_reach 0
  dict for {net_name pins} $far_pins {
    set xs 0.0; set ys 0.0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      set xs [expr {$xs + $x}]; set ys [expr {$ys + $y}]
    }
    set n [llength $pins]
    set location [list [ord::dbu_to_microns [expr {round($xs / $n)}]] [ord::dbu_to_microns [expr {round($ys / $n)}]]]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets $net_name] -load_pins $pins \
      -location $location -buffer_name eco_clock_reach_$clock_reach
    puts "ECO clock reach buffer on $net_name for $n pins at $location: [join [lmap pin $pins {get_full_name $pin}] {, }]"
    incr clock_reach
  }
  puts "ECO clock reach buffers inserted: $clock_reach"
}

# Setup repair removes no buffers: its buffer-removal move crashed the
# session (signal 11 in the resizer's slew estimate) on the third pass's
# tester lanes.
# Edges and loads are repaired first in every round, on the extracted
# parasitics: the third pass's ECO left 15 SRAM pin edges and 5 loads that
# only the routed nets showed.
repair_design -slew_margin 10 -cap_margin $::env(CAP_MARGIN) -verbose

# Setup first, without delay cells, then hold with them.
# The setup margin covers the detailed route: the route removes every signal
# wire and routes the core again, and on the third pass the worst endpoint
# moved from at least +0.10 ns in the rounds (margin 0.1 ns) to -0.145 ns
# once routed (u_regs/rows_dropped_q[3]), so the rounds now repair to 0.3 ns.
set setup_margin 0.3
set hold_margin [expr {$corner eq "fast" ? 0.05 : 0.02}]
# On a core routed incrementally by the last pass, a net's global route can
# miss some of its pins, and the rebuffering move then stops the repair with
# RSZ-0074 (the sixth pass, on u_regs/_0730_, which the fifth pass's rounds
# had failed to rebuffer). The repair is then run again without buffering,
# which leaves sizing, pin swaps and load splitting.
# ECO_SKIP_PIN_SWAP=1 leaves out pin swaps. On the sixth pass the round's 24
# swaps and 5 resizes read +0.14 ns, and sign-off's timing of the routed
# result put the register file's clock-gate enable at -0.088 ns, 0.086 ns
# later than before the round, with the swapped gates of its saturation
# chain slower once routed.
if {"setup" in $repairs} {
  set setup_args [list -setup -setup_margin $setup_margin -skip_gate_cloning -skip_buffer_removal -verbose]
  if {[info exists ::env(ECO_SKIP_PIN_SWAP)] && $::env(ECO_SKIP_PIN_SWAP)} {
    lappend setup_args -skip_pin_swap
  }
  if {[catch {repair_timing {*}$setup_args} message]} {
    if {![string match *RSZ-0074* $message]} {
      error $message
    }
    puts "ECO setup repair stopped ($message); repaired again without buffering"
    repair_timing {*}$setup_args -skip_buffering
  }
}
if {"hold" in $repairs} {
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $hold_margin -verbose
  set_dont_use $delay_cells
}

puts "ECO $mode at $corner, after repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# WEAK DRIVERS ON FAILING PATHS
# The kit has nand3, o21ai and several other gates in one size only, and the
# rebuffering move of repair_timing fails on the routed core (RSZ-0075), so
# on the fourth pass a sg13g2_nand3_1 drove 50 fF with a 0.70 ns edge on the
# worst path. After repair, each logic output on a path under the setup
# margin whose edge exceeds 0.35 ns and 1.3 times its input edge gets a
# sg13g2_buf_4 beside it, and a buffer there is made sg13g2_buf_4. This is done last in the
# round: the new buffer's input net keeps the old wire's parasitics in this
# session, so timing here reads it worse than it will be once routed.
proc ::eco_weak_drivers {margin} {
  set buffered 0
  set resized 0
  set seen [dict create]
  foreach end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin] {
    set input_slew 0.0
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set slew [get_property $pin slew_max]
      if {[get_property $pin direction] ne "output" || [$pin is_top_level_port]} {
        set input_slew $slew
        continue
      }
      set name [get_full_name $pin]
      if {[dict exists $seen $name] || $slew <= 0.35 || $slew <= 1.3 * $input_slew} continue
      dict set seen $name 1
      set inst [get_cells -of_objects $pin]
      set cell [get_property $inst ref_name]
      if {[regexp {^sg13g2_(buf_[12]|dlygate\w+)$} $cell]} {
        replace_cell $inst sg13g2_buf_4
        incr resized
        puts "ECO weak driver $name ($cell, [format %.2f $slew] ns): made sg13g2_buf_4"
      } elseif {![regexp {^sg13g2_(buf|dlygate|sdf|df|dl|slgcp|lgcp)} $cell]} {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name eco_drive
        incr buffered
        puts "ECO weak driver $name ($cell, [format %.2f $slew] ns against [format %.2f $input_slew] in): buffered"
      }
    }
  }
  puts "ECO weak drivers: $buffered buffered, $resized buffers made sg13g2_buf_4"
}

# USEFUL SKEW AT THE LAST SETUP MISSES
# On the second pass the setup repair stopped at -0.09 ns on
# u_linker/match_kind[1]: its rebuffering move fails on the routed core
# (RSZ-0075), and the capturing flop's clock arrives 0.30 ns before the
# launching flop's (2.99 against 3.29 ns at slow), while the paths that the
# flop launches have 1.17 ns to spare. Each flop endpoint still under the
# setup margin therefore gets sg13g2_buf_4 clock buffers in front of its own
# clock pin, one at a time, while its setup slack is under the margin, the
# paths that it launches keep 0.3 ns more than the buffers add, and its own
# hold at this corner keeps 0.05 ns. The fast rounds after this one repair
# the hold that the later clock costs there.
proc ::eco_useful_skew {margin} {
  set delayed 0
  # The endpoint pins are read before any edit: an insertion invalidates the
  # path ends, not the pins.
  set ends [lmap end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max $margin] {
    get_property $end endpoint
  }]
  foreach pin $ends {
    if {[$pin is_top_level_port]} continue
    set inst [get_cells -of_objects $pin]
    if {![regexp {^sg13g2_sdf} [get_property $inst ref_name]]} continue
    set name [get_full_name $inst]
    for {set added 0} {$added < 3} {incr added} {
      set clock_pin [get_pins -of_objects $inst -filter "is_clock == 1"]
      set setup [get_property $pin slack_max]
      set launched [get_property [get_pins -of_objects $inst -filter "direction == output"] slack_max]
      set hold [get_property $pin slack_min]
      if {$setup >= $margin || [lindex $launched 0] < 0.5 || $hold < 0.20} break
      lassign [[sta::sta_to_db_pin $clock_pin] getAvgXY] found x y
      insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $clock_pin] -load_pins $clock_pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name eco_skew
      incr delayed
    }
    if {$added > 0} {
      puts "ECO useful skew on $name: $added clock buffers, setup [format %.3f [get_property $pin slack_max]] ns, launched paths [format %.3f [get_property [get_pins -of_objects $inst -filter "direction == output"] slack_max]] ns, hold [format %.3f [get_property $pin slack_min]] ns"
    }
  }
  puts "ECO useful skew: $delayed clock buffers"
}

if {"setup" in $repairs} {
  # ECO_WEAK_DRIVERS=0 leaves this step out. On a trial fifth pass of the
  # closed core it took setup from +0.15 to -0.17 ns (on the new nets, timed
  # without wires), buffering two gates of the register file's saturation
  # chain.
  if {!([info exists ::env(ECO_WEAK_DRIVERS)] && $::env(ECO_WEAK_DRIVERS) == 0)} {
    ::eco_weak_drivers $setup_margin
  }
  ::eco_useful_skew $setup_margin
  puts "ECO $mode at $corner, after useful skew"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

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

set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO $mode at $corner: $changed cells new, resized or moved, [dict size $touched] nets routed again"

# GUIDES
# The changed nets get new guides here. eco_route.tcl routes the core again
# once every round has run.
global_route -end_incremental -allow_congestion
write_db $::env(ECO_OUT)
