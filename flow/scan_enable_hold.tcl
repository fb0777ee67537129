# Scan enable delayed at its root
#
# Mode func holds scan_en at 0, so the repairs of this flow never see its
# paths. Mode shift times them with the derates, and there its hold check runs
# from the mean clock arrival at the port to the latest register clock. Delay
# cells go in behind the scan_en port buffer, one at a time, until every
# corner has SSI_SCAN_ENABLE_MARGIN ps on those paths. A cell at the root
# delays the whole tree alike, which shift's 5 ns period easily carries.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set delay_cell [lindex [get_lib_cells */HB4xp67_ASAP7_75t_L] 0]
if {$delay_cell eq ""} { error "scan_enable_hold.tcl: no HB4xp67_ASAP7_75t_L cell" }
set buffer_cell [lindex [get_lib_cells */$::env(SSI_PORT_BUFFER_CELL)] 0]
if {$buffer_cell eq ""} { error "scan_enable_hold.tcl: no $::env(SSI_PORT_BUFFER_CELL) cell" }

proc scan_enable_hold_slack {} {
  set ends [find_timing_paths -from [get_ports scan_en] -path_delay min -group_path_count 1]
  if {[llength $ends] == 0} { error "scan_enable_hold.tcl: no hold path from scan_en" }
  return [get_property [lindex $ends 0] slack]
}

unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
unset_dont_use $delay_cell
set inserted 0
set slack [scan_enable_hold_slack]
puts [format "Scan enable hold: %.1f ps before the delay cells" $slack]
while {$slack < $::env(SSI_SCAN_ENABLE_MARGIN)} {
  if {$inserted >= $::env(SSI_SCAN_ENABLE_CELLS)} {
    error [format "scan_enable_hold.tcl: %.1f ps after %d delay cells" $slack $inserted]
  }

  # The root is the net behind the port buffer and any single cells after it
  set net [[$block findBTerm scan_en] getNet]
  set stage NULL
  while {1} {
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }]
    if {[llength $loads] != 1} { break }
    set master [[[lindex $loads 0] getInst] getMaster]
    if {![string match BUF* [$master getName]] && ![string match HB* [$master getName]]} { break }
    set stage [[lindex $loads 0] getInst]
    set net [[$stage findITerm Y] getNet]
  }
  if {$stage eq "NULL"} { error "scan_enable_hold.tcl: scan_en has no port buffer" }
  lassign [$stage getLocation] x y
  incr inserted
  set location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
  insert_buffer -buffer_cell $delay_cell -net [get_nets [$net getName]] -location $location \
    -buffer_name ssi_scan_enable_delay_$inserted -net_name ssi_scan_enable_net_$inserted

  # The delay cell now drives the root net. It is weak, so a buffer goes in
  # behind it to drive the tree as the port buffer did (run route-21 had one
  # HB4xp67 into 16 loads).
  insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] -location $location \
    -buffer_name ssi_scan_enable_buffer_$inserted -net_name ssi_scan_enable_tree_$inserted
  estimate_parasitics -placement
  set slack [scan_enable_hold_slack]
  puts [format "Scan enable hold: %.1f ps after %d delay cells" $slack $inserted]
}
set_dont_use $delay_cell
report_checks -from [get_ports scan_en] -path_delay min -format full_clock_expanded -digits 1
set_case_analysis 0 [get_ports scan_en]
