source [file join [file dirname [info script]] .. common pins.tcl]

# SOUTH EDGE
# All signal pins and the clock are on the south edge, on M5. The resolve is
# centred under the two slices of a row, 12 um apart, so it faces the east
# (211.6 - 12) / 2 = 99.8 um of this edge in every orientation of the slice.
# Its read data, its requests and the clock pin go into the east 96 um.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr { [[$block getDieArea] xMax] / double($dbu) }]
set window_from [expr { $width - 96.0 }]
set middle [expr { $width / 2.0 }]

# CLOCK
# The middle of the edge lies inside the window, and keeps the tree balanced.
spread_pins core_clk bottom [expr { $middle - 0.5 }] [expr { $middle + 0.5 }] M5

# RESOLVE PORT
spread_pins [ports_like rb_*] bottom $window_from $width M5

# QUAD BUS
# Spread over the whole edge, so that the top's buses to the four slices do
# not crowd the read-data window.
spread_pins [ports_like quad_*] bottom 0 $width M5

# SCAN
# Chain k runs in the k-th eighth of the slice from west to east, so its pins
# sit there.
set chains [llength [ports_like scan_in*]]
set stripe [expr { $width / $chains }]
for { set k 0 } { $k < $chains } { incr k } {
  set x [expr { $k * $stripe }]
  spread_pins "scan_in\[$k\]" bottom $x [expr { $x + $stripe / 2.0 }] M5
  spread_pins "scan_out\[$k\]" bottom [expr { $x + $stripe / 2.0 }] [expr { $x + $stripe }] M5
}

# OTHERS
spread_pins [unplaced_ports] bottom 0 $window_from M5
