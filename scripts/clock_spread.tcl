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
proc port_offsets {} {
  set mean [mean_clock_arrival clk slow]
  set ports [ssi_port_registers]
  set offsets {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set name [[$iterm getInst] getName]
    if {![dict exists $ports $name]} { continue }
    dict set offsets $name [list [expr {[get_property $pin arrival_max_rise] - $mean}] [$iterm getNet]]
  }
  if {[dict size $offsets] == 0} { error "clock_spread.tcl: no port registers found" }
  puts [format "mean clock arrival %.1f ps, %d port registers" $mean [dict size $offsets]]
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
