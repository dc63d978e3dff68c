# NORTH AND SOUTH RING FEEDS
# pdngen joins only the west and east supply pads to the ring, so each north and south VDD or VSS pad gets a
# 20 um stub of its own. VDD, the outer ring, leaves the pad's TopMetal2 pin on TopMetal2. VSS, the inner ring,
# leaves the pad's innermost TopMetal1 rail on TopMetal1, passes under the VDD ring and drops a via array
# onto the VSS ring.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set top_metal1 [$tech findLayer TopMetal1]
set top_metal2 [$tech findLayer TopMetal2]
set die_box [$block getDieArea]
set die_middle [expr {([$die_box yMin] + [$die_box yMax]) / 2}]
set stub_width [ord::microns_to_dbu 20]
set ring_via ""
foreach via [$block getVias] {
  if {[string match "via6_7_20000_20000_*" [$via getName]]} { set ring_via $via }
}

# RING SIDES
# The north and south sides of each ring are the outermost long TopMetal2 shapes of its net.
set ring_sides [dict create]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [$shape getTechLayer] ne $top_metal2} continue
      if {[$shape getDX] < [$die_box dx] / 2} continue
      dict set ring_wires $net_name $swire
      if {![dict exists $ring_sides $net_name south] || [$shape yMin] < [[dict get $ring_sides $net_name south] yMin]} {
        dict set ring_sides $net_name south $shape
      }
      if {![dict exists $ring_sides $net_name north] || [$shape yMax] > [[dict get $ring_sides $net_name north] yMax]} {
        dict set ring_sides $net_name north $shape
      }
    }
  }
}
set vdd_outer [expr {[[dict get $ring_sides VDD south] yMin] < [[dict get $ring_sides VSS south] yMin]}]
if {!$vdd_outer || $ring_via eq ""} {
  utl::error FLW 940 "The ring feeds expect VDD outside VSS and a 20 um TopMetal1 to TopMetal2 via array."
}

set io_depth [ord::microns_to_dbu 180]
foreach pad [$block getInsts] {
  set master_name [[$pad getMaster] getName]
  if {$master_name ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} continue
  set box [$pad getBBox]
  if {[$box yMax] - [$box yMin] != $io_depth} continue
  set side [expr {[$box yMin] > $die_middle ? "north" : "south"}]
  set pad_middle [expr {([$box xMin] + [$box xMax]) / 2}]
  set x1 [expr {$pad_middle - $stub_width / 2}]
  set x2 [expr {$x1 + $stub_width}]

  # Pad rows hold the pad's bond edge at yMin (south) or yMax (north); v maps a depth into the pad to y.
  if {$side eq "south"} {
    set edge [$box yMin]
    set sign 1
  } else {
    set edge [$box yMax]
    set sign -1
  }
  if {$master_name eq "sg13g2_IOPadVdd"} {
    set net_name VDD
    set layer $top_metal2
    set pin_depth [ord::microns_to_dbu 141.5]
  } else {
    set net_name VSS
    set layer $top_metal1
    set pin_depth [ord::microns_to_dbu 160]
  }
  set ring [dict get $ring_sides $net_name $side]
  set pin_y [expr {$edge + $sign * $pin_depth}]
  set ring_y [expr {$sign > 0 ? [$ring yMax] : [$ring yMin]}]
  set swire [dict get $ring_wires $net_name]
  odb::dbSBox_create $swire $layer $x1 [expr {min($pin_y, $ring_y)}] $x2 [expr {max($pin_y, $ring_y)}] "STRIPE"
  if {$net_name eq "VSS"} {
    odb::dbSBox_create $swire $ring_via $pad_middle [expr {([$ring yMin] + [$ring yMax]) / 2}] "STRIPE"
  }
  utl::info FLW 941 "[$pad getName] feeds the $net_name ring on the $side side."
}

# PAD RING SUPPLIES
unsuppress_message PDN 189
global_connect

# GRID CHECKS
foreach net {VDD VSS IOVDD IOVSS} {
  check_power_grid -net $net
}
