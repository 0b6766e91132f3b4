# CLOCK GROUPS
# The top's clock groups, their latencies and aims, shared by the balance
# after the tree (cts_post.tcl) and the balance on the routed layout
# (clock_balance.tcl).

# The partitions' instances, whose clock pins hang on branch buffers.
proc partition_instances { } {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend names [$inst getName]
    }
  }
  return [lsort $names]
}

# A view gives the latest (max_clock_tree_path) and earliest
# (min_clock_tree_path) arrival inside the partition, SRAM clock pins among
# them; its registers lie between. The balance takes the middle: with the
# latest, the top's registers came out some 100 ps after the slices' in
# flat timing (top_narrow_final_24).
proc view_insertion { cell } {
  foreach lib $::env(ADDITIONAL_LIBS) {
    if { ![string match *${cell}_slow.lib $lib] } {
      continue
    }
    set channel [open $lib]
    set text [read $channel]
    close $channel
    set found {}
    foreach kind {max_clock_tree_path min_clock_tree_path} {
      if { [regexp "timing_type : $kind;.*?cell_rise\[^\{\]*\{\[^\}\]*?values\\s*\\(\\s*\"(\[^\"\]*)\"" $text -> row] } {
        set values [split [string map {" " ""} $row] ,]
        lappend found [lindex $values [expr { [llength $values] / 2 }]]
      }
    }
    if { [llength $found] == 2 } {
      return [expr { ([lindex $found 0] + [lindex $found 1]) / 2.0 }]
    }
  }
  utl::error FLW 792 "No clock tree paths in the view of $cell."
}

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

# The tap that a clock net hangs on, found by walking up through buffers and
# clock gates.
proc net_tap { net } {
  set start [$net getName]
  if { [info exists ::net_taps($start)] } {
    return $::net_taps($start)
  }
  set tap ""
  for { set depth 0 } { $depth < 48 && $net != "NULL" } { incr depth } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" } {
      break
    }
    # A clock gate is a group of its own: its subtree's latency depends on
    # how many registers it clocks, and within one tap the AXI4 address
    # skid registers' small gate put them 50 ps ahead of the W registers'
    # (sign-off on top_narrow_final_24).
    if { [string match clkbuf_tap_* [$driver getName]] || [string match ICG* [[$driver getMaster] getName]] } {
      set tap [$driver getName]
      break
    }
    set input [$driver findITerm CLK]
    if { $input == "NULL" } {
      set input [$driver findITerm A]
    }
    if { $input == "NULL" } {
      break
    }
    set net [$input getNet]
  }
  set ::net_taps($start) $tap
  return $tap
}

# Mean register latency of each group, by the name of the buffer it hangs on.
proc group_latencies { insertion } {
  set block [ord::get_db_block]
  array unset ::net_taps
  set arrivals [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { ![string match {SDF*} $master] && ![string match {DFF*} $master] } {
      continue
    }
    set clock [[$inst findITerm CLK] getNet]
    if { $clock == "NULL" } {
      continue
    }
    set tap [net_tap $clock]
    if { $tap == "" } {
      continue
    }
    set pin [sta::find_pin [$inst getName]/CLK]
    dict lappend arrivals $tap [get_property $pin arrival_max_rise]
  }
  set latencies [dict create]
  dict for {buffer values} $arrivals {
    dict set latencies $buffer [mean $values]
  }
  foreach name [partition_instances] {
    set cell [[[$block findInst $name] getMaster] getName]
    set arrival [get_property [get_pins $name/core_clk] arrival_max_rise]
    dict set latencies clkbuf_branch_$name [expr { $arrival + [dict get $insertion $cell] }]
  }
  return $latencies
}


# The raw quad registers take pin data with no hold budget, so they aim
# 35 ps early, within the 45 ps that sign-off allows port registers from the
# mean arrival (40 ps early put port 1's at 49 ps once routed,
# top_base_final_32). Their inputs' hold is timed against a register near the
# mean, and the 5% derates on the clock paths that the two do not share
# cost some 40 ps at the fast corner. With no offset their input hold
# missed by up to 102 ps and hold repair put 11,000 buffers on the quad
# inputs (top_base_final_16); 30 ps early left 68 ps (top_base_final_18).
# The registers that drive the AXI4 output pins aim 20 ps late, since an
# output's hold counts from the mean arrival too. The W data registers also
# take axi_wready through a 257-register fanout: 12 ps late, that input
# missed setup by 5.6 ps at sign-off (top_base_final_33). The AXI4 slice's input
# registers stay at the mean: their inputs fan out to 257 registers, and
# 40 ps early they missed setup by 47 ps (top_*_final_20), while hold
# buffers on five inputs cost little.
# The south strip's own tap, which clocks the AXI4 valid and ready pin
# registers and their synchronizers, aims 20 ps late as well: its chain of
# 16 delay buffers shrinks more than the trunk at the fast corner, and at the
# mean aim those registers came 54 ps early there, over the 45 ps that
# sign-off allows (top_base_final_39).
proc group_aim { buffer aim } {
  # The partitions' branches keep the aim. The top's own groups aim 12 ps
  # earlier: the partitions' trees are mostly cells and the top's mostly
  # wire, so the top's registers lose less latency from the slow corner to
  # the fast one (0.78 against 0.60 of it), and level with the partitions at
  # the slow corner they were the latest sinks at the fast corner, 107.6 ps
  # after the slices' earliest (top_base_final_45).
  if { [string match clkbuf_branch_* $buffer] } {
    return $aim
  }
  set top [expr { $aim - 12.0 }]
  if { [string match clkbuf_tap_raw_* $buffer] || [string match u_port?.u_raw_gate.* $buffer] } {
    return [expr { $top - 35.0 }]
  }
  if { $buffer in {clkbuf_tap_south_out clkbuf_tap_south} || [string match u_axi_slice.* $buffer] } {
    return [expr { $top + 20.0 }]
  }
  return $top
}

# The pin in front of which a group's delay buffers go.
proc group_pin { buffer } {
  set inst [[ord::get_db_block] findInst $buffer]
  return [expr { [string match ICG* [[$inst getMaster] getName]] ? "$buffer/CLK" : "$buffer/A" }]
}

# Latency of the registers under each leaf buffer of the tree.
proc leaf_latencies { } {
  set block [ord::get_db_block]
  set arrivals [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { ![string match {SDF*} $master] && ![string match {DFF*} $master] } {
      continue
    }
    set clock [[$inst findITerm CLK] getNet]
    if { $clock == "NULL" } {
      continue
    }
    set leaf ""
    foreach iterm [$clock getITerms] {
      if { [$iterm isOutputSignal] } {
        set leaf [$iterm getInst]
      }
    }
    if { $leaf == "" || ![string match clkbuf_* [$leaf getName]]
         || [regexp {^clkbuf_(trunk|tap|branch|delay)_} [$leaf getName]] } {
      continue
    }
    set pin [sta::find_pin [$inst getName]/CLK]
    dict lappend arrivals [$leaf getName] [get_property $pin arrival_max_rise]
  }
  set latencies [dict create]
  dict for {leaf values} $arrivals {
    dict set latencies $leaf [mean $values]
  }
  return $latencies
}

# A chain of delay buffers in front of a pin, at the location of the
# instance given; each joins that instance's region, or the legaliser keeps
# it out. The delay buffers are SLVT, as are the tree's, so that the groups
# keep together at the fast corner: with RVT chains, the south strip's group
# was 131 ps ahead of the mean there while level with it at the slow corner
# (top_base_final_18).
proc pad_pin { pin_name inst count } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  for { set link 0 } { $link < $count } { incr link } {
    incr ::clock_delay_step
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins [list [sta::find_pin $pin_name]] \
      -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
      -buffer_name clkbuf_delay_b$::clock_delay_step -net_name clknet_delay_b$::clock_delay_step
    if { [$inst getRegion] ne "NULL" } {
      set term [$inst findITerm [lindex [split $pin_name /] end]]
      foreach iterm [[$term getNet] getITerms] {
        if { [$iterm isOutputSignal] && [[$iterm getInst] getRegion] eq "NULL" } {
          [$inst getRegion] addInst [$iterm getInst]
        }
      }
    }
  }
}

# Takes up to count delay buffers out of the chain right in front of a pin,
# nearest first, and returns how many it took. Each one's loads move to its
# input net.
proc unpad_pin { pin_name inst count } {
  set block [ord::get_db_block]
  set term [$inst findITerm [lindex [split $pin_name /] end]]
  set taken 0
  while { $taken < $count } {
    set net [$term getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" || ![string match clkbuf_delay_* [$driver getName]] } {
      break
    }
    set input [[$driver findITerm A] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm getInst] ne $driver } {
        lappend loads $iterm
      }
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr taken
  }
  return $taken
}
