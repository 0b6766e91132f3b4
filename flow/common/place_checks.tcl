# PLACEMENT CHECKS
# Run on the globally placed design; any failure stops the flow.
set block [ord::get_db_block]
set failures {}

# CONSTRAINTS MATCH THE DESIGN
# The committed SDC is read again as written, since the flow's own copy drops
# what matched nothing.
with_output_to_variable sdc_messages {
  read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
}
foreach line [split $sdc_messages "\n"] {
  if { [regexp {not found|does nothing|matches nothing} $line] } {
    lappend failures "constraint: $line"
  }
}

# EVERY ENDPOINT CONSTRAINED
with_output_to_variable setup_messages {
  check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops
}
foreach line [split $setup_messages "\n"] {
  if { [regexp {^Warning: There (is|are) [0-9]+} $line] } {
    lappend failures "timing: $line"
  }
}

# MACROS
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend failures "macro $name lies outside the core"
  }
  foreach other $macros {
    if { $other == $inst || [string compare [$other getName] $name] <= 0 } {
      continue
    }
    set obox [$other getBBox]
    if { [$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax]
         && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax] } {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
}

# SUPPLIES
# Every supply pin is on its net, each net's grid is one piece, and each macro
# has vias from the layer of its supply pins up to the grid.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type != "POWER" && $type != "GROUND" } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != $type } {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  if { [catch { check_power_grid -net [$net getName] -floorplanning } result] || !$result } {
    lappend failures "supply net [$net getName] is not one piece"
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set pin_layers {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if { [$mterm getSigType] ni {POWER GROUND} } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        lappend pin_layers [[$shape getTechLayer] getName]
      }
    }
  }
  set vias 0
  foreach net [$block getNets] {
    if { [$net getSigType] ni {POWER GROUND} } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if { ![$wire isVia] } {
          continue
        }
        set via [$wire getTechVia]
        if { $via == "NULL" } {
          set via [$wire getBlockVia]
        }
        if { [[$via getBottomLayer] getName] ni $pin_layers } {
          continue
        }
        if { [$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax]
             && [$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax] } {
          incr vias
        }
      }
    }
  }
  if { $vias == 0 } {
    lappend failures "macro [$inst getName] has no supply via to the grid"
  }
}

if { [llength $failures] > 0 } {
  foreach failure [lrange $failures 0 49] {
    puts "CHECK FAILED: $failure"
  }
  utl::error FLW 740 "[llength $failures] placement checks failed."
}
utl::info FLW 741 "Placement checks passed: constraints, endpoints, [llength $macros] macros, supplies."
