# Partition pins
source $::env(PROJECT_FLOW)/acq_partition/plan.tcl

source $::env(PROJECT_FLOW)/common/ports.tcl

# Pins evenly along an edge from one coordinate to another, on alternating layers
proc place_along {edge pins from to layers} {
  set block [ord::get_db_block]
  set die_ux [expr {[[$block getDieArea] xMax] / double([$block getDbUnitsPerMicron])}]
  set die_uy [expr {[[$block getDieArea] yMax] / double([$block getDbUnitsPerMicron])}]
  set count [llength $pins]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
  set index 0
  foreach pin $pins {
    set position [expr {$from + $index * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      south { set location [list [expr {round($position / 0.48) * 0.48}] 0]; set size {0.2 1.0} }
      north { set location [list [expr {round($position / 0.48) * 0.48}] $die_uy]; set size {0.2 1.0} }
      west  { set location [list 0 [expr {round($position / 0.42) * 0.42}]]; set size {1.0 0.2} }
      east  { set location [list $die_ux [expr {round($position / 0.42) * 0.42}]]; set size {1.0 0.2} }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# Sampler lanes, south
# Each lane's 14 pins sit at the centre of its share of the width, under the lane's logic.
set lane_pins [ports_named lane_samples]
set lanes [expr {[llength $lane_pins] / 14}]
set lane_width [expr {($core_ux - $core_lx) / $lanes}]
set lane_pitch 1.92
for {set lane 0} {$lane < $lanes} {incr lane} {
  set centre [expr {$core_lx + ($lane + 0.5) * $lane_width}]
  set pins [lrange $lane_pins [expr {$lane * 14}] [expr {$lane * 14 + 13}]]
  place_along south $pins [expr {$centre - 6.5 * $lane_pitch}] [expr {$centre + 6.5 * $lane_pitch}] {Metal2 Metal4}
}

# Pulser bus, west in and east out
# Bit i enters and leaves at the same height, spread over the lane region below the SRAMs, so the
# bus crosses no macro and lines up with the next partition across the channel.
set pulser_in [ports_named pulser_in]
set pulser_out [ports_named pulser_out]
set pulser_low [expr {$core_ly + 30.0}]
set pulser_high [expr {$lane_region_uy - 30.0}]
place_along west $pulser_in $pulser_low $pulser_high {Metal3 Metal5}
place_along east $pulser_out $pulser_low $pulser_high {Metal3 Metal5}

# Clock entry, north centre
set column_centre [expr {$sram_x + $sram_width / 2}]
place_pin -pin_name core_clk -layer Metal4 -location [list [expr {round($column_centre / 0.48) * 0.48}] $die_uy] \
  -pin_size {0.4 1.0} -force_to_die_boundary

# North bands beside the SRAM column
# The column blocks Metal1 to Metal4, so the pins to the top stand over the side bands. The register
# bus, control and test ports take the west band, the write index and read ports the east band, and
# the read data is shared out half to each.
set read_data [ports_named rd_data]
set read_half [expr {[llength $read_data] / 2}]
set west_band [concat \
  [ports_named {scan_in scan_out scan_en test_mode rst_n cap_run cap_resync cap_start}] \
  [ports_named {reg_req reg_write reg_addr reg_wstrb reg_wdata reg_ack reg_rdata}] \
  [lrange $read_data 0 [expr {$read_half - 1}]]]
set east_band [concat \
  [ports_named {wr_index wr_index_max wr_valid wr_all_synced overrun adc_fault}] \
  [ports_named {rd_strobe rd_index rd_valid}] \
  [lrange $read_data $read_half end]]
place_along north $west_band [expr {$core_lx + 10.0}] [expr {$sram_x - 20.0}] {Metal2 Metal4}
place_along north $east_band [expr {$sram_x + $sram_width + 20.0}] [expr {$core_ux - 10.0}] {Metal2 Metal4}

# Every port placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 921 "Port [$bterm getName] has no place in the plan."
  }
}
