# The platform gives M8 and M9 no resistance, which stops the drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1

# Inner nets named like a port
# A net that still carries a port's name after its port moved to a port
# buffer's net reads in the written Verilog as the port itself. On run
# route-21 the repair at global route left scan_out[9] and scan_out[22] on the
# nets from the chains' last flops to their port buffers, and the netlist
# showed two drivers on each port and a loop through its buffer.
set block [ord::get_db_block]
set renamed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$block findNet $name]
  if {$net eq "NULL" || [$bterm getNet] eq $net} { continue }
  set inner ssi_inner_[string map {[ _ ] _} $name]
  if {[$block findNet $inner] ne "NULL"} { error "final_pre.tcl: a net $inner already exists" }
  $net rename $inner
  incr renamed
  puts "final_pre.tcl: net $name, which its port has left, renamed $inner"
}
puts "final_pre.tcl: $renamed inner nets renamed"
