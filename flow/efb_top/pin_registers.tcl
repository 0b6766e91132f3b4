source [file join [file dirname [info script]] outline.tcl]

# AXI4 REGISTERS ABOVE THEIR PINS
# The flops that drive or take an AXI4 pin, the valid copies and the output
# synchronizers are fixed in the south strip, each straight above its pin or
# the middle of its group of pins, so that the 500 ps port budget holds no
# wire over a slice. Placement found them up to 70 um to the side.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Flat instance names without the escapes and the register suffix of synthesis.
namespace eval pin_registers {}
set pin_registers::by_name [dict create]
foreach inst [$block getInsts] {
  regsub {\$.*} [string map {\\ {}} [$inst getName]] {} name
  dict set pin_registers::by_name $name $inst
}

proc pin_x { name } {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [expr { ([$box xMin] + [$box xMax]) / 2 }]
}

# The rows of the south strip, lowest first.
set places [dict get [outline::top base] places]
lassign [dict get $places u_slice2] - south_y
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMax] <= round($south_y * $dbu) } {
    lappend rows [list [$box yMin] $row]
  }
}
set rows [lmap entry [lsort -integer -index 0 $rows] { lindex $entry 1 }]
set pin_registers::rows $rows

# Room already used by fixed cells (taps) in those rows.
set pin_registers::taken [dict create]
foreach inst [$block getInsts] {
  if { ![$inst isFixed] } {
    continue
  }
  set box [$inst getBBox]
  foreach row $rows {
    if { [[$row getBBox] yMin] == [$box yMin] } {
      dict lappend pin_registers::taken $row [list [$box xMin] [$box xMax]]
    }
  }
}
set tap_spans [llength [concat {*}[dict values $pin_registers::taken]]]

# Puts an instance in the lowest row of the south strip that has room within
# 1.6 um of x. The taps stand in columns through all rows.
proc fix_at { inst x } {
  upvar #0 pin_registers::rows rows pin_registers::taken taken
  set width [[$inst getMaster] getWidth]
  foreach shift {0 1 -1 2 -2 3 -3 4 -4 6 -6 8 -8 10 -10 14 -14 20 -20 30 -30} {
    foreach row $rows {
      set box [$row getBBox]
      set site [[$row getSite] getWidth]
      set left [expr { [$box xMin] + (round(($x - $width / 2 - [$box xMin]) / double($site)) + $shift) * $site }]
      if { $left < [$box xMin] || $left + $width > [$box xMax] } {
        continue
      }
      set free 1
      if { [dict exists $taken $row] } {
        foreach span [dict get $taken $row] {
          lassign $span from to
          if { $left < $to && $left + $width > $from } {
            set free 0
            break
          }
        }
      }
      if { $free } {
        dict lappend taken $row [list $left [expr { $left + $width }]]
        $inst setOrient [$row getOrient]
        $inst setLocation $left [$box yMin]
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
        return
      }
    }
  }
  utl::warn FLW 781 "No room above its pin for [$inst getName]."
}

proc fix_named { name x } {
  upvar #0 pin_registers::by_name by_name
  if { ![dict exists $by_name $name] } {
    utl::error FLW 782 "No instance $name to place above its pin."
  }
  fix_at [dict get $by_name $name] $x
}

# OUTPUTS AND THEIR SYNCHRONIZERS
for { set bit 0 } { $bit < 256 } { incr bit } {
  fix_named "u_axi_slice.w_main\[$bit\]" [pin_x "axi_wdata\[$bit\]"]
}
fix_named "u_axi_slice.w_main_last" [pin_x axi_wlast]
for { set bit 8 } { $bit < 32 } { incr bit } {
  fix_named "u_axi_slice.axi_awaddr\[$bit\]" [pin_x "axi_awaddr\[$bit\]"]
}
foreach {flop sync pin} {
  u_axi_slice.axi_awvalid u_reset_sync_aw axi_awvalid
  u_axi_slice.axi_wvalid u_reset_sync_w axi_wvalid
  u_axi_slice.axi_bready u_reset_sync_b axi_bready
} {
  fix_named $flop [pin_x $pin]
  fix_named $sync.stage2 [pin_x $pin]
  fix_named $sync.stage1 [pin_x $pin]
}

# The gates between these synchronizers and their pins: the test bypass of
# each synchronizer's output and the gate that drives the pin. Left free,
# the bypass gate of the W channel's synchronizer was drawn to the test and
# reset nets in the lower channel, and axi_wvalid missed by 186 ps
# (top_base_route_15).
# The gate between the two stages goes with them: left free, the W
# channel's inverter from stage 1 to stage 2 was drawn into the lower
# channel, and that two-flop path missed setup by 32 ps at sign-off
# (top_base_final_22).
foreach {sync pin} {u_reset_sync_aw axi_awvalid u_reset_sync_w axi_wvalid u_reset_sync_b axi_bready} {
  foreach stage {stage1 stage2} {
    set flop [dict get $pin_registers::by_name $sync.$stage]
    foreach iterm [$flop getITerms] {
      if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set gate [$load getInst]
        if { $gate ne $flop && ![[$gate getMaster] isSequential] && ![$gate isFixed] && [$gate getPlacementStatus] ne "FIRM" } {
          fix_at $gate [pin_x $pin]
        }
      }
    }
  }
  foreach load [[[$block findBTerm $pin] getNet] getITerms] {
    set driver [$load getInst]
    if { [$load isOutputSignal] && ![[$driver getMaster] isSequential] && [$driver getPlacementStatus] ne "FIRM" } {
      fix_at $driver [pin_x $pin]
    }
  }
}

# INPUTS
# A valid copy sits over the middle of its group of 32 data pins.
for { set group 0 } { $group < 8 } { incr group } {
  set middle [expr { ([pin_x "axi_wdata\[[expr { 32 * $group }]\]"] + [pin_x "axi_wdata\[[expr { 32 * $group + 31 }]\]"]) / 2 }]
  fix_named "u_axi_slice.w_valid_group\[$group\]" $middle
}
fix_named "u_axi_slice.w_valid_group\[8\]" [pin_x axi_wlast]
fix_named u_axi_slice.resolve_bvalid [pin_x axi_bvalid]
fix_named "u_axi_slice.resolve_bresp\[0\]" [pin_x "axi_bresp\[0\]"]
fix_named "u_axi_slice.resolve_bresp\[1\]" [pin_x "axi_bresp\[1\]"]

utl::info FLW 783 "Fixed [expr { [llength [concat {*}[dict values $pin_registers::taken]]] - $tap_spans }] AXI4 registers above their pins."
