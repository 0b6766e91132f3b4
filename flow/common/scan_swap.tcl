# SCAN FLOPS
# Each DFFHQN (DFFLQN) becomes the SDFH (SDFL) of the same drive and Vt, which
# stores and drives the same inverted value on QN, so no logic changes. The
# cell keeps its name, and its scan enable goes to scan_en. Any other flop has
# no scan twin, which stops the flow.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set unscanned {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if { ![regexp {^(DFF|ASYNC|DHL|DLL)} $cell] } {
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

utl::info FLW 720 "Scan swap: $swapped flops replaced by scan flops."
if { [llength $unscanned] > 0 } {
  utl::error FLW 721 "Flops without a scan twin: [lrange $unscanned 0 9]"
}
