source $::env(PLATFORM_DIR)/setRC.tcl

# Slow and fast values apply to their corners where the session defines both,
# as the flow's stages do. A session with one corner takes that corner's
# values, the slow ones unless a corner is named.
set rc_values {
  slow {metal5_capacitance 1.351E-04 via_resistance 22.3E-03}
  fast {metal5_capacitance 1.083E-04 via_resistance 17.8E-03}
}
set scene_names [lmap scene [sta::scenes] {expr {[string match _* $scene] ? [$scene name] : $scene}}]
if {"slow" in $scene_names && "fast" in $scene_names} {
  set rc_targets {slow slow fast fast}
} else {
  set rc_corner slow
  foreach name {ECO_CORNER HOLD_CORNER VIEW_CORNER} {
    if {[info exists ::env($name)] && $::env($name) eq "fast"} {
      set rc_corner fast
    }
  }
  set rc_targets [list $rc_corner {}]
}

foreach {values corner} $rc_targets {
  set corner_args [expr {$corner eq "" ? {} : [list -corner $corner]}]
  set metal5_capacitance [dict get $rc_values $values metal5_capacitance]
  set via_resistance [dict get $rc_values $values via_resistance]

  # METAL5
  # The platform gives Metal5 less capacitance than any other layer, and
  # extraction reads 58% more at max RC.
  set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance $metal5_capacitance {*}$corner_args

  # VIAS
  # Extraction takes 20 ohm a cut from the technology LEF, ten times the
  # platform's 2 ohm, and scales it with the corner.
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -via $via -resistance $via_resistance {*}$corner_args
  }
}
