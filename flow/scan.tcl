# Tie cells of the logic, one a pin, ahead of the scan ties below
repair_tie_fanout [lindex [get_lib_pins */TIELOx1_ASAP7_75t_[lindex $flow_vts 0]/L] 0]
repair_tie_fanout [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_[lindex $flow_vts 0]/H] 0]

# Scan flops

# scan_replace fails on ASAP7, so each flop is rebuilt here as the scan flop of the same edge, drive and Vt. The kit's
# scan flops have QN only, so a stitched chain inverts at every stage. SE and SI are tied low until the chains are
# stitched, by one tie cell for each 16 flops in name order, which keeps a tie net inside its module.
set block [ord::get_db_block]
set db [ord::get_db]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_[lindex $flow_vts 0]]
set flops [list]
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    lappend flops [list [$inst getName] $inst]
  }
}

set scan_count 0
set tie_nets [list]
foreach entry [lsort -dictionary -index 0 $flops] {
  lassign $entry name flop
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} [[$flop getMaster] getName] -> edge drive vt]} {
    error "$name is a [[$flop getMaster] getName], which has no scan twin"
  }
  if {$scan_count % 16 == 0} {
    set tie_name scan_tie_[expr {$scan_count / 16}]
    set tie_net [odb::dbNet_create $block ${tie_name}_low]
    [[odb::dbInst_create $block $tie_master $tie_name] findITerm L] connect $tie_net
    lappend tie_nets $tie_net
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  set scan [odb::dbInst_create $block $scan_master ${name}__scan]
  foreach pin {CLK D QN} {
    set net [[$flop findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $tie_net
  [$scan findITerm SI] connect $tie_net
  odb::dbInst_destroy $flop
  $scan rename $name
  incr scan_count
}
foreach tie_net $tie_nets {
  $tie_net setDoNotTouch 1
}
puts "scan: $scan_count flops replaced by scan flops"
