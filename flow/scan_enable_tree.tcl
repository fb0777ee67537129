# Scan enable tree
#
# repair_design buffers a net by splitting its loads along the net's Steiner
# tree, which for scan_en's 14,900 pins across the die gave a chain 37
# buffers deep, 2.2 ns at SS (run route-21). Here the pins are split by
# location instead, halving the larger side of each box until a box holds at
# most SSI_SCAN_ENABLE_FANOUT pins, with a leaf buffer at each box's centre.
# The buffers of one level are grouped the same way, by at most
# SSI_SCAN_ENABLE_TRUNK_FANOUT, for the stronger trunk buffers above, and one
# trunk buffer at the centre of what is left takes the port's wire.
set block [ord::get_db_block]

# Items are {x y iterm}; returns lists of at most $limit items
proc scan_enable_split {items limit} {
  if {[llength $items] <= $limit} { return [list $items] }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [scan_enable_split [lrange $sorted 0 $half-1] $limit] \
                 [scan_enable_split [lrange $sorted $half end] $limit]]
}

proc scan_enable_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}

# The loads: every input pin that the port's net or its buffers reach. The
# scan ports get their port buffers after the clock tree.
set root [[$block findBTerm scan_en] getNet]
set loads {}
set old_buffers {}
set nets [list $root]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend old_buffers $inst
      lappend nets [[$inst findITerm Y] getNet]
    } else {
      lappend loads $iterm
    }
  }
}

# Old buffers out, loads onto the root
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $root
}
foreach inst $old_buffers {
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$output ne "NULL" && $output ne $root && [llength [$output getITerms]] == 0} { odb::dbNet_destroy $output }
}

# Levels of buffers, leaves first
proc scan_enable_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "scan_enable_tree.tcl: no cell $name" }
  return $master
}
set leaf [scan_enable_master $::env(SSI_SCAN_ENABLE_BUFFER)]
set trunk [scan_enable_master $::env(SSI_SCAN_ENABLE_TRUNK)]
set items [lmap iterm $loads {scan_enable_location $iterm}]
set level 0
set made 0
set fanout $::env(SSI_SCAN_ENABLE_FANOUT)
set master $leaf
while {[llength $items] > 1} {
  incr level
  set next {}
  foreach group [scan_enable_split $items $fanout] {
    set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]]] / [llength $group])}]
    set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]]] / [llength $group])}]
    incr made
    set inst [odb::dbInst_create $block $master ssi_scan_enable_tree_${level}_$made]
    set net [odb::dbNet_create $block ssi_scan_enable_tree_net_${level}_$made]
    foreach item $group {
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect $net
    }
    [$inst findITerm Y] connect $net
    [$inst findITerm A] connect $root
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend next [list $x $y [$inst findITerm A]]
  }
  set items $next
  set fanout $::env(SSI_SCAN_ENABLE_TRUNK_FANOUT)
  set master $trunk
}
puts "scan_enable_tree.tcl: [llength $loads] loads, [llength $old_buffers] buffers removed, $made buffers in $level levels"
