# Clock arrival of every port register from the mean, with extracted and with
# placement parasitics, by clock branch (the clock gate or the root above it)

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SSI_SPREAD_ODB) $::env(SSI_SPREAD_SDC)
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
source $::env(SSI_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc clock_branch {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return root }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return [$inst getName] }
    set net [[$inst findITerm A] getNet]
  }
  error "clock_spread.tcl: more than 32 levels above [$net getName]"
}

# Offset of each port register's clock arrival from the mean at the slow corner
proc port_offsets {} {
  set mean [mean_clock_arrival clk slow]
  set ports {}
  foreach pin [concat [get_fanin -to [all_outputs] -startpoints_only -flat] \
    [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat]] {
    dict set ports [[[sta::sta_to_db_pin $pin] getInst] getName] 1
  }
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
    [$net getName] [clock_branch $net]]
}
close $out
