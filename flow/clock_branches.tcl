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

# Clock arrival (ps) at each register clock pin in pins, at each corner that
# the session loads: midway between the early and the late arrival of the
# rising edge of clk, with the SDC's derates, which is how the clock window
# is measured at sign-off (one corner at a time there; the tags of the
# timer's paths tell the corners apart here). On route-14's database this
# gave u_sequencer.bank_row[55] +50.7 ps from the port registers' mean at the
# fast corner, the figure of the sign-off clocks check at FF. Returns
# {corner {instance arrival}}.
proc ssi_clock_arrivals {pins} {
  sta::find_timing
  set arrivals {}
  foreach pin $pins {
    set name [[[sta::sta_to_db_pin $pin] getInst] getName]
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        # A tag reads "INDEX CORNER ^MIN_OR_MAX clk ^ (clock prop) ..."
        if {![regexp {^\S+ (\S+) \S+ clk \^ \(clock prop\)} [$path tag] -> corner]} { continue }
        dict lappend times $corner [$path arrival]
      }
      $paths finish
    }
    if {[dict size $times] == 0} { error "clock_branches.tcl: no propagated clock arrival at [get_full_name $pin]" }
    dict for {corner values} $times {
      dict set arrivals $corner $name \
        [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2 * 1e12}]
    }
  }
  return $arrivals
}

# {instance {late early}}: offsets (ps) of the named registers from the mean
# arrival of the port registers, the latest and the earliest over the
# corners, from ssi_clock_arrivals. Every corner must time every port
# register.
proc ssi_clock_offsets {arrivals port_names names} {
  set offsets {}
  dict for {corner times} $arrivals {
    set sum 0.0
    foreach name $port_names {
      if {![dict exists $times $name]} { error "clock_branches.tcl: port register $name not timed at corner $corner" }
      set sum [expr {$sum + [dict get $times $name]}]
    }
    set mean [expr {$sum / [llength $port_names]}]
    foreach name $names {
      if {![dict exists $times $name]} { error "clock_branches.tcl: register $name not timed at corner $corner" }
      set offset [expr {[dict get $times $name] - $mean}]
      if {[dict exists $offsets $name]} {
        lassign [dict get $offsets $name] late early
        dict set offsets $name [list [expr {max($late, $offset)}] [expr {min($early, $offset)}]]
      } else {
        dict set offsets $name [list $offset $offset]
      }
    }
  }
  return $offsets
}
