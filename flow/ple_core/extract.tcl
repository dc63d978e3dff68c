# EXTRACTION OF THE ROUTED CORE
# Sourced with $corner and $spef set, after the database and the libraries.
# The flow's set_layer_rc leaves the platform's 2 ohm a cut in the database.
# Extraction takes each cut layer's resistance from the technology LEF
# instead (20 ohm for Via1 to Via4), as sign-off's extraction does.
set lef_file [open $::env(TECH_LEF)]
set lef_layer ""
foreach line [split [read $lef_file] "\n"] {
  if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
    set lef_layer $name
  } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $lef_layer} {
    set lef_layer ""
  } elseif {$lef_layer ne "" && [regexp {^\s+RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
    set layer [[ord::get_db_tech] findLayer $lef_layer]
    if {[$layer getType] eq "CUT"} {
      $layer setResistance $ohms
    }
  }
}
close $lef_file
puts "Cut resistance for extraction: [join [lmap name {Cont Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
  format "%s %s" $name [[[ord::get_db_tech] findLayer $name] getResistance]}] {, }]"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef

# Sign-off times the slow corner at max RC and the fast corner at min RC,
# which its SPEF headers give as capacitance 12% above and below the nominal
# extraction (C_UNIT 1.12 and 0.88 PF). Without both, the fourth
# pass's routed core read -0.56 ns in the ECO against sign-off's -0.87 ns.
set cap_scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
exec sed -i "s/^\\*C_UNIT 1 PF\$/*C_UNIT $cap_scale PF/" $spef
puts "Capacitance unit for $corner: [exec grep -m 1 {^\*C_UNIT} $spef]"
if {!([info exists ::extract_only] && $::extract_only)} {
  read_spef $spef
}
