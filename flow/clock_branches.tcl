# Clock branches and port registers, shared by flow/eco_repair.tcl and
# scripts/clock_spread.tcl

# Clock gate (or root) above a clock net, through tree buffers only
proc ssi_clock_branch {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return root }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return [$inst getName] }
    set net [[$inst findITerm A] getNet]
  }
  error "clock_branches.tcl: more than 32 levels above [$net getName]"
}

# Names of the registers that start a path to an output or end one from a
# data input
proc ssi_port_registers {} {
  set names {}
  foreach pin [concat [get_fanin -to [all_outputs] -startpoints_only -flat] \
    [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat]] {
    dict set names [[[sta::sta_to_db_pin $pin] getInst] getName] 1
  }
  return $names
}
