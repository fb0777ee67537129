# Routing capacity by layer
# A quarter of every layer is held back, as the platform does. Run route-1
# held back only a tenth on M4 to M7, which the detailed router could not
# realize, so a global route is judged with the full quarter.
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7

# Clock nets at default width and spacing
# The tree builder gives every clock net below a gate a wide rule of its own
# (864 nets here). Where the route is congested the global router drops one
# such rule per round of iterations and starts the round again, which did not
# end in run route-2, so the rules are removed before the route.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "route_pre.tcl: wide rule removed from $ndr_nets clock nets"

# Congestion allowed for the whole stage
# Every later 'global_route -end_incremental' of the stage parses its own flags
# and clears -allow_congestion, so the incremental route after the power
# recovery stopped the stage with GRT-0116 in run route-2. The flag is added
# to every call of the stage.
if {[lsearch -exact $::env(GLOBAL_ROUTE_ARGS) -allow_congestion] >= 0} {
  rename ::global_route ::global_route_stock
  proc ::global_route {args} {
    if {[lsearch -exact $args -allow_congestion] < 0} { lappend args -allow_congestion }
    uplevel 1 [list ::global_route_stock {*}$args]
  }
}

# Repair at global route, bounded and with a setup margin
# The flow's repair after global route (SKIP_INCREMENTAL_REPAIR = 0) gives
# repair_timing no bound on its iterations, so each call of the stage gets
# SSI_GRT_REPAIR_ITERATIONS and no last-gasp pass. On route-10 the worst
# setup slack with global route parasitics was -83.5 ps, and signoff's
# extraction of the routed design gave -155.3 ps (the read return), 71.8 ps
# less, so the setup repair of this stage aims SSI_GRT_SETUP_MARGIN ps above
# zero.
source [file join [file dirname [info script]] hold_mend.tcl]
if {[info exists ::env(SSI_GRT_REPAIR_ITERATIONS)] && [info commands ::repair_timing_stock] eq ""} {
  rename ::repair_timing ::repair_timing_stock
  proc ::repair_timing {args} {
    if {[lsearch -exact $args -max_iterations] < 0} { lappend args -max_iterations $::env(SSI_GRT_REPAIR_ITERATIONS) }
    # The flow passes its own -setup_margin (0), which this one replaces
    set at [lsearch -exact $args -setup_margin]
    if {$at >= 0} { set args [lreplace $args $at [expr {$at + 1}]] }
    lappend args -setup_margin $::env(SSI_GRT_SETUP_MARGIN)
    if {[lsearch -exact $args -skip_last_gasp] < 0} { lappend args -skip_last_gasp }
    puts "route_pre.tcl: repair_timing $args"
    uplevel 1 [list ::repair_timing_stock {*}$args]
    # Hold endpoints that the repair leaves get delay cells of their own
    if {[lsearch -exact $args -setup] < 0} {
      report_worst_slack -min -digits 1
      puts "route_pre.tcl: [ssi_hold_mend -global_routing ssi_grt_hold_mend] delay cells in front of hold endpoints"
      report_worst_slack -min -digits 1
      report_worst_slack -max -digits 1
    }
  }
}

# Slew margin of the stage's repair_design (the flow's SLEW_MARGIN), for this
# stage only: extracted wires after the detailed route read slower than the
# global route's estimate
set ::env(SLEW_MARGIN) $::env(SSI_GRT_SLEW_MARGIN)
puts "route_pre.tcl: repair_design slew margin $::env(SLEW_MARGIN)%"
