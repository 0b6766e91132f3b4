source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] place_checks.tcl]

# PORT BUFFERS
# Sign-off wants a buffer at every port that switches. Timing-driven
# placement took out the port buffers of rb_read_row[5] and [7] again
# (slice_final_03), so each signal port whose net holds anything but one
# buffer gets a buffer of its own here, kept from the repairs.
set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set added {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports } {
    continue
  }
  set iterms [$net getITerms]
  if { [llength $iterms] == 0 } {
    continue
  }
  set masters {}
  foreach iterm $iterms {
    lappend masters [[[$iterm getInst] getMaster] getName]
  }
  if { [llength $iterms] == 1 && [string match BUF* [lindex $masters 0]] } {
    continue
  }
  if { [lsearch -glob $masters TIE*] >= 0 } {
    continue
  }
  set name [string map {[ _ ] _} [$bterm getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] port_buffer_$name]
  set inner [odb::dbNet_create $block port_net_$name]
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
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [expr { ([$pin xMin] + [$pin xMax]) / 2 }] [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  lappend added [$bterm getName]
}
global_connect
utl::info FLW 742 "[llength $added] ports got a buffer after placement: [lrange $added 0 11]."

# NETLIST FOR THE EQUIVALENCE CHECK
write_verilog -remove_cells {TAPCELL*} $::env(RESULTS_DIR)/3_3_place_gp.v
