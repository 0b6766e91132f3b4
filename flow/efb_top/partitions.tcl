source [file join [file dirname [info script]] outline.tcl]

# PARTITIONS
# Slices face the middle band: S0 upright at the north-west, S1 mirrored
# about the vertical axis, S2 about the horizontal axis and S3 turned, so
# every slice's pin edge and its read-data window face the resolve.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set places [dict get [outline::top base] places]

set blocks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend blocks [$inst getName]
  }
}
if { [lsort $blocks] ne [lsort [dict keys $places]] } {
  utl::error FLW 761 "Expected the partitions [dict keys $places], found $blocks."
}

dict for {name place} $places {
  lassign $place x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# FIT
# Each partition lies inside the core, and the north strip keeps the height
# that the midline crossing needs.
set core [$block getCoreArea]
set north_edge 0
foreach name $blocks {
  set box [[$block findInst $name] getBBox]
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    utl::error FLW 762 "Partition $name does not fit the core."
  }
  set north_edge [expr { max($north_edge, [$box yMax]) }]
}
set strip [expr { ([$core yMax] - $north_edge) / double($dbu) }]
if { $strip < $outline::strip_height - 0.001 } {
  utl::error FLW 763 "North strip of [format %.2f $strip] um is below $outline::strip_height um."
}
utl::info FLW 764 "Partitions placed; north strip [format %.2f $strip] um."

# REGIONS
source [file join [file dirname [info script]] regions.tcl]
