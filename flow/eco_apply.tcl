# Threshold-voltage swaps of flow/eco.tcl made on the routed database, which
# this session loads without extracting parasitics so that the router's
# patches stay in the wires

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SSI_ECO_IN) $::env(SSI_ECO_SDC)

set block [ord::get_db_block]
set db [ord::get_db]
set swaps [open $::env(SSI_ECO_SWAPS)]
set count 0
foreach line [split [read $swaps] \n] {
  if {[string trim $line] eq ""} { continue }
  # Split on blanks, not as a Tcl list, which would take the backslashes out
  # of escaped names such as g_bank\[0\] (route-14's first apply stopped here)
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] != 2} { error "eco_apply.tcl: unreadable line '$line'" }
  lassign $fields name target
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco_apply.tcl: no instance $name" }
  set master [$db findMaster $target]
  if {$master eq "NULL"} { error "eco_apply.tcl: no master $target" }
  set from [$inst getMaster]
  if {[$from getWidth] != [$master getWidth] || [$from getHeight] != [$master getHeight]} {
    error "eco_apply.tcl: $name would change outline from [$from getName] to $target"
  }
  $inst swapMaster $master
  incr count
}
close $swaps
puts "eco_apply.tcl: $count cells swapped"

orfs_write_db $::env(SSI_ECO_OUT)
