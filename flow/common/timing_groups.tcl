# FAILING PATHS BY REGISTER GROUP
# Setup paths at the slow corner with negative slack, one per endpoint, are
# grouped by start and end with bit indexes taken out, so that a long path in
# the RTL shows as one line with its count.
# The stage is 3_place unless TIMING_STAGE names another (4_cts).
set stage 3_place
if { [info exists ::env(TIMING_STAGE)] } {
  set stage $::env(TIMING_STAGE)
}
source $::env(SCRIPTS_DIR)/load.tcl
load_design $stage.odb $stage.sdc
if { $stage != "3_place" } {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

proc group_name { pin } {
  set name [get_full_name $pin]
  regsub {/[^/]*$} $name {} name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  regsub {\$_.*} $name {} name
  return $name
}

set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
array set worst {}
array set count {}
foreach path $paths {
  set start [get_property $path startpoint]
  set key "[group_name $start] -> [group_name [get_property $path endpoint]]"
  set slack [get_property $path slack]
  if { ![info exists worst($key)] || $slack < $worst($key) } {
    set worst($key) $slack
  }
  incr count($key)
}

set rows {}
foreach key [array names worst] {
  lappend rows [list $key $worst($key) $count($key)]
}
set out [open $::env(REPORTS_DIR)/${stage}_timing_groups.rpt w]
puts $out [format "%9s %6s  %s" "slack/ps" "ends" "start -> end"]
foreach row [lsort -real -index 1 $rows] {
  puts $out [format "%9.1f %6d  %s" [lindex $row 1] [lindex $row 2] [lindex $row 0]]
}
puts $out "[llength $paths] failing endpoints in [llength $rows] groups"
close $out
