# Bad copies of a routed ssi database, each of which must stop abstract.tcl

read_db $::env(SSI_VIEWS_ODB)
set block [ord::get_db_block]
set out $::env(SSI_VIEWS_FAULTS)

proc pin_shape {block name} {
  set pin [lindex [[$block findBTerm $name] getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  return [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc reshape {block name shape} {
  set bterm [$block findBTerm $name]
  odb::dbBPin_destroy [lindex [$bterm getBPins] 0]
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin {*}$shape
  $pin setPlacementStatus PLACED
}

# rb_data[0] one micron north of the edge
set first [pin_shape $block {rb_data[0]}]
lassign $first layer x0 y0 x1 y1
set step [$block getDbUnitsPerMicron]
reshape $block {rb_data[0]} [list $layer $x0 [expr {$y0 + $step}] $x1 [expr {$y1 + $step}]]
write_db $out/moved_pin.odb
reshape $block {rb_data[0]} $first

# rb_data[0] and rb_data[1] swapped
set second [pin_shape $block {rb_data[1]}]
reshape $block {rb_data[0]} $second
reshape $block {rb_data[1]} $first
write_db $out/swapped_pins.odb
reshape $block {rb_data[0]} $first
reshape $block {rb_data[1]} $second

# The eleventh flop of chain 5 taken into chain 6, from the traced scan table
set table [open $::env(SSI_VIEWS_OUT)/ssi_scan.csv]
foreach line [split [read $table] \n] {
  if {[string match {5,10,*} $line]} { set moved [lindex [split $line ,] 2] }
}
close $table
set inst [$block findInst $moved]
if {$inst eq "NULL"} { error "faults.tcl: no instance $moved" }
[$inst findITerm SI] connect [[$block findBTerm {scan_in[6]}] getNet]
write_db $out/broken_chain.odb
