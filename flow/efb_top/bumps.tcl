# BUMP POINTS
# The package's bumps sit on the M9 straps, 50 um apart along each strap and
# between the straps of one rail. VSS bumps are set 25 um higher than VDD
# bumps, so the two rails interleave. The list is written as sign-off's feed
# points.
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
        if { $y >= $bottom } {
          lappend points [format {["M9", %.3f, %.3f]} $x $y]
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
