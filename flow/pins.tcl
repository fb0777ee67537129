# Signal pins on the south edge, byte lanes west to east around a control segment

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]

# Lanes and control
set lane_buses {rb_data 8 rb_emask 1 ln_data 8 ln_be 1}
set control_buses {
  rb_valid rb_ready rb_field rb_tag
  desc_valid desc_ready desc_data
  ln_valid ln_credit ln_addr ln_elem ln_tag
  flt_valid flt_tag flt_line
  cmp_valid cmp_fault cmp_tag cmp_elem
  clk rst_n
  reg_req reg_we reg_ack reg_addr reg_wdata reg_rdata
  scan_en scan_in scan_out
}
set lane_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> bus bit
  if {[dict exists $lane_buses $bus]} {
    set lane [expr {$bit / [dict get $lane_buses $bus]}]
    set lane_count [expr {max($lane_count, $lane + 1)}]
    dict set bits $bus $bit $name
  } elseif {$bus in $control_buses} {
    dict set bits $bus [expr {$bit eq "" ? 0 : $bit}] $name
  } else {
    error "pins.tcl: port $name belongs to no lane or interface"
  }
}

proc bus_bits {bits bus first count} {
  set names {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    if {[dict exists $bits $bus $bit]} { lappend names [dict get $bits $bus $bit] }
  }
  return $names
}

# West lanes, control, east lanes
set order {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
  if {$lane == $lane_count / 2} {
    foreach bus $control_buses {
      if {[dict exists $bits $bus]} {
        lappend order {*}[bus_bits $bits $bus 0 [dict size [dict get $bits $bus]]]
      }
    }
  }
  dict for {bus width} $lane_buses {
    lappend order {*}[bus_bits $bits $bus [expr {$lane * $width}] $width]
  }
}

# Spread evenly over the core's width, alternating M5 and M7, each on a track of its layer
set core [$block getCoreArea]
set west [$core xMin]
set pitch [expr {double([$core xMax] - $west) / [llength $order]}]
set south [[$block getDieArea] yMin]
set layers {{M5 {0.024 0.192}} {M7 {0.032 0.256}}}
foreach entry $layers {
  set layer [lindex $entry 0]
  lassign [[$block findTrackGrid [$tech findLayer $layer]] getGridX] origin next
  set tracks($layer) [list $origin [expr {$next - $origin}]]
}
set index 0
foreach name $order {
  lassign [lindex $layers [expr {$index % 2}]] layer size
  lassign $tracks($layer) origin step
  set x [expr {round($west + ($index + 0.5) * $pitch)}]
  set x [expr {$origin + round(double($x - $origin) / $step) * $step}]
  place_pin -pin_name $name -layer $layer -pin_size $size \
    -location [list [expr {double($x) / $micron}] [expr {double($south) / $micron}]] \
    -force_to_die_boundary
  incr index
}
puts "Pins: [llength $order] on the south edge, $lane_count lanes"
