# ECO ROUTING
# In a new session the detailed router routes every net again, and it cannot
# read back the off-grid jogs of its own wires at the SRAM pins and the core's
# ports (DRT-1010). Every signal wire is therefore removed and the core routed
# afresh from the guides of the last ECO round.
read_db $::env(ECO_IN)
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
set antenna_round 0
while {[check_antennas] && $antenna_round < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_round
}
check_antennas

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(ECO_OUT)
