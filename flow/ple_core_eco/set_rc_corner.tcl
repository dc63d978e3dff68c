# The timing rounds load one corner and define no corners, while set_rc.tcl
# names a corner in each of its own lines (STA-0107 otherwise). While it is
# read, set_layer_rc applies the round's corner without the name and skips
# the other corner.
rename set_layer_rc eco_set_layer_rc
proc set_layer_rc {args} {
  set index [lsearch -exact $args -corner]
  if {$index < 0} {
    return [eco_set_layer_rc {*}$args]
  }
  if {[lindex $args [expr {$index + 1}]] eq $::env(ECO_CORNER)} {
    return [eco_set_layer_rc {*}[lreplace $args $index [expr {$index + 1}]]]
  }
}
source [file join [file dirname [info script]] ../ple_core/set_rc.tcl]
rename set_layer_rc {}
rename eco_set_layer_rc set_layer_rc
