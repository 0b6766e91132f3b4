# PORT BUFFERS AT THEIR PINS
# Sign-off wants a buffer between every port and its logic. Placement drew
# the port buffers to their logic, up to 238 um from their pins: the
# axi_wready buffer into the upper channel (top_base_place_11). After global
# placement each port buffer moves to its pin, one row inside the core, and
# joins the region that holds the core under the pin; detailed placement
# makes it legal there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
    continue
  }
  set buffer ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [string match BUF* [[$inst getMaster] getName]] && [llength [$net getITerms]] == 1 } {
      set buffer $inst
    }
  }
  if { $buffer eq "" || [$buffer isFixed] || [$buffer getPlacementStatus] eq "FIRM" } {
    continue
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
  set y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
  set width [[$buffer getMaster] getWidth]
  set height [[$buffer getMaster] getHeight]
  # Just inside the core edge nearest to the pin.
  set x [expr { max([$core xMin], min([$core xMax] - $width, $x - $width / 2)) }]
  set y [expr { max([$core yMin], min([$core yMax] - $height, $y - $height / 2)) }]
  $buffer setLocation $x $y
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if { $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax] && [$buffer getRegion] eq "NULL" } {
        $region addInst $buffer
      }
    }
  }
  incr moved
}
utl::info FLW 803 "$moved port buffers moved to their pins."
