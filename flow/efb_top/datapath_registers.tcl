# DATAPATH REGISTERS IN THE NORTH STRIP (TR-1)
# The quad ports, the render-state table and the dispatch's bus registers are
# fixed in the north strip before global placement, each where its wires
# lead, so that the slice buses leave the strip straight down on M7 and the
# only horizontal wires are the crossing of the midline that the strip is
# sized for. Left free, placement drew the bus registers of the southern
# slices into the middle band and the channels, next to their slices' pins,
# and their 597-bit buses then ran along the upper channel (17% of the die
# over capacity in top_base_final_10).
#
# From the north edge down:
#   raw quad registers       under their quad pins
#   render-state table       at the midline, between the two ports' lookups
#   head and second entries  under the raw bits that they load
#   bus registers            over the pins of their slice: those of u_slice0
#                            and u_slice2 share an x, as do those of u_slice1
#                            and u_slice3, since each pair's pins line up
# Gates, clock gates and the control registers are left to placement; every
# wire they drive or take ends in the strip, so they follow.
source [file join [file dirname [info script]] outline.tcl]

namespace eval datapath {
  variable block [ord::get_db_block]
  variable dbu [[ord::get_db_block] getDbUnitsPerMicron]
  variable by_name [dict create]
  variable rows {}        ;# row objects of the strip, lowest first
  variable cursor         ;# per row: list of free spans {from to}, in dbu
  variable placed 0
  variable missing 0
  variable driven 0
}

# Flat instance names without the escapes and the register suffix of synthesis.
foreach inst [$datapath::block getInsts] {
  regsub {\$.*} [string map {\\ {}} [$inst getName]] {} name
  dict set datapath::by_name $name $inst
}

proc datapath::um { value } {
  variable dbu
  return [expr { round($value * $dbu) }]
}

proc datapath::pin_x { name } {
  variable block
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    utl::error FLW 791 "No port $name."
  }
  set box [$bterm getBBox]
  return [expr { ([$box xMin] + [$box xMax]) / 2 }]
}

proc datapath::iterm_x { inst_name pin } {
  variable block
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    utl::error FLW 792 "No pin $pin on $inst_name."
  }
  set box [$iterm getBBox]
  return [expr { ([$box xMin] + [$box xMax]) / 2 }]
}

# The strip's rows and their free spans, less the fixed cells (taps).
proc datapath::collect_rows { strip_south } {
  variable block
  variable rows
  variable cursor
  set found {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMin] >= [um $strip_south] } {
      lappend found [list [$box yMin] [$box xMin] $row]
    }
  }
  set rows {}
  foreach entry [lsort -integer -index 1 [lsort -integer -index 0 $found]] {
    lappend rows [lindex $entry 2]
  }
  set by_y [dict create]
  foreach row $rows {
    set box [$row getBBox]
    dict set cursor $row [list [list [$box xMin] [$box xMax]]]
    dict lappend by_y [$box yMin] $row
  }
  foreach inst [$block getInsts] {
    if { ![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM" } {
      continue
    }
    set box [$inst getBBox]
    if { ![dict exists $by_y [$box yMin]] } {
      continue
    }
    foreach row [dict get $by_y [$box yMin]] {
      take $row [$box xMin] [$box xMax]
    }
  }
}

proc datapath::take { row from to } {
  variable cursor
  set spans {}
  foreach span [dict get $cursor $row] {
    lassign $span a b
    if { $to <= $a || $from >= $b } {
      lappend spans $span
      continue
    }
    if { $from > $a } {
      lappend spans [list $a $from]
    }
    if { $to < $b } {
      lappend spans [list $to $b]
    }
  }
  dict set cursor $row $spans
}

# Row numbers counted from the strip's lowest row.
proc datapath::band { first last } {
  variable rows
  set ys {}
  foreach row $rows {
    lappend ys [[$row getBBox] yMin]
  }
  set ys [lsort -unique -integer $ys]
  set wanted [lrange $ys $first $last]
  set band {}
  foreach row $rows {
    if { [[$row getBBox] yMin] in $wanted } {
      lappend band $row
    }
  }
  return $band
}

# Puts the instance in the band where it lands nearest to x, on the sites of
# its row, with a gap of its own width kept free to its right for the gates
# that placement brings next to it.
proc datapath::fix_at { name x band } {
  variable by_name
  variable cursor
  variable placed
  variable missing
  if { ![dict exists $by_name $name] } {
    incr missing
    return {}
  }
  set inst [dict get $by_name $name]
  set width [[$inst getMaster] getWidth]
  set best {}
  foreach row $band {
    set site [[$row getSite] getWidth]
    set origin [[$row getBBox] xMin]
    foreach span [dict get $cursor $row] {
      lassign $span a b
      if { $b - $a < 2 * $width } {
        continue
      }
      set left [expr { $x - $width / 2 }]
      if { $left < $a } { set left $a }
      if { $left + 2 * $width > $b } { set left [expr { $b - 2 * $width }] }
      set left [expr { $origin + int(ceil(($left - $origin) / double($site))) * $site }]
      if { $left + 2 * $width > $b } {
        set left [expr { $left - $site }]
      }
      if { $left < $a } {
        continue
      }
      set cost [expr { abs($left + $width / 2 - $x) }]
      if { $best eq {} || $cost < [lindex $best 0] } {
        set best [list $cost $row $left]
      }
    }
  }
  if { $best eq {} } {
    utl::error FLW 793 "No room in the north strip for $name."
  }
  lassign $best cost row left
  take $row $left [expr { $left + 2 * $width }]
  $inst setOrient [$row getOrient]
  $inst setLocation $left [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
  incr placed
  return $inst
}

# The inverter that the register's QN feeds and that drives a slice pin goes
# into the gap right of the register, at a size that drives the whole bus
# wire. The repairs still put a buffer on about half of these nets in the
# upper channel; with the nets kept from them, global routing overflowed
# more, in the north strip and at the west end of the upper channel
# (top_*_final_37).
proc datapath::fix_driver { register } {
  variable driven
  set output [$register findITerm QN]
  if { $output eq "NULL" || [$output getNet] eq "NULL" } {
    return
  }
  foreach iterm [[$output getNet] getITerms] {
    set inst [$iterm getInst]
    if { $inst eq $register || ![string match INV* [[$inst getMaster] getName]] } {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    set to_slice 0
    foreach load [$net getITerms] {
      if { [[[$load getInst] getMaster] isBlock] } {
        set to_slice 1
      }
    }
    if { !$to_slice } {
      continue
    }
    lassign [$register getLocation] x y
    $inst swapMaster [[ord::get_db] findMaster INVx8_ASAP7_75t_R]
    $inst setOrient [$register getOrient]
    $inst setLocation [expr { $x + [[$register getMaster] getWidth] }] $y
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    incr driven
  }
}

# PLACES
set datapath_outline [outline::top base]
lassign [dict get [dict get $datapath_outline places] u_slice0] - datapath_strip_south
lassign [outline::partition_size efb_slice] - datapath_slice_height
# The strip starts above the slices and their 1.08 um halo.
datapath::collect_rows [expr { $datapath_strip_south + $datapath_slice_height + 1.08 }]
set datapath::midline [expr { ([datapath::pin_x quad0_ready] + [datapath::pin_x quad1_ready]) / 2 }]

# Bands, as rows above the strip's lowest: bus registers lowest, next to the
# slices; the port entries in the middle; the raw registers under the pins.
set band_bus [datapath::band 0 31]
set band_entries [datapath::band 60 119]
set band_table [datapath::band 130 169]
set band_raw [datapath::band 190 223]

# RAW REGISTERS
foreach port {0 1} {
  for { set bit 0 } { $bit < 551 } { incr bit } {
    datapath::fix_at "u_port$port.raw\[$bit\]" [datapath::pin_x "quad${port}_data\[$bit\]"] $band_raw
  }
}

# RENDER-STATE TABLE
# Sixteen entries of 26 depth-stencil and 25 colour-blend bits, read by both
# ports' lookups: the depth-stencil bits west of the midline and the colour
# bits east, one column of sixteen entries a bit, 3.4 um apart, with the
# looked-up entry bits of both ports beside their column. Packed within
# 33 um of the midline, the table and its multiplexers overflowed there at
# global route (top_base_route_13).
proc datapath::table_x { kind bit } {
  variable midline
  set offset [um [expr { 4.0 + 3.4 * ($bit + 0.5) }]]
  return [expr { $kind eq "ds" ? $midline - $offset : $midline + $offset }]
}
for { set bit 0 } { $bit < 26 } { incr bit } {
  for { set entry 0 } { $entry < 16 } { incr entry } {
    datapath::fix_at "u_regfile.state_ds\[[expr { 26 * $entry + $bit }]\]" [datapath::table_x ds $bit] $band_table
  }
}
for { set bit 0 } { $bit < 25 } { incr bit } {
  for { set entry 0 } { $entry < 16 } { incr entry } {
    datapath::fix_at "u_regfile.state_cb\[[expr { 25 * $entry + $bit }]\]" [datapath::table_x cb $bit] $band_table
  }
}

# HEAD AND SECOND ENTRIES
# Entry bits 535:0 are raw bits 535:0, 538:536 raw 544:542 and 543:539 raw
# 549:545, and lie under those raw bits. The looked-up bits 569:544 and
# 594:570 lie at their table columns, and the slice and marker bits at the
# state index (raw 539:536), next to the midline.
foreach port {0 1} {
  for { set bit 0 } { $bit < 598 } { incr bit } {
    if { $bit < 536 } {
      set x [datapath::pin_x "quad${port}_data\[$bit\]"]
    } elseif { $bit < 544 } {
      set x [datapath::pin_x "quad${port}_data\[[expr { $bit + 6 }]\]"]
    } elseif { $bit < 570 } {
      set x [datapath::table_x ds [expr { $bit - 544 }]]
    } elseif { $bit < 595 } {
      set x [datapath::table_x cb [expr { $bit - 570 }]]
    } else {
      set x [datapath::pin_x "quad${port}_data\[539\]"]
    }
    datapath::fix_at "u_port$port.head\[$bit\]" $x $band_entries
    datapath::fix_at "u_port$port.second\[$bit\]" $x $band_entries
  }
}

# BUS REGISTERS
# Each over its slice's pin; the southern slice's register next to the
# northern one's, whose pin has the same x. The bus bit leaves the register
# through the inverter on its QN. Left free, placement put that inverter at
# the far end of its 170 to 240 um wire, in the upper channel, the only rows
# on the way, and the repairs added buffers around it there: 4,152 of the
# 7,812 cells in the channel served the buses (top_base_final_35), and
# global routing overflowed at the channel. The inverter now stands beside its
# register, sized to drive the wire down to the slice on M7.
foreach {north south} {0 2 1 3} {
  for { set bit 0 } { $bit < 597 } { incr bit } {
    set x [datapath::iterm_x u_slice$north "quad_data\[$bit\]"]
    foreach slice [list $north $south] {
      set register [datapath::fix_at "u_dispatch.g_slice\[$slice\].bus_data\[$bit\]" $x $band_bus]
      if { $register ne {} } {
        datapath::fix_driver $register
      }
    }
  }
}
utl::info FLW 796 "Fixed $datapath::driven bus drivers beside their registers."

utl::info FLW 794 "Fixed $datapath::placed datapath registers in the north strip; $datapath::missing named registers are not in the netlist (constant or merged in synthesis)."
if { $datapath::placed < 6500 } {
  utl::error FLW 795 "Only $datapath::placed datapath registers found; their names have changed."
}
