# Delay cells in front of hold endpoints that repair_timing leaves
#
# The resizer can stall on a few endpoints and pass over them again and again
# (run place-5; at global route of run route-11 it held bank 7's write_row_q[4]
# at -43.3 ps for most of its 2,000 iterations). Each endpoint under half the
# hold margin gets a delay cell in front of its own pin, as long as its setup
# slack covers the cell, in up to SSI_HOLD_MEND_PASSES passes with the
# parasitics estimated again after each (estimate: -placement or
# -global_routing). The HB delay cells fall under the platform's *xp* bar, so
# they are freed for the step and barred again after it. Returns the number of
# cells inserted.
proc ssi_hold_mend {estimate prefix} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
  set mend_cell [lindex [get_lib_cells */HB4xp67_ASAP7_75t_L] 0]
  if {$mend_cell eq ""} { error "hold_mend.tcl: no HB4xp67_ASAP7_75t_L cell" }
  unset_dont_use $delay_cells
  set mended 0
  for {set pass 0} {$pass < $::env(SSI_HOLD_MEND_PASSES)} {incr pass} {
    set ends [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
      -slack_max [expr {$::env(HOLD_SLACK_MARGIN) * 0.5}]]
    if {[llength $ends] == 0} { break }
    # A timing query or an edit frees the path ends, so only their pins are kept
    set pins [lmap path_end $ends {get_property $path_end endpoint}]
    set inserted 0
    foreach pin $pins {
      if {[get_property $pin is_port]} { continue }
      if {[get_property $pin slack_max] < 120} { continue }
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
      set index [incr ::ssi_hold_mend_count($prefix)]
      insert_buffer -buffer_cell $mend_cell -load_pins $pin \
        -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
        -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
      incr mended
      incr inserted
    }
    puts "Hold mend pass $pass: [llength $pins] endpoints under half the margin, $inserted delay cells"
    if {$inserted == 0} { break }
    estimate_parasitics $estimate
  }
  set_dont_use $delay_cells
  return $mended
}
