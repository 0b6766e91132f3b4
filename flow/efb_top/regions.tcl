# REGION SWEEP
# Only registers keep their hierarchical names through synthesis, so the gates
# right before and after them join a region through their nets. Wide nets
# (the reset, the gated clocks), tie nets and nets that reach a fixed cell or
# a reset synchronizer are passed by, so that no synchronizer or pin register
# is pulled away from its pin.
proc region_sweep { region members } {
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40 } {
        continue
      }
      set shared 1
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if { [$neighbour isFixed] || [string match {u_reset_sync*} [$neighbour getName]]
             || [string match {TIE*} [[$neighbour getMaster] getName]] } {
          set shared 0
        }
      }
      if { !$shared } {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if { [[$neighbour getMaster] isBlock] || [$neighbour getRegion] ne "NULL" } {
          continue
        }
        $region addInst $neighbour
      }
    }
  }
}

proc region_box { block name lx ly ux uy } {
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr { round($lx * $dbu) }] [expr { round($ly * $dbu) }] \
    [expr { round($ux * $dbu) }] [expr { round($uy * $dbu) }]
  return $region
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set places [dict get [outline::top base] places]
lassign [dict get $places u_resolve] resolve_x resolve_y
lassign [dict get $places u_slice0] west_x north_y
lassign [dict get $places u_slice1] east_x
lassign [dict get $places u_slice2] - south_y
lassign [outline::partition_size efb_resolve] resolve_width
lassign [outline::partition_size efb_slice] slice_width slice_height
set channel_bottom [expr { $resolve_y - $outline::channel_height }]
set core [$block getCoreArea]

# AXI4 SLICE
# Every register of the AXI4 slice sits in the south strip around the
# resolve's span, beside the pins, and those that drive or take a pin are
# fixed there (pin_registers.tcl). The skid registers load only from the
# resolve, but their source multiplexers, steered by resolve_wready and
# resolve_awready, feed the pin registers: with the skid registers in the
# lower channel, the multiplexers followed them, and the path from
# resolve_wready over a southern slice to them and back to w_main missed by
# 150 ps at placement (top_base_place_12). Both revisions get the same box.
set pin_region [region_box $block axi_pins [expr { $resolve_x - 30.0 }] [expr { [$core yMin] / double($dbu) }] \
  [expr { $resolve_x + $resolve_width + 30.0 }] $south_y]
set pin_members {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if { [string match {u_axi_slice.*} $name] } {
    $pin_region addInst $inst
    lappend pin_members $inst
  }
}
region_sweep $pin_region $pin_members
utl::info FLW 765 "Region axi_pins holds [llength [$pin_region getRegionInsts]] cells."

# ROWS BESIDE THE SOUTHERN SLICES
# Only the east strip of the base has rows between the south strip and the
# lower channel, next to no pin of its own. The placer drew AXI4 port buffers
# into them, 200 um east of their pins, so they are removed.
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] >= round($south_y * $dbu) && [$box yMax] <= round($channel_bottom * $dbu) } {
    odb::dbRow_destroy $row
  }
}
