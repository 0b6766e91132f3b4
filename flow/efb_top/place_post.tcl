# REGIONS OFF AFTER PLACEMENT
# The AXI4 slice's region holds its registers and gates in the south strip
# through global placement. After detailed placement it goes, since the
# legaliser keeps every cell that is not its member out of it: repair,
# clock and ECO buffers for its own nets were put outside the strip, and
# the scan enable tree there kept slews up to 0.47 ns against 0.32 ns at
# sign-off (top_narrow_final_24).
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach inst [$region getRegionInsts] {
    $region removeInst $inst
  }
  odb::dbRegion_destroy $region
}
source [file join [file dirname [info script]] .. common place_repair.tcl]
