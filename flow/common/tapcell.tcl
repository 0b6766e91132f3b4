# TAPS AND END CAPS
# Rows are cut around the macros with the halo of MACRO_ROWS_HALO_X/Y, which
# is the only keep-out around them. Tap cells also serve as end caps, so the
# short rows in channels beside macros get a tap at each end.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# TAP REACH
# Every site must lie within 30 um of a tap in its row. A stretch between
# taps, or between a tap and a row end, that is too long gets extra taps
# spread evenly over it, each reaching 25 um to either side.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set reach [expr { 25 * [$block getDbUnitsPerMicron] }]

array set taps {}
foreach inst [$block getInsts] {
  if { [$inst getMaster] == $master } {
    lassign [$inst getLocation] x y
    lappend taps($y) $x
  }
}

set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set xs {}
  if { [info exists taps([$box yMin])] } {
    foreach x $taps([$box yMin]) {
      if { $x >= [$box xMin] && $x < [$box xMax] } {
        lappend xs $x
      }
    }
  }
  set edges [concat [expr { [$box xMin] - $reach }] [lsort -integer $xs] [expr { [$box xMax] + $reach }]]
  for { set i 1 } { $i < [llength $edges] } { incr i } {
    set left [lindex $edges [expr { $i - 1 }]]
    set right [lindex $edges $i]
    set extra [expr { int(ceil(($right - $left) / (2.0 * $reach))) - 1 }]
    for { set k 1 } { $k <= $extra } { incr k } {
      set x [expr { $left + $k * ($right - $left) / ($extra + 1) }]
      set x [expr { [$box xMin] + (($x - [$box xMin]) / $site) * $site }]
      set tap [odb::dbInst_create $block $master "TAP_REACH_$added"]
      $tap setOrient [$row getOrient]
      $tap setLocation $x [$box yMin]
      $tap setPlacementStatus LOCKED
      incr added
    }
  }
}
utl::info FLW 760 "Tap reach: $added taps added."
