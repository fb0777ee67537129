# Scan chains stitched by placement, each running north and back south in its own stripe

# Flops behind a clock gate come about 100 ps after the free ones once the tree
# is built, and copies of a gate differ by tens of ps, so a chain hop into a
# later clock misses hold at SI (most of the scan misses after the tree in run
# route-5). Each stripe is therefore stitched through one gate copy's flops
# after another, then through its free flops, which leaves a hop between
# clocks only where a group ends.
proc clock_gate_of {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 24} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return {} }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return {} }
    set stage [$driver getInst]
    if {[string match ICG* [[$stage getMaster] getName]]} { return [$stage getName] }
    set iterm [$stage findITerm A]
    if {$iterm eq "NULL"} { return {} }
  }
  return {}
}

proc serpentine {flops} {
  set half [expr {[llength $flops] / 2}]
  return [concat \
    [lsort -integer -index 2 [lrange $flops 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 2 [lrange $flops $half end]]]
}

set block [ord::get_db_block]
set chain_count $::env(SSI_SCAN_CHAINS)
set chain_max $::env(SSI_CHAIN_MAX)

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y [clock_gate_of $inst]]
  }
}
set flop_count [llength $flops]
if {$flop_count > $chain_count * $chain_max} {
  error "scan_stitch.tcl: $flop_count flops exceed $chain_count chains of $chain_max"
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "scan_stitch.tcl: no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Equal stripes from west to east, gate groups first from south to north, then the free flops up the west half and back down the east half
set flops [lsort -integer -index 1 $flops]
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end [expr {($chain + 1) * $flop_count / $chain_count}]
  set stripe [lrange $flops $start [expr {$end - 1}]]
  set groups [dict create]
  set free {}
  foreach item $stripe {
    set gate [lindex $item 3]
    if {$gate eq {}} { lappend free $item } else { dict lappend groups $gate $item }
  }
  set starts {}
  dict for {gate items} $groups {
    set sum 0
    foreach item $items { incr sum [lindex $item 2] }
    lappend starts [list $gate [expr {$sum / [llength $items]}]]
  }
  set order {}
  set gated 0
  foreach entry [lsort -integer -index 1 $starts] {
    set items [dict get $groups [lindex $entry 0]]
    set order [concat $order [lsort -integer -index 2 $items]]
    incr gated [llength $items]
  }
  set order [concat $order [serpentine $free]]
  set start $end

  set previous [port_net $block "scan_in\[$chain\]"]
  foreach item $order {
    set inst [lindex $item 0]
    [$inst findITerm SI] connect $previous
    set previous [output_net $block $inst]
  }

  # The RTL ties scan_out low, so its tie cell is removed once the port moves to the chain.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port connect $previous
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
    set tie [[lindex [$tied getITerms] 0] getInst]
    if {[regexp {^TIE} [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tied
    }
  }
  puts "Scan: chain $chain has [llength $order] flops, $gated of them behind [dict size $groups] gates"
}

