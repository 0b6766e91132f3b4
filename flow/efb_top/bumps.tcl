# BUMP POINTS
# The package's bumps sit on the M9 straps, 50 um apart along each strap and
# between the straps of one rail. VSS bumps are set 25 um higher than VDD
# bumps, so the two rails interleave. Each bump's 16 um pad touches its strap
# over its whole width, so it is written as nine feed points 2 um apart along
# the strap. A single point per bump put the whole current of a bump through
# the thin M9 next to it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lines {{[power]}}
foreach {net_name start} {VDD 25.0 VSS 50.0} {
  set points {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] || [[$wire getTechLayer] getName] != "M9" } {
        continue
      }
      set x [expr { ([$wire xMin] + [$wire xMax]) / 2.0 / $dbu }]
      set bottom [expr { [$wire yMin] / double($dbu) }]
      set top [expr { [$wire yMax] / double($dbu) }]
      for { set y $start } { $y <= $top } { set y [expr { $y + 50.0 }] } {
        for { set offset -8.0 } { $offset <= 8.0 } { set offset [expr { $offset + 2.0 }] } {
          set point [expr { $y + $offset }]
          if { $point >= $bottom && $point <= $top } {
            lappend points [format {["M9", %.3f, %.3f]} $x $point]
          }
        }
      }
    }
  }
  if { [llength $points] == 0 } {
    utl::error FLW 771 "No M9 strap on $net_name for its bumps."
  }
  lappend lines "sources.$net_name = \[[join $points {, }]\]"
}
set channel [open $::env(RESULTS_DIR)/power_sources.toml w]
puts $channel [join $lines "\n"]
close $channel
utl::info FLW 772 "Bump points written to $::env(RESULTS_DIR)/power_sources.toml."
