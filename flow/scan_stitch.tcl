# Scan chains stitched by placement, each running north and back south in its own stripe

set block [ord::get_db_block]
set chain_count $::env(SSI_SCAN_CHAINS)
set chain_max $::env(SSI_CHAIN_MAX)

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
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

# Equal stripes from west to east, each chain running up its west half and back down the east half
set flops [lsort -integer -index 1 $flops]
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end [expr {($chain + 1) * $flop_count / $chain_count}]
  set stripe [lrange $flops $start [expr {$end - 1}]]
  set half [expr {[llength $stripe] / 2}]
  set order [concat \
    [lsort -integer -index 2 [lrange $stripe 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]]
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
  puts "Scan: chain $chain has [llength $order] flops"
}

source [file join [file dirname [info script]] clock_gates.tcl]

# repair_design skips a net under case analysis, which would leave scan_en driving
# every scan flop unbuffered. The case is lifted while its tree is built.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]

# New buffers onto the supplies
global_connect
