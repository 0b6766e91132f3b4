# RESET INPUT TREE
# core_rst_n clears the seven reset synchronizers asynchronously and feeds
# their test bypass gates, from the west pins to the north strip, the south
# strip and the east of the middle band. Left to the repairs, its net grew
# a chain of 50 buffers that ran east along the lower channel and back before
# it reached the AXI4 synchronizers, 1.65 ns against the 909 ps bound
# (top_base_final_19). Here each synchronizer gets a buffer of its own next
# to it, whose net the repairs leave as it is, and a strong buffer at the pin
# drives them; the repairs buffer only that one net between them.
# After global placement, so that the synchronizers have their places.
namespace eval reset_tree {
  variable block [ord::get_db_block]
}

proc reset_tree::location { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc reset_tree::build { port_name master_root master_leaf } {
  variable block
  set port [$block findBTerm $port_name]
  set net [$port getNet]
  # The loads, through any buffers that placement has already put on the
  # net; those buffers go.
  set loads {}
  set through {}
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] } {
        continue
      }
      if { [string match BUF* [[$inst getMaster] getName]] } {
        lappend through $inst
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  # Loads by synchronizer; other loads join the nearest synchronizer.
  set groups [dict create]
  set others {}
  foreach iterm $loads {
    set inst [$iterm getInst]
    if { [regexp {^(u_reset_sync[a-z0-9_]*)\.} [string map {\\ {}} [$inst getName]] -> sync] } {
      dict lappend groups $sync $iterm
    } else {
      lappend others $iterm
    }
  }
  if { [dict size $groups] == 0 } {
    utl::error FLW 801 "No reset synchronizer on $port_name."
  }
  set centres [dict create]
  dict for {sync iterms} $groups {
    set xs {}
    set ys {}
    foreach iterm $iterms {
      lassign [location [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
    dict set centres $sync [list [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }] [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]]
  }
  foreach iterm $others {
    lassign [location [$iterm getInst]] x y
    set best ""
    dict for {sync centre} $centres {
      lassign $centre cx cy
      set d [expr { abs($cx - $x) + abs($cy - $y) }]
      if { $best eq "" || $d < [lindex $best 1] } {
        set best [list $sync $d]
      }
    }
    dict lappend groups [lindex $best 0] $iterm
  }

  # The root at the pin.
  set box [[lindex [$port getBPins] 0] getBBox]
  set root_net [odb::dbNet_create $block ${port_name}_tree]
  set root [odb::dbInst_create $block [[ord::get_db] findMaster $master_root] ${port_name}_root]
  [$root findITerm A] connect $net
  [$root findITerm Y] connect $root_net
  $root setLocation [$box xMin] [$box yMin]
  $root setPlacementStatus PLACED

  # A leaf at each synchronizer.
  dict for {sync iterms} $groups {
    set leaf_net [odb::dbNet_create $block ${port_name}_$sync]
    set leaf [odb::dbInst_create $block [[ord::get_db] findMaster $master_leaf] ${port_name}_leaf_$sync]
    [$leaf findITerm A] connect $root_net
    [$leaf findITerm Y] connect $leaf_net
    foreach iterm $iterms {
      set inst [$iterm getInst]
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $leaf_net
      $inst setDoNotTouch $held
    }
    lassign [dict get $centres $sync] x y
    $leaf setLocation $x $y
    $leaf setPlacementStatus PLACED
    $leaf_net setDoNotTouch 1
  }
  foreach inst $through {
    set out [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if { $out ne "NULL" && [llength [$out getITerms]] == 0 } {
      odb::dbNet_destroy $out
    }
  }
  utl::info FLW 802 "Reset tree on $port_name: a root at the pin and [dict size $groups] leaves at the synchronizers."
}

reset_tree::build core_rst_n BUFx16f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
global_connect
