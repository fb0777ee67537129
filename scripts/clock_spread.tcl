# Clock arrival of every port register from the mean (the latest over the
# slow and the fast corner), with extracted and with placement parasitics, by
# clock branch (the clock gate or the root above it)

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SSI_SPREAD_ODB) $::env(SSI_SPREAD_SDC)
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
source $::env(SSI_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

source [file join [file dirname [info script]] .. flow clock_branches.tcl]

# Offset of each port register's clock arrival from the mean of the port
# registers, as the clocks check takes it: midway between the early and the
# late arrival, at the slow and at the fast corner (ssi_clock_arrivals in
# flow/clock_branches.tcl). The form before took the slow corner's late
# arrival, 5% derate included, and read bank_row[55] at +99.1 ps on route-12
# against signoff's +67.4 ps with mean_clock_arrival's mean. Each register
# gets its latest offset over the corners, with its leaf net.
proc port_offsets {} {
  set ports [ssi_port_registers]
  set pins {}
  set nets {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set name [[$iterm getInst] getName]
    if {![dict exists $ports $name]} { continue }
    lappend pins $pin
    dict set nets $name [$iterm getNet]
  }
  if {[llength $pins] == 0} { error "clock_spread.tcl: no port registers found" }
  set arrivals [ssi_clock_arrivals $pins]
  set names [dict keys $nets]
  set offsets {}
  dict for {name offset} [ssi_clock_offsets $arrivals $names $names] {
    dict set offsets $name [list [lindex $offset 0] [dict get $nets $name]]
  }
  puts [format "%d port registers, arrivals at %s" [dict size $offsets] [join [dict keys $arrivals] {, }]]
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
