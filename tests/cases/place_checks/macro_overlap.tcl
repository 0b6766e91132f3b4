# The second depth bank slides 20 um west, onto the second color bank.
set bank [[ord::get_db_block] findInst u_lane1.u_depth_bank.u_sram]
set location [$bank getLocation]
$bank setPlacementStatus PLACED
$bank setLocation [expr { [lindex $location 0] - 20000 }] [lindex $location 1]
$bank setPlacementStatus FIRM
