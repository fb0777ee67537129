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
