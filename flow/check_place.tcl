# CI gate after global placement: constraints, macros and supplies

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

# Design and constraints
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {[info exists ::env(SSI_CHECK_ODB)]} {
  read_db $::env(SSI_CHECK_ODB)
} else {
  read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
}
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Every name in the SDC must match something, and OpenSTA only warns when one doesn't.
sta::redirect_string_begin
set sdc [expr {[info exists ::env(SSI_CHECK_SDC)] ? $::env(SSI_CHECK_SDC) : $::env(SSI_SDC)}]
set read_error [catch {read_sdc $sdc} message]
set sdc_log [sta::redirect_string_end]
if {$read_error} { fail "read_sdc: $message" }
foreach line [split $sdc_log "\n"] {
  if {[regexp {WARNING|ERROR} $line]} { fail "sdc: $line" }
}

# Unconstrained endpoints, unclocked registers, loops
sta::redirect_string_begin
check_setup -verbose
set setup_log [string trim [sta::redirect_string_end]]
if {$setup_log ne ""} {
  set lines [split $setup_log "\n"]
  fail "check_setup reports [llength $lines] lines, from: [join [lrange $lines 0 5] { | }]"
}

# Macros: fixed, inside the core, on the site grid, pins on M4 tracks, apart
set core [$block getCoreArea]
set die [$block getDieArea]
set site_width [[lindex [$block getRows] 0] getSpacing]
set tracks [$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
lassign [$tracks getGridY] track_origin track_next
set track_step [expr {$track_next - $track_origin}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} { fail "$name is not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0} { fail "$name is off the site grid" }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    set center [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {($center - $track_origin) % $track_step != 0} {
      fail "$name/[[$iterm getMTerm] getName] is off the M4 tracks"
      break
    }
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
if {![llength $macros]} { fail "no macros found" }

# Supplies: every supply pin on a net of its kind, and each grid whole
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      if {[incr unconnected] <= 5} { fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net" }
    }
  }
}
if {$unconnected > 5} { fail "[expr {$unconnected - 5}] more supply pins unconnected" }

# Cells are not yet legal after global placement, so only the grid and the macros are traced.
foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL" || [llength [[$block findNet $net] getBTerms]] == 0} {
    fail "$net has no block pins"
  } elseif {[catch {check_power_grid -net $net -floorplanning} whole] || !$whole} {
    fail "$net grid is broken: $whole"
  }
}

if {[llength $failures]} {
  puts "check_place: [llength $failures] failures"
  exit 1
}
puts "check_place: constraints, [llength $macros] macros and supplies pass"
