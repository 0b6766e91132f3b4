source [file join [file dirname [info script]] set_rc.tcl]
source [file join [file dirname [info script]] pin_registers.tcl]
source [file join [file dirname [info script]] datapath_registers.tcl]

# UPPER CHANNEL DENSITY
# The register file and the tile controller's state gather in the channel
# between the resolve and the northern slices, next to the pins of both, and
# global routing overflowed there on M2, M4 and M6 in every run (86 to 167
# tracks, top_*_final_29 and top_base_final_30). Placement may fill the
# channel to half its area, which took the cells in its tightest 40 um from
# 1,272 to 760 in a trial placement. The detailed placer takes the limit for
# a blockage of the taps under it, so global_place_post.tcl removes it again.
source [file join [file dirname [info script]] outline.tcl]
set places [dict get [outline::top base] places]
lassign [dict get $places u_resolve] resolve_x resolve_y
lassign [outline::partition_size efb_resolve] resolve_width resolve_height
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel_density [odb::dbBlockage_create $block [expr { round($resolve_x * $dbu) }] \
  [expr { round(($resolve_y + $resolve_height) * $dbu) }] \
  [expr { round(($resolve_x + $resolve_width) * $dbu) }] \
  [expr { round(($resolve_y + $resolve_height + $outline::channel_height) * $dbu) }]]
$channel_density setMaxDensity 50
