# Top pins
# The partitions are placed first, since the pins line up with theirs.
source $::env(PROJECT_FLOW)/acq_top/partitions.tcl

set dbu [$block getDbUnitsPerMicron]
set die_ux [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_uy [expr {[[$block getDieArea] yMax] / double($dbu)}]
set partition [[ord::get_db] findMaster acq_partition]

source $::env(PROJECT_FLOW)/common/ports.tcl

# A partition pin's centre and layer, in the partition's own coordinates
proc partition_pin {master name} {
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} { utl::error FLW 941 "The partition has no pin $name." }
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
    [[$box getTechLayer] getName]]
}

# Pins evenly along the north edge, on alternating layers
proc place_north {pins from to} {
  set block [ord::get_db_block]
  set die_uy [expr {[[$block getDieArea] yMax] / double([$block getDbUnitsPerMicron])}]
  set count [llength $pins]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
  set index 0
  foreach pin $pins {
    set x [expr {round(($from + $index * $step) / 0.48) * 0.48}]
    set layer [expr {$index % 2 ? "Metal4" : "Metal2"}]
    place_pin -pin_name $pin -layer $layer -location [list $x $die_uy] -pin_size {0.2 1.0} -force_to_die_boundary
    incr index
  }
}

# Sampler lanes, south
# Each lane's pins stand straight under the partition pins that they feed.
set lane_pins [ports_named lane_samples]
set per_partition [expr {[llength $lane_pins] / 4}]
for {set part 0} {$part < 4} {incr part} {
  set origin [[$block findInst u_part$part] getLocation]
  set origin_x [expr {[lindex $origin 0] / double($dbu)}]
  for {set bit 0} {$bit < $per_partition} {incr bit} {
    lassign [partition_pin $partition "lane_samples\[$bit\]"] x y layer
    set port "lane_samples\[[expr {$part * $per_partition + $bit}]\]"
    place_pin -pin_name $port -layer $layer -location [list [expr {$origin_x + $x}] 0] -pin_size {0.2 1.0} \
      -force_to_die_boundary
  }
}

# Pulser bus, west into u_part0 and east out of u_part3
# Each bit keeps the height of its partition pins, so the bus runs straight through the row.
set west_y [expr {[lindex [[$block findInst u_part0] getLocation] 1] / double($dbu)}]
set east_y [expr {[lindex [[$block findInst u_part3] getLocation] 1] / double($dbu)}]
foreach port [ports_named pulser_in] {
  lassign [partition_pin $partition $port] x y layer
  place_pin -pin_name $port -layer $layer -location [list 0 [expr {$west_y + $y}]] -pin_size {1.0 0.2} \
    -force_to_die_boundary
}
foreach port [ports_named pulser_out] {
  lassign [partition_pin $partition $port] x y layer
  place_pin -pin_name $port -layer $layer -location [list $die_ux [expr {$east_y + $y}]] -pin_size {1.0 0.2} \
    -force_to_die_boundary
}

# North edge
# The stream sits at the centre above the crossbar, in two halves on either side of the clocks
# and resets. The core reset's synchronizer then stands beside the set buffer, the largest load of
# its tree. The AXI slave lies west of centre, the test ports east of it.
# The data pins go bit by bit, each bit of the 16 slots together. The crossbar then forms one bit
# column in one place, and only its entry bits cross the strip. In slot order every one of the
# 384 set bits ran to all 16 slots, and detailed routing did not converge at the centre (runs r15
# to r17).
set centre [expr {$die_ux / 2}]
set stream {}
for {set bit 0} {$bit < 12} {incr bit} {
  for {set slot 0} {$slot < 16} {incr slot} { lappend stream "out_tdata\[[expr {12 * $slot + $bit}]\]" }
}
lappend stream {*}[ports_named {out_tvalid out_tready out_tlast out_tuser}]
set half [expr {[llength $stream] / 2}]
place_north [lrange $stream 0 [expr {$half - 1}]] [expr {$centre - 320.0}] [expr {$centre - 20.0}]
place_north {rst_axi_n core_clk axi_clk rst_core_n} [expr {$centre - 10.0}] [expr {$centre + 10.0}]
place_north [lrange $stream $half end] [expr {$centre + 20.0}] [expr {$centre + 320.0}]
place_north [ports_named s_axi_.*] [expr {$centre - 900.0}] [expr {$centre - 400.0}]
place_north [ports_named {test_mode scan_en scan_in scan_out}] [expr {$centre + 400.0}] [expr {$centre + 900.0}]

# Every port placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 942 "Port [$bterm getName] has no place in the plan."
  }
}
