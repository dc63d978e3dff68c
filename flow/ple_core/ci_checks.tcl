# DESIGN AND VIEWS
read_db $::env(CORE_ODB)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "CI FAIL: $message"
}

# CONSTRAINTS THAT MATCH NOTHING
sta::redirect_string_begin
read_sdc $::env(CORE_SDC)
set sdc_messages [sta::redirect_string_end]
puts $sdc_messages
foreach line [split $sdc_messages "\n"] {
  if {[regexp {WARNING STA-} $line]} {
    fail "constraint: $line"
  }
}

# UNCONSTRAINED ENDPOINTS
sta::redirect_string_begin
check_setup -verbose
set setup_messages [sta::redirect_string_end]
puts $setup_messages
foreach line [split $setup_messages "\n"] {
  if {[regexp {^Warning: (.*)} $line -> message]} {
    fail "check_setup: $message"
  }
}

# MACRO PLACEMENT
# Every macro is fixed, on the manufacturing grid, inside the core and clear
# of every other macro.
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name at ($x, $y) is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# SUPPLIES
# Every supply pin is on the supply net of its kind, and each net's grid is
# whole. Cells are not yet on their rows after global placement, so the grid
# is checked as at the floorplan, with the macros on it.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
    } elseif {[$net getSigType] ne $kind} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
    }
  }
}
foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL"} {
    fail "no supply net $net"
  } elseif {[catch {check_power_grid -net $net -floorplanning} result] || $result == 0} {
    fail "check_power_grid -net $net: $result"
  }
}

if {$failures} {
  puts "CI FAIL: $failures problems"
  exit 1
}
puts "CI PASS: constraints, endpoints, macros and supplies"
