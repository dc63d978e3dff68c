# REPAIR ON GLOBAL ROUTES
# Nets that detour around the macro rows are far longer than placement
# estimated, so design and timing are repaired again on global-route
# parasitics. The incremental routes may leave a few overflows where the
# central gap meets the macros' pin sides, and detailed routing clears them.
# The flow's own antenna repair is left to the end of this step. An
# incremental route first settles the nets that the flow's last steps touched,
# which repair_design otherwise refuses (EST-0104).
global_route -start_incremental
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max
report_tns

repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing

repair_timing_helper -setup
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing

repair_antennas -iterations 5
check_placement -verbose
check_antennas
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# SRAM PIN EDGES AND LOADS
# Read on the global routes ahead of detailed routing.
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set violators [sta::redirect_string_end]
set sram_misses [llength [regexp -all -inline -line {^\s*\S*u_macro/\S+} $violators]]
puts "SRAM pins over their slew or capacitance limits on the global routes: $sram_misses"
