# the repair hook's fresh global route alone, with no repair before it
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_fresh.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
