set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The first library sets the time unit (ps), so the macro views (ns) come last.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# SOURCES
# Hardened partitions named in SYNTH_BLACKBOX stay instances.
set boxes {}
if { [info exists ::env(SYNTH_BLACKBOX)] } {
  foreach module $::env(SYNTH_BLACKBOX) {
    lappend boxes -blackbox $module
  }
}
read_rtl -top $top -unit_per_file {*}$boxes $::env(SYNTH_RTL)

# DESIGN RULES
# Registers keep their names and stored polarity, so that the scan swap and the
# equivalence check can pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_tie_cells -per_port

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# BUILD
synthesize -effort high -stages $out/stages

# REPORTS
report_results
report_cell_usage > $out/cell_usage.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/checks.rpt
write_register_record $out/registers.tsv
write_netlist $out/synth.v
