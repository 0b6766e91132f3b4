# BANK ROW
# Eight banks along the north edge as four facing pairs: the color bank is
# mirrored (MY) so that its pins face right, across the lane gap, towards the
# pins of the depth bank (R0). Pairs abut back to back, and the first and last
# bank are flush with the core's west and east edges.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr { [$core xMin] / double($dbu) }]
set core_ux [expr { [$core xMax] / double($dbu) }]
set core_uy [expr { [$core yMax] / double($dbu) }]

set banks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend banks $inst
  }
}
if { [llength $banks] != 8 } {
  utl::error FLW 711 "Expected 8 banks, found [llength $banks]."
}

set master [[lindex $banks 0] getMaster]
set bank_width [expr { [$master getWidth] / double($dbu) }]
set bank_height [expr { [$master getHeight] / double($dbu) }]
set gap [expr { ($core_ux - $core_lx - 8 * $bank_width) / 4.0 }]
if { $gap < 12.0 || $gap > 14.0 } {
  utl::error FLW 712 "Lane gap of [format %.2f $gap] um is outside 12 to 14 um."
}

# The row's bottom sits on a multiple of the M4 pitch, so the banks' pins
# stay on tracks.
set row_y [expr { floor(($core_uy - $bank_height) / 0.048) * 0.048 }]

foreach inst $banks {
  set name [$inst getName]
  if { ![regexp {lane[^0-9]*([0-3])} $name -> lane] } {
    utl::error FLW 713 "No lane number in bank $name."
  }
  set pair_x [expr { $core_lx + $lane * (2 * $bank_width + $gap) }]
  if { [regexp -nocase {color} $name] } {
    place_macro -macro_name $name -location [list $pair_x $row_y] -orientation MY -exact
  } elseif { [regexp -nocase {depth|stencil|zs} $name] } {
    set x [expr { $pair_x + $bank_width + $gap }]
    place_macro -macro_name $name -location [list $x $row_y] -orientation R0 -exact
  } else {
    utl::error FLW 714 "Bank $name is neither color nor depth."
  }
  $inst setPlacementStatus FIRM
}
