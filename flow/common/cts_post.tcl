set block [ord::get_db_block]

# MACRO CLOCK PINS
# Each macro gets a leaf buffer of its own, driven from the net two levels
# above the leaf buffer of the nearest flop whose clock comes from the macro's
# root through buffers alone, not a clock gate. Hung one level below that
# (the net above the leaf buffer), the macros' clock pins reached 611 ps flat
# at the top's slow corner, 28 ps after the latest flop (top_base_final_34),
# with the macro pin's 25 fF on a BUFx4. One level higher puts them inside
# the flops' spread, and gives the bank inputs, whose Liberty asks 50 ps of
# hold, that much more hold in hand.
# Where the net above the leaf buffer is driven by the root, the macro stays
# on it.
proc ungated_leaf { net root } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    if { [$net getName] == $root } {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" || ![string match {BUF*} [[$driver getMaster] getName]] } {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set flops {}
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    lappend flops $inst
  }
}
set leaf_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set index 0
foreach entry $::macro_clock_pins {
  lassign $entry name root
  set macro [$block findInst $name]
  set pin [$macro findITerm clk]
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach flop $flops {
    lassign [$flop getLocation] fx fy
    set distance [expr { abs($fx - $x) + abs($fy - $y) }]
    if { $best != "" && $distance >= $best_distance } {
      continue
    }
    set net [[$flop findITerm CLK] getNet]
    if { [ungated_leaf $net $root] } {
      set best $net
      set best_distance $distance
    }
  }
  if { $best == "" } {
    utl::error FLW 751 "No ungated clock leaf for macro $name."
  }
  foreach iterm [$best getITerms] {
    if { [$iterm isOutputSignal] } {
      set parent [[[$iterm getInst] findITerm A] getNet]
    }
  }
  if { [$parent getName] != $root } {
    foreach iterm [$parent getITerms] {
      if { [$iterm isOutputSignal] } {
        set parent [[[$iterm getInst] findITerm A] getNet]
      }
    }
  }
  set buffer [odb::dbInst_create $block $leaf_master clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr { int($x) }] [expr { int($y) }]
  $buffer setPlacementStatus PLACED
  utl::info FLW 752 "Macro $name clocked by clkbuf_macro_$index from [$parent getName]."
  incr index
}
detailed_placement

# TIMING REPAIR WITH THE TREE
# Port delays count from the mean clock arrival at the registers once the tree
# is built, so the constraints are read again before the repair.
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] dont_use.tcl]
estimate_parasitics -placement

# Each macro input needs 50 ps of hold, about five buffers, which passes the
# repair's default share of new buffers in the resolve.
repair_timing_helper -max_buffer_percent 50
detailed_placement
estimate_parasitics -placement

# CLOCKED TIMING
report_clock_skew -digits 1
report_clock_latency -digits 1 > $::env(REPORTS_DIR)/4_clock_latency.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
