# Scan flops in place of the plain ones, enables on scan_en

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# DFFHQNxN becomes SDFHxN of the same Vt. Both have only QN, so the chains invert.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFFHQx4_} $name]} {
    error "scan.tcl: [$inst getName] is $name, which has no scan twin"
  }
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} { error "scan.tcl: no SDFHx${drive}_ASAP7_75t_$vt" }
  # swapMaster refuses a master with other pins, so the flop is made again under its own name.
  set inst_name [$inst getName]
  set nets {}
  foreach term {D CLK QN} { lappend nets $term [[$inst findITerm $term] getNet] }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $inst_name]
  foreach {term net} [concat $nets [list SE $scan_enable]] {
    if {$net ne "NULL"} { [$inst findITerm $term] connect $net }
  }
  incr swapped
}

# Any other flop would be left out of the chains
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![regexp {^(SDFH|ICG)} [$master getName]]} {
    error "scan.tcl: [$inst getName] ([$master getName]) has no scan version"
  }
}
puts "Scan: $swapped flops swapped"
