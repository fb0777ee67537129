# LEF abstract, pin order and scan chain tables, netlist and parasitics of a routed ssi

set odb_file $::env(SSI_VIEWS_ODB)
set out $::env(SSI_VIEWS_OUT)
set header "scripts/views/abstract.tcl from $::env(SSI_VIEWS_NOTE)"

# Typical libraries, so that the netlist keeps every cell with a timing view
foreach lib [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $odb_file
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

proc um {value} {
  return [format %.3f [expr {$value / $::micron}]]
}

# Order of the pin script's source
set pins_source [open $::env(SSI_VIEWS_PINS)]
set text [read $pins_source]
close $pins_source
foreach name {lane_buses control_buses} {
  if {![regexp "\nset $name \{(\[^\}\]*)\}" $text -> $name]} {
    error "abstract.tcl: no '$name' list in $::env(SSI_VIEWS_PINS)"
  }
}

# Signal pins against the source's order and the south edge
set signals {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
    error "abstract.tcl: port $name has [llength $pins] pins, not one shape"
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {$layer ni {M5 M7}} {
    error "abstract.tcl: port $name is on $layer, not M5 or M7"
  }
  if {[$box yMin] != [$die yMin] || [$box xMin] < [$die xMin] || [$box xMax] > [$die xMax]} {
    error "abstract.tcl: port $name at ([um [$box xMin]], [um [$box yMin]]) is off the south edge"
  }
  regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> bus bit
  if {[dict exists $lane_buses $bus]} {
    set lane [expr {$bit / [dict get $lane_buses $bus]}]
  } elseif {$bus in $control_buses} {
    set lane -
  } else {
    error "abstract.tcl: port $name is in neither list of the pin script"
  }
  lappend signals [list $name $bus [expr {$bit eq "" ? 0 : $bit}] $lane $layer \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}]]
}
set signals [lsort -integer -index 5 $signals]

set lane_count 0
foreach signal $signals {
  lassign $signal name bus bit lane
  if {$lane ne "-"} { set lane_count [expr {max($lane_count, $lane + 1)}] }
  dict set bits $bus $bit $name
}
set expected {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
  if {$lane == $lane_count / 2} {
    foreach bus $control_buses {
      if {![dict exists $bits $bus]} continue
      for {set bit 0} {$bit < [dict size [dict get $bits $bus]]} {incr bit} {
        lappend expected [dict get $bits $bus $bit]
      }
    }
  }
  dict for {bus width} $lane_buses {
    for {set bit [expr {$lane * $width}]} {$bit < ($lane + 1) * $width} {incr bit} {
      if {[dict exists $bits $bus $bit]} { lappend expected [dict get $bits $bus $bit] }
    }
  }
}
set index 0
foreach signal $signals {
  set name [lindex $signal 0]
  if {$name ne [lindex $expected $index]} {
    error "abstract.tcl: pin $index from the west is $name, the pin script puts [lindex $expected $index] there"
  }
  incr index
}
puts "Pins: [llength $signals] signal pins on the south edge in the pin script's order, $lane_count lanes"

# Pin order table
set interfaces {
  rb beats desc descriptors ln lines flt faults cmp completions
  reg registers scan scan clk clock rst reset
}
set table [open $out/ssi_pins.csv w]
puts $table "# $header"
puts $table "order,name,direction,interface,lane,layer,x_um,y_um"
set index 0
foreach signal $signals {
  lassign $signal name bus bit lane layer x y direction
  set prefix [lindex [split $bus _] 0]
  if {![dict exists $interfaces $prefix]} {
    error "abstract.tcl: port $name belongs to no interface"
  }
  puts $table [join [list $index $name $direction [dict get $interfaces $prefix] $lane $layer [um $x] [um $y]] ,]
  incr index
}
close $table

# Supply pins
foreach name {VDD VSS} {
  set shapes {}
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "abstract.tcl: no supply port $name" }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] { dict incr shapes [[$box getTechLayer] getName] }
  }
  if {[dict size $shapes] == 0} { error "abstract.tcl: supply port $name has no pin shape" }
  puts "Supply $name: [join [lmap {layer count} $shapes {list $count on $layer}] {, }]"
}

# Scan chains, traced from each scan_in through the SI pins of the scan flops.
# Buffers and inverters on the way are passed, so hold buffers do not break a chain.
proc chain_loads {net} {
  set flops {}
  set ports {}
  set nets [list [list $net 0]]
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net inverted
    foreach port [$net getBTerms] {
      if {[string match {scan_out*} [$port getName]]} { lappend ports [list [$port getName] $inverted] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^SDFH} $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend flops [list $inst $inverted]
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        set step [regexp {^INV} $master]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [list [$output getNet] [expr {$inverted ^ $step}]]
          }
        }
      }
    }
  }
  return [list $flops $ports]
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} { incr scan_flops }
}
set chains [open $out/ssi_scan.csv w]
puts $chains "# $header"
puts $chains "chain,position,instance,cell,x_um,y_um"
set traced 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$net eq "NULL"} { error "abstract.tcl: scan_in\[$chain\] is not connected" }
  set inverted 0
  set length 0
  set seen {}
  while 1 {
    lassign [chain_loads $net] flops ports
    if {[llength $flops] + [llength $ports] != 1} {
      error "abstract.tcl: chain $chain reaches [llength $flops] SI pins and [llength $ports] scan outputs after $length flops"
    }
    if {[llength $ports]} {
      lassign [lindex $ports 0] port step
      if {$port ne "scan_out\[$chain\]"} {
        error "abstract.tcl: chain $chain ends at $port"
      }
      set inverted [expr {$inverted ^ $step}]
      break
    }
    lassign [lindex $flops 0] inst step
    if {[dict exists $seen [$inst getName]]} { error "abstract.tcl: chain $chain loops" }
    dict set seen [$inst getName] 1
    lassign [$inst getLocation] x y
    puts $chains [join [list $chain $length [$inst getName] [[$inst getMaster] getName] [um $x] [um $y]] ,]
    set inverted [expr {$inverted ^ $step ^ 1}]
    incr length
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} { error "abstract.tcl: chain $chain stops at [$inst getName]" }
  }
  puts "Scan: chain $chain, scan_in\[$chain\] to scan_out\[$chain\], $length flops, [expr {$inverted ? "inverting" : "not inverting"}]"
  incr traced $length
}
close $chains
if {$traced != $scan_flops} {
  error "abstract.tcl: $traced of $scan_flops scan flops are on a chain"
}

# Abstract. Every layer the block uses is obstructed whole, except M8 and M9,
# which carry only the grid: M9 straps are the supply pins, and M8 is
# obstructed strap by strap so that the parent can drop vias onto the pins.
set straps {}
foreach name {VDD VSS} {
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
        lappend straps "     RECT  [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] ;"
      }
    }
  }
}
if {![llength $straps]} { error "abstract.tcl: no M8 straps in the grid" }

write_abstract_lef -bloat_occupied_layers $out/ssi.lef.raw
set raw [open $out/ssi.lef.raw]
set lines [split [read -nonewline $raw] \n]
close $raw
file delete $out/ssi.lef.raw
set kept {}
set section ""
foreach line $lines {
  if {[regexp {^  OBS$} $line]} {
    set section obstruction
  } elseif {$section ne "" && [regexp {^  END$} $line]} {
    lappend kept "    LAYER M8 ;" {*}$straps
    set section ""
  } elseif {$section ne "" && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
    set section [expr {$layer in {M8 M9} ? "dropped" : "obstruction"}]
  }
  if {$section ne "dropped"} { lappend kept $line }
}

# Abstract against the die and the pin rules
set size "SIZE [expr {[$die dx] / $micron}] BY [expr {[$die dy] / $micron}] ;"
if {[lsearch -exact $kept "  $size"] < 0} { error "abstract.tcl: the abstract has no '$size'" }
set pin ""
set section ""
set obstructed {}
foreach line $kept {
  if {[regexp {^  PIN (\S+)$} $line -> pin]} {
    dict set pin_layers $pin {}
  } elseif {[regexp {^  OBS$} $line]} {
    set section obstruction
  } elseif {[regexp {^  END} $line]} {
    set pin ""
    set section ""
  } elseif {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
    if {$pin ne ""} { dict lappend pin_layers $pin $layer }
    if {$section ne ""} { lappend obstructed $layer }
  } elseif {$pin ne "" && $pin ni {VDD VSS} && [regexp {RECT\s+\S+\s+(\S+)} $line -> y]} {
    if {$y != [$die yMin] / $micron} { error "abstract.tcl: pin $pin of the abstract is off the south edge" }
  }
}
if {[dict size $pin_layers] != [llength $signals] + 2} {
  error "abstract.tcl: the abstract has [dict size $pin_layers] pins for [llength $signals] signals and two supplies"
}
foreach signal $signals {
  lassign $signal name bus bit lane layer
  if {![dict exists $pin_layers $name] || [dict get $pin_layers $name] ne $layer} {
    error "abstract.tcl: pin $name is not on $layer in the abstract"
  }
}
foreach name {VDD VSS} {
  if {[lsort -unique [dict get $pin_layers $name]] ne "M9"} { error "abstract.tcl: supply pin $name is not on M9 alone" }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
  if {$layer ni $obstructed} { error "abstract.tcl: no obstruction on $layer" }
}
if {"M9" in $obstructed} { error "abstract.tcl: M9 is obstructed over its supply pins" }

set lef [open $out/ssi.lef w]
puts $lef "# $header"
puts $lef [join $kept \n]
close $lef

# Netlist without fill, taps and other cells that have no timing view
source $::env(SCRIPTS_DIR)/util.tcl
write_verilog -remove_cells [find_physical_only_masters] $out/ssi.v

# Parasitics as the flow's final report extracts them, where the database has
# no SPEF beside it. The kit's rules hold one process corner, so the one
# extraction serves SS, TT and FF.
if {![file exists $out/ssi.spef]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $out/ssi.spef
}
