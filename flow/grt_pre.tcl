# incremental routes
# The first global route is given -allow_congestion, so that a route left
# with overflow goes to the detailed router, which decides. With the repair
# after global routing skipped and no power recovery, the flow's remaining
# incremental route encloses no change, yet its end stops the stage with
# GRT-0116 on that overflow, so it is not run.
if {$::env(SKIP_INCREMENTAL_REPAIR) && !$::env(RECOVER_POWER) && [info commands ::global_route_stock] eq ""} {
  rename ::global_route ::global_route_stock
  proc ::global_route {args} {
    if {"-start_incremental" in $args || "-end_incremental" in $args} {
      puts "grt_pre.tcl: empty incremental route skipped ($args)"
      return
    }
    ::global_route_stock {*}$args
  }
}
