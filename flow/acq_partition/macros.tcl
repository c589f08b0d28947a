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
