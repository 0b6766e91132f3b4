# STAGING MACROS
# The resolve is barely taller than its two staging macros, so they stand at
# its west and east ends, flush with the south edge, with their pins facing
# the logic between them: the west one mirrored (MY), the east one in R0.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr { [$core xMin] / double($dbu) }]
set core_ly [expr { [$core yMin] / double($dbu) }]
set core_ux [expr { [$core xMax] / double($dbu) }]

set stages {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend stages $inst
  }
}
if { [llength $stages] != 2 } {
  utl::error FLW 715 "Expected 2 staging macros, found [llength $stages]."
}
set stages [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $stages]

set master [[lindex $stages 0] getMaster]
set macro_width [expr { [$master getWidth] / double($dbu) }]

# The bottom sits on a multiple of the M4 pitch, so the pins stay on tracks.
set y [expr { ceil($core_ly / 0.048) * 0.048 }]

set west [lindex $stages 0]
set east [lindex $stages 1]
place_macro -macro_name [$west getName] -location [list $core_lx $y] -orientation MY -exact
place_macro -macro_name [$east getName] -location [list [expr { $core_ux - $macro_width }] $y] \
  -orientation R0 -exact
$west setPlacementStatus FIRM
$east setPlacementStatus FIRM
