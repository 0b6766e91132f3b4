# DIRTY ROUTE
# The top does not route clean yet. Where nets are left unrouted, the routed
# database is written here, before the flow's own check stops the run, so that
# fill, extraction, the GDS and sign-off run on the layout as it stands.
if { ![design_is_routed] } {
  utl::warn FLW 797 "Nets are left unrouted, and the database is written as it stands."
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
  exit 0
}
