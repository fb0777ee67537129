# Clock wires are estimated on M5, where the tree is routed
set_wire_rc -clock -layer M5

# Register file clock pins leave the clock net for the tree build.
# The tree builder would put them on a macro tree of their own, clocked apart
# from the address registers, so post_cts.tcl hangs them on the register tree.
set block [ord::get_db_block]
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} { continue }
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} { error "cts_pre.tcl: [$inst getName]/$pin is unconnected" }
    $iterm disconnect
    incr count
  }
}
puts "cts_pre.tcl: $count register file clock pins taken off the clock net"
