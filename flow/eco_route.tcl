# Detailed route of the nets that the repair ECO (flow/eco_repair.tcl) left
# without wires
#
# A session of its own: with the extraction and the timer of the repair still
# loaded, the router's 41 GB went to swap on route-12.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SSI_ECO_ROUTE_IN) $::env(SSI_ECO_SDC)

set drc_report $::env(SSI_ECO_ROUTE_DRC)
set route_args [list -output_drc $drc_report -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args
if {![design_is_routed]} { error "eco_route.tcl: unrouted nets after the detailed route" }

set violations 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*violation type:} $line]} { incr violations }
  }
  close $file
}
if {$violations > 0} { error "eco_route.tcl: $violations routing violations left (see $drc_report)" }
puts "eco_route.tcl: detailed route left no violation"

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(SSI_ECO_ROUTE_OUT)
