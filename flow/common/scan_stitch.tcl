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

# CLOCK DOMAINS
# A flop's domain is the clock port that its clock pin reaches back to, through
# clock gates and buffers. Each port named in SCAN_DOMAIN_CHAINS gets the
# chains listed after it; every other flop goes to the remaining chains.
proc clock_port { inst } {
  set net [[$inst findITerm CLK] getNet]
  for { set depth 0 } { $depth < 16 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" } {
      break
    }
    set input [$driver findITerm CLK]
    if { $input == "NULL" } {
      set input [$driver findITerm A]
    }
    if { $input == "NULL" } {
      break
    }
    set net [$input getNet]
  }
  return ""
}

set chain_ports {}
for { set k 0 } { [$block findBTerm "scan_in\[$k\]"] != "NULL" } { incr k } {
  lappend chain_ports $k
}
if { [info exists ::env(SCAN_CHAINS)] } {
  set chain_ports $::env(SCAN_CHAINS)
}
set domain_chains {}
if { [info exists ::env(SCAN_DOMAIN_CHAINS)] } {
  set domain_chains $::env(SCAN_DOMAIN_CHAINS)
}
set other_chains $chain_ports
foreach { port chains } $domain_chains {
  foreach k $chains {
    set other_chains [lsearch -all -inline -not -exact $other_chains $k]
  }
}

set groups [dict create]
foreach inst [$block getInsts] {
  if { ![string match SDF* [[$inst getMaster] getName]] } {
    continue
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set domain ""
  if { [llength $domain_chains] > 0 } {
    set port [clock_port $inst]
    if { $port == "" } {
      utl::error FLW 733 "No clock port found for scan flop [$inst getName]."
    }
    if { [dict exists $domain_chains $port] } {
      set domain $port
    }
  }
  dict lappend groups $domain [list $x $y $inst]
}

# CHAIN ORDER
# A chain must not end on a synchronizer's first stage, since its output then
# leaves the block unsynchronized: such a flop trades places with the one
# before it.
proc stitch_chains { block flops chains } {
  set flops [lsort -integer -index 0 $flops]
  set count [llength $chains]
  set total [llength $flops]
  if { $count == 0 || $total < 2 * $count } {
    utl::error FLW 731 "Cannot cut $total scan flops into $count chains."
  }
  for { set index 0 } { $index < $count } { incr index } {
    set k [lindex $chains $index]
    set first [expr { $index * $total / $count }]
    set last [expr { ($index + 1) * $total / $count - 1 }]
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
    # With SCAN_GROUP_BY_CLOCK, the flops of one clock net (a clock gate's
    # output, or the clock itself) follow each other, in the order above, and
    # the groups in the order in which the chain first meets them. A link
    # between two gated subtrees sees their skew as a hold miss in shift; at
    # the top, links by place alone crossed subtrees at most flops.
    if { [info exists ::env(SCAN_GROUP_BY_CLOCK)] && $::env(SCAN_GROUP_BY_CLOCK) } {
      set by_clock [dict create]
      foreach flop $order {
        set clock [[[lindex $flop 2] findITerm CLK] getNet]
        dict lappend by_clock [expr { $clock eq "NULL" ? "" : [$clock getName] }] $flop
      }
      set order [concat {*}[dict values $by_clock]]
    }
    set end [expr { [llength $order] - 1 }]
    while { $end > 0 && [string match {*sync*stage1*} [[lindex $order $end 2] getName]] } {
      set order [lreplace $order $end-1 $end [lindex $order $end] [lindex $order $end-1]]
      incr end -1
    }
    if { [string match {*sync*stage1*} [[lindex $order end 2] getName]] } {
      utl::error FLW 734 "Scan chain $k can only end on a synchronizer's first stage."
    }

    # Flops fixed at their pins are dont_touch, which also bars new links.
    set from [port_net $block "scan_in\[$k\]"]
    foreach flop $order {
      set inst [lindex $flop 2]
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      set si [$inst findITerm SI]
      if { [$si getNet] != "NULL" } {
        $si disconnect
      }
      $si connect $from
      set from [output_net $block $inst]
      $inst setDoNotTouch $held
    }

    # The RTL ties scan_out low, and that tie goes once the port has its
    # chain. The last flop's output also feeds logic, so the port gets a
    # buffer of its own, placed at the flop.
    set port [$block findBTerm "scan_out\[$k\]"]
    set old [$port getNet]
    $port disconnect
    set last [lindex $order end 2]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$k]
    set port_net [odb::dbNet_create $block scan_out_net_$k]
    [$buffer findITerm A] connect $from
    [$buffer findITerm Y] connect $port_net
    $port connect $port_net
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED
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
    utl::info FLW 732 "Scan chain $k: [llength $order] flops, last [[lindex $order end 2] getName]."
  }
}

foreach { port chains } $domain_chains {
  if { ![dict exists $groups $port] } {
    utl::error FLW 735 "No scan flops clocked from $port."
  }
  stitch_chains $block [dict get $groups $port] $chains
}
if { [dict exists $groups ""] } {
  stitch_chains $block [dict get $groups ""] $other_chains
}

# The port buffers join the supply nets.
global_connect
