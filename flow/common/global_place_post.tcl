source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] place_checks.tcl]

# NETLIST FOR THE EQUIVALENCE CHECK
write_verilog -remove_cells {TAPCELL*} $::env(RESULTS_DIR)/3_3_place_gp.v
