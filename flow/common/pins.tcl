# PIN SLOTS
# Pins go on every second track of their layer, so neighbours keep one free
# track between them. A slot that is taken sends the pin to the nearest free
# one. Positions are in microns from the die's lower-left corner.

proc pin_tracks { layer_name axis } {
  set tech_layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $tech_layer]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if { $axis == "x" } {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set result {}
  foreach track $tracks {
    lappend result [expr { $track / double($dbu) }]
  }
  return $result
}

proc spread_pins { ports edge from to layer_name } {
  global pin_slots
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set die_ux [expr { [$die xMax] / double($dbu) }]
  set die_uy [expr { [$die yMax] / double($dbu) }]
  if { $edge == "bottom" || $edge == "top" } {
    set axis x
  } else {
    set axis y
  }
  set key $edge/$layer_name
  if { ![info exists pin_slots($key)] } {
    set all [pin_tracks $layer_name $axis]
    set slots {}
    for { set i 2 } { $i < [llength $all] - 2 } { incr i 2 } {
      lappend slots [lindex $all $i]
    }
    set pin_slots($key) [dict create]
    foreach slot $slots {
      dict set pin_slots($key) $slot 0
    }
  }
  set slots [lsort -real [dict keys $pin_slots($key)]]
  set count [llength $ports]
  if { $count == 0 } {
    return
  }
  set step [expr { ($to - $from) / double($count) }]
  set index 0
  foreach port $ports {
    set want [expr { $from + ($index + 0.5) * $step }]
    set best ""
    foreach slot $slots {
      if { [dict get $pin_slots($key) $slot] } {
        continue
      }
      if { $slot < $from || $slot > $to } {
        continue
      }
      if { $best == "" || abs($slot - $want) < abs($best - $want) } {
        set best $slot
      }
    }
    if { $best == "" } {
      utl::error FLW 701 "No free pin slot on $edge $layer_name for $port between $from and $to."
    }
    dict set pin_slots($key) $best 1
    switch $edge {
      bottom { set location [list $best 0] }
      top { set location [list $best $die_uy] }
      left { set location [list 0 $best] }
      right { set location [list $die_ux $best] }
    }
    place_pin -pin_name $port -layer $layer_name -location $location -force_to_die_boundary
    incr index
  }
}

# Ports by pattern, in bit order.
proc ports_like { pattern } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if { [string match $pattern $name] && [$bterm getSigType] == "SIGNAL" } {
      lappend names $name
    }
  }
  return [lsort -dictionary $names]
}

proc unplaced_ports { } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [$bterm getSigType] != "SIGNAL" } {
      continue
    }
    if { [$bterm getFirstPinPlacementStatus] == "NONE" } {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}
