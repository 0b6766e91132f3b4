# CLOCK WIRES
# The tree is estimated on M5, whose resistance is well under the platform's
# default for clock wires, so the builder does not overbuffer long branches.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The builder would put the macros on a tree of their own that reaches them
# well before the flops. Their clock pins leave the clock net for the build
# and join the flops' tree afterwards.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getName] != "clk" } {
      continue
    }
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 750 "[llength $::macro_clock_pins] macro clock pins held out of the tree."
