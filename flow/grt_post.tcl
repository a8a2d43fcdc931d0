# repair after global routing, then a fresh global route
# The flow's own repair here ends in an incremental global route, which ran
# for over an hour without ending on the full block, so the flow skips that
# repair (SKIP_INCREMENTAL_REPAIR) and this hook runs the same repair steps
# and routes the whole block again, which took minutes.
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
# On the full block the fresh route left 13 overflows after 30 congestion
# iterations (against none before the repair), which stopped the stage, so
# the route is kept and the overflow is left to the detailed router.
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
report_metrics 5 "global route after repair"
write_guides $::env(RESULTS_DIR)/route.guide
