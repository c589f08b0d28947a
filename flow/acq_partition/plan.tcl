# Partition plan: SRAM column and lane region
# The SRAMs, one an ADC, stand in a column at the north centre, pins facing south. Their top edges sit
# 0.8 um above a multiple of 6.9 um, where macro channels have routed cleanly before, and 67.52 um of
# channel lies between them for each SRAM's port and read data registers.
#
# A channel is closed to Metal2, Metal3 and Metal4 by the macros above and below it, so its nets leave
# on Metal3 and Metal5 at its two ends. After the adjustments of the global router, a gcell row of
# 7.2 um carries about 20 tracks there. The upper SRAM's port, read data and test registers have about
# 250 nets that leave the channel, 125 at each end, which fill 125 of the 188 tracks that a channel of
# 67.52 um offers at an end. The next step of the grid, 74.42 um, is more than the plan allows.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set die [$block getDieArea]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]

# SRAMs of the netlist, ADC 0's first
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM)} { lappend srams [$inst getName] }
}
set srams [lsort -dictionary $srams]

set sram_master [[ord::get_db] findMaster $::env(SRAM)]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set sram_channel 67.0
set sram_grid 6.9
set sram_grid_offset 0.8

set sram_x [expr {round((($core_lx + $core_ux) / 2 - $sram_width / 2) / 0.48) * 0.48}]
set sram_y {}
set top_limit $core_uy
foreach sram $srams {
  set top_edge [expr {floor(($top_limit - $sram_grid_offset) / $sram_grid) * $sram_grid + $sram_grid_offset}]
  set bottom [expr {round(($top_edge - $sram_height) * 1000) / 1000.0}]
  set sram_y [linsert $sram_y 0 $bottom]
  set top_limit [expr {$bottom - $sram_channel}]
}

# Lane region under the column
set lane_region_uy [expr {[lindex $sram_y 0] - $::env(MACRO_HALO_Y)}]
