# PORT REFERENCE OF THE TOP'S OWN REGISTERS
# Sign-off times the top with the partitions as blocks, so its port budgets
# count from the register nearest the mean clock arrival of the top's own
# registers. Linked flat, the same helper would take the mean over every
# level's flops, some 30 ps away (top_*_final_29). This proc replaces it
# after the SDC has sourced the helper.
# An arrival that OpenSTA gives as infinite (a register whose clock is held
# off by case analysis) or the router's timer as empty has no value.
proc arrival_value { pin property } {
  set value [get_property $pin $property]
  if { ![string is double -strict $value] || [string match -nocase *inf* $value]
       || [string match -nocase *nan* $value] } {
    return ""
  }
  return $value
}

proc at_mean_arrival { clock } {
  foreach other [all_clocks] {
    set_propagated_clock $other
  }
  set found {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if { [string first / [get_full_name $cell]] >= 0 || [get_property $cell is_macro]
         || [string match ICG* [get_property $cell ref_name]] } {
      continue
    }
    set late [arrival_value $pin arrival_max_rise]
    set early [arrival_value $pin arrival_min_rise]
    if { $late eq "" || $early eq "" } {
      continue
    }
    lappend found [list [expr { ($late + $early) / 2.0 }] $pin]
  }
  if { [llength $found] == 0 } {
    error "at_mean_arrival: no register of the top on $clock"
  }
  set mean [expr { [tcl::mathop::+ {*}[lmap entry $found { lindex $entry 0 }]] / [llength $found] }]
  set best [lindex [lsort -real -index 0 [lmap entry $found { list [expr { abs([lindex $entry 0] - $mean) }] [lindex $entry 1] }]] 0 1]
  puts [format "reference of %s: %s, %.1f ps from the mean %.1f ps of %d registers" \
    [get_name [lindex [get_clocks $clock] 0]] [get_full_name $best] \
    [expr { abs([get_property $best arrival_max_rise] / 2.0 + [get_property $best arrival_min_rise] / 2.0 - $mean) }] $mean [llength $found]]
  return [list -clock $clock -reference_pin $best]
}
