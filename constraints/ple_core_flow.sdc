# FLOW CONSTRAINTS
# Functional mode with scan_en and scan_clk left free. Placement and repair then
# buffer the scan enable and the scan clock's wire, and repair hold on the shift
# paths, which share clk_core's tree.
# Sign-off reads the two mode files alone.
set ::ple_scan_enable_free 1
set ::ple_scan_clock_free 1
source constraints/ple_core_func.sdc

# EDGE LIMITS
# The cells' own limit of 2.5 ns lets repair leave weak drivers on long nets,
# where each stage then costs a nanosecond or more. Data edges are held to
# 0.75 ns at the slow corner. Clock edges are held to 0.2 ns there, which
# keeps sign-off's 150 ps at the typical corner.
set_max_transition 0.75 [current_design]
set_max_transition -clock_path 0.2 [all_clocks]
# The cells' fanout limit of 8 is held by repair as well; repair buffers
# drove nine loads on the second pass.
set_max_fanout 8 [current_design]

# HOST PORTS
# With both corners loaded, clk_host_out's latency at one corner is read with
# the other's delays, and repair chases host port misses that neither corner
# has alone. The flow leaves the host ports to the clk_host delay cells, which
# are set with one corner in view, and sign-off times them a corner at a time.
set_false_path -to [get_ports {host_data[*] host_valid host_fs}]
set_false_path -from [get_ports host_ready]

# The same mixing gives clk_host, divided inside the core, the slow latency up
# to its divider at the fast corner. Hold between clk_core and clk_host is
# therefore repaired on the routed core with one corner loaded.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_host]
set_false_path -hold -from [get_clocks clk_host] -to [get_clocks clk_core]
