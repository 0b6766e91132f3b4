# BEFORE THE ROUTED TIMING ECO
source [file join [file dirname [info script]] .. common dont_use.tcl]
source [file join [file dirname [info script]] cut_resistance.tcl]

# PORT BUFFERS KEPT
# The repairs after placement may rebuild the logic behind a port buffer and
# take the buffer with it: on top_base_final_28 rast_ready met a rebuilt
# gate directly, and sign-off's port buffer check failed. A port that meets
# logic with no buffer gets one here, at its pin, and every port buffer is
# kept from the ECO's repairs.
set block [ord::get_db_block]
set core [$block getCoreArea]
set added {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [string match BUF* [$master getName]] && [llength [$net getITerms]] == 1 } {
      $inst setDoNotTouch 1
    } elseif { ![$master isSequential] && ![string match BUF* [$master getName]]
               && ![string match TIE* [$master getName]] && ![$master isBlock] } {
      set logic 1
    }
  }
  if { !$logic } {
    continue
  }
  set name [string map {[ _ ] _} [$bterm getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL] port_buffer_eco_$name]
  set inner [odb::dbNet_create $block port_net_eco_$name]
  foreach iterm [$net getITerms] {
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
  set width [[$buffer getMaster] getWidth]
  set height [[$buffer getMaster] getHeight]
  set x [expr { max([$core xMin], min([$core xMax] - $width, ([$pin xMin] + [$pin xMax]) / 2 - $width / 2)) }]
  set y [expr { max([$core yMin], min([$core yMax] - $height, ([$pin yMin] + [$pin yMax]) / 2 - $height / 2)) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  lappend added [$bterm getName]
}
if { [llength $added] > 0 } {
  # The routed database carries fillers, which leave no room to legalise.
  remove_fillers
  global_connect
  detailed_placement
}
utl::info FLW 805 "Port buffers added before the ECO: [llength $added] ($added)."

# PORT REFERENCE ON THE ROUTED TREE
# The constraints take the register nearest the mean clock arrival as the
# ports' reference when they are read, and the routed database keeps the one
# picked once the tree was built. Sign-off picks it again on the routed
# tree: at the fast corner its reference lay 37 ps ahead of the raw quad
# registers, and 307 quad inputs missed hold by up to 4 ps that the ECO had
# not seen (top_base_final_30). The constraints are read again on the
# extracted layout first.
set ::clock_tree_built 1
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
set_propagated_clock [all_clocks]

# SCAN ENABLE TREE
# Both modes hold scan_en by case analysis, and the repair then times the
# buffer tree behind it with no edge at its drivers, so it never saw a slew
# over about 0.08 ns there. Sign-off times every net's slew regardless, and
# found the tree up to 0.474 ns (top_base_final_29) and 0.334 ns
# (top_narrow_final_29) against 0.32 ns. For the ECO the case analysis moves
# from the port to the scan enable pins of the flops and clock gates, so the
# tree is timed while the scan paths stay off; eco_post.tcl puts it back.
unset_case_analysis [get_ports scan_en]
set_case_analysis 0 [get_pins -hierarchical */SE]
# test_mode meets only logic, the reset synchronizers' bypass terms and the
# partitions' pins, and it has no input delay, so its case analysis comes off
# for the ECO. Held, its inverter drove a 187 um net at 0.425 ns at sign-off
# (top_narrow_final_32), which the repair had put at 0.085 ns.
unset_case_analysis [get_ports test_mode]
