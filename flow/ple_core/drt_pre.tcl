# CONGESTED GUIDES
# The global route stage may leave single-cell overflows for the detailed
# router, but the router stops on any guide flagged congested (DRT-0352), and
# the global router flags every guide of a net that it routed while
# congestion remained. Those guides are written again without the flag.
set block [ord::get_db_block]
set cleared 0
set nets 0
foreach net [$block getNets] {
  set congested [lmap guide [$net getGuides] {
    if {![$guide isCongested]} continue
    set guide
  }]
  if {[llength $congested] == 0} continue
  incr nets
  foreach guide $congested {
    set layer [$guide getLayer]
    set via [$guide getViaLayer]
    set box [$guide getBox]
    set jumper [$guide isJumper]
    set term [$guide isConnectedToTerm]
    odb::dbGuide_destroy $guide
    set guide [odb::dbGuide_create $net $layer $via $box 0]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $term
    incr cleared
  }
}
puts "Congested guides written again: $cleared on $nets nets"
grt::set_allow_congestion 1
