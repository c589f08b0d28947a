# Scan flops
# Every flop becomes its scan twin here, ahead of the power grid, because scan_replace crashes on
# IHP once the grid is built. The chains are stitched after global placement (scan_stitch.tcl).
set_dft_config -max_chains $::env(SCAN_CHAINS) -clock_mixing no_mix
scan_replace

set flops 0
set scan_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_*df* $master]} { incr flops }
  if {[string match sg13g2_sdf* $master]} { incr scan_flops }
}
utl::info FLW 901 "Scan flops: $scan_flops of $flops flops."
