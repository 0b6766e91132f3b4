# SCAN FLOPS
# Each DFFHQN (DFFLQN) becomes the SDFH (SDFL) of the same drive and Vt, which
# stores and drives the same inverted value on QN, so no logic changes. The
# cell keeps its name, and its scan enable goes to scan_en. Any other flop has
# no scan twin, which stops the flow.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Flops with an asynchronous set or reset have no scan twin. Where a level
# names them in SCAN_UNSCANNED_CELLS (the reset synchronizers, which test_mode
# bypasses), they stay out of the chains; anywhere else they stop the flow.
set keep_out {}
if { [info exists ::env(SCAN_UNSCANNED_CELLS)] } {
  set keep_out $::env(SCAN_UNSCANNED_CELLS)
}

set swapped 0
set kept 0
set unscanned {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if { ![regexp {^(DFF|ASYNC|DHL|DLL)} $cell] } {
    continue
  }
  set listed 0
  foreach pattern $keep_out {
    if { [string match $pattern $cell] } {
      set listed 1
    }
  }
  if { $listed } {
    utl::info FLW 722 "Left out of scan: [$inst getName] ($cell)."
    incr kept
    continue
  }
  if { ![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $cell -> edge drive vt] } {
    lappend unscanned "[$inst getName] ($cell)"
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set scan [odb::dbInst_create $block $twin ${name}_scan_swap]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if { $net != "NULL" } {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}

utl::info FLW 720 "Scan swap: $swapped flops replaced by scan flops, $kept left out."
if { [llength $unscanned] > 0 } {
  utl::error FLW 721 "Flops without a scan twin: [lrange $unscanned 0 9]"
}

# CONSTRAINTS AGAIN
# Exceptions that name a swapped flop were dropped with the old instance, so
# the constraints are read again to bind them to the scan flop of that name.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
