# Clock arrival of every port register from the mean, with extracted and with
# placement parasitics, by clock branch (the clock gate or the root above it)

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SSI_SPREAD_ODB) $::env(SSI_SPREAD_SDC)
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
source $::env(SSI_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

source [file join [file dirname [info script]] .. flow clock_branches.tcl]

# Offset of each port register's clock arrival from the mean at the slow corner
# The arrivals carry the SDC's 5% late derate, so the mean is taken over the
# same arrivals. With mean_clock_arrival (389.0 ps on route-12, the mean that
# signoff reports) the offsets came out about 32 ps larger than signoff's
# (bank_row[55] +99.1 against +67.4 ps); 5% of its 456.3 ps arrival is 22.8 ps
# of that, and the rest was not traced.
proc port_offsets {} {
  set ports [ssi_port_registers]
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set name [[$iterm getInst] getName]
    if {![dict exists $ports $name]} { continue }
    dict set arrivals $name [list [get_property $pin arrival_max_rise] [$iterm getNet]]
  }
  if {[dict size $arrivals] == 0} { error "clock_spread.tcl: no port registers found" }
  set sum 0.0
  dict for {name entry} $arrivals { set sum [expr {$sum + [lindex $entry 0]}] }
  set mean [expr {$sum / [dict size $arrivals]}]
  set offsets {}
  dict for {name entry} $arrivals {
    lassign $entry arrival net
    dict set offsets $name [list [expr {$arrival - $mean}] $net]
  }
  puts [format "mean clock arrival %.1f ps (derated), %d port registers" $mean [dict size $offsets]]
  return $offsets
}

read_spef $::env(SSI_SPREAD_SPEF)
set extracted [port_offsets]
estimate_parasitics -placement
set estimated [port_offsets]

set out [open $::env(SSI_SPREAD_OUT) w]
puts $out "register\textracted_ps\tplacement_ps\tleaf\tbranch"
dict for {name entry} $extracted {
  lassign $entry offset net
  puts $out [format "%s\t%.1f\t%.1f\t%s\t%s" $name $offset [lindex [dict get $estimated $name] 0] \
    [$net getName] [ssi_clock_branch $net]]
}
close $out
