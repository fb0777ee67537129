# Liberty timing model of a routed ssi at one corner

set corner $::env(SSI_VIEWS_CORNER)
set out $::env(SSI_VIEWS_OUT)
set odb_file $::env(SSI_VIEWS_ODB)
set sdc_file $::env(SSI_VIEWS_SDC)
set spef_file $out/ssi.spef

# One corner a session. With several corners loaded, write_timing_model gives
# the fast model the slow corner's clock-to-output.
set libraries [dict get {ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]
foreach lib [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $odb_file

# The database's own constraints less the input drivers, the scan_en case and
# the derates. A driving cell on clk would be counted into every arc of the
# model. With scan_en free the model holds the shift paths beside the
# functional ones (SSI_VIEWS_FUNC_ONLY keeps the case, for comparison). The
# model leaves derates out anyway, and without them the clock figures below
# match its arcs.
set source [open $sdc_file]
set model_sdc [open $out/ssi_model_$corner.sdc w]
set drivers 0
foreach line [split [read $source] \n] {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    incr drivers
  } elseif {[regexp {^\s*set_timing_derate\s} $line]} {
    continue
  } elseif {[regexp {^\s*set_case_analysis\s.*scan_en} $line] && ![info exists ::env(SSI_VIEWS_FUNC_ONLY)]} {
    continue
  } else {
    puts $model_sdc $line
  }
}
close $source
close $model_sdc
if {$drivers == 0} { error "model.tcl: no input drivers found in $sdc_file, so the filter no longer matches it" }
read_sdc $out/ssi_model_$corner.sdc
read_spef $spef_file
set_propagated_clock [all_clocks]

# The model counts any source latency into its arcs
set_clock_latency -source 0 [all_clocks]

report_clock_latency -clocks clk -include_internal_latency -digits 1
source /opt/signoff/sdc.tcl
puts "Mean clock arrival at the registers: [format %.1f [mean_clock_arrival clk]] ps ($corner)"

write_timing_model -library_name ssi_$corner -cell_name ssi $out/ssi_$corner.lib.raw

# Supplies as power pins, not as the plain inputs that the writer makes of them
set raw [open $out/ssi_$corner.lib.raw]
set text [read $raw]
close $raw
file delete $out/ssi_$corner.lib.raw
if {![regexp {\n  nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
  error "model.tcl: no nom_voltage in the written model"
}
set supplies {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set type [$bterm getSigType]
  if {$type ni {POWER GROUND}} continue
  set name [$bterm getName]
  set plain "    pin(\"$name\") \{\n      direction : input;\n      capacitance : 0.0000;\n    \}\n"
  set power "    pg_pin(\"$name\") \{\n      voltage_name : $name;\n      pg_type : primary_[string tolower $type];\n    \}\n"
  if {[string first $plain $text] < 0} { error "model.tcl: no plain pin $name in the written model" }
  set text [string map [list $plain $power] $text]
  append supplies "  voltage_map ($name, [expr {$type eq "POWER" ? $voltage : 0.0}]);\n"
}
set text [string map [list "\n  nom_voltage " "\n$supplies  nom_voltage "] $text]

set lib [open $out/ssi_$corner.lib w]
puts $lib "/* scripts/views/model.tcl at $corner from $::env(SSI_VIEWS_NOTE) */"
puts -nonewline $lib $text
close $lib
