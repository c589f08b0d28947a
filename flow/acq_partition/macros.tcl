# SRAM placement
source $::env(PROJECT_FLOW)/acq_partition/plan.tcl

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM)} { lappend srams [$inst getName] }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 3} {
  utl::error FLW 910 "Expected 3 SRAMs in the column, found [llength $srams]."
}

# ADC 0's SRAM lowest, nearest the lanes
foreach name $srams y $sram_y {
  place_macro -macro_name $name -location [list $sram_x $y] -orientation R0
  utl::info FLW 911 "SRAM $name at ($sram_x, $y) R0."
}
