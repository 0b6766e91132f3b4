# CUT RESISTANCE
# The extraction rules give the vias no resistance, and the technology LEF
# none either, so the flow's extraction left every via at 0 ohm, while the
# platform's RC settings (setRC.tcl) give each cut layer its resistance. On
# the top's long clock wires, with a via stack at each buffer, that made the
# flow's extraction read the clock up to 26 ps earlier than sign-off's at the
# fast corner (runs/flat_timing_opensta.rst). Each cut layer takes the
# platform's value here, in ohms, before the flow extracts.
set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
set text [read $channel]
close $channel
set cuts 0
foreach { line via kohm } [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text] {
  set layer [[ord::get_db_tech] findLayer $via]
  if { $layer eq "NULL" } {
    utl::error FLW 785 "No cut layer $via in the technology."
  }
  $layer setResistance [expr { $kohm * 1000.0 }]
  incr cuts
}
if { $cuts == 0 } {
  utl::error FLW 786 "No via resistance found in $::env(PLATFORM_DIR)/setRC.tcl."
}
utl::info FLW 787 "$cuts cut layers take the platform's via resistance."
