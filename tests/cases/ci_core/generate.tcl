# UNCONSTRAINED ENDPOINT
# The functional constraints without the host output delays.
set source [open $::env(CORE_SDC)]
set sdc [open $::env(CASES)/unconstrained_endpoint.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match {set_output_delay -clock $host_reference*} $line]} {
    puts $sdc $line
  }
}
close $sdc
close $source

read_db $::env(CORE_ODB)
set block [ord::get_db_block]

proc find_macro {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*/$pattern/*" [$inst getName]]} {
      return $inst
    }
  }
  error "no macro $pattern"
}

# ILLEGAL MACRO
# Coefficient SRAM 1 is moved half onto coefficient SRAM 0.
set left [find_macro u_coef_sram_0]
set right [find_macro u_coef_sram_1]
set home [$right getLocation]
lassign [$left getLocation] x y
$right setPlacementStatus PLACED
$right setLocation [expr {$x + [[$left getMaster] getWidth] / 2}] $y
$right setPlacementStatus FIRM
write_db $::env(CASES)/illegal_macro.odb
$right setPlacementStatus PLACED
$right setLocation {*}$home
$right setPlacementStatus FIRM

# UNCONNECTED SUPPLY
# The array supply of the segment table is left off the grid.
[[find_macro u_segment_table] findITerm VDDARRAY!] disconnect
write_db $::env(CASES)/unconnected_supply.odb
