# FLAT TIMING
# Every level's final netlist with sign-off's extraction of its layout,
# linked under the top, one corner and one mode a session, in OpenSTA.
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set report $::env(FLAT_REPORT)

# The router's timer, kept for comparison (FLAT_LEFS set), needs the cells'
# LEFs and a hierarchical link; OpenSTA keeps the hierarchy as it links.
set router [info exists ::env(FLAT_LEFS)]
if { $router } {
  foreach lef $::env(FLAT_LEFS) {
    read_lef $lef
  }
}
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
# Linked with its hierarchy, so that each partition's extraction can be read
# under its instance and the top's extraction finds the partitions' ports.
if { $router } {
  link_design -hier efb_top
} else {
  link_design efb_top
}

# PARASITICS
read_spef $::env(FLAT_TOP_SPEF)
foreach { instance spef } $::env(FLAT_PARTITION_SPEFS) {
  read_spef -path $instance $spef
}

# CONSTRAINTS
# The port budgets take the top's own registers as their reference
# (flat_reference.tcl), read right after the SDC sources the sign-off helper.
set ::clock_tree_built 1
set channel [open $::env(FLAT_SDC)]
set text [read $channel]
close $channel
set reference [file join [file dirname [info script]] flat_reference.tcl]
set edited [regsub -line {^source\s+\S*sdc\.tcl\s*$} $text "&\nsource $reference"]
if { $edited eq $text } {
  error "$::env(FLAT_SDC) sources no sign-off helper"
}
set flat_sdc $report.sdc
set channel [open $flat_sdc w]
puts -nonewline $channel $edited
close $channel
read_sdc $flat_sdc
set_propagated_clock [all_clocks]

# The partitions' SRAMs have a typical view only, so they keep the doubled
# derate of the partitions' own constraints.
foreach master {fakeram_256x128 fakeram7_64x256} {
  set cells [get_lib_cells -quiet */$master]
  if { [llength $cells] > 0 } {
    set_timing_derate -cell_delay -early 0.90 $cells
    set_timing_derate -cell_delay -late 1.10 $cells
  }
}

# Every driver of a loaded net must have its extracted net.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if { ![regexp {Found (\d+) unannotated drivers} $annotation -> listed] } {
  error "No count of unannotated drivers in the annotation report."
}
set unloaded 0
set loaded {}
foreach line [split $annotation "\n"] {
  if { ![regexp {^ (\S+)$} $line -> name] } {
    continue
  }
  # A port's net has the port's name.
  if { [get_pins -quiet $name] ne "" } {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif { [get_ports -quiet $name] ne "" } {
    set net [get_nets -quiet $name]
  } else {
    error "Unannotated driver $name is neither a pin nor a port."
  }
  set loads {}
  if { $net ne "" } {
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                      [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if { [llength $loads] == 0 } {
    incr unloaded
  } else {
    lappend loaded $name
  }
}
if { $unloaded + [llength $loaded] != $listed } {
  error "Read [expr { $unloaded + [llength $loaded] }] unannotated drivers of $listed."
}
if { [llength $loaded] > 0 } {
  error "Loaded nets without extraction: $loaded"
}

# SLACK
set out [open $report w]
puts $out "timer [expr { $router ? "router" : "OpenSTA" }] [sta::version]"
puts $out "unannotated_drivers $listed without_load $unloaded"
puts $out "corner $corner mode $mode"
# In the session's time unit (ps), as the arrivals below.
puts $out [format "setup_wns_ps %.1f" [worst_slack -max]]
puts $out [format "setup_tns_ps %.1f" [total_negative_slack -max]]
puts $out [format "hold_wns_ps %.1f" [worst_slack -min]]
puts $out [format "hold_tns_ps %.1f" [total_negative_slack -min]]

# CLOCK ARRIVAL
# Insertion delay is the latest arrival at a sink's clock pin, skew the
# spread of the late arrivals. Both are judged over every sink, flops and
# SRAM clock pins together, and each group is also given apart.
proc arrival_line { label name arrivals early } {
  set late [lsort -real $arrivals]
  set early [lsort -real $early]
  return [format "%s %s sinks %d insertion_max_ps %.1f insertion_min_ps %.1f skew_ps %.1f" \
    $label $name [llength $late] [lindex $late end] [lindex $early 0] \
    [expr { [lindex $late end] - [lindex $late 0] }]]
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  set flop_late {}
  set flop_early {}
  set macro_late {}
  set macro_early {}
  set unarrived 0
  foreach pin [all_registers -clock $name -clock_pins] {
    set max [arrival_value $pin arrival_max_rise]
    set min [arrival_value $pin arrival_min_rise]
    if { $max == "" || $min == "" } {
      incr unarrived
      continue
    }
    # The SRAMs are leaf cells of the flat netlist; is_macro does not tell
    # them (they counted as flops in top_base_final_26), their cell names do.
    if { [get_property [$pin instance] is_macro]
         || [string match fakeram* [get_property [get_property [$pin instance] liberty_cell] name]] } {
      lappend macro_late $max
      lappend macro_early $min
    } else {
      lappend flop_late $max
      lappend flop_early $min
    }
  }
  # Sinks that the clock reaches without an arrival, counted apart.
  puts $out "unarrived $name sinks $unarrived"
  if { [llength $flop_late] + [llength $macro_late] == 0 } {
    puts $out "clock $name sinks 0"
    continue
  }
  puts $out [arrival_line clock $name [concat $flop_late $macro_late] [concat $flop_early $macro_early]]
  if { [llength $flop_late] > 0 } {
    puts $out [arrival_line flops $name $flop_late $flop_early]
  }
  if { [llength $macro_late] > 0 } {
    puts $out [arrival_line macros $name $macro_late $macro_early]
  }
}
# The ten latest and ten earliest sinks of the core clock, by name.
set arrivals {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  set max [arrival_value $pin arrival_max_rise]
  if { $max != "" } {
    lappend arrivals [list $max [get_full_name $pin]]
  }
}
set arrivals [lsort -real -index 0 $arrivals]
foreach entry [concat [lrange $arrivals 0 9] [lrange $arrivals end-9 end]] {
  puts $out [format "arrival %.1f %s" {*}$entry]
}

# The worst path of each check, by its start, end and slack: the summary
# gives the worst path of each path group, and the least slack is taken.
foreach { check delay } { setup max hold min } {
  sta::redirect_string_begin
  report_checks -path_delay $delay -format summary -group_path_count 1 -digits 1
  set summary [sta::redirect_string_end]
  set worst {}
  foreach line [split $summary "\n"] {
    if { [regexp {^(\S+) \([^)]*\)\s+(\S+) \([^)]*\)\s+(-?[0-9.]+)\s*$} $line -> start end slack] } {
      if { $worst eq {} || $slack < [lindex $worst 2] } {
        set worst [list $start $end $slack]
      }
    }
  }
  if { $worst eq {} } {
    error "No $check path in the summary report:\n$summary"
  }
  puts $out [format "worst_%s_path start %s end %s slack_ps %s" $check {*}$worst]
}
close $out

# WORST PATHS
report_checks -path_delay max -group_path_count 5 -format end -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -format end -digits 1 >> $report
report_checks -path_delay max -digits 1 -fields {fanout cap} >> $report
report_checks -path_delay min -digits 1 >> $report
