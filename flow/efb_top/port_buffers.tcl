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

# Ports that the flow's port buffering passed by but that meet logic: the
# AXI4 valid and ready outputs, whose gates are fixed at their pins, and the
# quad markers, which reach the marker logic beside their raw registers
# (six ports at sign-off on top_base_final_22). A port that meets only
# registers needs no buffer.
set added 0
set buffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { ![$master isSequential] && ![string match BUF* [$master getName]] && ![string match TIE* [$master getName]] && ![$master isBlock] } {
      set logic 1
    }
  }
  if { !$logic } {
    continue
  }
  lappend buffered [$bterm getName]
  set name [string map {[ _ ] _} [$bterm getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL] port_buffer_$name]
  set inner [odb::dbNet_create $block port_net_$name]
  set iterms [$net getITerms]
  foreach iterm $iterms {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $inner
    $inst setDoNotTouch $held
  }
  if { [$bterm getIoType] eq "INPUT" } {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  $buffer setPlacementStatus PLACED
  # Kept from the repairs, which took the one on rast_ready out again
  # (sign-off on top_base_final_26).
  $buffer setDoNotTouch 1
  incr added
}
global_connect
utl::info FLW 804 "$added ports that meet logic got a buffer of their own: [lrange $buffered 0 11]."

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
