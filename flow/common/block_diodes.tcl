# Antenna diodes at hardened blocks' pins
# A hardened block's view hides the wire behind its pins: OpenROAD's abstract of a partition has
# no antenna areas at all, and an SRAM's LEF gives its gates but not its own wire, which takes up
# to 41% of the antenna limit. The routers' antenna checks then pass nets that break the kit's
# rule in the GDS. A diode stands beside each gate that a block output drives and beside each
# block input, since a new route can move a fault to any of them (the rule is in block_pins.tcl).
# A level may leave out block inputs on nets whose pins span less than BLOCK_DIODE_MIN_SPAN um
# (default 0, every net). Each level sources this before global routing; cells that later
# repairs put on a block's nets get their diodes by the antenna ECO on the routed top, which
# scripts/check_block_diodes.tcl drives.
source [file join [file dirname [info script]] block_pins.tcl]
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode eq "NULL"} { utl::error FLW 953 "The platform has no sg13g2_antennanp." }
set dbu [$block getDbUnitsPerMicron]
set min_span [expr {[info exists ::env(BLOCK_DIODE_MIN_SPAN)] ? $::env(BLOCK_DIODE_MIN_SPAN) : 0}]

set blocks 0
foreach macro [$block getInsts] {
  if {[[$macro getMaster] isBlock]} { incr blocks }
}
if {$blocks == 0} { utl::error FLW 955 "No hardened block to put antenna diodes at." }
set count 0
foreach entry [block_diode_pins $block [expr {$min_span * $dbu}] $dbu] {
  lassign $entry pin x y
  set inst [odb::dbInst_create $block $diode "block_diode_$count"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect [$pin getNet]
  incr count
}
utl::info FLW 952 "$count antenna diodes at the pins of $blocks hardened blocks: every gate that a block drives, and block inputs on nets of $min_span um and more"

# Legal positions for the diodes only
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match block_diode_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement
