# Register files along the north edge in mirrored pairs, west and east of the control column

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[lindex [$block getRows] 0] getSpacing]

# Banks in name order
set names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} { lappend names [$inst getName] }
}
if {[llength $names] < 2} { error "macros.tcl: found [llength $names] register files" }
set banks [lmap name [lsort -dictionary $names] {$block findInst $name}]
set master [[lindex $banks 0] getMaster]
set width [$master getWidth]
set height [$master getHeight]
set channel [expr {round($::env(SSI_CHANNEL) * $micron)}]

proc site_up {x origin site_width} {
  return [expr {$origin + int(ceil(double($x - $origin) / $site_width)) * $site_width}]
}

# Pair offsets from the start of a group: MY, channel, R0, then the next pair back to back
set pair_count [expr {([llength $banks] + 1) / 2}]
set west_pairs [expr {($pair_count + 1) / 2}]
proc group_offsets {pairs width channel site_width} {
  set offsets {}
  set cursor 0
  for {set pair 0} {$pair < $pairs} {incr pair} {
    set left [site_up $cursor 0 $site_width]
    set right [site_up [expr {$left + $width + $channel}] 0 $site_width]
    lappend offsets $left $right
    set cursor [expr {$right + $width}]
  }
  return [list $offsets $cursor]
}
lassign [group_offsets $west_pairs $width $channel $site_width] west_offsets west_span
lassign [group_offsets [expr {$pair_count - $west_pairs}] $width $channel $site_width] east_offsets east_span
set west_start [$core xMin]
set east_start [expr {[$core xMin] + (([$core xMax] - [$core xMin] - $east_span) / $site_width) * $site_width}]
if {$west_start + $west_span >= $east_start} {
  error "macros.tcl: core too narrow for [llength $banks] register files"
}
set slots {}
foreach offset $west_offsets { lappend slots [expr {$west_start + $offset}] }
foreach offset $east_offsets { lappend slots [expr {$east_start + $offset}] }

# Spread pairs evenly along the edge instead, each centred in its share, so
# that every bank column has room below its own register file
if {$::env(SSI_PAIR_SPREAD)} {
  set pair_width [expr {[lindex $west_offsets 1] + $width}]
  set share [expr {([$core xMax] - [$core xMin]) / $pair_count}]
  set slots {}
  for {set pair 0} {$pair < $pair_count} {incr pair} {
    set left [expr {[$core xMin] + $pair * $share + ($share - $pair_width) / 2}]
    set left [site_up $left [$core xMin] $site_width]
    lappend slots $left [expr {$left + [lindex $west_offsets 1]}]
  }
}

# Flush with the core's top, lowered until the M4 pins sit on M4 tracks
set tracks [$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
lassign [$tracks getGridY] track_origin track_next
set track_step [expr {$track_next - $track_origin}]
set pin [[lindex [[$master findMTerm wen_in] getMPins] 0] getGeometry]
set pin_center [expr {([[lindex $pin 0] yMin] + [[lindex $pin 0] yMax]) / 2}]
set y [expr {[$core yMax] - $height}]
set y [expr {$y - (($y + $pin_center - $track_origin) % $track_step + $track_step) % $track_step}]

# Place, pins facing the shared channel
set index 0
foreach inst $banks {
  set x [lindex $slots $index]
  set orientation [expr {$index % 2 ? "R0" : "MY"}]
  place_macro -macro_name [$inst getName] -orientation $orientation -exact \
    -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
  $inst setPlacementStatus FIRM
  incr index
}

# Keep logic out of each channel and its mouth, leaving room for buffers only
set mouth [expr {round(4.0 * $micron)}]
for {set pair 0} {$pair < $pair_count} {incr pair} {
  set left [expr {[lindex $slots [expr {2 * $pair}]] + $width}]
  set right [expr {$left + $channel}]
  if {2 * $pair + 1 < [llength $banks]} { set right [lindex $slots [expr {2 * $pair + 1}]] }
  set blockage [odb::dbBlockage_create $block $left [expr {$y - $mouth}] $right [$core yMax]]
  $blockage setSoft
}
puts "Macros: [llength $banks] register files in $pair_count pairs, top at [expr {double($y + $height) / $micron}] um"
