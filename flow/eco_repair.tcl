# Repair ECO on the routed database: buffers and sizing for slew, hold and setup
#
# The threshold-voltage swaps before this stage keep every route but can't
# mend a slew limit. Route-11's final database had 413 pins over 0.32 ns at SS,
# on long nets that the repair at global route had judged with estimated wires,
# so we repair here against the extraction. The changed nets lose their wires
# and get new guides, and flow/eco_route.tcl routes them.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SSI_ECO_REPAIR_IN) $::env(SSI_ECO_SDC)
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
source $::env(SSI_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] eco_parasitics.tcl]
# load_design sets no dont-use list. Without it, on route-12's database
# repair_design buffered 97 long wires with HB1xp67 delay cells, which
# DONT_USE_CELLS bars, judging them with wire load models, and after route-13's
# full route the worst setup path ran through two of them at 370 and 629 ps of
# slew (-491.1 ps). As in the tree stage (flow/post_cts.tcl), the HB delay
# cells are freed for the hold repair only.
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set report [open $::env(SSI_ECO_REPAIR_REPORT) w]
proc say {text} {
  puts $text
  puts $::report $text
  flush $::report
}

proc figures {label} {
  sta::find_timing
  # No fanout count: the design sets no fanout limit, and the count crashed
  # the timer on route-11's database
  say [format "%-28s setup %8.1f ps  hold %8.1f ps  slew %5d  cap %5d" $label \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# SSI_ECO_REPAIR_SPEF_IN, where given, is read in place of a new extraction of
# the same database
if {[env_var_exists_and_non_empty SSI_ECO_REPAIR_SPEF_IN]} {
  ssi_eco_parasitics $::env(SSI_ECO_REPAIR_SPEF_IN) 0
} else {
  ssi_eco_parasitics [file rootname $::env(SSI_ECO_REPAIR_REPORT)]_in.spef 1
}
figures "routed, before repair"

# Snapshot of every instance (master and place) and every net (its pins)
proc inst_key {inst} {
  lassign [$inst getLocation] x y
  return "[[$inst getMaster] getName] $x $y [$inst getOrient]"
}
proc net_key {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}
set inst_before {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} { continue }
  dict set inst_before [$inst getName] [inst_key $inst]
}
set net_before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  dict set net_before [$net getName] [net_key $net]
}

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
remove_fillers
global_route -start_incremental -allow_congestion

# repair_design judges every net it makes with wire load models (EST-0027).
# On route-15 it put 194 buffers on long nets, BUFx2 among them on register
# file read data nets, and after the whole route these carried the worst
# setup path (-61.1 ps, 190.6 ps of slew at a BUFx2 into 47.2 fF) while 329
# pins were over the slew limit again. With SSI_ECO_REPAIR_DESIGN = 0 the
# stage leaves it out: the pins over the limit go to the driver step-up and
# the net split below, which judge the extracted wires.
if {$::env(SSI_ECO_REPAIR_DESIGN)} {
  repair_design -slew_margin $::env(SSI_ECO_REPAIR_SLEW_MARGIN) -cap_margin $::env(SSI_ECO_REPAIR_CAP_MARGIN)
  figures "after repair_design"
} else {
  say "eco_repair.tcl: repair_design left out (SSI_ECO_REPAIR_DESIGN = 0)"
}

# Pins over the slew target: SSI_ECO_REPAIR_SLEW_MARGIN percent under the
# library's limit (SSI_ECO_REPAIR_SLEW_LIMIT, ps), since the nets that this
# stage changes are routed again after it. repair_design, where it runs,
# judges the nets that it changes with wire load models here (EST-0027), and
# on route-11's database it left 65 pins on long select nets (a BUFx5 into
# eight AO22 gates across the bank columns) that it saw as within the limit.
# The drivers of nets over the target step up in drive strength, each to the
# first equivalent cell of the same threshold voltage, outside
# DONT_USE_CELLS, that takes its output net and its input nets under the
# target with the extracted wires, or else to the one that leaves fewest pins
# over on them.
set slew_limit $::env(SSI_ECO_REPAIR_SLEW_LIMIT)
set slew_target [expr {$slew_limit * (1 - $::env(SSI_ECO_REPAIR_SLEW_MARGIN) / 100.0)}]
set_max_transition $slew_target [current_design]
figures [format "at a slew target of %.0f ps" $slew_target]
proc slew_violators {} {
  sta::with_output_to_variable text { report_check_types -max_slew -violators -digits 3 }
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} { lappend pins $pin }
  }
  if {[llength $pins] == 0 && [sta::max_slew_violation_count] > 0} {
    error "eco_repair.tcl: [sta::max_slew_violation_count] slew violations counted, none read from the report"
  }
  return [lsort -unique $pins]
}
proc drive_of {name} {
  if {![regexp {x(\d+)(p(\d+))?f?_ASAP7} $name -> whole - part]} { return 0 }
  return [expr {$whole + ($part eq "" ? 0 : "0.$part")}]
}
proc usable {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} { return 0 }
  }
  return 1
}
# Pins over the slew target on the nets of a cell (slew_max: the worst of
# rise and fall over the corners, in ps)
proc cell_nets_over {cell} {
  set over 0
  foreach net [get_nets -quiet -of_objects [get_pins -of_objects $cell]] {
    foreach pin [get_pins -quiet -of_objects $net] {
      set slew [get_property $pin slew_max]
      if {$slew eq ""} { error "eco_repair.tcl: no slew at [get_full_name $pin]" }
      if {$slew > $::slew_target} { incr over }
    }
  }
  return $over
}
set drivers {}
foreach pin_name [slew_violators] {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} { continue }
  set net [get_nets -of_objects $pin]
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net getSigType] eq "CLOCK"} { continue }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
    dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
  }
}
set upsized 0
foreach name [dict keys $drivers] {
  set cell [get_cells $name]
  set from [get_full_name [get_lib_cells -of_objects $cell]]
  set from_name [lindex [split $from /] end]
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $from_name -> vt]} { continue }
  # Cells of the same family (the name up to its drive strength), since
  # sta::find_equiv_cells crashed (signal 11) in a session where no resizer
  # command had run before it
  set candidates {}
  if {![regexp {^([A-Za-z0-9]+?)x[0-9p]+f?_ASAP7_75t_} $from_name -> family]} { continue }
  foreach equiv [get_lib_cells */${family}x*_ASAP7_75t_$vt] {
    set equiv_name [get_name $equiv]
    if {![regexp {^([A-Za-z0-9]+?)x[0-9p]+f?_ASAP7_75t_} $equiv_name -> equiv_family] || $equiv_family ne $family} { continue }
    if {![usable $equiv_name] || [drive_of $equiv_name] <= [drive_of $from_name]} { continue }
    lappend candidates [list [drive_of $equiv_name] $equiv_name]
  }
  set candidates [lsort -unique $candidates]
  set best_count [cell_nets_over $cell]
  set best $from_name
  foreach candidate [lsort -real -index 0 $candidates] {
    set target [lindex $candidate 1]
    replace_cell $cell [lindex [get_lib_cells */$target] 0]
    set count [cell_nets_over $cell]
    if {$count < $best_count} { set best_count $count; set best $target }
    if {$count == 0} { break }
  }
  replace_cell $cell [lindex [get_lib_cells */$best] 0]
  if {$best ne $from_name} {
    puts $::report "  slew: $name $from_name -> $best ($best_count pins over the target left on its nets)"
    incr upsized
  }
}
say "eco_repair.tcl: [dict size $drivers] drivers of nets over the slew target, $upsized stepped up"
figures "after driver step-up"

# A net still over the limit at the strongest driver is split: the half of its
# loads farther from the driver gets a buffer of its own, at their centre or
# part of the way there (SSI_ECO_REPAIR_SPLIT_AT). One split a net in each
# round of the stage: the split net keeps its extracted wire to the far loads
# until it is routed again, so the timer still sees its near loads over the
# limit (on route-11's database, 4 of the 8 pins of the one net split); the
# extraction after the route gives the true figure. On route-18 the first
# round's buffers at the far loads' centre left 52 pins over at SS, most on
# the long wire from the driver to the new buffer; the second round sets
# them half way.
set micron [[ord::get_db_block] getDbUnitsPerMicron]
set split_cell [lindex [get_lib_cells */$::env(SSI_ECO_REPAIR_SPLIT_CELL)] 0]
if {$split_cell eq ""} { error "eco_repair.tcl: no cell $::env(SSI_ECO_REPAIR_SPLIT_CELL)" }
# Centre of the cell of a pin (a port's pin has no cell and is not split)
proc pin_xy {pin} {
  set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set split_at $::env(SSI_ECO_REPAIR_SPLIT_AT)
# A buffer at the centre of one load would shorten no wire: nets of one load
# are split only where the buffer stands short of it
set min_loads [expr {$split_at < 1 ? 1 : 2}]
# A second round of the stage names its buffers apart from the first's
set round_tag [expr {[env_var_exists_and_non_empty SSI_ECO_REPAIR_ROUND] && $::env(SSI_ECO_REPAIR_ROUND) > 1 ? "_r$::env(SSI_ECO_REPAIR_ROUND)" : ""}]
set split 0
set split_nets {}
foreach pin_name [slew_violators] {
  # Ports over the design-wide target (they have no library limit) are left
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} { continue }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} { continue }
  dict set split_nets [get_full_name $net] 1
}
foreach net_name [dict keys $split_nets] {
  set net [get_nets $net_name]
  set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
  set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
  if {[llength $drivers] != 1 || [llength $loads] < $min_loads} { continue }
  lassign [pin_xy [lindex $drivers 0]] dx dy
  set ranked {}
  foreach pin $loads {
    lassign [pin_xy $pin] x y
    lappend ranked [list [expr {abs($x - $dx) + abs($y - $dy)}] $x $y $pin]
  }
  set ranked [lsort -real -decreasing -index 0 $ranked]
  set far [lrange $ranked 0 [expr {max(1, [llength $ranked] / 2) - 1}]]
  set sx 0; set sy 0; set pins {}
  foreach entry $far {
    lassign $entry - x y pin
    set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}]
    lappend pins $pin
  }
  set index [incr split]
  # The buffer stands SSI_ECO_REPAIR_SPLIT_AT of the way from the driver to
  # the far loads' centre (1: at the centre)
  set bx [expr {($dx + $split_at * ($sx / double([llength $far]) - $dx)) / double($micron)}]
  set by [expr {($dy + $split_at * ($sy / double([llength $far]) - $dy)) / double($micron)}]
  insert_buffer -buffer_cell $split_cell -load_pins $pins -location [list $bx $by] \
    -buffer_name ssi_eco_split${round_tag}_$index -net_name ssi_eco_split${round_tag}_net_$index
  puts $::report "  split: $net_name, [llength $far] of [llength $loads] loads behind ssi_eco_split_$index"
}
say "eco_repair.tcl: $split nets split"
figures "after net split"
# Back to the limit. The design-wide limit stays set and also covers pins
# whose library gives none (on route-17's database 509 pins over it in this
# timer, against 502 before the target was set)
set_max_transition $slew_limit [current_design]
figures [format "at the slew limit of %.0f ps" $slew_limit]
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_iterations $::env(SSI_ECO_REPAIR_ITERATIONS) \
  -skip_last_gasp
set_dont_use $delay_cells
figures "after hold repair"
if {$::env(SSI_ECO_REPAIR_SETUP)} {
  repair_timing -setup -setup_margin $::env(SSI_ECO_REPAIR_SETUP_MARGIN) -max_iterations $::env(SSI_ECO_REPAIR_ITERATIONS) -skip_last_gasp
  figures "after setup repair"
}

# Port registers outside the clock window
# Port budgets count from the mean clock arrival at the registers, and every
# register on a port path must arrive within 5% of the period of it (46.875
# ps) at each corner. Arrivals are measured as the clocks check measures them
# (ssi_clock_arrivals, flow/clock_branches.tcl: midway between early and
# late, at the slow and the fast corner). Route-12's form of this step took
# the slow corner's late arrival against the mean of midway arrivals, counted
# 432 port registers outside 40 ps where sign-off counted 28 outside 46.875,
# and moved 15 of them to leaves that were in truth early.
# A port register outside SSI_ECO_CLOCK_WINDOW ps of the mean at either
# corner moves its clock pin to a leaf net of the same branch (below the same
# clock gate, or free), within SSI_ECO_CLOCK_REACH um of the register, whose
# registers arrive nearest the mean at both corners. The register stays in
# place.
# A late one with no such leaf lifts its leaf buffer: the buffer's input
# moves from the net of the tree buffer above it to that buffer's own input
# net, so that the leaf skips one buffer and its wire. On route-14,
# u_sequencer.bank_row[55] and bank 2's read_q hung on clkbuf_leaf_71_clk_regs,
# 58 um east of the buffer that drove it, at +50.7 and +49.2 ps at FF, with
# every tree buffer above them SL already. A leaf is lifted only where all
# its port registers are late by more than the window at some corner and
# none is early of the mean.
set clock_window $::env(SSI_ECO_CLOCK_WINDOW)
set clock_reach [expr {$::env(SSI_ECO_CLOCK_REACH) * $micron}]

source [file join [file dirname [info script]] clock_branches.tcl]

set clock_pins {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  dict set clock_pins [[$iterm getInst] getName] $iterm
}
set port_names {}
foreach name [dict keys [ssi_port_registers]] {
  if {[dict exists $clock_pins $name]} { lappend port_names $name }
}
set arrivals [ssi_clock_arrivals [all_registers -clock_pins]]
set offsets [ssi_clock_offsets $arrivals $port_names [dict keys $clock_pins]]
say "eco_repair.tcl: [llength $port_names] port registers, arrivals at [join [dict keys $arrivals] {, }]"

# Leaf nets by branch, with their registers' offsets (the mean of the
# registers on the leaf, at each extreme) and their driver's place. A
# register file's own leaf is left to it.
set leaf_regs {}
dict for {name iterm} $clock_pins {
  set net [$iterm getNet]
  if {$net eq "NULL"} { continue }
  dict lappend leaf_regs [$net getName] $name
}
# Largest distance (ps) from the mean over corners and over late and early
proc spread_of {late early} { return [expr {max(abs($late), abs($early))}] }
set leaves {}
dict for {net_name names} $leaf_regs {
  set net [$block findNet $net_name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { continue }
  set macro 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { set macro 1 }
  }
  if {$macro} { continue }
  set late 0.0; set early 0.0
  foreach name $names {
    lassign [dict get $offsets $name] l e
    set late [expr {$late + $l}]; set early [expr {$early + $e}]
  }
  set late [expr {$late / [llength $names]}]; set early [expr {$early / [llength $names]}]
  lassign [[$driver getInst] getLocation] x y
  dict lappend leaves [ssi_clock_branch $net] [list $net [spread_of $late $early] $x $y]
}

set rehung 0
set outside 0
set lift {}
foreach name $port_names {
  lassign [dict get $offsets $name] late early
  set spread [spread_of $late $early]
  if {$spread <= $clock_window} { continue }
  incr outside
  set clock_pin [dict get $clock_pins $name]
  set branch [ssi_clock_branch [$clock_pin getNet]]
  lassign [[$clock_pin getInst] getLocation] rx ry
  set best ""
  set best_offset $spread
  if {[dict exists $leaves $branch]} {
    foreach leaf [dict get $leaves $branch] {
      lassign $leaf net leaf_offset x y
      if {$net eq [$clock_pin getNet]} { continue }
      if {abs($x - $rx) + abs($y - $ry) > $clock_reach} { continue }
      if {$leaf_offset < $best_offset} {
        set best $net
        set best_offset $leaf_offset
      }
    }
  }
  if {$best eq "" || $best_offset > $clock_window} {
    say [format "  clock: %s at %+.1f to %+.1f ps from the mean, no leaf within reach" $name $early $late]
    if {$late > $clock_window} { dict set lift [[$clock_pin getNet] getName] 1 }
    continue
  }
  set from [[$clock_pin getNet] getName]
  $clock_pin disconnect
  $clock_pin connect $best
  incr rehung
  say [format "  clock: %s at %+.1f to %+.1f ps from the mean, from %s to %s (its registers within %.1f ps of it)" \
    $name $early $late $from [$best getName] $best_offset]
}
say "eco_repair.tcl: $outside port registers outside $clock_window ps of the mean, $rehung moved to another leaf"

set lifted 0
foreach net_name [dict keys $lift] {
  set net [$block findNet $net_name]
  set lifts 1
  foreach name [dict get $leaf_regs $net_name] {
    if {[lsearch -exact $port_names $name] < 0} { continue }
    lassign [dict get $offsets $name] late early
    if {$late <= $clock_window || $early < 0} { set lifts 0 }
  }
  # Only between tree buffers: the buffer skipped keeps other loads, and the
  # net the leaf moves to is driven by a tree buffer, not by a clock gate,
  # whose x1 drive would then take two large buffers and their wires
  set leaf_driver [$net getFirstOutput]
  set above "NULL"
  set target "NULL"
  set input "NULL"
  if {$leaf_driver ne "NULL"} {
    set leaf [$leaf_driver getInst]
    set input [$leaf findITerm A]
  }
  if {$lifts && $input ne "NULL" && [string match BUF* [[$leaf getMaster] getName]]} {
    set above_net [$input getNet]
    set driver [$above_net getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]
        && [llength [$above_net getITerms]] > 2} {
      set above $driver
      set target [[[$above getInst] findITerm A] getNet]
      set top [expr {$target eq "NULL" ? "NULL" : [$target getFirstOutput]}]
      if {$top eq "NULL" || ![string match BUF* [[[$top getInst] getMaster] getName]]} { set target "NULL" }
    }
  }
  if {$target eq "NULL"} {
    say "  clock: leaf $net_name not lifted"
    continue
  }
  $input disconnect
  $input connect $target
  incr lifted
  say "  clock: leaf [$leaf getName] lifted from [$above_net getName] to [$target getName] (above [[$above getInst] getName])"
}
say "eco_repair.tcl: $lifted leaf buffers lifted one level"

# Cells that the repair added or resized are placed; the others stay
set free {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $inst_before $name] || [lindex [dict get $inst_before $name] 0] ne [[$inst getMaster] getName]} {
    lappend free $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
say "eco_repair.tcl: [llength $free] cells added or resized"
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Nets whose pins changed or moved lose their wires
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $inst_before $name] || [dict get $inst_before $name] ne [inst_key $inst]} {
    dict set moved $name 1
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  set name [$net getName]
  set changed [expr {![dict exists $net_before $name] || [dict get $net_before $name] ne [net_key $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      if {[dict exists $moved [[$iterm getInst] getName]]} { set changed 1; break }
    }
  }
  if {!$changed} { continue }
  # A register that the setup repair resized changes its clock leaf net too
  if {[$net getSigType] eq "CLOCK"} { say "eco_repair.tcl: clock net $name to route again" }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rerouted
}
say "eco_repair.tcl: [dict size $moved] cells added, resized or moved; $rerouted nets to route again"

global_route -end_incremental -allow_congestion
orfs_write_db $::env(SSI_ECO_REPAIR_OUT)
close $report
