# PARTITION VIEWS
# One session a corner: with several corners loaded, every view would take
# the slow corner's clock to output.
set level $::env(VIEW_LEVEL)
set corner $::env(VIEW_CORNER)

foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_def $::env(VIEW_DEF)

# PARASITICS
# The routed partition's extraction, with its clock tree, else placement
# estimates and ideal clocks.
set routed [expr { [info exists ::env(VIEW_SPEF)] && [file exists $::env(VIEW_SPEF)] }]
if { $routed } {
  read_spef $::env(VIEW_SPEF)
  set ::clock_tree_built 1
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# CONSTRAINTS
# Without the clock port's driver, which a view would count into every arc.
set ::abstract_views 1
read_sdc $::env(VIEW_SDC)
if { $routed } {
  set_propagated_clock [all_clocks]
}

# VIEWS
write_timing_model -library_name ${level}_${corner} -cell_name $level \
  $::env(VIEW_DIR)/${level}_${corner}.lib
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/${level}.lef
}
