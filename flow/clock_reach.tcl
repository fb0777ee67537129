# Registers hung on a far leaf move to a near one
#
# On route-10's tree (and route-11's, from the same placement) the tree
# builder hung bank 0's read_row_q[0] on a leaf buffer 86 um away among banks 5
# to 7, and that clock pin had 125.1 ps of slew at TT after the route (signoff
# clocks, limit 60 ps). A register whose clock pin lies more than
# SSI_CLOCK_SINK_REACH um (Manhattan) from its leaf buffer moves to the nearest
# leaf of the same tree (the same name after the leaf number) that drives free
# registers only; the repair after the tree then times it.

proc reach_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc reach_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Kept in a procedure so that its names do not reach the sourcing script
proc ssi_clock_reach {} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set sink_reach [expr {round($::env(SSI_CLOCK_SINK_REACH) * $micron)}]

  # Leaf buffers by tree: tree buffers whose net clocks registers and no gate
  set leaves [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match BUF* [[$inst getMaster] getName]]} { continue }
    if {![regexp {^clkbuf_leaf_\d+_(.+)$} $name -> tree]} { continue }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} { continue }
    set gated 0
    foreach iterm [$net getITerms] {
      if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} { set gated 1 }
    }
    if {$gated} { continue }
    dict lappend leaves $tree [list $inst [reach_centre [$inst getBBox]]]
  }
  if {[dict size $leaves] == 0} { error "clock_reach.tcl: no leaf buffer found (clock tree not built?)" }

  set moved 0
  foreach {tree members} $leaves {
    foreach member $members {
      lassign $member leaf leaf_at
      set net [[$leaf findITerm Y] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { continue }
        set inst [$iterm getInst]
        if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} { continue }
        set pin_at [reach_centre [$iterm getBBox]]
        if {[reach_distance $pin_at $leaf_at] <= $sink_reach} { continue }
        set best NULL
        set best_distance 0
        foreach other $members {
          lassign $other candidate candidate_at
          set distance [reach_distance $pin_at $candidate_at]
          if {$best eq "NULL" || $distance < $best_distance} {
            set best $candidate
            set best_distance $distance
          }
        }
        if {$best eq $leaf || $best_distance > $sink_reach} {
          puts [format "clock_reach.tcl: %s stays on %s (%.1f um), no leaf of %s within %.1f um" [$inst getName] \
            [$leaf getName] [expr {[reach_distance $pin_at $leaf_at] / double($micron)}] $tree $::env(SSI_CLOCK_SINK_REACH)]
          continue
        }
        $iterm disconnect
        $iterm connect [[$best findITerm Y] getNet]
        puts [format "clock_reach.tcl: %s from %s (%.1f um) to %s (%.1f um)" [$inst getName] [$leaf getName] \
          [expr {[reach_distance $pin_at $leaf_at] / double($micron)}] [$best getName] [expr {$best_distance / double($micron)}]]
        incr moved
      }
    }
  }
  puts "clock_reach.tcl: $moved registers moved to a nearer leaf"
}
ssi_clock_reach
