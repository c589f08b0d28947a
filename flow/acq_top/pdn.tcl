# Top power grid
# The six VDD and six VSS taps on TopMetal2 (taps.tcl) are the top's only sources. The top feeds each partition
# only at the two ends of its TopMetal1 straps, through TopMetal2 straps along the partitions' north
# and south edges, so that the partition's own IR and EM runs see the whole vertical path.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set die_ux [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_uy [expr {[[$block getDieArea] yMax] / double($dbu)}]
set margin $::env(TOP_MARGIN)
set row_top [expr {$margin + $::env(PARTITION_HEIGHT)}]

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name top_grid -voltage_domains CORE

# Rails and straps over the top's own rows
# The TopMetal1 pitch divides the pitch of a partition and its channel sixteen times, so a VDD and
# VSS pair stands in the middle of every channel and margin and carries the supply between the
# die's edges and the partitions' edges. Every strap ties the rails under it, far closer than the
# strip's current density needs (specification, Rail ties in the strip).
set partition_pitch [expr {$::env(PARTITION_WIDTH) + $::env(PARTITION_CHANNEL)}]
set strap_pitch [expr {$partition_pitch / 16}]
set channel_centre [expr {$margin + $::env(PARTITION_WIDTH) + $::env(PARTITION_CHANNEL) / 2}]
set strap_offset [expr {fmod($channel_centre - 6.0 - $core_lx, $strap_pitch)}]
add_pdn_stripe -grid top_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top_grid -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch $strap_pitch -offset $strap_offset
# The strip's TopMetal2 carries the partitions' current from the north taps, so its straps are
# 12 um wide with 6.9 um between them, above the 5 um that the kit asks between wide lines
add_pdn_stripe -grid top_grid -layer TopMetal2 -width 12.0 -pitch 37.8 \
  -offset [expr {$row_top + 20.0 - $core_ly}]

# TopMetal2 along the die's south edge and along the partitions' south and north edges
# The kit asks 5 um between TopMetal2 lines that run together for more than 50 um where one is
# wider than 5 um, so each pair stands 5 um apart. Narrowing the edge straps to 5 um instead would
# have kept the landing points, but raised the top's drop from 0.48% to 0.68% on run r36's layout.
add_pdn_stripe -grid top_grid -layer TopMetal2 -width 8.0 -spacing 5.0 -pitch 1000.0 -number_of_straps 1 \
  -offset [expr {14.0 - $core_ly}]
# Offsets give the straps' centre lines. Both pairs lie wholly over the partitions' edges.
add_pdn_stripe -grid top_grid -layer TopMetal2 -width 10.0 -spacing 5.0 \
  -pitch [expr {$::env(PARTITION_HEIGHT) - 27.0}] -number_of_straps 2 -offset [expr {$margin + 6.0 - $core_ly}]

add_pdn_connect -grid top_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid top_grid -layers {TopMetal1 TopMetal2}

# Partitions
# Only vias join a partition's TopMetal1 pins to the TopMetal2 straps that cross their ends.
define_pdn_grid -name partition_grid -macro -cells acq_partition -voltage_domains CORE
add_pdn_connect -grid partition_grid -layers {TopMetal1 TopMetal2}
