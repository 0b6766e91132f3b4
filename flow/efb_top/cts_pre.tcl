source [file join [file dirname [info script]] outline.tcl]

# WIRES
source [file join [file dirname [info script]] set_rc.tcl]
set_wire_rc -clock -layer M5

# TRUNK
# Our own trunk runs from the clock pin at the south-west corner east along
# the south strip to the vertical channel, up that channel to the lower
# channel, over the resolve to the upper channel and up again to the north
# strip. Buffers can stand only in the strips and channels. Each band of the
# top's registers hangs on a tap of its own, each partition pin on a branch
# buffer beside it, and the builder makes only the taps' subtrees.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set core [$block getCoreArea]
set core_lx [expr { [$core xMin] / double($dbu) }]
set core_ly [expr { [$core yMin] / double($dbu) }]
set core_ux [expr { [$core xMax] / double($dbu) }]
set places [dict get [outline::top base] places]
lassign [dict get $places u_slice0] west_x north_y
lassign [dict get $places u_slice2] - south_y
lassign [dict get $places u_resolve] resolve_x resolve_y
lassign [outline::partition_size efb_slice] slice_width slice_height
lassign [outline::partition_size efb_resolve] resolve_width resolve_height
set middle_x [expr { $resolve_x + $resolve_width / 2.0 }]
set strip_y [expr { $core_ly + 0.3 }]
set lower_y [expr { $south_y + $slice_height + $outline::channel_height / 2.0 }]
set band_y [expr { $resolve_y + $resolve_height / 2.0 }]
set upper_y [expr { $resolve_y + $resolve_height + $outline::channel_height / 2.0 }]
set north_y0 [expr { $north_y + $slice_height + 2.0 }]

proc clock_buffer { name x y input { master BUFx12_ASAP7_75t_R } } {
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

set clock_net [[$block findBTerm core_clk] getNet]
set sinks [$clock_net getITerms]

# The spine's hops run up to 170 um over a partition with no room for a
# repeater, so its buffers are the strongest of the kit's.
set spine BUFx24_ASAP7_75t_R
set root [clock_buffer trunk_root [expr { $core_lx + 0.5 }] $strip_y $clock_net $spine]
set south_repeater [clock_buffer trunk_south [expr { ($core_lx + $middle_x) / 2.0 }] $strip_y $root $spine]
set south [clock_buffer trunk_middle [expr { $middle_x - 3.0 }] $strip_y $south_repeater $spine]
set lower [clock_buffer trunk_lower $middle_x $lower_y $south $spine]
set upper [clock_buffer trunk_upper $middle_x $upper_y $lower $spine]
set north [clock_buffer trunk_north $middle_x $north_y0 $upper $spine]

# TAPS
set taps [dict create]
dict set taps south [clock_buffer tap_south $middle_x $strip_y $south]
dict set taps lower [clock_buffer tap_lower [expr { $middle_x + 4.0 }] $lower_y $lower]
dict set taps band_west [clock_buffer tap_band_west [expr { ($core_lx + $resolve_x) / 2.0 }] $band_y $lower]
dict set taps band_east [clock_buffer tap_band_east [expr { ($resolve_x + $resolve_width + $core_ux) / 2.0 }] $band_y $lower]
dict set taps upper [clock_buffer tap_upper [expr { $middle_x + 4.0 }] $upper_y $upper]
foreach {tap offset} {north_0 -150.0 north_1 -50.0 north_2 50.0 north_3 150.0} {
  dict set taps $tap [clock_buffer tap_$tap [expr { $middle_x + $offset }] [expr { $north_y0 + 10.0 }] $north]
}

# SINKS TO TAPS
set ::clock_tap_sinks [dict create]
foreach iterm $sinks {
  set inst [$iterm getInst]
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  lassign [$inst getLocation] x y
  set x [expr { $x / double($dbu) }]
  set y [expr { $y / double($dbu) }]
  if { $y < $south_y } {
    set tap south
  } elseif { $y < $resolve_y } {
    set tap lower
  } elseif { $y < $resolve_y + $resolve_height } {
    set tap [expr { $x < $middle_x ? "band_west" : "band_east" }]
  } elseif { $y < $north_y } {
    set tap upper
  } else {
    set tap north_[expr { min(3, max(0, int(floor(($x - $middle_x) / 100.0)) + 2)) }]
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
    set net [clock_buffer branch_$name $x $upper_y $upper]
  } else {
    set net [clock_buffer branch_$name $x $lower_y $lower]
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
