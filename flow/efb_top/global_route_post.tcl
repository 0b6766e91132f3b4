# FINAL GLOBAL ROUTE
# The flow's last incremental pass, after a power recovery that changes
# nothing here, reroutes around congestion in three passes only, and took
# the narrow revision from 82 to 420 tracks over (top_narrow_final_31). The
# whole design is routed again with the congestion iterations, and its
# guides replace those written before.
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
write_guides $::env(RESULTS_DIR)/route.guide
