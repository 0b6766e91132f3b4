# AXI4 REGISTER SLICE
# The AXI4 slice and the synchronizers of its valid outputs are kept in the
# lower channel under the resolve, straight above their pins. Each pin is
# 170 um of unbuffered wire away over a slice, and a register further east
# or west was seen to miss by up to 230 ps. The box is taken from the
# partitions' places alone, so both revisions get the same one.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set places [dict get [outline::top base] places]
lassign [dict get $places u_resolve] resolve_x resolve_y
lassign [outline::partition_size efb_resolve] resolve_width
set channel_bottom [expr { $resolve_y - $outline::channel_height }]

set region [odb::dbRegion_create $block axi_slice]
odb::dbBox_create $region \
  [expr { round($resolve_x * $dbu) }] [expr { round($channel_bottom * $dbu) }] \
  [expr { round(($resolve_x + $resolve_width) * $dbu) }] [expr { round($resolve_y * $dbu) }]

set members {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [regexp {^(u_axi_slice|u_reset_sync_aw|u_reset_sync_w|u_reset_sync_b)\.} $name] } {
    $region addInst $inst
    lappend members $inst
  }
}

# Only registers keep their hierarchical names through synthesis, so the gates
# right before and after them join the region through their nets. Wide nets
# (the reset, the gated clocks) are passed by.
foreach inst $members {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40 } {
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
set members [llength [$region getRegionInsts]]

# ROWS SOUTH OF THE LOWER CHANNEL
# Only the east strip of the base has rows there, next to no pin of its own.
# The placer drew the AXI4 port buffers into them, 200 um east of their pins,
# so they are removed, and both revisions reach the south pins from the
# channel alone.
foreach row [$block getRows] {
  if { [[$row getBBox] yMax] <= round($channel_bottom * $dbu) } {
    odb::dbRow_destroy $row
  }
}
utl::info FLW 765 "Region axi_slice holds $members cells."
