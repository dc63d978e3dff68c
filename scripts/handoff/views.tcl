read_db $::env(HANDOFF_ODB)

# NETLIST
# Cells without logic (fill, decap, antenna diodes, I/O filler, corners, bond
# pads) are left out, as are the supply pins, so the netlist reads as the
# synthesized one does.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set type [$master getType]
    if {$type in {COVER COVER_BUMP RING PAD_SPACER CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP CORE_FEEDTHROUGH}
        || [string match ENDCAP* $type]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
puts "Netlist of [[ord::get_db_block] getName] without [llength $physical] physical-only masters in $::env(HANDOFF_NETLIST)"

# EXTRACTION
# The flow's rules hold a single model, so every corner's SPEF is the same
# nominal extraction, as the flow's own SPEF is.
if {[info exists ::env(HANDOFF_SPEF)] && $::env(HANDOFF_SPEF) ne ""} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
  foreach spef $::env(HANDOFF_SPEF) {
    write_spef $spef
    if {![file exists $spef]} {
      utl::error FLW 970 "No parasitics written to $spef."
    }
    puts "Parasitics in $spef"
  }
}
