read_db $::env(ECO_IN)
set block [ord::get_db_block]
source $::env(FASTROUTE_TCL)

set touched {}
set guided 0
foreach net [$block getNets] {
  if {!$guided && [llength [$net getGuides]]} {
    set guided 1
  }
  if {[odb::dbStringProperty_find $net eco_touched] ne "NULL"} {
    lappend touched $net
  }
}
if {!$guided} {
  puts "ECO guides: the database has no global routes, so none are made for [llength $touched] changed nets"
  write_db $::env(ECO_OUT)
  exit
}

# The incremental router routes only the nets that change in its own
# session, and the edits were made in earlier ones. Each changed net's pins
# are therefore joined to it again here.
global_route -start_incremental
foreach net $touched {
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
}
global_route -end_incremental -allow_congestion
set unguided 0
foreach net $touched {
  if {[llength [$net getITerms]] > 1 && ![llength [$net getGuides]]} {
    incr unguided
  }
}
puts "ECO guides: [llength $touched] changed nets routed globally, $unguided of them without guides"
if {$unguided} {
  utl::error FLW 990 "$unguided changed nets have no guides."
}
write_db $::env(ECO_OUT)
