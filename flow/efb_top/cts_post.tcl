set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK BUFFERS IN REGIONS
# The builder's buffers join no region, and the legaliser keeps them out of
# the AXI4 slice's region in the south strip: the root of a clock gate's
# 256-register subtree landed 142 um from the gate, its leaves 113 ps apart
# (top_narrow_cts_14). A buffer whose loads lie in a region joins it, and
# sits in the middle of its loads, from the leaves up.
proc clock_region_buffers { } {
  set block [ord::get_db_block]
  set moved [dict create]
  for { set pass 0 } { $pass < 5 } { incr pass } {
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if { ![string match clkbuf_* $name] || [regexp {^clkbuf_(trunk|tap|branch|delay)_} $name] } {
        continue
      }
      set out [[$inst findITerm Y] getNet]
      if { $out eq "NULL" } {
        continue
      }
      set region "NULL"
      set xs {}
      set ys {}
      foreach iterm [$out getITerms] {
        set load [$iterm getInst]
        if { $load eq $inst } {
          continue
        }
        if { [$load getRegion] ne "NULL" } {
          set region [$load getRegion]
        }
        lassign [$load getLocation] x y
        lappend xs $x
        lappend ys $y
      }
      if { $region eq "NULL" || [llength $xs] == 0 } {
        continue
      }
      if { [$inst getRegion] eq "NULL" } {
        $region addInst $inst
      }
      $inst setLocation [expr { round([tcl::mathop::+ {*}$xs] / double([llength $xs])) }] \
        [expr { round([tcl::mathop::+ {*}$ys] / double([llength $ys])) }]
      dict set moved $name 1
    }
  }
  detailed_placement
  utl::info FLW 797 "[dict size $moved] clock buffers joined the regions of their loads."
}
clock_region_buffers

# BALANCE
source [file join [file dirname [info script]] clock_groups.tcl]
# A partition's registers see the clock at its pin plus the clock tree path
# of its view. Every tap and branch that is early on average gets delay
# buffers before its own buffer.
set insertion [dict create efb_slice [view_insertion efb_slice] efb_resolve [view_insertion efb_resolve]]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The latest partition's registers set the aim, once. Each round gives every
# group that is early by more than 15 ps a chain of delay buffers in front of
# its own buffer, counted at 25 ps a buffer so that no group passes the aim;
# a group later than the aim stays as it is. The delay buffers are SLVT, as
# are the tree's, so that the groups keep together at the fast corner: with
# RVT chains, the south strip's group was 131 ps ahead of the mean there
# while level with it at the slow corner (top_base_final_18).
set latencies [group_latencies $insertion]
set aim 0.0
dict for {buffer latency} $latencies {
  if { [string match clkbuf_branch_* $buffer] } {
    set aim [expr { max($aim, $latency) }]
  }
}
set step 0
for { set round 0 } { $round < 8 } { incr round } {
  set padded 0
  dict for {buffer latency} $latencies {
    set gap [expr { [group_aim $buffer $aim] - $latency }]
    if { $gap < 15.0 } {
      continue
    }
    set count [expr { max(1, int($gap / 25.0)) }]
    utl::info FLW 795 [format "Clock balance round %d: %s at %.1f ps, aim %.1f ps, %d buffers." \
      $round $buffer $latency $aim $count]
    set target [$block findInst $buffer]
    lassign [$target getLocation] x y
    for { set link 0 } { $link < $count } { incr link } {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins [list [sta::find_pin [group_pin $buffer]]] \
        -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
        -buffer_name clkbuf_delay_$step -net_name clknet_delay_$step
      # A delay buffer joins its group's region, or the legaliser keeps it out.
      if { [$target getRegion] ne "NULL" } {
        foreach iterm [[[$target findITerm [lindex [split [group_pin $buffer] /] end]] getNet] getITerms] {
          if { [$iterm isOutputSignal] && [[$iterm getInst] getRegion] eq "NULL" } {
            [$target getRegion] addInst [$iterm getInst]
          }
        }
      }
      incr step
    }
    incr padded
  }
  if { $padded == 0 } {
    break
  }
  detailed_placement
  estimate_parasitics -placement
  set latencies [group_latencies $insertion]
}
dict for {buffer latency} [group_latencies $insertion] {
  utl::info FLW 793 [format "Clock group %s: %.1f ps." $buffer $latency]
}
utl::info FLW 794 "Clock balance took $step delay buffers."
global_connect

# TIMING REPAIR WITH THE TREE
# Port delays count from the mean clock arrival at the registers once the tree
# is built, so the constraints are read again before the repair.
# The constraints pick the register nearest the mean arrival as the ports'
# reference, from the tree as timed when they are read, so the tree is
# timed first. Read before the estimate, a raw quad register with the
# unestimated tree's latency became the reference, 80 ps before the mean at
# the fast corner, and hold repair put 12,700 buffers on the quad inputs
# (top_base_final_18).
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] .. common dont_use.tcl]
estimate_parasitics -placement
# The tree does not meet the flat targets yet, and hold repair can run out of
# buffers against its spread. The flow then goes on with what was repaired, so
# that routing and sign-off see the layout as it stands.
if { [catch { repair_timing_helper -max_buffer_percent 50 } message] } {
  utl::warn FLW 796 "Timing repair after the tree stopped: $message"
}
detailed_placement
estimate_parasitics -placement

# CLOCKED TIMING
report_clock_skew -digits 1
report_clock_latency -digits 1 > $::env(REPORTS_DIR)/4_clock_latency.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
