# SCAN CHAINS
# After global placement the scan flops are cut into as many chains as there
# are scan_in ports, by x, in groups of equal size. Each chain climbs the west
# half of its group from the south edge and comes back down the east half, so
# it starts and ends near its pins. SDFH has only QN, so each link inverts the
# shifted data; patterns allow for that.
set block [ord::get_db_block]

proc port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 730 "No port $name."
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net { block inst } {
  set qn [$inst findITerm QN]
  set net [$qn getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $qn connect $net
  }
  return $net
}

set flops {}
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    set box [$inst getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    lappend flops [list $x $y $inst]
  }
}
set flops [lsort -integer -index 0 $flops]

set chains 0
while { [$block findBTerm "scan_in\[$chains\]"] != "NULL" } {
  incr chains
}
if { $chains == 0 || [llength $flops] < 2 * $chains } {
  utl::error FLW 731 "Cannot cut [llength $flops] scan flops into $chains chains."
}

set total [llength $flops]
for { set k 0 } { $k < $chains } { incr k } {
  set first [expr { $k * $total / $chains }]
  set last [expr { ($k + 1) * $total / $chains - 1 }]
  set group [lrange $flops $first $last]
  set middle [lindex $group [expr { [llength $group] / 2 }] 0]

  set up {}
  set down {}
  foreach flop $group {
    if { [lindex $flop 0] < $middle } {
      lappend up $flop
    } else {
      lappend down $flop
    }
  }
  set order [concat [lsort -integer -index 1 $up] [lsort -integer -decreasing -index 1 $down]]

  set from [port_net $block "scan_in\[$k\]"]
  foreach flop $order {
    set inst [lindex $flop 2]
    set si [$inst findITerm SI]
    if { [$si getNet] != "NULL" } {
      $si disconnect
    }
    $si connect $from
    set from [output_net $block $inst]
  }

  # The RTL ties scan_out low; that tie goes once the port has its chain.
  set port [$block findBTerm "scan_out\[$k\]"]
  set old [$port getNet]
  $port disconnect
  $port connect $from
  if { $old != "NULL" && [llength [$old getBTerms]] == 0 } {
    foreach iterm [$old getITerms] {
      set driver [$iterm getInst]
      if { [$iterm isOutputSignal] && [llength [$old getITerms]] == 1 } {
        odb::dbInst_destroy $driver
      }
    }
    if { [llength [$old getITerms]] == 0 } {
      odb::dbNet_destroy $old
    }
  }
  utl::info FLW 732 "Scan chain $k: [llength $order] flops."
}
