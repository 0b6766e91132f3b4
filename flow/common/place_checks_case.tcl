# The placement checks on a saved global placement, with a case from
# tests/cases/place_checks applied first.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc
if { [file extension $::env(PLACE_CASE)] == ".tcl" } {
  source $::env(PLACE_CASE)
}
source [file join [file dirname [info script]] place_checks.tcl]
