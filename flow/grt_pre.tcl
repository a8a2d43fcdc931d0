# incremental routes
# The first global route is given -allow_congestion, so that a route left
# with overflow goes to the detailed router, which decides. The flow's later
# incremental routes (around its repair and power recovery) are called
# without it and stop the stage with GRT-0116 on the same overflow, so they
# get it as well.
if {[info commands ::global_route_stock] eq ""} {
  rename ::global_route ::global_route_stock
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    ::global_route_stock {*}$args
  }
}
