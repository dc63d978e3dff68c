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
source $::env(FASTROUTE_TCL)

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/eco_${mode}_${corner}.spef
write_spef $spef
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

# Setup repair removes no buffers: its buffer-removal move crashed the
# session (signal 11 in the resizer's slew estimate) on the third pass's
# tester lanes.
# Edges and loads are repaired first in every round, on the extracted
# parasitics: the third pass's ECO left 15 SRAM pin edges and 5 loads that
# only the routed nets showed.
repair_design -slew_margin 10 -cap_margin $::env(CAP_MARGIN) -verbose

set hold_margin [expr {$corner eq "fast" ? 0.05 : 0.02}]
if {"hold" in $repairs && "setup" in $repairs} {
  repair_timing -setup -hold -hold_margin $hold_margin -skip_gate_cloning -skip_buffer_removal -verbose
} elseif {"hold" in $repairs} {
  repair_timing -hold -hold_margin $hold_margin -verbose
} else {
  repair_timing -setup -skip_gate_cloning -skip_buffer_removal -verbose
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
