source $::env(PLATFORM_DIR)/setRC.tcl

# METAL5
# The platform gives Metal5 less capacitance than any other layer, and
# extraction reads 58% more at max RC.
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 1.351E-04 -corner slow
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 1.083E-04 -corner fast

# VIAS
# Extraction takes 20 ohm a cut from the technology LEF, ten times the
# platform's 2 ohm, and scales it with the corner.
foreach via {Via1 Via2 Via3 Via4} {
  set_layer_rc -via $via -resistance 22.3E-03 -corner slow
  set_layer_rc -via $via -resistance 17.8E-03 -corner fast
}
