# Bank and line word registers held at their places during global placement

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# Register files, bank registers and line word registers by query
set srams [dict create]
set bank_registers [dict create]
set word_registers [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [plain_name $inst]
  if {[$master isBlock]} {
    if {[regexp {^u_transpose_buffer\.g_bank\[(\d+)\]\.} $name -> bank]} { dict set srams $bank $inst }
    continue
  }
  if {![$master isSequential]} { continue }
  if {[regexp {^u_transpose_buffer\.g_bank\[(\d+)\]\.u_bank\.(write_q|write_row_q|write_data_q|write_bytes_q|read_q|read_row_q)(\[|\$|$)} $name -> bank]} {
    dict lappend bank_registers $bank $inst
  } elseif {[regexp {^u_line_drain\.(word_data|lo_data)\[(\d+)\]} $name -> base bit]} {
    dict lappend word_registers [expr {$bit / 64}] $inst
  }
}
if {[dict size $srams] == 0} { error "anchors.tcl: no register files" }
if {[dict size $word_registers] != 8} { error "anchors.tcl: found [dict size $word_registers] line words, expected 8" }

# The placer takes a fixed cell as a terminal, so the select trees of a bank
# column are drawn to its write register below the register file, and a line
# word's selection to its pins. The cells are freed again after global
# placement (flow/scan_stitch.tcl), and the detailed placer spreads them.
set ::ssi_anchored {}
set mouth [expr {round($::env(SSI_ANCHOR_MOUTH) * $micron)}]
dict for {bank sram} $srams {
  if {![dict exists $bank_registers $bank]} { error "anchors.tcl: no registers found for bank $bank" }
  set box [$sram getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {[$box yMin] - $mouth}]
  foreach inst [dict get $bank_registers $bank] {
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend ::ssi_anchored $inst
  }
}
set lane [expr {round($::env(SSI_ANCHOR_LANE) * $micron)}]
dict for {word registers} $word_registers {
  set x0 {}
  set x1 {}
  for {set bit [expr {$word * 64}]} {$bit < ($word + 1) * 64} {incr bit} {
    set port [$block findBTerm "ln_data\[$bit\]"]
    if {$port eq "NULL"} { error "anchors.tcl: no port ln_data\[$bit\]" }
    set pin_box [$port getBBox]
    if {$x0 eq {} || [$pin_box xMin] < $x0} { set x0 [$pin_box xMin] }
    if {$x1 eq {} || [$pin_box xMax] > $x1} { set x1 [$pin_box xMax] }
  }
  foreach inst $registers {
    $inst setLocation [expr {($x0 + $x1) / 2}] [expr {[$core yMin] + $lane}]
    $inst setPlacementStatus FIRM
    lappend ::ssi_anchored $inst
  }
}
puts "Anchors: [llength $::ssi_anchored] registers held under [dict size $srams] register files and 8 line words"
