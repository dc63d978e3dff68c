read_db $::env(ECO_IN)
set names [open $::env(ECO_NAMES) w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $names "inst [$inst getName]"
}
foreach net [[ord::get_db_block] getNets] {
  puts $names "net [$net getName]"
}
close $names
