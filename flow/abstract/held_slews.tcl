# SLEWS ON NETS THAT CASE ANALYSIS HOLDS
# Reads a level's routed netlist and extraction at one corner, with the
# level's functional constraints less its port constraints (as the abstract
# check reads them), and reports for each named output the late
# arrival from the clock edge at zero load and zero input slew, and for each
# cell on that path the largest slew at one of its other inputs. It runs in
# either timer, so that the two readings of one layout can be set side by
# side. HELD_CASE=0 leaves out the set_case_analysis lines. The cells of a
# path are listed in the order that the timer gives.
foreach lib $::env(HELD_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HELD_NETLIST)
link_design $::env(HELD_LEVEL)
read_spef $::env(HELD_SPEF)

set ::abstract_views 1
set ::clock_tree_built 1
set source [open $::env(HELD_SDC)]
set copy [open $::env(HELD_REPORT).sdc w]
set held 0
while { [gets $source line] >= 0 } {
  if { [regexp {^\s*(set_input_delay|set_output_delay|set_driving_cell|set_load|set_clock_uncertainty|set_input_transition)\M} $line] } {
    continue
  }
  if { [regexp {^\s*set_case_analysis\M} $line] } {
    incr held
    if { !$::env(HELD_CASE) } {
      continue
    }
  }
  puts $copy $line
}
close $source
close $copy
if { $held == 0 } {
  error "No set_case_analysis found in $::env(HELD_SDC)."
}
read_sdc $::env(HELD_REPORT).sdc
set_propagated_clock [all_clocks]
set_input_transition 0 [all_inputs]

# Arrivals come in seconds, slews in the libraries' unit (ps).
proc ps { seconds } {
  return [format %.2f [expr { $seconds * 1e12 }]]
}

set report [open $::env(HELD_REPORT) w]
puts $report "port\tarrival_ps\tcapture_clock_ps\tcell_input\tinput_slew_ps\tworst_side_input\tside_slew_ps"

# One path, written at once: a later constraint makes its path ends stale.
proc write_path { report name ends } {
  if { [llength $ends] != 1 } {
    error "No path for $name."
  }
  set path_end [lindex $ends 0]
  set arrival [ps [$path_end data_arrival_time]]
  set capture [ps [$path_end target_clk_delay]]
  set pins [[$path_end path] pins]
  if { [llength $pins] < 2 } {
    error "The path for $name has no pins."
  }
  foreach pin $pins {
    if { [string first / [get_full_name $pin]] < 0 || [get_property $pin direction] ne "input" } {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set side ""
    set side_slew -1
    foreach other [get_pins -of_objects $cell -filter "direction==input"] {
      if { [get_full_name $other] eq [get_full_name $pin] } {
        continue
      }
      set slew [expr { max([get_property $other slew_max_rise], [get_property $other slew_max_fall]) }]
      if { $slew > $side_slew } {
        set side_slew $slew
        set side [get_full_name $other]
      }
    }
    set slew [expr { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
    puts $report "$name\t$arrival\t$capture\t[get_full_name $pin]\t[format %.2f $slew]\t$side\t[expr { $side eq "" ? "" : [format %.2f $side_slew] }]"
  }
}

# Outputs: the late path from the clock. Inputs (HELD_INPUTS, launched at
# zero on HELD_INPUT_CLOCK): the early path to a register, as a hold arc
# reads it.
set clock [lindex [all_clocks] 0]
foreach name $::env(HELD_PORTS) {
  set port [get_ports $name]
  set_output_delay 0 -clock $clock $port
  set_load 0 $port
  write_path $report $name [find_timing_paths -to $port -path_delay max -group_path_count 1 -endpoint_path_count 1]
}
if { [info exists ::env(HELD_INPUTS)] } {
  foreach name $::env(HELD_INPUTS) {
    set port [get_ports $name]
    set_input_delay 0 -clock [get_clocks $::env(HELD_INPUT_CLOCK)] $port
    write_path $report $name [find_timing_paths -from $port -path_delay min -group_path_count 1 -endpoint_path_count 1]
  }
}
close $report
puts "held slews written: $::env(HELD_REPORT) ($held case analysis lines, [expr { $::env(HELD_CASE) ? "kept" : "left out" }])"
