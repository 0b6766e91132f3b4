source [file join [file dirname [info script]] outline.tcl]

# WIRES
source [file join [file dirname [info script]] set_rc.tcl]
set_wire_rc -clock -layer M5

# TRUNK
# Our own trunk, laid along the shortest way to the farthest slice pin. The
# clock pin is at the south-west corner. The root beside it drives one hop
# north along the west edge to the lower channel, where the trunk runs east
# under the slices' clock pins (x = 97.12 and 299.0 um, in the middle of each
# slice's interface edge) and the resolve's (x = 198.1 um). From above each
# southern slice's pin a hop over the resolve's end reaches the upper channel
# under the northern slice's pin, and from there a hop over that slice
# reaches the north strip. Buffers stand only in the strips, channels and
# the middle band; each hop over a partition is one wire. Each band of the
# top's registers hangs on a tap of its own, each partition pin on a branch
# buffer next to it, and the builder makes only the taps' subtrees. The
# first layout of this block ran the trunk east along the south strip and up
# the vertical channel, and reached the slices' pins at about 560 ps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set core [$block getCoreArea]
set core_lx [expr { [$core xMin] / double($dbu) }]
set core_ly [expr { [$core yMin] / double($dbu) }]
set core_ux [expr { [$core xMax] / double($dbu) }]
set places [dict get [outline::top base] places]
lassign [dict get $places u_slice0] west_x north_y
lassign [dict get $places u_slice1] east_x
lassign [dict get $places u_slice2] - south_y
lassign [dict get $places u_resolve] resolve_x resolve_y
lassign [outline::partition_size efb_slice] slice_width slice_height
lassign [outline::partition_size efb_resolve] resolve_width resolve_height
set middle_x [expr { $resolve_x + $resolve_width / 2.0 }]
set west_pin_x [expr { $west_x + $slice_width / 2.0 }]
set east_pin_x [expr { $east_x + $slice_width / 2.0 }]
set strip_y [expr { $core_ly + 0.3 }]
set lower_y [expr { $south_y + $slice_height + $outline::channel_height / 2.0 }]
set band_y [expr { $resolve_y + $resolve_height / 2.0 }]
set upper_y [expr { $resolve_y + $resolve_height + $outline::channel_height / 2.0 }]
set north_y0 [expr { $north_y + $slice_height + 2.0 }]

proc clock_buffer { name x y input { master BUFx16f_ASAP7_75t_SL } } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_$name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus PLACED
  return $net
}

# CLOCK LAYERS
# The trunk and tap nets, which reach no register or macro clock pin, route
# on M6 and M7, whose resistance per um is 0.6 times M5's and a third of
# M2's (the platform's setRC.tcl). Left to the router, the narrow revision's
# north-east trunk ran 95 ps at the fast corner, and the dispatch's slice 3
# registers under it were the latest sinks there, 124 ps after the earliest
# slice registers (sign-off's extraction of top_narrow_final_44). The
# setting is kept in the database, so the tree's estimates and every later
# global and incremental route take it.
set signal_layers [lmap level [list [$block getMinRoutingLayer] [$block getMaxRoutingLayer]] {
  [[ord::get_db_tech] findRoutingLayer $level] getName
}]
set_routing_layers -signal [join $signal_layers -] -clock M6-M7
utl::info FLW 788 "Signal layers [join $signal_layers -], clock trunk layers M6-M7."

# CLOCK GATE CLONES
# The quad ports' and the dispatch's gates clock 551 to 598 registers each
# over a column of the north strip, and one subtree across that column is
# mostly wire. Wire delay does not scale with the corner as the cells' does,
# so these groups, level with the rest at the slow corner, came out up to
# 60 ps after them at the fast corner, where flat skew missed (112.8 ps,
# top_base_final_29). A gate of more than 320 registers is cloned, with
# the same clock, enable and test enable, and its registers are shared out
# among the clones in bins of equal width in x, at most 50 um wide and
# about 160 registers on average. Bins of equal count left one clone with
# the column's sparse tail, 135 um wide and 50 ps later than the others
# (top_base_cts_30).
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![string match ICG* [$master getName]] } {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if { $gated eq "NULL" } {
    continue
  }
  set loads {}
  foreach iterm [$gated getITerms] {
    if { [$iterm getInst] ne $inst } {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $x $iterm]
    }
  }
  if { [llength $loads] <= 320 } {
    continue
  }
  set loads [lsort -integer -index 0 $loads]
  set low [lindex $loads 0 0]
  set span [expr { [lindex $loads end 0] - $low + 1 }]
  set count [expr { max(int(ceil([llength $loads] / 160.0)), int(ceil($span / (50.0 * $dbu)))) }]
  set bins [dict create]
  foreach load $loads {
    dict lappend bins [expr { min($count - 1, int(([lindex $load 0] - $low) * $count / $span)) }] [lindex $load 1]
  }
  set clone 0
  foreach bin [lsort -integer [dict keys $bins]] {
    # The first bin stays on the original gate.
    if { $clone == 0 } {
      incr clone
      continue
    }
    set copy [odb::dbInst_create $block $master [$inst getName]_clone$clone]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block [$gated getName]_clone$clone]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    $copy setLocation {*}[$inst getLocation]
    $copy setPlacementStatus PLACED
    if { [$inst getRegion] ne "NULL" } {
      [$inst getRegion] addInst $copy
    }
    foreach iterm [dict get $bins $bin] {
      set held [[$iterm getInst] isDoNotTouch]
      [$iterm getInst] setDoNotTouch 0
      $iterm disconnect
      $iterm connect $net
      [$iterm getInst] setDoNotTouch $held
    }
    incr clone
  }
  utl::info FLW 798 "[$inst getName]: $clone clock gates for [llength $loads] registers over [format %.1f [expr { $span / double($dbu) }]] um."
}

set clock_net [[$block findBTerm core_clk] getNet]
set sinks [$clock_net getITerms]


# CLOCK GATE DRIVE
# The top's clock gates are ICGx1, whose output slope is 43 ps at the slow
# corner into the first buffer of their subtree, and 58 ps of delay: the
# dispatch's and the quad ports' gated groups in the north strip came out
# 20 to 33 ps after their aim on the routed layout, with no delay buffer
# left to take out, and they were the latest sinks at the fast corner
# (top_*_final_46). Each gate takes the x3 drive of its own Vt.
set upsized 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {^ICGx1_ASAP7_75t_(R|L|SL)$} $master -> flavor] } {
    $inst swapMaster [[ord::get_db] findMaster ICGx3_ASAP7_75t_$flavor]
    incr upsized
  }
}
utl::info FLW 789 "$upsized clock gates take the x3 drive."

# The hops over partitions have no room for a repeater, so the spine's
# buffers are the kit's strongest, in its fastest threshold. Each slice pin
# is at most four spine buffers and its branch from the root.
set spine BUFx24_ASAP7_75t_SL
set root [clock_buffer trunk_root [expr { $core_lx + 0.5 }] $strip_y $clock_net $spine]
set west [clock_buffer trunk_west [expr { $core_lx + 0.5 }] $lower_y $root $spine]
# The slices' branches hang on two buffers that drive nothing else.
set lower_west [clock_buffer trunk_lower_west [expr { $west_pin_x - 3.0 }] $lower_y $west $spine]
set lower_east [clock_buffer trunk_lower_east [expr { $east_pin_x - 3.0 }] $lower_y $lower_west $spine]
# The top's own registers and the resolve hang on a second line.
set band [clock_buffer trunk_band [expr { $core_lx + 8.0 }] $lower_y $west $spine]
set lower_middle [clock_buffer trunk_lower_middle [expr { $middle_x - 3.0 }] $lower_y $band $spine]
set upper_west [clock_buffer trunk_upper_west [expr { $west_pin_x - 6.0 }] $upper_y $band $spine]
set upper_east [clock_buffer trunk_upper_east [expr { $east_pin_x - 6.0 }] $upper_y $lower_middle $spine]
set north_west [clock_buffer trunk_north_west $west_pin_x $north_y0 $upper_west $spine]
set north_east [clock_buffer trunk_north_east $east_pin_x $north_y0 $upper_east $spine]
# The south strip's line has a repeater half way and ends at its taps, so
# that no wire in the crowded strip is longer than 100 um: after extraction
# its groups came out 50 to 90 ps later than estimated when one buffer drove
# the strip from the corner (top_base_final_16, top_base_final_20).
set south_mid [clock_buffer trunk_south_mid [expr { ($core_lx + $middle_x) / 2.0 }] $strip_y $root $spine]
set south [clock_buffer trunk_south [expr { $middle_x - 10.0 }] $strip_y $south_mid $spine]

# The trunk's nets keep twice the spacing on M6 and M7, so that no signal
# wire runs beside them. At the normal spacing the hop to the south-eastern
# slice had 17.9 fF of coupling in its 41.6 fF in one narrow layout, against
# 9.3 of 37.1 in the base, and came out 12 ps slower in sign-off's
# extraction than the flow's balance saw: flat skew at the slow corner was
# 102.7 ps (top_narrow_trunk_01). The spaced trunk is faster to the north
# strip as well, whose gated groups were the latest sinks at the fast corner
# of the base (flat skew 100.2 ps in make signoff at a27dc77, 92.7 ps with
# the spacing, top_base_trunk_03).
create_ndr -name clock_trunk_2s -spacing {M6:M7 *2}
foreach net [$block getNets] {
  if { [string match clknet_trunk_* [$net getName]] } {
    assign_ndr -ndr clock_trunk_2s -net [$net getName]
  }
}

# TAPS
set taps [dict create]
dict set taps south [clock_buffer tap_south $middle_x $strip_y $south]
# The south strip's line and tap stand inside the AXI4 slice's region, which
# keeps other cells out: left out, the two were legalised to its ends, 275 um
# apart, and the south group came out 90 ps late (top_base_final_17).
set south_region [$block findRegion axi_pins]
if { $south_region ne "NULL" } {
  foreach name {clkbuf_trunk_south_mid clkbuf_trunk_south clkbuf_tap_south} {
    $south_region addInst [$block findInst $name]
  }
}
dict set taps lower [clock_buffer tap_lower [expr { $middle_x + 4.0 }] $lower_y $lower_middle]
dict set taps band_west [clock_buffer tap_band_west [expr { ($core_lx + $resolve_x) / 2.0 }] $band_y $band]
dict set taps band_east [clock_buffer tap_band_east [expr { ($resolve_x + $resolve_width + $core_ux) / 2.0 }] $band_y $lower_middle]
dict set taps upper [clock_buffer tap_upper [expr { $middle_x + 4.0 }] $upper_y $upper_west]
dict set taps north_0 [clock_buffer tap_north_0 [expr { $middle_x - 150.0 }] [expr { $north_y0 + 10.0 }] $north_west]
dict set taps north_1 [clock_buffer tap_north_1 [expr { $middle_x - 50.0 }] [expr { $north_y0 + 10.0 }] $north_west]
dict set taps north_2 [clock_buffer tap_north_2 [expr { $middle_x + 50.0 }] [expr { $north_y0 + 10.0 }] $north_east]
dict set taps north_3 [clock_buffer tap_north_3 [expr { $middle_x + 150.0 }] [expr { $north_y0 + 10.0 }] $north_east]

# CLOCK GATES AT THEIR REGISTERS
# Placement puts a clock gate next to the logic of its enable, at the
# midline for the dispatch's and the ports' gates, while their 550 to 816
# registers span a whole column of the north strip; one bus gate sat in the
# upper channel, and their subtrees took 230 to 455 ps. Each gate moves to
# the middle of the registers it clocks, and the builder's subtree starts
# there.
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if { $gated eq "NULL" } {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$gated getITerms] {
    if { [$iterm getInst] eq $inst } {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if { [llength $xs] == 0 || [$inst isFixed] } {
    continue
  }
  set x [expr { round([tcl::mathop::+ {*}$xs] / double([llength $xs])) }]
  set y [expr { round([tcl::mathop::+ {*}$ys] / double([llength $ys])) }]
  $inst setLocation $x $y
}
detailed_placement

# SINKS TO TAPS
set ::clock_tap_sinks [dict create]
# The rasterizer bus registers drive output pins, which have no hold budget,
# and sign-off holds them within 45 ps of the mean arrival. On the band's
# plain-register tap they came out 52 ps early (top_base_final_29), so they
# get a tap of their own in their middle, which the balance aims at.
set rast_xs {}
set rast_ys {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  if { [regexp {^u_tile_ctrl\.rast_(data|valid)} [$inst getName]] } {
    lassign [$inst getLocation] x y
    lappend rast_xs [expr { $x / double($dbu) }]
    lappend rast_ys [expr { $y / double($dbu) }]
  }
}
foreach iterm $sinks {
  set inst [$iterm getInst]
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  lassign [$inst getLocation] x y
  set x [expr { $x / double($dbu) }]
  set y [expr { $y / double($dbu) }]
  if { $y < $south_y } {
    # The AXI4 slice's clock gates clock the registers that drive the pins
    # (and the skid registers); its plain registers take the ready and B
    # inputs. Outputs have no hold budget either, so the two get taps of
    # their own that the balance sets late and early.
    set tap [expr { [string match ICG* [[$inst getMaster] getName]] ? "south_out" : "south" }]
    if { ![dict exists $taps $tap] } {
      set tap_buffer [clock_buffer tap_$tap [expr { $middle_x + 6.0 }] $strip_y $south]
      dict set taps $tap $tap_buffer
      if { $south_region ne "NULL" } {
        $south_region addInst [$block findInst clkbuf_tap_$tap]
      }
    }
  } elseif { $y < $resolve_y } {
    set tap lower
  } elseif { $y < $resolve_y + $resolve_height } {
    set tap [expr { $x < $middle_x ? "band_west" : "band_east" }]
  } elseif { $y < $north_y } {
    set tap upper
  } else {
    set tap north_[expr { min(3, max(0, int(floor(($x - $middle_x) / 100.0)) + 2)) }]
  }
  # The quad ports' raw registers take their pins' data against the mean
  # clock arrival with no hold budget (0 ps), so their clock gate gets a tap
  # of its own, which the balance sets early (cts_post.tcl).
  if { [regexp {^u_port([01])\.u_raw_gate} [$inst getName] -> port] } {
    set tap raw_$port
    if { ![dict exists $taps $tap] } {
      # Both hang on one buffer at the midline, fed from the western line,
      # which reaches the north strip first, so that the two keep together
      # at every corner: with one of them 200 um further down the line, the
      # two groups were 7 ps apart at the slow corner and 26 ps at the fast.
      if { ![info exists raw_root] } {
        set raw_root [clock_buffer trunk_north_raw $middle_x $y $north_west $spine]
      }
      # Each tap sits at the middle of its port's gate and clones. At the
      # first gate found (port 0's westmost), its wire ran 172 um west of
      # the midline and back east over the clones, and port 0's raw
      # registers were the latest sinks at the fast corner: 407 ps, 102 ps
      # after the earliest slice registers in sign-off's extraction (flat
      # check on the layouts of make signoff at b9dee46).
      set gate_xs {}
      foreach gate [$block getInsts] {
        if { [regexp "^u_port${port}\\.u_raw_gate" [$gate getName]] && [string match ICG* [[$gate getMaster] getName]] } {
          lappend gate_xs [expr { [lindex [$gate getLocation] 0] / double($dbu) }]
        }
      }
      set tap_x [expr { [tcl::mathop::+ {*}$gate_xs] / double([llength $gate_xs]) }]
      dict set taps $tap [clock_buffer tap_$tap $tap_x $y $raw_root]
    }
  }
  # A band's plain registers get a tap of their own beside its clock gates',
  # since the gates' subtrees put their registers some 110 ps later: with
  # one tap, the dispatch's control registers lay 120 ps ahead of the mean
  # (top_base_final_20).
  if { ![string match ICG* [[$inst getMaster] getName]] && ![regexp {^(south|raw_)} $tap] } {
    set tap ${tap}_flops
    if { ![dict exists $taps $tap] } {
      set gate_buffer [$block findInst clkbuf_tap_[string range $tap 0 end-6]]
      lassign [$gate_buffer getLocation] bx by
      dict set taps $tap [clock_buffer tap_$tap [expr { $bx / double($dbu) + 3.0 }] [expr { $by / double($dbu) }] \
        [[$gate_buffer findITerm A] getNet]]
    }
  }
  if { [regexp {^u_tile_ctrl\.rast_(data|valid)} [$inst getName]] } {
    set tap rast
    if { ![dict exists $taps $tap] } {
      set feed [expr { [lindex $rast_xs 0] < $middle_x ? $band : $lower_middle }]
      dict set taps $tap [clock_buffer tap_rast [expr { [tcl::mathop::+ {*}$rast_xs] / [llength $rast_xs] }] \
        [expr { [tcl::mathop::+ {*}$rast_ys] / [llength $rast_ys] }] $feed]
    }
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect [dict get $taps $tap]
  $inst setDoNotTouch $held
  dict lappend ::clock_tap_sinks $tap [$inst getName]
}

# PARTITION BRANCHES
# Each partition pin hangs on a buffer of its own in the channel beside it,
# so that the post-tree balance can delay it alone.
set ::partition_branches {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set pin [$inst findITerm core_clk]
  lassign [$pin getAvgXY] found x y
  set x [expr { $x / double($dbu) }]
  set y [expr { $y / double($dbu) }]
  set name [$inst getName]
  if { $y > $band_y } {
    set feed [expr { $x < $middle_x ? $lower_west : $lower_east }]
    set net [clock_buffer branch_$name $x $upper_y $feed BUFx16f_ASAP7_75t_SL]
  } elseif { abs($x - $middle_x) < 20.0 } {
    set net [clock_buffer branch_$name $x $lower_y $lower_middle BUFx16f_ASAP7_75t_SL]
  } else {
    set feed [expr { $x < $middle_x ? $lower_west : $lower_east }]
    set net [clock_buffer branch_$name $x $lower_y $feed BUFx16f_ASAP7_75t_SL]
  }
  $pin disconnect
  $pin connect $net
  lappend ::partition_branches $name
}
global_connect
detailed_placement

# SUBTREES
# The builder makes a tree under each tap and under every clock gate's output,
# and the fabric clock's own tree.
set tree_nets [lmap tap [dict keys $taps] { [dict get $taps $tap] getName }]
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend tree_nets [[[$block findBTerm fabric_clk] getNet] getName]
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$tree_nets}"
utl::info FLW 790 "Clock trunk with [dict size $taps] taps and [llength $::partition_branches] partition branches; trees on [llength $tree_nets] nets."
