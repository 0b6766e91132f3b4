# KIT AND ABSTRACT
foreach lef $::env(TRIAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(TRIAL_LIBS) {
  read_liberty $lib
}
read_verilog $::env(TRIAL_PARENT)/parent.v
link_design $::env(TRIAL_LEVEL)_parent

set out [open $::env(TRIAL_REPORT) w]
proc note { line } {
  upvar #0 out out
  puts $out $line
  puts $line
}

# OUTLINE
# The parent leaves a 10 um margin round the block.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set inst [$block findInst u_block]
set master [$inst getMaster]
set width [expr { [$master getWidth] / double($dbu) }]
set height [expr { [$master getHeight] / double($dbu) }]
initialize_floorplan -die_area [list 0 0 [expr { $width + 20 }] [expr { $height + 20 }]] \
  -core_area [list 5 5 [expr { $width + 15 }] [expr { $height + 15 }]] -site asap7sc7p5t
place_macro -macro_name u_block -location {10 10} -orientation R0 -exact
note "placed u_block [$master getName] $width x $height um at 10 10"

# LINKS
# Every pin of the abstract is a Liberty pin and is tied to a parent port.
set unlinked 0
set lib_cell [get_lib_cells $::env(TRIAL_LEVEL)]
if { $lib_cell == "" } {
  note "unlinked cell $::env(TRIAL_LEVEL): no Liberty cell"
  incr unlinked
}
foreach mterm [$master getMTerms] {
  if { [$mterm getSigType] in { POWER GROUND } } {
    continue
  }
  set name [$mterm getName]
  if { [get_lib_pins -quiet $::env(TRIAL_LEVEL)/$name] == "" } {
    note "unlinked pin $name: not in the Liberty"
    incr unlinked
  }
  set iterm [$inst findITerm $name]
  set net [$iterm getNet]
  if { $net == "NULL" || [llength [$net getBTerms]] != 1 } {
    note "unlinked pin $name: not tied to a parent port"
    incr unlinked
  }
}
foreach lib_pin [get_lib_pins -quiet $::env(TRIAL_LEVEL)/*] {
  set name [get_name $lib_pin]
  if { [get_lib_pins -quiet "$::env(TRIAL_LEVEL)/$name\[*\]"] != "" } {
    continue
  }
  if { [$master findMTerm $name] == "NULL" } {
    note "unlinked pin $name: in the Liberty, not in the LEF"
    incr unlinked
  }
}
note "unlinked pins $unlinked"

# CONSTRAINTS
read_sdc $::env(TRIAL_PARENT)/parent.sdc

# CHECKS
with_output_to_variable setup_text { check_setup -verbose }
set setup_lines [lsearch -all -inline -not -regexp [split $setup_text "\n"] {^\s*$}]
note "check_setup lines [llength $setup_lines]"
foreach line $setup_lines {
  note "check_setup: $line"
}
with_output_to_variable unconstrained_text { report_checks -unconstrained -path_delay max -format end -group_path_count 1000 }
set unconstrained 0
foreach line [split $unconstrained_text "\n"] {
  if { [regexp {\(unconstrained\)|^\s*\S+\s+\S+\s+\S+\s+\(?unconstrained} $line] } {
    note "unconstrained: $line"
    incr unconstrained
  }
}
note "unconstrained paths $unconstrained"

# Every port that the abstract times must reach a check through the block,
# in setup or, where hold is cut, in setup alone. A port without a path can
# read a slack of 0, so the path is traced too.
set ports [split [string trim [read [open $::env(TRIAL_PARENT)/parent_ports.txt]]] "\n"]
set untimed 0
foreach name $ports {
  set port [get_ports $name]
  set max [get_property $port slack_max]
  set min [get_property $port slack_min]
  if { [get_property $port direction] == "input" } {
    set reach [get_fanout -from $port -endpoints_only -flat -trace_arcs enabled]
  } else {
    set reach [get_fanin -to $port -startpoints_only -flat -trace_arcs enabled]
  }
  set setup_timed [expr { $max != "" && abs($max) < 1e6 }]
  set hold_timed [expr { $min != "" && abs($min) < 1e6 }]
  if { !($setup_timed || $hold_timed) || [llength $reach] == 0 } {
    note "untimed port $name"
    incr untimed
  }
}
note "timed ports [expr { [llength $ports] - $untimed }] of [llength $ports]"

# TIMING
foreach { key delay } { setup_wns_ps max hold_wns_ps min } {
  note "$key [format %.2f [expr { [sta::worst_slack_cmd $delay] * 1e12 }]]"
}
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
close $out
