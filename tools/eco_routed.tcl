# ROUTED TIMING ECO (laypnr)
# Run through the flow's make rules as RUN_SCRIPT on a routed design: the
# last setup, hold and slew misses are repaired on the extracted layout,
# routed again and extracted again, round by round, by laypnr's
# repair_routed_timing; fillers come off before and go back after. The
# result replaces 5_route.odb, and the flow's finish stage runs from it.
# ECO_SETUP_MARGIN and ECO_HOLD_MARGIN (ps) keep slack in hand for the
# difference between the flow's extraction and sign-off's, and
# ECO_SLEW_MARGIN (percent, else SLEW_MARGIN) slew. PRE_ECO_TCL and
# POST_ECO_TCL are sourced before the repair and before the result is
# written; CLOCK_BALANCE_TCL, if set, balances the clock tree on the
# extracted layout first.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
# With a clock balance to come, laypnr's follow_edits session opens before
# PRE_ECO_TCL, whose port buffers must be routed before the layout is
# extracted for the balance.
if { [info exists ::env(CLOCK_BALANCE_TCL)] } {
  follow_edits
}
if { [info exists ::env(PRE_ECO_TCL)] } {
  source $::env(PRE_ECO_TCL)
}
set setup_margin [expr { [info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0 }]
set hold_margin [expr { [info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0 }]
remove_fillers
# CLOCK BALANCE ON THE ROUTED LAYOUT
# CLOCK_BALANCE_TCL defines clock_balance_round, which edits the tree on the
# extracted layout and returns how many delay buffers it added or took out.
# laypnr's follow_edits places, routes and extracts each round's edits.
if { [info exists ::env(CLOCK_BALANCE_TCL)] } {
  set ::clock_tree_built 1
  set followed [follow_edits -detailed -extract_args [list -ext_model_file $::env(RCX_RULES)]]
  global_route -end_incremental
  puts "Edits before the clock balance: $followed"
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  source $::env(CLOCK_BALANCE_TCL)
  for { set round 0 } { $round < 3 } { incr round } {
    follow_edits
    set edits [clock_balance_round $round]
    set followed [follow_edits -detailed -extract_args [list -ext_model_file $::env(RCX_RULES)]]
    global_route -end_incremental
    puts "Clock balance round $round: $edits delay buffers; $followed"
    if { $edits == 0 } {
      break
    }
  }
  # The constraints are not read again: read after the balance, they left
  # the scan enable tree's slews out of the repair below (37 pins up to
  # 426 ps against 320 ps at sign-off, top_base_final_47).
}
# -case_ports: scan_en is held by case analysis in func mode, and without
# it the repair left the scan enable tree of the south strip up to 0.85 ns
# of slew against 0.32 ns (sign-off on top_base_final_22).
repair_routed_timing -rounds 5 -more_rounds -setup_margin $setup_margin -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -design_args [list -slew_margin [expr { [info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : $::env(SLEW_MARGIN) }] -case_ports]
# A last design repair for the slews that the rounds left, at the margin
# ECO_FINAL_SLEW_MARGIN (percent): the rounds end when setup repair falls
# short. laypnr's follow_edits routes and extracts what it changes. On
# top_base_final_49 it mended three slews; one bus wire of the dispatch
# still had 372 ps against 320 ps at sign-off, which laypnr's extraction
# reads at 216 ps (the same resistance, spread over 78 segments where
# sign-off's has 13). Margins of 45% and 35%, which would have reached it,
# broke setup by 69 to 153 ps and overflowed 1,300 to 5,000 edges
# (top_*_final_50 and _51).
if { [info exists ::env(ECO_FINAL_DESIGN_REPAIR)] && $::env(ECO_FINAL_DESIGN_REPAIR) } {
  follow_edits
  repair_design -slew_margin $::env(ECO_FINAL_SLEW_MARGIN) -case_ports
  # Edits of the level's own before the last route (ECO_FINAL_EDITS_TCL).
  if { [info exists ::env(ECO_FINAL_EDITS_TCL)] } {
    source $::env(ECO_FINAL_EDITS_TCL)
  }
  set followed [follow_edits -detailed -extract_args [list -ext_model_file $::env(RCX_RULES)]]
  global_route -end_incremental
  puts "Last design repair: $followed"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
if { [info exists ::env(POST_ECO_TCL)] } {
  source $::env(POST_ECO_TCL)
}
file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_route_before_eco.odb
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc $::env(RESULTS_DIR)/5_route.sdc
