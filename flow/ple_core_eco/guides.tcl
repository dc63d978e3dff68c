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

# The incremental router routes only nets that are created or changed in
# its own session, and the edits were made in earlier ones. Each changed net
# is therefore made again here under its own name, with the same pins.
global_route -start_incremental
set remade {}
foreach net $touched {
  set name [$net getName]
  set type [$net getSigType]
  set iterms [$net getITerms]
  set bterms [$net getBTerms]
  $net rename "${name}_eco_old"
  set fresh [odb::dbNet_create $block $name]
  $fresh setSigType $type
  if {[$net getNonDefaultRule] ne "NULL"} {
    $fresh setNonDefaultRule [$net getNonDefaultRule]
  }
  odb::dbStringProperty_create $fresh eco_touched 1
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $fresh
  }
  foreach bterm $bterms {
    $bterm disconnect
    $bterm connect $fresh
  }
  odb::dbNet_destroy $net
  lappend remade $fresh
}
global_route -end_incremental -allow_congestion
set unguided 0
foreach net $remade {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
    incr unguided
  }
}
set touched $remade
puts "ECO guides: [llength $touched] changed nets routed globally, $unguided of them without guides"
if {$unguided} {
  utl::error FLW 990 "$unguided changed nets have no guides."
}
write_db $::env(ECO_OUT)
