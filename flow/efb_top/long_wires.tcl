# LONG WIRES SPLIT BEFORE THE LAST ROUTE OF THE ECO
# Sign-off's extraction keeps each straight wire shape as one resistor and
# hangs the couplings along it on one of its ends, where the flow's
# extraction cuts the shape into pieces of about 50 ohm. On one dispatch bus
# net of the base revision (net33673 of top_base_final_52: 171 um of M5,
# 3.1 kohm in one shape, 46 fF of which 40 fF couples to two neighbours) that
# read 372 ps of slew at sign-off against a limit of 320 ps, and 216 ps in the
# flow. Over the 5,131 nets of that run with a shape of 1 kohm or more that
# both extractions list, sign-off read at most 1.72 times the flow's slew
# where the flow read over 150 ps.
#
# Here each signal net with such a shape whose loads the flow reads above
# LONG_WIRE_SLEW (ps; 180, which is 310 ps at that ratio) gets a buffer at the
# middle of its longest shape, driving all of the net's loads, legalised
# there and held; the ECO's last route then routes it. A shape with no row
# under its middle, such as net33673's along the die's edge beside
# u_slice0, gets twice the width and spacing (non-default rule
# long_wire_2w2s) and is routed again: sign-off's extraction then read
# 142 ps on that pin (an extraction by sign-off's rules of the ECO's result
# on top_base_final_52, the dev check of this script). Clock nets, nets of
# ports and nets held from repair keep their wires.
set long_wire_slew [expr { [info exists ::env(LONG_WIRE_SLEW)] ? $::env(LONG_WIRE_SLEW) : 180 }]
set long_wire_cell [expr { [info exists ::env(LONG_WIRE_BUFFER)] ? $::env(LONG_WIRE_BUFFER) : "BUFx12f_ASAP7_75t_R" }]

# Resistance of each routing layer in kohm/um, from the platform's RC settings.
set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
set text [read $channel]
close $channel
array unset ::long_wire_kohm
foreach { line layer kohm } [regexp -all -inline -line {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)} $text] {
  set ::long_wire_kohm($layer) $kohm
}
if { [array size ::long_wire_kohm] == 0 } {
  utl::error FLW 790 "No layer resistance found in $::env(PLATFORM_DIR)/setRC.tcl."
}

# The longest straight shape of a routed net: {ohms x1 y1 x2 y2} in DBU.
proc long_wire_shape { wire } {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set dbu [[ord::get_db_block] getDefUnits]
  set best {0 0 0 0 0}
  set prev {}
  set prev_layer ""
  while { 1 } {
    set op [$decoder next]
    # 12 ends the wire; 0 to 2 start a path, 4 and 5 are its points.
    if { $op == 12 } {
      break
    }
    if { $op <= 2 } {
      set prev {}
      continue
    }
    if { $op != 4 && $op != 5 } {
      continue
    }
    set point [$decoder getPoint]
    set layer [[$decoder getLayer] getName]
    if { $prev ne {} && $layer eq $prev_layer && [info exists ::long_wire_kohm($layer)] } {
      lassign $prev x1 y1
      lassign $point x2 y2
      set ohms [expr { 1000.0 * $::long_wire_kohm($layer) * (abs($x2 - $x1) + abs($y2 - $y1)) / double($dbu) }]
      if { $ohms > [lindex $best 0] } {
        set best [list $ohms $x1 $y1 $x2 $y2]
      }
    }
    set prev [lrange $point 0 1]
    set prev_layer $layer
  }
  return $best
}

# Whether a placement row covers a point (DBU) away from the blocks.
proc long_wire_row_at { x y } {
  set block [ord::get_db_block]
  foreach inst $::long_wire_blocks {
    set box [$inst getBBox]
    if { $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax] } {
      return 0
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax] } {
      return 1
    }
  }
  return 0
}

set block [ord::get_db_block]
set ::long_wire_blocks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend ::long_wire_blocks $inst
  }
}
set dbu [$block getDefUnits]
set split {}
set widened {}
set checked 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch] } {
    continue
  }
  if { [llength [$net getBTerms]] > 0 } {
    continue
  }
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    continue
  }
  lassign [long_wire_shape $wire] ohms x1 y1 x2 y2
  if { $ohms < 1000.0 } {
    continue
  }
  incr checked
  set sta_net [get_nets -quiet [$net getName]]
  if { $sta_net eq "" || [string match clknet* [$net getName]] } {
    continue
  }
  set slew 0.0
  foreach pin [get_pins -quiet -of_objects $sta_net -filter "direction==input"] {
    set pin_slew [get_property $pin slew_max]
    if { $pin_slew ne "" && $pin_slew > $slew } {
      set slew $pin_slew
    }
  }
  if { [info exists ::env(LONG_WIRE_LIST)] } {
    puts $::env(LONG_WIRE_LIST) [format "%s\t%.0f\t%.1f" [$net getName] $ohms $slew]
  }
  if { $slew <= $long_wire_slew } {
    continue
  }
  set loads {}
  set load_iterms {}
  set held 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads [$iterm getName]
      lappend load_iterms $iterm
    }
    if { [[$iterm getInst] isDoNotTouch] } {
      set held 1
    }
  }
  if { $held || [llength $loads] == 0 } {
    continue
  }
  set x [expr { ($x1 + $x2) / 2.0 / $dbu }]
  set y [expr { ($y1 + $y2) / 2.0 / $dbu }]
  set row [long_wire_row_at [expr { round(($x1 + $x2) / 2.0) }] [expr { round(($y1 + $y2) / 2.0) }]]
  if { [info exists ::env(LONG_WIRE_DRY)] } {
    utl::info FLW 794 [format "Long wire %s: %.0f ohm, %.1f ps, %s (not changed)." [$net getName] $ohms $slew \
                         [expr { $row ? "a row at its middle" : "no row at its middle" }]]
    lappend [expr { $row ? "split" : "widened" }] [$net getName]
    continue
  }
  # A shape with no row under its middle (a wire along the die's edge, or
  # over a partition) cannot take a buffer there: it gets twice the width
  # and spacing instead, and is routed again.
  if { !$row } {
    if { [$block findNonDefaultRule long_wire_2w2s] eq "NULL" } {
      create_ndr -name long_wire_2w2s -width {M2:M7 *2} -spacing {M2:M7 *2}
    }
    assign_ndr -ndr long_wire_2w2s -net [$net getName]
    odb::dbWire_destroy $wire
    # A load taken off and put back marks the net for the last route.
    set iterm [lindex $load_iterms 0]
    $iterm disconnect
    $iterm connect $net
    utl::info FLW 796 [format "Long wire %s: %.0f ohm in one shape, %.1f ps, no row at (%.1f, %.1f); twice the width and spacing." \
                         [$net getName] $ohms $slew $x $y]
    lappend widened [$net getName]
    continue
  }
  insert_buffer -buffer_cell $long_wire_cell -load_pins [get_pins $loads] \
    -location [list $x $y] -buffer_name long_wire -net_name long_wire_net
  utl::info FLW 792 [format "Long wire %s: %.0f ohm in one shape, %.1f ps; buffer at (%.1f, %.1f) for %d loads." \
                       [$net getName] $ohms $slew $x $y [llength $loads]]
  lappend split [$net getName]
}
# The new buffers are legalised where they were put and then held there:
# left to the last route's placement, the buffer of net33673 went 80 um
# back to its driver (top_base_final_53), and the wire stayed as long.
if { [llength $split] > 0 && ![info exists ::env(LONG_WIRE_DRY)] } {
  detailed_placement
  foreach inst [$block getInsts] {
    if { [string match long_wire* [$inst getName]] } {
      $inst setPlacementStatus FIRM
    }
  }
}
utl::info FLW 793 "Long wires: $checked nets with a shape of 1 kohm or more; above $long_wire_slew ps [llength $split] split and [llength $widened] widened."
