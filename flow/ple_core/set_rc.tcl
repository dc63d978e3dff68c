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

foreach {rc_values_name rc_scene} $rc_targets {
  set rc_args [expr {$rc_scene eq "" ? {} : [list -corner $rc_scene]}]
  set rc_metal5 [dict get $rc_values $rc_values_name metal5_capacitance]
  set rc_via [dict get $rc_values $rc_values_name via_resistance]

  # METAL5
  # The platform gives Metal5 less capacitance than any other layer, and
  # extraction reads 58% more at max RC.
  set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance $rc_metal5 {*}$rc_args

  # VIAS
  # Extraction takes 20 ohm a cut from the technology LEF, ten times the
  # platform's 2 ohm, and scales it with the corner.
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -via $via -resistance $rc_via {*}$rc_args
  }
}
