set block [ord::get_db_block]
set db [ord::get_db]

proc clock_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

# Mean late arrival of the rising clock at the registers of a clock net tree,
# macros and clock gates left out.
proc register_arrival {clock_name} {
  set total 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -clock [get_clocks $clock_name] -edge_triggered] -filter "direction == input"] {
    if {![get_property $pin is_clock]} continue
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  return [expr {$total / $count}]
}

proc new_buffer {name master_name net_in x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  set net_out [odb::dbNet_create $block ${name}_out]
  [$inst findITerm A] connect $net_in
  [$inst findITerm X] connect $net_out
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $net_out
}

# SRAM CLOCK BRANCH
# The SRAM clock pins, taken off the tree before it was built, hang on a branch
# of their own from the clock mux: one buffer in the central gap at the middle
# of the macro rows and one at each row. That runs them about 1 ns ahead of the
# registers, which pays the macro input hold and lengthens the read path.
set sram_pins [list]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]] && [$iterm getNet] eq "NULL"} {
      lappend sram_pins $iterm
    }
  }
}
if {[llength $sram_pins] != 12} {
  utl::error FLW 940 "Expected 12 free SRAM clock pins, found [llength $sram_pins]."
}

set rows [dict create]
foreach iterm $sram_pins {
  set y [[$iterm getInst] getOrigin]
  dict lappend rows [lindex $y 1] $iterm
}

set core_net [[[$block findInst u_clocks/u_core_mux/u_cell] findITerm X] getNet]
set all_x 0.0
set all_y 0.0
foreach {row_y iterms} $rows {
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set all_x [expr {$all_x + $x}]
    set all_y [expr {$all_y + $y}]
  }
}
set root_x [expr {$all_x / [llength $sram_pins]}]
set root_y [expr {$all_y / [llength $sram_pins]}]
set sram_root_net [new_buffer sram_clock_root sg13g2_buf_16 $core_net $root_x $root_y]

set row_index 0
foreach {row_y iterms} $rows {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set row_net [new_buffer sram_clock_row_$row_index sg13g2_buf_8 $sram_root_net \
    [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
  foreach iterm $iterms {
    $iterm connect $row_net
  }
  $row_net setSigType CLOCK
  incr row_index
}
$sram_root_net setSigType CLOCK
detailed_placement

# CLOCK GATE OUTPUTS
# The tree builder puts the root buffer of a gated branch at the middle of its
# registers, up to 350 um from the gate, and the gate's weak output then takes
# 1.8 ns to drive that wire. Each such gate moves next to its root buffer, so
# that the tree's own buffer drives the long wire. Moving the buffer to the
# gate instead made the gated registers early and cost 2,000 hold buffers.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set gated_net [[$inst findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} continue
  set loads [list]
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
  }
  if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[[lindex $loads 0] getMaster] getName]]} continue
  set root [lindex $loads 0]
  lassign [$inst getLocation] gate_x gate_y
  lassign [$root getLocation] root_x root_y
  if {abs($gate_x - $root_x) + abs($gate_y - $root_y) > [ord::microns_to_dbu 30.0]} {
    $inst setLocation $root_x $root_y
  }
}
detailed_placement

# CLOCK NET FANOUT AND REACH
# The tree builder gives a gated branch with 16 or 32 registers one root
# buffer for all of them, over the cells' fanout limit of 8, and it placed
# leaf buffers across a macro row from their registers (290 um of wire and
# 285 ps of clock edge at typical on the third pass). Clock nets are split
# into groups of eight by place, and register loads that a macro separates
# from their driver, or that lie more than 500 um from it, go behind a buffer
# in their own channel.
source [file join [file dirname [info script]] fanout_trees.tcl]
set clock_fanout 0
foreach net [::fanout_clock_nets] {
  incr clock_fanout [llength [::fanout_split $net 8 sg13g2_buf_8 clock_fanout]]
}
set clock_reach 0
foreach net [::fanout_clock_nets] {
  incr clock_reach [llength [::fanout_reach $net 500.0 sg13g2_buf_16 clock_reach]]
}
puts "Clock nets: $clock_fanout buffers for fanout, $clock_reach for reach"

# TEST MODE NET
# test_mode is held constant in every mode, so repair_design leaves its net
# alone and one port drove all of its loads across the core (4.4 ns of edge
# against the cells' 2.5 at slow). It gets a tree of eight loads a buffer.
set test_net [[$block findBTerm test_mode] getNet]
puts "test_mode: [llength [::fanout_loads $test_net]] loads, [llength [::fanout_split $test_net 8 sg13g2_buf_4 test_mode_fanout]] buffers"
detailed_placement

# CONSTRAINTS WITH THE TREE
# The flow's constraints are read again with the tree built. The ideal
# latencies that stood in for the planned skew are removed first.
set ::clock_tree_built 1
unset_clock_latency [get_clocks clk_host]
foreach iterm $sram_pins {
  unset_clock_latency [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
read_sdc $::env(CORE_SDC_FLOW)
estimate_parasitics -placement
report_worst_slack -max

# PLANNED SKEW
# clk_host must reach its registers at least 1.1 ns after the forwarded clock
# leaves at host_clk, which gives host_ready its setup margin. Delay cells at
# the root of the clk_host branch add what the tree does not give.
set host_net [[[$block findInst u_clocks/u_host_mux/u_cell] findITerm X] getNet]
set host_clk_driver ""
foreach iterm [[[$block findBTerm host_clk] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set host_clk_driver [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
}
set host_clk_arrival [clock_arrival $host_clk_driver]
set host_late [expr {[register_arrival clk_host] - $host_clk_arrival}]
puts "clk_host registers after host_clk: [format %.3f $host_late] ns"
set delay_index 0
while {$host_late < 1.1 && $delay_index < 6} {
  set driver_inst [$block findInst u_clocks/u_host_mux/u_cell]
  lassign [[$driver_inst findITerm X] getAvgXY] found x y
  set loads [list]
  foreach iterm [$host_net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  set delayed_net [new_buffer clk_host_delay_$delay_index sg13g2_dlygate4sd3_1 $host_net $x $y]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $delayed_net
  }
  $delayed_net setSigType CLOCK
  set host_net $delayed_net
  detailed_placement
  estimate_parasitics -placement
  set host_late [expr {[register_arrival clk_host] - $host_clk_arrival}]
  puts "clk_host registers after host_clk with [incr delay_index] delay cells: [format %.3f $host_late] ns"
}

# The register tree is deep, so the bare SRAM branch leads it by about 2 ns.
# Delay cells ahead of the branch root take the lead down until no pin is
# more than 1.5 ns ahead, which keeps the write side's setup.
proc sram_lead {sram_pins} {
  set core_arrival [register_arrival clk_core]
  set lead 0.0
  foreach iterm $sram_pins {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set lead [expr {max($lead, $core_arrival - [clock_arrival $name])}]
  }
  return $lead
}
set sram_root [$block findInst sram_clock_root]
set lead [sram_lead $sram_pins]
puts "SRAM clocks lead the registers by up to [format %.3f $lead] ns"
set delay_index 0
while {$lead > 1.5 && $delay_index < 4} {
  set root_input [$sram_root findITerm A]
  set feed_net [$root_input getNet]
  lassign [$root_input getAvgXY] found x y
  $root_input disconnect
  set delayed_net [new_buffer sram_clock_delay_$delay_index sg13g2_dlygate4sd3_1 $feed_net $x $y]
  $root_input connect $delayed_net
  $delayed_net setSigType CLOCK
  detailed_placement
  estimate_parasitics -placement
  set lead [sram_lead $sram_pins]
  puts "SRAM clocks lead the registers by up to [format %.3f $lead] ns with [incr delay_index] delay cells"
}
set core_arrival [register_arrival clk_core]
foreach iterm $sram_pins {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  puts "SRAM clock $name leads the registers by [format %.3f [expr {$core_arrival - [clock_arrival $name]}]] ns"
}

# SCAN CLOCK BRANCHES
# In shift mode scan_clk drives all four roots through their test muxes, and
# the pixel, SPI and host trees are shorter than the core's. Delay cells ahead
# of each shorter root's test input even out the shift-mode arrivals, which
# holds the shift paths between roots, and leave the functional clocks alone.
# The arrival at each test input is read against a temporary input delay.
set clock_roots {
  clk_core u_clocks/u_core_mux/u_cell
  clk_pix u_clocks/u_pix_mux/u_cell
  clk_spi u_clocks/u_spi_mux/u_cell
  clk_host u_clocks/u_host_mux/u_cell
}
set_input_delay -clock clk_core 0.0 [get_ports scan_clk]

proc shift_arrival {clock_name mux_name} {
  return [expr {[clock_arrival $mux_name/A1] + [register_arrival $clock_name] - [clock_arrival $mux_name/X]}]
}

set latest 0.0
foreach {clock_name mux_name} $clock_roots {
  set latest [expr {max($latest, [shift_arrival $clock_name $mux_name])}]
}
foreach {clock_name mux_name} $clock_roots {
  set delay_index 0
  set short [expr {$latest - [shift_arrival $clock_name $mux_name]}]
  puts "$clock_name in shift mode: [format %.3f $short] ns before the latest root"
  while {$short > 0.35 && $delay_index < 8} {
    set test_input [[$block findInst $mux_name] findITerm A1]
    set feed_net [$test_input getNet]
    lassign [$test_input getAvgXY] found x y
    $test_input disconnect
    set delayed_net [new_buffer scan_clock_delay_[string range $clock_name 4 end]_$delay_index \
      sg13g2_dlygate4sd3_1 $feed_net $x $y]
    $test_input connect $delayed_net
    detailed_placement
    estimate_parasitics -placement
    set short [expr {$latest - [shift_arrival $clock_name $mux_name]}]
    puts "$clock_name in shift mode with [incr delay_index] delay cells: [format %.3f $short] ns before the latest root"
  }
}
unset_input_delay -clock clk_core [get_ports scan_clk]

# SRAM PIN BUFFERS
# Routed nets at the SRAM pins detour around the macro rows, and after the
# third pass's ECO 15 address and control inputs had edges over the macros'
# limits and 5 data outputs drove over 64 fF. Each SRAM input whose driver
# stands more than 40 um off, and each output with a load that far, gets a
# buffer at its pin, so that the macro sees only a short wire. Tie cells and
# clock pins are left alone.
set sram_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
    if {[regexp {_CLK$} [[$iterm getMTerm] getName]]} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found} continue
    set limit [ord::microns_to_dbu 40.0]
    if {[$iterm isInputSignal]} {
      set driver [::fanout_driver $net]
      if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
      lassign [$driver getAvgXY] found x y
      if {abs($x - $pin_x) + abs($y - $pin_y) <= $limit} continue
      ::fanout_buffer $net [list [list $iterm $pin_x $pin_y]] sg13g2_buf_4 sram_pin_[incr ::fanout_index]
      incr sram_buffers
    } elseif {[$iterm isOutputSignal]} {
      set loads [::fanout_loads $net]
      set far 0
      foreach load $loads {
        lassign $load load_iterm x y
        if {abs($x - $pin_x) + abs($y - $pin_y) > $limit} { set far 1 }
      }
      if {!$far} continue
      set buffer [::fanout_buffer $net $loads sg13g2_buf_4 sram_pin_[incr ::fanout_index]]
      lassign [::fanout_off_macros $pin_x $pin_y] x y
      $buffer setLocation $x $y
      incr sram_buffers
    }
  }
}
puts "SRAM pins: $sram_buffers buffers at the pins"
detailed_placement

# TIMING REPAIR
# The clock gates' enables, which grew longer when the gates moved, and the
# nets ahead of the SRAM pin buffers are repaired first. Then setup at both
# corners against the propagated tree, with a margin for what extraction adds
# to the estimate. Hold is repaired afterwards one corner at a time
# (cts_hold.tcl): with both corners loaded, a divided clock takes the slow
# corner's latency up to its divider at the fast corner too, and the third
# pass put 1,600 to 2,000 hold buffers on paths that sign-off does not see
# failing.
estimate_parasitics -placement
repair_design_helper
detailed_placement
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
report_tns
