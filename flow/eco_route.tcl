# Detailed route of the nets that the repair ECO (flow/eco_repair.tcl) left
# without wires
#
# A session of its own: with the extraction and the timer of the repair still
# loaded, the router's 41 GB went to swap on route-12.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SSI_ECO_ROUTE_IN) $::env(SSI_ECO_SDC)

# SSI_ECO_ROUTE_ALL = 1: every signal and clock net loses its wires and the
# router starts from the global route guides, as the first detailed route did.
# The incremental route (SSI_ECO_ROUTE_ALL = 0, below) stopped three times on
# route-12 with DRT-1231 in its first pass, at a scan input whose M2 shape
# crosses the edge of a seven-gcell worker (x = 159.6 um) while its access
# points lie left of it. In a public copy of the router's source, the worker
# set-up (FlexDRWorker::initNet_term) raises DRT-1231 when a pin it takes in has
# no access point inside the worker's box. A full route never stopped there.
set block [ord::get_db_block]
if {[env_var_equals SSI_ECO_ROUTE_ALL 1]} {
  set stripped 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} { continue }
    odb::dbWire_destroy [$net getWire]
    incr stripped
  }
  puts "eco_route.tcl: the wires of all $stripped routed nets removed; full detailed route"
  set ::env(SSI_ECO_ROUTE_NEAR) -1
}

# Pins listed in the file SSI_ECO_ROUTE_STRIP (one a line, as DRT-1231 names
# them) lose their nets' wires. flow/eco_route.sh adds each pin at which an
# incremental route stops with DRT-1231 and runs the route again, since an
# untouched net at such a pin, routed again with the repaired ones, lets the
# router find the pin's access anew.
set strip_pins 0
if {[env_var_exists_and_non_empty SSI_ECO_ROUTE_STRIP] && [file exists $::env(SSI_ECO_ROUTE_STRIP)]} {
  set file [open $::env(SSI_ECO_ROUTE_STRIP)]
  foreach line [split [read $file] \n] {
    set name [string trim $line]
    if {$name eq "" || [string match #* $name]} { continue }
    set slash [string last / $name]
    if {$slash < 0} { error "eco_route.tcl: $name in $::env(SSI_ECO_ROUTE_STRIP) is not a pin" }
    set inst_name [string range $name 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $inst_name]] }
    if {$inst eq "NULL"} { error "eco_route.tcl: no instance $inst_name (from $::env(SSI_ECO_ROUTE_STRIP))" }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco_route.tcl: no net at $name" }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    puts "eco_route.tcl: [$net getName] at $name to route again"
    incr strip_pins
  }
  close $file
}
puts "eco_route.tcl: $strip_pins pins from SSI_ECO_ROUTE_STRIP"

# Neighbours of the repaired cells route again
# On route-12 the router stopped 12 minutes in with DRT-1231 (no access point)
# at a scan input of a register that the repair had not touched, two sites
# from a buffer that it had placed. A cell whose signal nets all lack wires is
# one the repair added, resized or moved; the cells within SSI_ECO_ROUTE_NEAR
# um of it in its row lose the wires of their signal nets too.
proc unrouted {net} {
  return [expr {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2}]
}
set rows {}
set changed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isFiller]} { continue }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  set nets 0
  set bare 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
    incr nets
    if {[unrouted $net]} { incr bare }
  }
  if {$nets > 0 && $bare == $nets} { lappend changed $inst }
}
if {$::env(SSI_ECO_ROUTE_NEAR) < 0} { set changed {} }
set near [expr {round($::env(SSI_ECO_ROUTE_NEAR) * [$block getDbUnitsPerMicron])}]
set neighbour_nets 0
foreach inst $changed {
  set box [$inst getBBox]
  foreach entry [dict get $rows [$box yMin]] {
    lassign $entry x0 x1 other
    if {$other eq $inst || $x1 < [$box xMin] - $near || $x0 > [$box xMax] + $near} { continue }
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} { continue }
      odb::dbWire_destroy [$net getWire]
      incr neighbour_nets
    }
  }
}
puts "eco_route.tcl: [llength $changed] repaired cells, $neighbour_nets nets of their neighbours to route again"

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
