# Timing ECO on the routed database, by threshold-voltage swaps only
#
# The kit's R, L and SL cells of one function have the same outline and the
# same pin shapes; their LEF views differ only in the implant layers. A swap
# therefore keeps every route and via, and nothing is placed or routed again.
# Parasitics are extracted once from the routes and stay valid across swaps.
#
# Setup: cells on paths with negative setup slack move one step faster per
# pass (R to L, L to SL), the paths taken worst first, while the SL share of
# the standard cells stays under SSI_ECO_SLVT_MAX percent.
# Hold: cells on paths with negative hold slack move one step slower per pass
# (SL to L, L to R), each swap alone, where every path through the cell and
# through its drivers keeps SSI_ECO_SETUP_KEEP ps of setup slack. A setup swap
# is taken back where it takes a path through the cell under zero hold slack.
# Clock tree cells are never swapped by these passes, since a swap there moves
# the clock arrival of every register below them.
# Clock window (SSI_ECO_CLOCK = 1): before them, a port register whose clock
# arrives more than SSI_ECO_CLOCK_TARGET ps after the mean arrival of the port
# registers (the limit is 5% of the period, 46.875 ps) has the clock cells
# above it (buffers, clock gates) moved one step faster, nearest the register
# first, where every port register below the cell arrives at least
# SSI_ECO_CLOCK_FLOOR ps after that mean, so that none of them leaves the
# window on the early side. Arrivals are taken at each corner that the
# session loads (slow and fast), midway between the early and the late
# arrival of the rising edge with the SDC's derates, and a register's offset
# is its latest at any corner. Route-14's stage timed the slow corner's late
# arrival only; its final database met the window at SS and missed it at FF
# by 3.9 ps (u_sequencer.bank_row[55] at +50.7 ps), an offset that this
# measure gives to the tenth of a picosecond on the same database. On route-12
# a hold guard here kept two port registers out of the window (a swap above
# bank_row[55] also launches bank_row[1] earlier, hold -2.1 to -3.8 ps), so
# hold is left to:
# Hold by the capture clock (SSI_ECO_CLOCK = 1): after the hold passes, the
# clock cells above a register that still misses hold move one step faster
# where that lowers the total negative hold slack, keeps setup and keeps the
# port registers in the window.
# Hold by the launch clock (SSI_ECO_CLOCK = 1): then the clock cells above the
# launching register of an endpoint that still misses hold move one step
# slower, under the same conditions.
#
# Extraction drops the detailed router's patches from the wires (route-10's
# final database lost them, and the signoff routing check found 35,933 M2
# minimum-area markers), so this session writes no database. It writes the
# swaps to SSI_ECO_SWAPS, and flow/eco_apply.tcl makes them on the routed
# database as the router left it.
#
# Input: SSI_ECO_IN (a routed database with its SDC beside it); output:
# SSI_ECO_SWAPS and a report of every swap in SSI_ECO_REPORT.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SSI_ECO_IN) $::env(SSI_ECO_SDC)
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
source $::env(SSI_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]

# A database without routes is no input for this stage
set routed 0
set signal_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} { continue }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { continue }
  incr signal_nets
  if {[$net getWire] ne "NULL"} { incr routed }
}
if {$signal_nets == 0 || $routed < $signal_nets} {
  error "eco.tcl: [expr {$signal_nets - $routed}] of $signal_nets signal nets have no routes in $::env(SSI_ECO_IN)"
}
puts "eco.tcl: $routed of $signal_nets signal nets routed"

# With two corners loaded, extract_parasitics annotates no corner of the timer
# (flow/eco_parasitics.tcl). SSI_ECO_SPEF_IN, where given, is read in place of
# a new extraction of the same database (the stage writes its extraction
# beside its report).
source [file join [file dirname [info script]] eco_parasitics.tcl]
if {[info exists ::env(SSI_ECO_SPEF_IN)] && $::env(SSI_ECO_SPEF_IN) ne ""} {
  ssi_eco_parasitics $::env(SSI_ECO_SPEF_IN) 0
} else {
  ssi_eco_parasitics [file rootname $::env(SSI_ECO_REPORT)].spef 1
}

set report [open $::env(SSI_ECO_REPORT) w]
proc say {text} {
  puts $text
  puts $::report $text
}

proc timing_summary {label} {
  sta::find_timing
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set setup_tns [sta::total_negative_slack_cmd max]
  set hold_tns [sta::total_negative_slack_cmd min]
  say [format "%-22s setup %8.1f ps  TNS %10.1f ps   hold %8.1f ps  TNS %10.1f ps" $label \
    [expr {$setup * 1e12}] [expr {$setup_tns * 1e12}] [expr {$hold * 1e12}] [expr {$hold_tns * 1e12}]]
  return [list $setup $hold]
}

# Cells in the clock network: the tree buffers and inverters, the clock gates
# and anything else that drives a register clock pin
set clock_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] ne "CORE"} { continue }
  if {[string match ICG* [$master getName]]} { dict set clock_cells [$inst getName] 1; continue }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL"} { continue }
    if {[$net getSigType] eq "CLOCK"} { dict set clock_cells [$inst getName] 1; break }
    foreach sink [$net getITerms] {
      if {[[$sink getMTerm] getSigType] eq "CLOCK"} { dict set clock_cells [$inst getName] 1; break }
    }
  }
}
say "eco.tcl: [dict size $clock_cells] clock network cells kept as they are"

# Master of each swapped cell before the stage
set original {}
proc remember {name master} {
  if {![dict exists $::original $name]} { dict set ::original $name $master }
}

proc vt_of {name} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} { return $vt }
  return ""
}

proc count_slvt {} {
  set total 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isFiller]} { continue }
    set vt [vt_of [$master getName]]
    if {$vt eq ""} { continue }
    if {[string match TAPCELL* [$master getName]]} { continue }
    incr total
    if {$vt eq "SL"} { incr slvt }
  }
  return [list $slvt $total]
}

# One step of a cell's threshold voltage, or "" where there is none
proc vt_step {master_name direction} {
  set vt [vt_of $master_name]
  if {$vt eq ""} { return "" }
  set order {R L SL}
  set index [expr {[lsearch $order $vt] + $direction}]
  if {$index < 0 || $index >= [llength $order]} { return "" }
  set target [regsub "_ASAP7_75t_${vt}\$" $master_name "_ASAP7_75t_[lindex $order $index]"]
  if {[[ord::get_db] findMaster $target] eq "NULL"} { return "" }
  return $target
}

proc path_instances {path_end} {
  set names {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} { continue }
    set cell [get_cells -of_objects $pin]
    lappend names [get_full_name $cell]
  }
  return [lsort -unique $names]
}

# Worst setup slack (ps) of the paths through a cell and through the cells
# that drive its inputs
proc cell_setup_slack {name} {
  set worst 1e9
  set cells [list [get_cells $name]]
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction==input"] {
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      lappend cells [get_cells -of_objects $driver]
    }
  }
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell] {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
  }
  return $worst
}

# Worst hold slack (ps) of the paths through a cell
proc cell_hold_slack {name} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

set before [timing_summary "routed, before ECO"]
lassign [count_slvt] slvt total
say [format "eco.tcl: SL cells %d of %d (%.2f%%)" $slvt $total [expr {100.0 * $slvt / $total}]]

# Clock window passes
# Clock cells above a clock pin, nearest first
proc clock_cells_above {iterm} {
  set path {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { break }
    set cell [$driver getInst]
    lappend path [$cell getName]
    set next "NULL"
    foreach input [$cell getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} { continue }
      if {[[$input getMTerm] getName] in {CLK A}} { set next [$input getNet]; break }
    }
    set net $next
  }
  return $path
}
source [file join [file dirname [info script]] clock_branches.tcl]
set port_registers [ssi_port_registers]
# Clock pin of each port register, and the clock cells above it, nearest first
set port_clock_pins {}
set clock_path {}
set below {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set name [[$iterm getInst] getName]
  if {![dict exists $port_registers $name]} { continue }
  dict set port_clock_pins $name $pin
  set path [clock_cells_above $iterm]
  foreach cell $path { dict lappend below $cell $name }
  dict set clock_path $name $path
}
if {[dict size $port_clock_pins] == 0} { error "eco.tcl: no port registers found" }
# {name {late early}}: each port register's offset (ps) from the mean arrival
# of the port registers, the latest and the earliest over the corners
proc port_offsets {} {
  set arrivals [ssi_clock_arrivals [dict values $::port_clock_pins]]
  set ::offset_corners [dict keys $arrivals]
  set names [dict keys $::port_clock_pins]
  return [ssi_clock_offsets $arrivals $names $names]
}
proc late_offset {name} { return [lindex [dict get $::offsets $name] 0] }
proc window_summary {label offsets} {
  set late 0
  set early 0
  set worst -1e9
  set first 1e9
  dict for {name offset} $offsets {
    lassign $offset latest earliest
    if {$latest > 46.875} { incr late }
    if {$earliest < -46.875} { incr early }
    if {$latest > $worst} { set worst $latest }
    if {$earliest < $first} { set first $earliest }
  }
  say [format "%-22s port registers %d at %s: %d late and %d early of the 46.875 ps window, offsets %+.1f to %+.1f ps" \
    $label [dict size $offsets] [join $::offset_corners {, }] $late $early $first $worst]
}
# Worst hold slack and total negative hold slack (s)
proc hold_state {} {
  sta::find_timing
  return [list [sta::worst_slack_cmd min] [sta::total_negative_slack_cmd min]]
}
# Largest distance (ps) of a port register's clock from the mean
proc max_offset {offsets} {
  set worst 0
  dict for {name offset} $offsets {
    lassign $offset latest earliest
    set worst [expr {max($worst, $latest, -$earliest)}]
  }
  return $worst
}
set clock_rejected {}
set clock_target $::env(SSI_ECO_CLOCK_TARGET)
set floor $::env(SSI_ECO_CLOCK_FLOOR)
set offsets [port_offsets]
window_summary "clock, before ECO" $offsets
set clock_passes [expr {[env_var_equals SSI_ECO_CLOCK 1] ? $::env(SSI_ECO_CLOCK_PASSES) : 0}]
for {set pass 1} {$pass <= $clock_passes} {incr pass} {
  set swapped 0
  set seen {}
  foreach name [lsort -command {apply {{a b} {
      expr {[late_offset $b] < [late_offset $a] ? -1 : 1}}}} [dict keys $offsets]] {
    if {[late_offset $name] <= $clock_target} { break }
    foreach cell [dict get $clock_path $name] {
      if {[dict exists $seen $cell]} { break }
      if {[dict exists $clock_rejected $cell]} { continue }
      set earliest 1e9
      foreach other [dict get $below $cell] {
        set offset [lindex [dict get $offsets $other] 1]
        if {$offset < $earliest} { set earliest $offset }
      }
      # A cell higher up has these registers below it too
      if {$earliest < $floor} { break }
      set inst [$block findInst $cell]
      set from [[$inst getMaster] getName]
      set to [vt_step $from 1]
      if {$to eq ""} { continue }
      remember $cell $from
      replace_cell [get_cells $cell] [lindex [get_lib_cells */$to] 0]
      dict set seen $cell 1
      if {[vt_of $to] eq "SL"} { incr slvt }
      puts $::report [format "  clock pass %d: %s %s -> %s (%s at %+.1f ps, %d port registers below)" \
        $pass $cell $from $to $name [late_offset $name] [llength [dict get $below $cell]]]
      incr swapped
      break
    }
  }
  sta::find_timing
  set offsets [port_offsets]
  window_summary "clock pass $pass ($swapped)" $offsets
  if {$swapped == 0} { break }
}
timing_summary "after the clock window"

# Setup passes
set slvt_max [expr {int($::env(SSI_ECO_SLVT_MAX) / 100.0 * $total)}]
for {set pass 1} {$pass <= $::env(SSI_ECO_PASSES)} {incr pass} {
  set ends [find_timing_paths -path_delay max -slack_max 0 -sort_by_slack \
    -group_path_count $::env(SSI_ECO_PATHS) -endpoint_path_count 1]
  if {[llength $ends] == 0} { break }
  set names {}
  foreach path_end $ends { lappend names {*}[path_instances $path_end] }
  set swapped 0
  set seen {}
  foreach name $names {
    if {[dict exists $seen $name] || [dict exists $clock_cells $name]} { continue }
    dict set seen $name 1
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { continue }
    set from [[$inst getMaster] getName]
    set target [vt_step $from 1]
    if {$target eq ""} { continue }
    if {[vt_of $target] eq "SL" && $slvt >= $slvt_max} { continue }
    # A swap that would take a path through the cell under zero hold slack,
    # or further under it, is taken back.
    set hold_before [cell_hold_slack $name]
    remember $name $from
    replace_cell [get_cells $name] [lindex [get_lib_cells */$target] 0]
    set hold_after [cell_hold_slack $name]
    if {$hold_after < 0 && $hold_after < $hold_before} {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$from] 0]
      continue
    }
    if {[vt_of $target] eq "SL"} { incr slvt }
    puts $::report "  setup pass $pass: $name $from -> $target"
    incr swapped
  }
  timing_summary "setup pass $pass ($swapped)"
  if {$swapped == 0} { break }
}

# Hold margin: the hold passes and the hold clock passes below work against
# the SDC's hold uncertainty raised by SSI_ECO_HOLD_MARGIN ps, which is taken
# back before the last summary. Sign-off read route-22's final database at
# -2.2 ps of hold at FF where this timer read +0.2 ps.
set sdc_file [open $::env(SSI_SDC)]
set sdc_text [read $sdc_file]
close $sdc_file
if {![regexp {set_clock_uncertainty -hold (\S+) \[get_clocks clk\]} $sdc_text -> hold_uncertainty]} {
  error "eco.tcl: no hold uncertainty of clk in $::env(SSI_SDC)"
}
set_clock_uncertainty -hold [expr {$hold_uncertainty + $::env(SSI_ECO_HOLD_MARGIN)}] [get_clocks clk]
timing_summary "hold margin $::env(SSI_ECO_HOLD_MARGIN) ps"

# Hold passes
set keep $::env(SSI_ECO_SETUP_KEEP)
for {set pass 1} {$pass <= $::env(SSI_ECO_PASSES)} {incr pass} {
  set ends [find_timing_paths -path_delay min -slack_max 0 -sort_by_slack \
    -group_path_count $::env(SSI_ECO_PATHS) -endpoint_path_count 1]
  if {[llength $ends] == 0} { break }
  set names {}
  foreach path_end $ends { lappend names {*}[path_instances $path_end] }
  set swapped 0
  set seen {}
  foreach name $names {
    if {[dict exists $seen $name] || [dict exists $clock_cells $name]} { continue }
    dict set seen $name 1
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { continue }
    set from [[$inst getMaster] getName]
    set target [vt_step $from -1]
    if {$target eq ""} { continue }
    # Each swap is tried alone and taken back when a path through the cell
    # or through its driver would keep less than the setup margin, since the
    # cells of one path slow it together.
    remember $name $from
    replace_cell [get_cells $name] [lindex [get_lib_cells */$target] 0]
    if {[cell_setup_slack $name] < $keep} {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$from] 0]
      continue
    }
    if {[vt_of $from] eq "SL"} { incr slvt -1 }
    puts $::report "  hold pass $pass: $name $from -> $target"
    incr swapped
  }
  timing_summary "hold pass $pass ($swapped)"
  if {$swapped == 0} { break }
}

# Hold by the capture clock: a hold endpoint that the hold passes leave gets
# the clock cells above its register moved one step faster, nearest first,
# where the swap lowers the total negative hold slack, keeps the worst setup
# slack at or above min(its value before, 0) and takes no port register
# further from the mean than SSI_ECO_CLOCK_TARGET ps or than the farthest one
# before.
set hold_clock_passes [expr {[env_var_equals SSI_ECO_CLOCK 1] ? $::env(SSI_ECO_PASSES) : 0}]
# Hold by the launch clock: an endpoint that still misses hold gets the clock
# cells above its launching register moved one step slower, nearest first,
# under the same three conditions. On route-12's route with the window step
# at slow and fast, bank_row[10] launched 0.9 ps too early into bank 1's
# write_row_q[4]: its leaf's branch buffer clkbuf_4_7_0_clk_regs had gone SL
# for bank_row[55], the data path was RVT already, and the capture step found
# no swap that kept setup.
# hold_clock_passes SIDE: SIDE capture (faster cells above the endpoint's
# register) or launch (slower cells above the start point's register)
proc hold_clock_passes {side} {
  set direction [expr {$side eq "capture" ? 1 : -1}]
  set property [expr {$side eq "capture" ? "endpoint" : "startpoint"}]
  set rejected {}
  for {set pass 1} {$pass <= $::hold_clock_passes} {incr pass} {
    set ends [find_timing_paths -path_delay min -slack_max 0 -sort_by_slack -group_path_count 200 -endpoint_path_count 1]
    if {[llength $ends] == 0} { break }
    # The path ends die with the first swap: take their pins first
    set pins [lmap path_end $ends {get_property $path_end $property}]
    set swapped 0
    set seen {}
    foreach pin $pins {
      if {[get_property $pin is_port]} { continue }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set clock_pin [$inst findITerm CLK]
      if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} { continue }
      foreach cell [clock_cells_above $clock_pin] {
        if {[dict exists $seen $cell]} { break }
        if {[dict exists $rejected $cell]} { continue }
        set from [[[$::block findInst $cell] getMaster] getName]
        set to [vt_step $from $direction]
        if {$to eq ""} { continue }
        set hold_before [hold_state]
        set setup_before [sta::worst_slack_cmd max]
        set window_before [max_offset [port_offsets]]
        remember $cell $from
        replace_cell [get_cells $cell] [lindex [get_lib_cells */$to] 0]
        set hold_after [hold_state]
        set setup_after [sta::worst_slack_cmd max]
        set window_after [max_offset [port_offsets]]
        if {[lindex $hold_after 1] <= [lindex $hold_before 1] + 1e-14
            || $setup_after < min($setup_before, 0) - 1e-14
            || $window_after > max($::clock_target, $window_before) + 0.01} {
          replace_cell [get_cells $cell] [lindex [get_lib_cells */$from] 0]
          dict set rejected $cell 1
          continue
        }
        dict set seen $cell 1
        if {[vt_of $to] eq "SL"} { incr ::slvt }
        if {[vt_of $from] eq "SL"} { incr ::slvt -1 }
        puts $::report [format "  hold %s pass %d: %s %s -> %s (%s clock of %s)" \
          [expr {$side eq "capture" ? "clock" : "launch"}] $pass $cell $from $to $side [get_full_name $pin]]
        incr swapped
        break
      }
    }
    timing_summary "hold [expr {$side eq "capture" ? "clock" : "launch"}] pass $pass ($swapped)"
    if {$swapped == 0} { break }
  }
}
hold_clock_passes capture
hold_clock_passes launch
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk]
if {$hold_clock_passes > 0} { window_summary "clock, after ECO" [port_offsets] }

set after [timing_summary "routed, after ECO"]
lassign [count_slvt] slvt total
say [format "eco.tcl: SL cells %d of %d (%.2f%%)" $slvt $total [expr {100.0 * $slvt / $total}]]
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1
close $report

set swaps [open $::env(SSI_ECO_SWAPS) w]
set changed 0
dict for {name master} $original {
  set current [[[$block findInst $name] getMaster] getName]
  if {$current eq $master} { continue }
  puts $swaps "$name $current"
  incr changed
}
close $swaps
puts "eco.tcl: $changed cells to swap"
