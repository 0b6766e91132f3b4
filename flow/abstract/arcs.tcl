# LAYOUT
# One corner a session. The level's routed netlist and extraction, with the
# cells and macros of that corner.
sta::set_thread_count $::env(ARCS_THREADS)
foreach lib $::env(ARCS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(ARCS_NETLIST)
link_design $::env(ARCS_LEVEL)
read_spef $::env(ARCS_SPEF)

# CONSTRAINTS
# The level's own clocks, mode, derates and exceptions, as its views were
# written. Port delays, drivers, loads and uncertainty are left out of a copy,
# because an arc counts from the block's pins and the parent adds the rest.
set ::abstract_views 1
set ::clock_tree_built 1
set source [open $::env(ARCS_SDC)]
set copy [open $::env(ARCS_SDC_COPY) w]
set dropped 0
set held {}
set bounded {}
while { [gets $source line] >= 0 } {
  if { [regexp {^\s*set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^\]\}]+)\}?\]} $line -> ports] } {
    lappend held {*}$ports
  }
  if { [regexp {^\s*set_max_delay\M.*-from\s+\[get_ports\s+\{?([^\]\}]+)\}?\]} $line -> ports] } {
    lappend bounded {*}$ports
  }
  if { [regexp {^\s*(set_input_delay|set_output_delay|set_driving_cell|set_load|set_clock_uncertainty|set_input_transition)\M} $line] } {
    incr dropped
    continue
  }
  puts $copy $line
}
close $source
close $copy
if { $dropped == 0 } {
  error "No port constraint found to leave out of $::env(ARCS_SDC)."
}
read_sdc $::env(ARCS_SDC_COPY)
set_propagated_clock [all_clocks]

# Inputs start at time 0 on no clock. Each output ends on a zero output
# delay of the clock that the view names for it, or the first clock.
sta::set_use_default_arrival_clock 1
source $::env(ARCS_POINTS)
set first_clock [lindex [all_clocks] 0]
foreach port [all_outputs] {
  set name [get_full_name $port]
  set clock [expr { [dict exists $output_clocks $name] ? [dict get $output_clocks $name] : [get_name $first_clock] }]
  set_output_delay 0 -clock [get_clocks $clock] $port
}

# CLOCK EDGES
# A setup arc is the next capture edge less the slack at the pin, and a hold
# arc the negated hold slack. One path a clock confirms the edge against the
# data path, the capture clock's delay and the check.
proc ps { seconds } {
  return [expr { $seconds * 1e12 }]
}

set edges [dict create]
set_input_transition 0 [all_inputs]
foreach port [all_inputs -no_clocks] {
  foreach path_end [find_timing_paths -from $port -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    if { ![$path_end is_check] } {
      continue
    }
    set clock [get_full_name [$path_end target_clk]]
    if { [dict exists $edges $clock] } {
      continue
    }
    set arc [ps [expr { [$path_end data_arrival_time] - [$path_end target_clk_delay] + [$path_end margin] }]]
    set edge [expr { $arc + [ps [$path_end slack]] }]
    set period [get_property [get_clocks $clock] period]
    if { abs($edge - $period) > 0.01 } {
      error "Capture edge of $clock at $edge ps from [get_full_name $port], not at its period of $period ps."
    }
    dict set edges $clock $edge
    puts "capture edge of $clock: $edge ps, from [get_full_name $port] to [get_full_name [$path_end pin]]"
  }
  if { [dict size $edges] == [llength [all_clocks]] } {
    break
  }
}

# REACH
# A port that reaches no check or is reached from no clock has no arc. Its
# slack reads 0 rather than no value, so it is found by tracing instead.
set reaching {}
foreach port [all_inputs -no_clocks] {
  if { [llength [get_fanout -from $port -endpoints_only -flat -trace_arcs enabled]] > 0 } {
    lappend reaching [get_full_name $port]
  }
}
foreach port [all_outputs] {
  if { [llength [get_fanin -to $port -startpoints_only -flat -trace_arcs enabled]] > 0 } {
    lappend reaching [get_full_name $port]
  }
}
set reaching [lsort $reaching]

# ARCS
# Each point sets the data slew at the inputs, the slew at the clock pins
# and an outside load on each output, on the view's own breakpoints.
proc slack { port property } {
  set value [get_property $port $property]
  if { $value == "" || abs($value) > 1e6 } {
    return ""
  }
  return $value
}

proc held_by_case { name patterns } {
  foreach pattern $patterns {
    if { $pattern eq $name || [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

proc measure { out name data_slew clock_slew loads edges input_clocks output_clocks first_clock } {
  global current_loads held reaching bounded
  set_input_transition $clock_slew [all_inputs]
  set_input_transition $data_slew [all_inputs -no_clocks]
  # A load set after the extraction is read is timed wrongly until it is read again.
  if { $loads != $current_loads } {
    set_load 0 [all_outputs]
    foreach { port load } $loads {
      set_load $load [get_ports $port]
    }
    read_spef $::env(ARCS_SPEF)
    set current_loads $loads
  }
  foreach port [all_inputs -no_clocks] {
    set port_name [get_full_name $port]
    set clock [expr { [dict exists $input_clocks $port_name] ? [dict get $input_clocks $port_name] : $first_clock }]
    # A port held by case analysis reads a slack of 0 and has no arc.
    if { [held_by_case $port_name $held] } {
      puts $out [join [list $name $port_name constant - - -] \t]
      continue
    }
    # A port whose paths end on a set_max_delay bound, such as an
    # asynchronous reset, has no check that a view could carry.
    if { [held_by_case $port_name $bounded] } {
      puts $out [join [list $name $port_name bounded - - -] \t]
      continue
    }
    if { [lsearch -sorted -exact $reaching $port_name] < 0 } {
      puts $out [join [list $name $port_name none - - -] \t]
      continue
    }
    foreach rf { rise fall } {
      set setup [slack $port slack_max_$rf]
      set hold [slack $port slack_min_$rf]
      if { $setup == "" && $hold == "" } {
        puts $out [join [list $name $port_name none $rf - -] \t]
        continue
      }
      if { ![dict exists $edges $clock] } {
        error "No capture edge of $clock for $port_name."
      }
      if { $setup != "" } {
        puts $out [join [list $name $port_name setup $rf $clock [format %.3f [expr { [dict get $edges $clock] - $setup }]]] \t]
      }
      if { $hold != "" } {
        puts $out [join [list $name $port_name hold $rf $clock [format %.3f [expr { -$hold }]]] \t]
      }
    }
  }
  foreach port [all_outputs] {
    set port_name [get_full_name $port]
    set clock [expr { [dict exists $output_clocks $port_name] ? [dict get $output_clocks $port_name] : $first_clock }]
    set period [get_property [get_clocks $clock] period]
    if { [lsearch -sorted -exact $reaching $port_name] < 0 } {
      puts $out [join [list $name $port_name none - - -] \t]
      continue
    }
    foreach rf { rise fall } {
      set late [slack $port slack_max_$rf]
      set early [slack $port slack_min_$rf]
      if { $late == "" && $early == "" } {
        puts $out [join [list $name $port_name none $rf - -] \t]
        continue
      }
      if { $late != "" } {
        puts $out [join [list $name $port_name late $rf $clock [format %.3f [expr { $period - $late }]]] \t]
      }
      if { $early != "" } {
        puts $out [join [list $name $port_name early $rf $clock [format %.3f $early]] \t]
      }
    }
  }
}

# Every point is timed with the level's derates, and again without them,
# since a view can leave to the parent the derates of its delay arcs.
# The second pass runs the points backwards, so that it starts on the
# loads that the first pass ended on.
set current_loads {}
set out [open $::env(ARCS_REPORT) w]
puts $out [join {point port kind transition clock value_ps} \t]
foreach point $points {
  lassign $point name data_slew clock_slew loads
  measure $out $name $data_slew $clock_slew $loads $edges $input_clocks $output_clocks [get_name $first_clock]
}
unset_timing_derate
foreach point [lreverse $points] {
  lassign $point name data_slew clock_slew loads
  measure $out ${name}_underated $data_slew $clock_slew $loads $edges $input_clocks $output_clocks [get_name $first_clock]
}
close $out
puts "arcs written: $::env(ARCS_REPORT)"
