# Register file clocks back on the register tree, then repair after the tree
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]

# Registers hung on a far leaf move to a near one
source [file join [file dirname [info script]] clock_reach.tcl]

# Gated registers balanced against the free ones, ahead of the register file clocks
if {$::env(SSI_CTS_BALANCE)} {
  source [file join [file dirname [info script]] cts_balance.tcl]
}

proc register_behind {iterm} {
  for {set depth 0} {$depth < 6} {incr depth} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} { return NULL }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} { return $inst }
    set iterm NULL
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set iterm $input; break }
    }
    if {$iterm eq "NULL"} { return NULL }
  }
  return NULL
}

proc clock_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} { return $iterm }
  }
  error "post_cts.tcl: no clock pin on [$inst getName]"
}

proc pin_arrival {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}

# Banks west to east, pairs as the macro script placed them
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} { lappend banks [list [[$inst getBBox] xMin] $inst] }
}
set banks [lmap entry [lsort -integer -index 0 $banks] {lindex $entry 1}]
if {[llength $banks] % 2 != 0} { error "post_cts.tcl: odd number of register files" }
foreach bank $banks {
  foreach pin {wclk rclk} {
    if {[[$bank findITerm $pin] getNet] ne "NULL"} { error "post_cts.tcl: [$bank getName]/$pin is still connected" }
  }
}

# Leaf buffers of the free register tree: tree buffers that clock a register
# directly and have no clock gate above them
proc behind_gate {inst} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return 1 }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return 1 }
  }
  return 1
}
set leaf_buffers {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} { continue }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} { continue }
  foreach iterm [$output getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[[$iterm getMTerm] getName] eq "CLK" && [$master isSequential] && ![string match ICG* [$master getName]]} {
      if {![behind_gate $inst]} { lappend leaf_buffers $inst }
      break
    }
  }
}

# One leaf buffer per register file, in the channel beside its clock pins.
# The pair shared one buffer up to run route-5, and the 109 fF of two register
# files and the channel wire gave 73 to 92 ps of slew at SS even from BUFx24,
# against 60 ps. The clock pins sit 25.6 um up the channel, and a buffer of
# its own at the channel's foot still gave 108 to 115 ps on route-5's tree, so
# the buffer goes up to the pins and the tree net takes the channel wire.
set candidates {BUFx4_ASAP7_75t BUFx6f_ASAP7_75t BUFx8_ASAP7_75t BUFx12f_ASAP7_75t BUFx16f_ASAP7_75t BUFx24_ASAP7_75t}
set slew_limit $::env(SSI_SRAM_CLOCK_SLEW)
set reach [expr {round($::env(SSI_SRAM_CLOCK_REACH) * $micron)}]
set bank_report {}
foreach bank $banks {
  set box [$bank getBBox]
  set west [expr {[$bank getOrient] eq "MY"}]
  set channel [expr {round($::env(SSI_CHANNEL) * $micron)}]
  set centre [expr {$west ? [$box xMax] + $channel / 2 : [$box xMin] - $channel / 2}]
  set pin_box [[$bank findITerm rclk] getBBox]
  set x [expr {$centre - round(1.3 * $micron)}]
  set y [expr {[$pin_box yMin] - round(($west ? 0.5 : 1.0) * $micron)}]

  set read_register [register_behind [$bank findITerm raddr_in[0]]]
  set write_register [register_behind [$bank findITerm waddr_in[0]]]
  if {$read_register eq "NULL" || $write_register eq "NULL"} {
    error "post_cts.tcl: no address registers found for [$bank getName]"
  }
  set read_pin [$read_register getName]/[[[clock_iterm $read_register] getMTerm] getName]
  set write_pin [$write_register getName]/[[[clock_iterm $write_register] getMTerm] getName]

  # Free tree leaf nearest the buffer, and up to SSI_SRAM_CLOCK_LEVELS - 1 nets above it within reach
  set nearest NULL
  set nearest_distance 0
  foreach leaf $leaf_buffers {
    set leaf_box [$leaf getBBox]
    set distance [expr {abs([$leaf_box xMin] - $x) + abs([$leaf_box yMin] - $y)}]
    if {$nearest eq "NULL" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  if {$nearest eq "NULL"} { error "post_cts.tcl: no leaf buffer of the register tree" }
  set tree_nets {}
  set net [[$nearest findITerm Y] getNet]
  while {[llength $tree_nets] < $::env(SSI_SRAM_CLOCK_LEVELS)} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { break }
    set stage [$driver getInst]
    if {![string match BUF* [[$stage getMaster] getName]]} { break }
    set stage_box [$stage getBBox]
    set distance [expr {abs([$stage_box xMin] - $x) + abs([$stage_box yMin] - $y)}]
    if {[llength $tree_nets] > 0 && $distance > $reach} { break }
    set net NULL
    foreach input [$stage getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set net [$input getNet] }
    }
    if {$net eq "NULL"} { break }
    lappend tree_nets $net
  }
  if {$tree_nets eq {}} { error "post_cts.tcl: no tree buffer above [$nearest getName]" }
  set vt [lindex [split [[$stage getMaster] getName] _] end]

  set name [string map {. _ \\ {} [ _ ] _} [$bank getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $candidates end]_$vt] ssi_sram_clock_buffer_$name]
  set net [odb::dbNet_create $block ssi_sram_clock_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [lindex $tree_nets 0]
  [$buffer findITerm Y] connect $net
  foreach pin {wclk rclk} { [$bank findITerm $pin] connect $net }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} { continue }
    foreach boundary [$region getBoundaries] {
      if {[$boundary xMin] <= $x && $x < [$boundary xMax] && [$boundary yMin] <= $y && $y < [$boundary yMax]} {
        $group addInst $buffer
      }
    }
  }
  lappend bank_report [list $bank $buffer $vt $read_pin $write_pin $tree_nets]
}
detailed_placement
estimate_parasitics -placement

# Tree level and buffer size that bring each register file a little ahead of
# the earlier of its own read and write address registers, within the clock
# slew limit. The write registers sit behind the bank's write gate and came 50
# to 180 ps after the free read address registers on route-5's tree, where a
# clock at their mean left the read address inputs to hold repair. Every buffer
# moves to the same level before one parasitic estimate, since an estimate
# takes half a minute at this size.
foreach entry $bank_report {
  dict set best [lindex $entry 1] [list {} 1e9]
}
for {set level 0} {$level < $::env(SSI_SRAM_CLOCK_LEVELS)} {incr level} {
  set moved 0
  foreach entry $bank_report {
    lassign $entry bank buffer vt read_pin write_pin tree_nets
    if {$level < [llength $tree_nets]} {
      [$buffer findITerm A] connect [lindex $tree_nets $level]
      incr moved
    }
  }
  if {$moved == 0} { break }
  estimate_parasitics -placement
  foreach entry $bank_report {
    lassign $entry bank buffer vt read_pin write_pin tree_nets
    if {$level >= [llength $tree_nets]} { continue }
    foreach candidate $candidates {
      $buffer swapMaster [[ord::get_db] findMaster ${candidate}_$vt]
      set clock_pin [get_pins [$bank getName]/rclk]
      if {[get_property $clock_pin slew_max] > $slew_limit} { continue }
      set gap [expr {[get_property $clock_pin arrival_max_rise] - min([pin_arrival $read_pin], [pin_arrival $write_pin])}]
      set error [expr {abs($gap + $::env(SSI_SRAM_CLOCK_LEAD))}]
      if {$error < abs([lindex [dict get $best $buffer] 1] + $::env(SSI_SRAM_CLOCK_LEAD))} {
        dict set best $buffer [list [list [lindex $tree_nets $level] $candidate] $gap]
      }
    }
  }
}
foreach entry $bank_report {
  lassign $entry bank buffer vt read_pin write_pin tree_nets
  lassign [lindex [dict get $best $buffer] 0] net candidate
  if {$candidate eq ""} {
    puts "post_cts.tcl: no buffer keeps [$bank getName] within $slew_limit ps, so BUFx24 is kept"
    set net [lindex $tree_nets 0]
    set candidate [lindex $candidates end]
  }
  [$buffer findITerm A] connect $net
  $buffer swapMaster [[ord::get_db] findMaster ${candidate}_$vt]
}
estimate_parasitics -placement

puts "Register file clock arrival against its address registers (ps, placement parasitics)"
foreach entry $bank_report {
  lassign $entry bank buffer vt read_pin write_pin tree_nets
  set read_arrival [pin_arrival $read_pin]
  set write_arrival [pin_arrival $write_pin]
  set clock_pin [get_pins [$bank getName]/rclk]
  set arrival [get_property $clock_pin arrival_max_rise]
  puts [format "  %-48s %-19s %6.1f  slew %5.1f  read row %6.1f (%+6.1f)  write row %6.1f (%+6.1f)" \
    [$bank getName] [[$buffer getMaster] getName] $arrival [get_property $clock_pin slew_max] \
    $read_arrival [expr {$arrival - $read_arrival}] $write_arrival [expr {$arrival - $write_arrival}]]
}

# Port buffers for the ports that the scan stitching connected after the flow's own
source [file join [file dirname [info script]] port_buffers.tcl]
detailed_placement

# Port budgets follow the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
source $::env(SSI_SDC)
estimate_parasitics -placement
# Setup repair after the tree, ahead of hold repair, bounded in iterations.
# Up to run route-8 the setup misses after the tree were at the clock gate
# enables, where a repair gained about a picosecond a minute, and hold was
# repaired alone; route-8 left -216.6 ps at logic paths (the D2 grant, the D1
# bank decode) as well, which sizing and buffering can shorten.
if {$::env(SSI_CTS_SETUP_ITERATIONS) > 0} {
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  repair_timing -setup -skip_last_gasp -max_iterations $::env(SSI_CTS_SETUP_ITERATIONS) -verbose
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
}

# Hold repair after the tree
# The HB delay cells fall under the platform's *xp* bar, and hold repair
# needs far fewer of them than of buffers, so they are freed for this stage.
# The resizer can stall on a few endpoints and pass over them again and again
# (run place-5), so it is bounded by iterations, and the endpoints it leaves
# get delay cells of their own below.
if {$::env(SSI_CTS_REPAIR) ne "0"} {
  set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
  unset_dont_use $delay_cells
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  if {$::env(SSI_CTS_REPAIR) eq "hold"} {
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
      -max_buffer_percent $::env(SSI_HOLD_BUFFER_PERCENT) \
      -max_iterations $::env(SSI_HOLD_ITERATIONS) -verbose
  } else {
    repair_timing_helper -max_buffer_percent $::env(SSI_HOLD_BUFFER_PERCENT)
  }
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1

  # Endpoints that the repair leaves (RSZ-0064) get delay cells of their own
  set_dont_use $delay_cells
  source [file join [file dirname [info script]] hold_mend.tcl]
  ssi_hold_mend -placement ssi_hold_mend
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  detailed_placement
}

# Scan enable hold in shift, where no case analysis holds it
source [file join [file dirname [info script]] scan_enable_hold.tcl]
detailed_placement
