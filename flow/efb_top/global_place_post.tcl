# UPPER CHANNEL DENSITY LIMIT OFF
foreach blockage [[ord::get_db_block] getBlockages] {
  if { [$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100 } {
    odb::dbBlockage_destroy $blockage
  }
}

source [file join [file dirname [info script]] port_buffers.tcl]
source [file join [file dirname [info script]] reset_tree.tcl]
source [file join [file dirname [info script]] .. common global_place_post.tcl]
