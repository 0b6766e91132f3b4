source [file join [file dirname [info script]] .. common pins.tcl]
source [file join [file dirname [info script]] outline.tcl]

# Every edge but the east one is placed from the partitions' places alone, so
# the north, west and south pins are the same in both revisions.
set outline [outline::top base]
lassign [dict get [dict get $outline places] u_slice0] west_x north_y
lassign [dict get [dict get $outline places] u_slice1] east_x
lassign [dict get [dict get $outline places] u_slice2] - south_y
lassign [dict get [dict get $outline places] u_resolve] resolve_x resolve_y
lassign [outline::partition_size efb_slice] slice_width slice_height
lassign [outline::partition_size efb_resolve] resolve_width resolve_height
set span_west $west_x
set span_east [expr { $east_x + $slice_width }]
set midline [expr { ($span_west + $span_east) / 2.0 }]
set band_south [expr { $south_y + $slice_height }]
set band_north $north_y

# NORTH: QUAD PORTS
# Port 0 takes the west half and port 1 the east half, mirrored about the
# midline: the eastern slices are mirrored copies, so bit i of each port then
# lies over bit i of the slice buses of its own column, and its registers and
# the dispatch's bus registers stack straight down to the slices' pins
# (datapath_registers.tcl). The state index, marker and control bits, which
# both ports' lookups and the render-state table share, meet at the midline.
# Both ports' valid and ready pins meet there too, because the marker and
# clear logic reads both valids in one cycle and drives both ports' ready
# flops.
proc data_bits { port } {
  set names {}
  for { set bit 0 } { $bit < 560 } { incr bit } {
    lappend names "${port}_data\[$bit\]"
  }
  return $names
}
spread_pins [concat [data_bits quad0] quad0_valid quad0_ready] top $span_west $midline M5
spread_pins [concat quad1_ready quad1_valid [lreverse [data_bits quad1]]] top $midline $span_east M5

# SOUTH: CLOCK AND AXI4
# The clock pin takes the south-west corner, west of the slices, so that its
# trunk can run north along the edge margin.
spread_pins core_clk bottom 0.0 $outline::edge_margin M7

# The AXI4 pins lie under the resolve, in the resolve's own pin order, with
# their registers in the south strip above them. The tied fields take the two
# ends, and each channel's valid and ready sit in the middle of its data,
# nearest to the registers that they steer.
proc bits { port from to } {
  set names {}
  for { set bit $from } { $bit <= $to } { incr bit } {
    lappend names "${port}\[$bit\]"
  }
  return $names
}
set axi_order [concat \
  [ports_like axi_awlen*] [ports_like axi_awsize*] [ports_like axi_awburst*] [bits axi_awaddr 0 7] \
  [bits axi_awaddr 8 19] axi_awvalid axi_awready [bits axi_awaddr 20 31] \
  [bits axi_wdata 0 127] axi_wvalid axi_wready [bits axi_wdata 128 255] axi_wlast \
  axi_bvalid axi_bready [ports_like axi_bresp*] [ports_like axi_wstrb*]]
spread_pins $axi_order bottom $resolve_x [expr { $resolve_x + $resolve_width }] M7

# WEST: SCAN, CONTROL AND AHB-LITE
# All within the middle band and its channels, where the top's own logic
# lies west of the resolve.
set scan_order {}
for { set chain 0 } { $chain < [llength [ports_like scan_in*]] } { incr chain } {
  lappend scan_order "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set control_order {test_mode scan_en core_rst_n fabric_rst_n fabric_clk}
set ahb_order [concat \
  ahb_hsel [ports_like ahb_haddr*] [ports_like ahb_htrans*] ahb_hwrite \
  [ports_like ahb_hsize*] [ports_like ahb_hwdata*] ahb_hready \
  ahb_hreadyout ahb_hresp [ports_like ahb_hrdata*]]
spread_pins [concat $scan_order $control_order $ahb_order] left $band_south $band_north M4

# EAST: RASTERIZER BUS
# Level with the resolve, on the die's east edge in either revision.
set rast_order [concat rast_valid rast_ready [ports_like rast_data*]]
spread_pins $rast_order right $resolve_y [expr { $resolve_y + $resolve_height }] M4

set leftover [unplaced_ports]
if { [llength $leftover] > 0 } {
  utl::error FLW 751 "Ports without a place: [lrange $leftover 0 9]"
}
