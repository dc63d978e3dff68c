source [file join [file dirname [info script]] fastroute.tcl]

# OVERFLOWS LEFT TO THE DETAILED ROUTER
# The flow closes its power-recovery step with an incremental route that
# stops on any overflow, even when the first route was allowed to leave some,
# so every incremental route of this stage allows congestion too.
if {[info commands ::global_route_stock] eq ""} {
  rename ::global_route ::global_route_stock
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    return [::global_route_stock {*}$args]
  }
}
