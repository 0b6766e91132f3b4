# TIMING VIEWS
# One Liberty view of a level at one corner, timed by OpenSTA on the level's
# final netlist, the extraction that sign-off made of its layout, the
# corner's libraries and the level's functional constraints. One session a
# corner: with several corners loaded, the fast view would take the slow
# corner's clock to output and hide hold misses in the parent.
#
# OpenSTA's write_timing_model gives the view's frame: pins, buses, pin
# capacitances, output transitions and the arcs of ports that end on a
# set_max_delay bound. It writes one late arc an output, indexed by load
# only, and scalar checks, so the ports' arcs are timed here on a grid of
# clock slew against data slew (checks) and clock slew against load
# (delays, late and early), and scripts/liberty_views.py puts them into the
# frame's tables.
set level $::env(VIEW_LEVEL)
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set scripts $::env(VIEW_SCRIPTS)
# The grid in ps and fF: clock slew, data slew, and load outside the pin.
set clock_slews {0 20 40 80}
set data_slews {0 20 40 80}
set outside_loads {0 5 10 20 40 80}

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design $level

# Before the final stage there is no extraction: the view is the frame of
# write_timing_model without parasitics, which serves only to link the
# block in a floorplan.
set frame_only [expr { [info exists ::env(VIEW_FRAME_ONLY)] && $::env(VIEW_FRAME_ONLY) }]
if { $frame_only } {
  set ::abstract_views 1
  read_sdc $::env(VIEW_SDC)
  set frame $::env(VIEW_DIR)/${level}_${corner}.frame.lib
  write_timing_model -library_name ${level}_${corner} -cell_name $level $frame
  exec python3 $scripts/liberty_views.py frame $frame $level $::env(VIEW_DIR)/${level}_${corner}.lib
  puts "frame written as the view: $::env(VIEW_DIR)/${level}_${corner}.lib"
  exit
}
read_spef $::env(VIEW_SPEF)

# Every driver of a loaded net must have its extracted net: a view timed in
# part on estimates is refused. Drivers with no load (an unread input, an
# unused adder output) have nothing to annotate.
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
puts "Unannotated drivers: $listed, of which $unloaded drive no load."
if { $unloaded + [llength $loaded] != $listed } {
  error "Read [expr { $unloaded + [llength $loaded] }] unannotated drivers of $listed."
}
if { [llength $loaded] > 0 } {
  error "Loaded nets without extraction in $::env(VIEW_SPEF): $loaded"
}

# CONSTRAINTS
# The level's clocks, derates, case analysis and exceptions. Port delays,
# drivers, loads, input slews and uncertainty are left out, because an arc
# counts from the block's pins and the parent adds the rest.
set ::abstract_views 1
set ::clock_tree_built 1
set source [open $::env(VIEW_SDC)]
set copy_path $view_dir/${level}_${corner}.sdc
set copy [open $copy_path w]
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
  error "No port constraint found to leave out of $::env(VIEW_SDC)."
}
read_sdc $copy_path
set_propagated_clock [all_clocks]
set_input_transition 0 [all_inputs]

# FRAME
set frame $view_dir/${level}_${corner}.frame.lib
write_timing_model -library_name ${level}_${corner} -cell_name $level $frame

# CLOCK TREE PATHS
# write_timing_model ends each clock's tree path at the first clock pin of a
# cell, which at the top is a partition's pin, where the partition's own
# tree begins (its view's clock tree paths). The tops' frames of
# top_*_final_52 gave 215.7 to 231.2 ps at the slow corner, against 430 to
# 580 ps at the registers. So each clock's early and late arrival at every
# sink is written here, registers and the clock pins of the blocks
# (VIEW_BLOCK_LIBS), each edge counted from its edge at the clock's port;
# scripts/liberty_views.py adds a block's own tree paths and puts the least
# and the greatest into the frame. At a level without such blocks the
# frame's paths stand.
set tree [open $view_dir/${level}_${corner}.tree.tsv w]
puts $tree [join {clock pin cell lib_pin early_rise late_rise early_fall late_fall} \t]
set block_pins {}
foreach lib [expr { [info exists ::env(VIEW_BLOCK_LIBS)] ? $::env(VIEW_BLOCK_LIBS) : {} }] {
  set channel [open $lib]
  set text [read $channel]
  close $channel
  foreach { match cell } [regexp -all -inline {\mcell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text] {
    foreach instance [get_cells -quiet -hierarchical -filter "ref_name == $cell"] {
      lappend block_pins {*}[get_pins -quiet -of_objects $instance -filter "is_clock==1"]
    }
  }
}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set sources [get_property $clock sources]
  if { [llength $sources] != 1 } {
    error "Clock $clock_name has [llength $sources] sources, not one port."
  }
  set edge {}
  foreach property {arrival_min_rise arrival_max_rise arrival_min_fall arrival_max_fall} {
    set value [get_property $sources $property]
    if { $value eq "" } {
      error "No $property at the source of clock $clock_name."
    }
    lappend edge $value
  }
  set sinks 0
  foreach pin [concat [all_registers -clock_pins -clock $clock] $block_pins] {
    set names {}
    foreach pin_clock [get_property $pin clocks] {
      lappend names [get_name $pin_clock]
    }
    if { [lsearch -exact $names $clock_name] < 0 } {
      continue
    }
    set row [list $clock_name [get_full_name $pin] [get_property [get_cells -of_objects $pin] ref_name] \
               [get_property $pin lib_pin_name]]
    foreach property {arrival_min_rise arrival_max_rise arrival_min_fall arrival_max_fall} offset $edge {
      set value [get_property $pin $property]
      if { $value eq "" } {
        error "No $property at sink [get_full_name $pin] of clock $clock_name."
      }
      lappend row [format %.3f [expr { $value - $offset }]]
    }
    puts $tree [join $row \t]
    incr sinks
  }
  if { $sinks == 0 } {
    error "Clock $clock_name reaches no sink."
  }
  puts "Clock $clock_name: $sinks sinks written to the tree paths."
}
close $tree

# The clock that the frame relates each port to, else the first clock.
exec python3 $scripts/liberty_views.py clocks $frame $level $view_dir/${level}_${corner}.clocks.tcl
source $view_dir/${level}_${corner}.clocks.tcl
set first_clock [get_name [lindex [all_clocks] 0]]
proc port_clock { map name } {
  global first_clock
  return [expr { [dict exists $map $name] ? [dict get $map $name] : $first_clock }]
}
# Inputs start at time 0 on no clock, and each output is required at time
# 0 of its clock at the clock's source, so that slack gives each arc
# against the clock pin.
sta::set_use_default_arrival_clock 1
foreach port [all_outputs] {
  set_output_delay 0 -clock [get_clocks [port_clock $output_clocks [get_full_name $port]]] $port
}

# REACH
# A port that reaches no check or is reached from no clock has no arc. Its
# slack may read 0 rather than no value, so it is found by tracing.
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

proc matches { name patterns } {
  foreach pattern $patterns {
    if { $pattern eq $name || [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

proc slack { port property } {
  set value [get_property $port $property]
  if { $value == "" || abs($value) > 1e6 } {
    return ""
  }
  return $value
}

set out [open $view_dir/${level}_${corner}.grid.tsv w]
puts $out [join {port kind transition clock clock_slew second value_ps} \t]

# Ports without arcs of their own, once.
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  if { [matches $name $held] } {
    puts $out [join [list $name constant - - - - -] \t]
  } elseif { [matches $name $bounded] } {
    puts $out [join [list $name bounded - - - - -] \t]
  } elseif { [lsearch -sorted -exact $reaching $name] < 0 } {
    puts $out [join [list $name none - - - - -] \t]
  }
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  if { [lsearch -sorted -exact $reaching $name] < 0 } {
    puts $out [join [list $name none - - - - -] \t]
  }
}

# Ports that are traced to a clock but time no arc, such as a tied output,
# are written without arcs after the grid.
set valued [dict create]

# CHECKS
# Setup and hold of each input against its clock's pin, with the level's
# derates, since no parent derates a check: setup is the capture edge less
# the slack, hold the negated slack.
foreach clock_slew $clock_slews {
  foreach data_slew $data_slews {
    set_input_transition $clock_slew [all_inputs]
    set_input_transition $data_slew [all_inputs -no_clocks]
    foreach port [all_inputs -no_clocks] {
      set name [get_full_name $port]
      if { [matches $name $held] || [matches $name $bounded] || [lsearch -sorted -exact $reaching $name] < 0 } {
        continue
      }
      set clock [port_clock $input_clocks $name]
      set period [get_property [get_clocks $clock] period]
      foreach rf { rise fall } {
        set setup [slack $port slack_max_$rf]
        set hold [slack $port slack_min_$rf]
        if { $setup != "" || $hold != "" } {
          dict set valued $name 1
        }
        if { $setup != "" } {
          puts $out [join [list $name setup $rf $clock $clock_slew $data_slew [format %.3f [expr { $period - $setup }]]] \t]
        }
        if { $hold != "" } {
          puts $out [join [list $name hold $rf $clock $clock_slew $data_slew [format %.3f [expr { -$hold }]]] \t]
        }
      }
    }
  }
}

# DELAYS
# Clock to output, late and early, without derates, which the parent
# applies to the block as to a cell. A load set after the extraction is
# read is timed wrongly until the extraction is read again.
unset_timing_derate
set_input_transition 0 [all_inputs -no_clocks]
foreach load $outside_loads {
  set_load $load [all_outputs]
  read_spef $::env(VIEW_SPEF)
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew [all_inputs]
    set_input_transition 0 [all_inputs -no_clocks]
    foreach port [all_outputs] {
      set name [get_full_name $port]
      if { [lsearch -sorted -exact $reaching $name] < 0 } {
        continue
      }
      set clock [port_clock $output_clocks $name]
      set period [get_property [get_clocks $clock] period]
      foreach rf { rise fall } {
        set late [slack $port slack_max_$rf]
        set early [slack $port slack_min_$rf]
        if { $late != "" || $early != "" } {
          dict set valued $name 1
        }
        if { $late != "" } {
          puts $out [join [list $name late $rf $clock $clock_slew $load [format %.3f [expr { $period - $late }]]] \t]
        }
        if { $early != "" } {
          puts $out [join [list $name early $rf $clock $clock_slew $load [format %.3f $early]] \t]
        }
      }
    }
  }
}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set name [get_full_name $port]
  if { [lsearch -sorted -exact $reaching $name] >= 0 && ![matches $name $held] && ![matches $name $bounded]
       && ![dict exists $valued $name] } {
    puts $out [join [list $name none - - - - -] \t]
  }
}
close $out

# VIEW
exec python3 $scripts/liberty_views.py merge $frame $level $view_dir/${level}_${corner}.grid.tsv \
  $view_dir/${level}_${corner}.lib --tree $view_dir/${level}_${corner}.tree.tsv \
  --blocks {*}[expr { [info exists ::env(VIEW_BLOCK_LIBS)] ? $::env(VIEW_BLOCK_LIBS) : {} }]
puts "view written: $view_dir/${level}_${corner}.lib"
