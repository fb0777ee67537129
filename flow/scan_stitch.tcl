# Clock gate copies, scan chains and the scan enable tree

# Channel blockages lifted by flow/regions.tcl for global placement go back
if {[info exists ::ssi_lifted_blockages]} {
  foreach box $::ssi_lifted_blockages {
    set blockage [odb::dbBlockage_create [ord::get_db_block] {*}$box]
    $blockage setSoft
  }
  puts "Regions: [llength $::ssi_lifted_blockages] soft blockages restored"
}

# Registers held by flow/anchors.tcl move freely again
if {[info exists ::ssi_anchored]} {
  foreach inst $::ssi_anchored { $inst setPlacementStatus PLACED }
  puts "Anchors: [llength $::ssi_anchored] registers freed"
}

source [file join [file dirname [info script]] clock_gates.tcl]

source [file join [file dirname [info script]] scan_chains.tcl]

# repair_design skips a net under case analysis, which would leave scan_en driving
# every scan flop unbuffered. The case is lifted while the rest is repaired,
# and scan_en gets a tree of its own first, since repair_design would buffer
# it as a chain.
source [file join [file dirname [info script]] scan_enable_tree.tcl]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]

# New buffers onto the supplies
global_connect
