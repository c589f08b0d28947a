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

# The partition's view must have the outline that this configuration plans
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster acq_partition]
set view_size [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
if {abs([lindex $view_size 0] - $::env(PARTITION_WIDTH)) > 0.01 || abs([lindex $view_size 1] - $::env(PARTITION_HEIGHT)) > 0.01} {
  utl::error FLW 932 "The partition's view measures $view_size um, where $::env(PARTITION_WIDTH) x $::env(PARTITION_HEIGHT) is planned."
}

set x $::env(TOP_MARGIN)
foreach name $partitions {
  set inst [$block findInst $name]
  $inst setOrient R0
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($::env(TOP_MARGIN) * $dbu)}]
  $inst setPlacementStatus FIRM
  utl::info FLW 931 "Partition $name at ($x, $::env(TOP_MARGIN)) R0."
  set x [expr {$x + $::env(PARTITION_WIDTH) + $::env(PARTITION_CHANNEL)}]
}
