# SRAM placement
source $::env(PROJECT_FLOW)/acq_partition/plan.tcl

# One SRAM for each ADC of four lanes, 14 sampler bits a lane
set lane_bits [llength [lsearch -all -glob [lmap bterm [$block getBTerms] { $bterm getName }] {lane_samples\[*}]]
set adcs [expr {$lane_bits / 14 / 4}]
if {[llength $srams] != $adcs || $adcs == 0} {
  utl::error FLW 910 "Expected $adcs SRAMs in the column for $lane_bits lane bits, found [llength $srams]."
}

# ADC 0's SRAM lowest, nearest the lanes
foreach name $srams y $sram_y {
  place_macro -macro_name $name -location [list $sram_x $y] -orientation R0
  utl::info FLW 911 "SRAM $name at ($sram_x, $y) R0."
}

# Soft blockages in the channels
# The placer otherwise fills a channel with unrelated logic, whose nets crowd the channel's ends. A
# strip of nine rows (34.02 um) under each upper SRAM stays open for its port, read data and test
# registers, about 12,500 um2 of cells at the placement density of 0.62. The rest of the channel is
# kept from global placement only, so that hold buffers and repair can still use it.
set port_strip [expr {9 * 3.78}]
for {set index 1} {$index < [llength $srams]} {incr index} {
  set lower_top [expr {[lindex $sram_y [expr {$index - 1}]] + $sram_height + $::env(MACRO_HALO_Y)}]
  set strip_bottom [expr {[lindex $sram_y $index] - $::env(MACRO_HALO_Y) - $port_strip}]
  if {$strip_bottom <= $lower_top} {
    utl::error FLW 912 "The channel under [lindex $srams $index] has no room beside its port strip."
  }
  set blockage [odb::dbBlockage_create $block \
    [expr {round(($sram_x - $::env(MACRO_HALO_X)) * $dbu)}] [expr {round($lower_top * $dbu)}] \
    [expr {round(($sram_x + $sram_width + $::env(MACRO_HALO_X)) * $dbu)}] [expr {round($strip_bottom * $dbu)}]]
  $blockage setSoft
  utl::info FLW 913 "Soft blockage from y = [format %.2f $lower_top] to [format %.2f $strip_bottom] um."
}
