# Partition placement
# u_part0 to u_part3 stand west to east in a row, all R0, with plain channels between them.
set block [ord::get_db_block]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "acq_partition"} { lappend partitions [$inst getName] }
}
set partitions [lsort -dictionary $partitions]
if {$partitions ne {u_part0 u_part1 u_part2 u_part3}} {
  utl::error FLW 930 "Expected partitions u_part0 to u_part3, found $partitions."
}

set dbu [$block getDbUnitsPerMicron]
set x $::env(TOP_MARGIN)
foreach name $partitions {
  set inst [$block findInst $name]
  $inst setOrient R0
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($::env(TOP_MARGIN) * $dbu)}]
  $inst setPlacementStatus FIRM
  utl::info FLW 931 "Partition $name at ($x, $::env(TOP_MARGIN)) R0."
  set x [expr {$x + $::env(PARTITION_WIDTH) + $::env(PARTITION_CHANNEL)}]
}
