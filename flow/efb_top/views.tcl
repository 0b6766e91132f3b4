# ABSTRACT LEF
# A level's outline, pins and obstructions from its final DEF. The timing
# views are written apart, one corner a session (timing_views.tcl).
set level $::env(VIEW_LEVEL)

foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
read_def $::env(VIEW_DEF)
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/${level}.lef
# Before the final stage, the stage's netlist too, for the frame of its
# timing views.
if { [info exists ::env(VIEW_VERILOG)] } {
  write_verilog $::env(VIEW_VERILOG)
}
