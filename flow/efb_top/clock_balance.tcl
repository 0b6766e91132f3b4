# CLOCK BALANCE ON THE ROUTED LAYOUT
# The balance after the tree (cts_post.tcl) times the groups on estimated
# wires, which price the top's long clock wires some 30% above their
# extraction: a chain of six delay buffers under the trunk's lower middle
# came out 64 ps earlier once routed, and the tile controller's registers
# under it were the earliest sinks at the slow corner (471 ps, 108 ps before
# the slices' latest, on sign-off's extraction of top_base_final_42). On
# the routed layout and its extraction, each round moves every group to its
# aim again: one that is 12 ps or more early gets delay buffers in front of
# its buffer, one that is 12 ps or more late loses delay buffers from its
# chain, at 22 ps a buffer (an SLVT BUFx4 in a chain at the slow corner).
# From the second round, a leaf whose registers are more than 20 ps ahead
# of their group's aim gets delay buffers too. The caller routes and
# extracts the edits after each round (tools/eco_routed.tcl).
source [file join [file dirname [info script]] clock_groups.tcl]
if { ![info exists ::clock_delay_step] } {
  set ::clock_delay_step 0
}
set ::clock_insertion [dict create efb_slice [view_insertion efb_slice] efb_resolve [view_insertion efb_resolve]]

proc clock_balance_round { round } {
  set block [ord::get_db_block]
  set latencies [group_latencies $::clock_insertion]
  # The aim is the latest partition branch of the first round and stays:
  # taken afresh, it rose by the overshoot of the branches padded before,
  # 22 ps over three rounds (top_narrow_final_43).
  if { ![info exists ::clock_balance_aim] } {
    set ::clock_balance_aim 0.0
    dict for {buffer latency} $latencies {
      if { [string match clkbuf_branch_* $buffer] } {
        set ::clock_balance_aim [expr { max($::clock_balance_aim, $latency) }]
      }
    }
  }
  set aim $::clock_balance_aim
  set edits 0
  dict for {buffer latency} $latencies {
    set gap [expr { [group_aim $buffer $aim] - $latency }]
    set count [expr { int(round(abs($gap) / 22.0)) }]
    if { abs($gap) < 12.0 || $count == 0 } {
      continue
    }
    set inst [$block findInst $buffer]
    if { $gap > 0 } {
      pad_pin [group_pin $buffer] $inst $count
      set done $count
    } else {
      set done [unpad_pin [group_pin $buffer] $inst $count]
    }
    utl::info FLW 782 [format "Routed clock balance round %d: %s at %.1f ps, aim %.1f ps, %+d delay buffers." \
      $round $buffer $latency [group_aim $buffer $aim] [expr { $gap > 0 ? $done : -$done }]]
    incr edits $done
  }
  if { $round > 0 } {
    array unset ::net_taps
    dict for {leaf latency} [leaf_latencies] {
      set inst [$block findInst $leaf]
      set tap [net_tap [[$inst findITerm A] getNet]]
      if { $tap == "" } {
        continue
      }
      set gap [expr { [group_aim $tap $aim] - $latency }]
      set count [expr { int(round(($gap - 5.0) / 22.0)) }]
      if { $gap <= 20.0 || $count == 0 } {
        continue
      }
      pad_pin $leaf/A $inst $count
      utl::info FLW 783 [format "Routed clock balance round %d: leaf %s under %s at %.1f ps, aim %.1f ps, %d delay buffers." \
        $round $leaf $tap $latency [group_aim $tap $aim] $count]
      incr edits $count
    }
  }
  utl::info FLW 784 "Routed clock balance round $round: aim $aim ps, $edits delay buffers added or taken out."
  return $edits
}
