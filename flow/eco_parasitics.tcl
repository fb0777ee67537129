# Extracted parasitics for the ECO stages (flow/eco.tcl, flow/eco_repair.tcl)
#
# With two corners loaded, extract_parasitics annotates no corner of the timer
# (105,918 unannotated drivers on route-10's final database, where the first
# form of the ECO stage judged every swap with pin loads alone). The extracted
# network therefore goes through a SPEF file, which read_spef gives to every
# corner, and the stage stops unless every driver with a load is annotated.
#
# ssi_eco_parasitics SPEF EXTRACT: with EXTRACT 1, extract the loaded database
# and write SPEF; with 0, read an existing SPEF of the same database.
proc ssi_eco_parasitics {spef_file extract} {
  set block [ord::get_db_block]
  if {$extract} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef_file
  }
  read_spef $spef_file
  # Drivers whose net reaches no load (the tree's dummy loads, unused inputs)
  # have no wire to extract and are not counted.
  sta::with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $text -> listed]} {
    error "eco_parasitics.tcl: no count of unannotated drivers in the annotation report: $text"
  }
  set unannotated {}
  set loadless 0
  set in_list 0
  foreach line [split $text \n] {
    if {[regexp {^Found \d+ unannotated drivers} $line]} { set in_list 1; continue }
    if {[regexp {^Found} $line]} { set in_list 0; continue }
    set name [string trim $line]
    if {!$in_list || $name eq ""} { continue }
    set slash [string last / $name]
    if {$slash < 0} {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} { error "eco_parasitics.tcl: unannotated driver $name is neither a pin nor a port" }
      set net [$bterm getNet]
    } else {
      set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} { error "eco_parasitics.tcl: unannotated driver $name is neither a pin nor a port" }
      set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
      if {$iterm eq "NULL"} { error "eco_parasitics.tcl: unannotated driver $name is neither a pin nor a port" }
      set net [$iterm getNet]
    }
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      incr loadless
    } else {
      lappend unannotated $name
    }
  }
  if {$listed != $loadless + [llength $unannotated]} {
    error "eco_parasitics.tcl: $listed unannotated drivers counted, [expr {$loadless + [llength $unannotated]}] read from the list"
  }
  if {[llength $unannotated] > 0} {
    error "eco_parasitics.tcl: [llength $unannotated] drivers with loads have no parasitics after read_spef $spef_file: [lrange $unannotated 0 9]"
  }
  puts "eco_parasitics.tcl: $loadless drivers without loads have no parasitics"
  puts "eco_parasitics.tcl: every driver annotated from $spef_file"
}
