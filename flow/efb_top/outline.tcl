# OUTLINE AND PARTITION PLACES OF THE TOP
# Sourced by the floorplan scripts, and run by tclsh from config.mk to give
# DIE_AREA and CORE_AREA: tclsh outline.tcl die|core base|narrow
# The flow sources its hooks inside a procedure, so all settings live in the
# namespace outline.

namespace eval outline {
  variable edge_margin 2.16           ;# die edge to core, 8 rows
  variable row_height 0.27
  variable channel_height 11.88       ;# 44 rows
  variable channel_width 12.0         ;# upper bound; the slices' pins set the exact gap
  variable pin_pitch 0.048            ;# M5 tracks, on which all partition pins lie
  variable east_share 0.06

  # North strip: both ports' slice-bus words cross the vertical midline on
  # M4 and M6 only, at 70% use of their free tracks. The strip's own grid
  # takes a third of M4 (the pads of the followpin vias under every M5 strap)
  # and six M6 tracks for each of the two M6 straps every 5.4 um.
  variable crossing_wires [expr { 2 * 597 }]
  variable m4_free [expr { 2.0 / 3.0 / 0.048 }]
  variable m6_free [expr { (1.0 - 12 * 0.064 / 5.4) / 0.064 }]
  variable tracks_per_um [expr { $m4_free + $m6_free }]
  variable strip_height [expr { ceil($crossing_wires / (0.7 * $tracks_per_um) / $row_height) * $row_height }]

  # South strip: rows under the southern slices for the AXI4 slice and the
  # clock's root buffer, so that no pin has an unbuffered wire over a slice.
  # It holds every register of the AXI4 slice, the skid registers and their
  # source multiplexers too, and their 257-bit clock subtrees. With 20 rows
  # its horizontal tracks overflowed at global route (top_base_route_13);
  # 40 rows double them.
  variable south_strip_height 10.8    ;# 40 rows, 36 of them clear of the slices' halo

  variable directory [file dirname [file normalize [info script]]]
}

# The partition outlines are those of their own flows.
proc outline::partition_size { level } {
  variable directory
  set config [file join $directory .. $level config.mk]
  set channel [open $config]
  set text [read $channel]
  close $channel
  if { ![regexp -line {^export DIE_AREA\s*=\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> x0 y0 x1 y1] } {
    error "no DIE_AREA in $config"
  }
  return [list [expr { $x1 - $x0 }] [expr { $y1 - $y0 }]]
}

# The first x at or after want that puts a partition's M5 tracks on the top's.
# Both grids start 0.012 um from their origin, so a mirrored copy of width w
# needs x = 0.024 - w on the pitch.
proc outline::on_track { want width mirrored } {
  variable pin_pitch
  set phase 0.0
  if { $mirrored } {
    set phase [expr { 0.024 - $width - $pin_pitch * floor((0.024 - $width) / $pin_pitch) }]
  }
  set x [expr { $phase + $pin_pitch * ceil(($want - $phase) / $pin_pitch - 1e-6) }]
  return [expr { round($x * 1000.0) / 1000.0 }]
}

proc outline::top { variant } {
  variable edge_margin
  variable south_strip_height
  variable channel_height
  variable channel_width
  variable pin_pitch
  variable strip_height
  variable east_share

  lassign [partition_size efb_slice] slice_width slice_height
  lassign [partition_size efb_resolve] resolve_width resolve_height

  # COLUMNS
  set west_x [on_track $edge_margin $slice_width 0]
  set east_x [on_track [expr { $west_x + $slice_width + $channel_width - $pin_pitch }] $slice_width 1]
  set middle [expr { ($west_x + $slice_width + $east_x) / 2.0 }]
  set resolve_x [on_track [expr { $middle - ($resolve_width + $pin_pitch) / 2.0 }] $resolve_width 0]

  # ROWS
  set south_y [expr { $edge_margin + $south_strip_height }]
  set resolve_y [expr { $south_y + $slice_height + $channel_height }]
  set north_y [expr { $resolve_y + $resolve_height + $channel_height }]
  set height [expr { $north_y + $slice_height + $strip_height + $edge_margin }]

  # WIDTH
  # The narrow revision ends one margin east of the eastern slices. The base
  # adds the east strip, 6% of its own width, rounded up to 50 nm so that
  # the narrow width is exact.
  set narrow_min [expr { $east_x + $slice_width + $edge_margin }]
  set base_width [expr { 0.05 * ceil($narrow_min / (1.0 - $east_share) / 0.05 - 1e-6) }]
  set narrow_width [expr { $base_width * (1.0 - $east_share) }]
  switch $variant {
    base { set width $base_width }
    narrow { set width $narrow_width }
    default { error "unknown variant $variant" }
  }

  dict set outline die [lmap value [list 0 0 $width $height] { format %.3f $value }]
  dict set outline core [lmap value [list $edge_margin $edge_margin \
    [expr { $width - $edge_margin }] [expr { $height - $edge_margin }]] { format %.3f $value }]
  dict set outline base_width [format %.3f $base_width]
  dict set outline narrow_width [format %.3f $narrow_width]
  dict set outline strip_height [format %.2f $strip_height]
  set west_x [format %.3f $west_x]
  set east_x [format %.3f $east_x]
  set north_y [format %.3f $north_y]
  set south_y [format %.3f $south_y]
  dict set outline places [dict create \
    u_slice0 [list $west_x $north_y R0] \
    u_slice1 [list $east_x $north_y MY] \
    u_slice2 [list $west_x $south_y MX] \
    u_slice3 [list $east_x $south_y R180] \
    u_resolve [list [format %.3f $resolve_x] [format %.3f $resolve_y] R0]]
  return $outline
}

if { [info exists argv0] && [file tail $argv0] eq [file tail [info script]] } {
  lassign $argv what variant
  puts [dict get [outline::top $variant] $what]
}
