# HOLD REPAIR AFTER THE TREE
# One corner a session, as sign-off times them, on the flow's constraints,
# which leave scan_en free so that shift paths are repaired too.
set corner $::env(HOLD_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(HOLD_IN)
set ::clock_tree_built 1
read_sdc $::env(CORE_SDC_FLOW)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

set before 0
foreach inst [[ord::get_db_block] getInsts] { incr before }
estimate_parasitics -placement
puts "Hold at $corner, before"
report_worst_slack -min
report_worst_slack -max

set margin [expr {$corner eq "fast" ? $::env(HOLD_SLACK_MARGIN) : 0.05}]
repair_timing -hold -hold_margin $margin -verbose
detailed_placement
check_placement -verbose

set after 0
foreach inst [[ord::get_db_block] getInsts] { incr after }
estimate_parasitics -placement
puts "Hold at $corner: [expr {$after - $before}] hold buffers"
report_worst_slack -min
report_worst_slack -max
write_db $::env(HOLD_OUT)
