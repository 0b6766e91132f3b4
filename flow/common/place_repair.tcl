# SETUP REPAIR AFTER PLACEMENT
source [file join [file dirname [info script]] dont_use.tcl]
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# PLACED TIMING
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $::env(REPORTS_DIR)/3_placed_setup.rpt
