# CORE MACRO
# The core is the only block in the chip. It is centred in the die and never rotated.
set core_macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend core_macros $inst }
}
if {[llength $core_macros] != 1} {
  utl::error FLW 910 "The chip holds [llength $core_macros] blocks, where exactly one core is expected."
}
set core [lindex $core_macros 0]
place_macro -macro_name [$core getName] -location [list $::env(CHIP_CORE_OFFSET) $::env(CHIP_CORE_OFFSET)] \
  -orientation R0 -exact
$core setPlacementStatus LOCKED

set core_box [$core getBBox]
set die_box [[ord::get_db_block] getDieArea]
utl::info FLW 911 [format "Core %s at (%.2f, %.2f) to (%.2f, %.2f) um in a die of %.2f x %.2f um." \
  [$core getName] \
  [ord::dbu_to_microns [$core_box xMin]] [ord::dbu_to_microns [$core_box yMin]] \
  [ord::dbu_to_microns [$core_box xMax]] [ord::dbu_to_microns [$core_box yMax]] \
  [ord::dbu_to_microns [$die_box dx]] [ord::dbu_to_microns [$die_box dy]]]
