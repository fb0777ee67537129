# A buffer between every signal port and the logic behind it
#
# The flow buffers the ports at the start of global placement, when the scan
# ports are not yet connected: the chains are stitched after it. On route-10's
# final database 14 scan ports still met a flop directly (signoff electrical,
# port_buffers). Each signal port whose net reaches anything but one buffer
# gets a buffer of its own here, beside its pin; the detailed placement that
# follows in the stage legalizes it.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set port_buffer_master [[ord::get_db] findMaster $::env(SSI_PORT_BUFFER_CELL)]
if {$port_buffer_master eq "NULL"} { error "port_buffers.tcl: no cell $::env(SSI_PORT_BUFFER_CELL)" }
set core [$block getCoreArea]

proc is_port_buffer {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[string match BUF* [$master getName]] && [$master getType] eq "CORE"}]
}

set added 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $name eq "clk"} { continue }
  set iterms [$net getITerms]
  if {[llength [$net getBTerms]] != 1} {
    error "port_buffers.tcl: net [$net getName] of port $name reaches [llength [$net getBTerms]] ports"
  }
  if {[llength $iterms] == 0} { continue }
  if {[llength $iterms] == 1 && [is_port_buffer [lindex $iterms 0]]} { continue }

  set box [$bterm getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - round(2 * $micron), ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - round(1 * $micron), ([$box yMin] + [$box yMax]) / 2))}]
  set label [string map {[ _ ] _} $name]
  set inst [odb::dbInst_create $block $port_buffer_master ssi_port_buffer_$label]
  set inner [odb::dbNet_create $block ssi_port_net_$label]
  if {[$bterm getIoType] eq "INPUT"} {
    # Port -> buffer -> the loads
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $inner
  } elseif {[$bterm getIoType] eq "OUTPUT"} {
    # Logic -> buffer -> port
    $bterm disconnect
    $bterm connect $inner
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $inner
  } else {
    error "port_buffers.tcl: port $name is neither input nor output"
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr added
}
puts "port_buffers.tcl: $added ports buffered with $::env(SSI_PORT_BUFFER_CELL)"
global_connect
