# Block clock pins off the tree
# The tree builder would balance the SRAMs (or, at the top, the partitions) against the registers.
# Their clock pins are hung on the trunk after the tree is built, so that they are clocked ahead of
# the registers that talk to them.
set ::block_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] != "BLOCK"} {
    continue
  }
  foreach name $::env(BLOCK_CLOCK_PINS) {
    set pin [$inst findITerm $name]
    if {$pin == "NULL"} {
      continue
    }
    lappend ::block_clock_pins $pin
    $pin disconnect
  }
}
puts "Block clock pins taken off the tree: [llength $::block_clock_pins]"

# Trunks built ahead of the tree
if {[info exists ::env(CLOCK_TRUNK_TCL)]} {
  source $::env(CLOCK_TRUNK_TCL)
}
