source [file join [file dirname [info script]] .. common pins.tcl]

# EDGES
# The slices S0 and S1 lie north, S2 and S3 south, with the 12 um channel
# between each pair over the middle, so each slice faces the resolve from one
# end of an edge to that channel. The staging macros fill the ends of the resolve up to
# both edges, so pins keep clear of them and use the stretch from the macro
# to the end of the slice's window. All pins are on M5.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr { [[$block getDieArea] xMax] / double($dbu) }]
set middle [expr { $width / 2.0 }]
set macro_width 33.25
set clear [expr { $macro_width + 2.16 }]
set window [expr { ($width - 12.0) / 2.0 }]

# CLOCK
# The trunk comes along the channel south of the resolve.
spread_pins core_clk bottom [expr { $middle - 0.5 }] [expr { $middle + 0.5 }] M5

# SLICE PORTS
# The eastern slices are mirrored (S1 MY, S3 R180), so their read ports run
# east to west, and the resolve's copies of them run the same way.
spread_pins [ports_like rb0_*] top $clear $window M5
spread_pins [lreverse [ports_like rb1_*]] top [expr { $width - $window }] [expr { $width - $clear }] M5
spread_pins [ports_like rb2_*] bottom $clear $window M5
spread_pins [lreverse [ports_like rb3_*]] bottom [expr { $width - $window }] [expr { $width - $clear }] M5

# AXI4
# AW, W and B leave south towards the block's south pins, in the order of
# those pins.
proc bits { port from to } {
  set names {}
  for { set bit $from } { $bit <= $to } { incr bit } {
    lappend names "${port}\[$bit\]"
  }
  return $names
}
set axi_order [concat \
  [bits axi_awaddr 8 19] axi_awvalid axi_awready [bits axi_awaddr 20 31] \
  [bits axi_wdata 0 127] axi_wvalid axi_wready [bits axi_wdata 128 255] axi_wlast \
  axi_bvalid axi_bready [ports_like axi_bresp*]]
if { [lsort $axi_order] ne [lsort [ports_like axi_*]] } {
  utl::error FLW 715 "The AXI4 pin order does not match the ports."
}
spread_pins $axi_order bottom $clear [expr { $width - $clear }] M5

# SCAN
set chains [llength [ports_like scan_in*]]
set stripe [expr { ($width - 2 * $clear) / $chains }]
for { set k 0 } { $k < $chains } { incr k } {
  set x [expr { $clear + $k * $stripe }]
  spread_pins "scan_in\[$k\]" top $x [expr { $x + $stripe / 2.0 }] M5
  spread_pins "scan_out\[$k\]" top [expr { $x + $stripe / 2.0 }] [expr { $x + $stripe }] M5
}

# TILE CONTROL AND OTHERS
# Between the read-data pins of the north edge, where the top's channel runs.
spread_pins [unplaced_ports] top $clear [expr { $width - $clear }] M5
