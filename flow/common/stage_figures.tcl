# FIGURES OF A STAGE
# Slack over both corners: at ideal clocks with the placement's parasitics
# for 3_place, with the built tree for 4_cts, with the global routes'
# parasitics for 5_1_grt, and with the extraction for 6_final (TIMING_STAGE).
# Taps and fill count neither as cells nor as area.
set stage 3_place
if { [info exists ::env(TIMING_STAGE)] } {
  set stage $::env(TIMING_STAGE)
}
source $::env(SCRIPTS_DIR)/load.tcl
load_design $stage.odb $stage.sdc
if { $stage != "3_place" } {
  set_propagated_clock [all_clocks]
}
if { $stage == "5_1_grt" } {
  estimate_parasitics -global_routing
} elseif { $stage == "6_final" } {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
} else {
  estimate_parasitics -placement
}
set setup [worst_slack -max]
set hold [worst_slack -min]
set tns [total_negative_slack -max]
set area 0.0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master getType] in {CORE_WELLTAP CORE_SPACER} } {
    continue
  }
  set area [expr { $area + [$master getWidth] * [$master getHeight] / 1e6 }]
  if { ![$master isBlock] } {
    incr cells
  }
}
set out [open $::env(REPORTS_DIR)/${stage}_figures.txt w]
puts $out [format "wns_ps %.1f\ntns_ps %.1f\nhold_ps %.1f\ncells %d\narea_um2 %.0f" $setup $tns $hold $cells $area]
close $out
