# Global routing resources of the top
# Every partition blocks Metal1 to Metal5, so the strip alone carries the top's horizontal
# wiring. Metal2 keeps half its capacity for pin access, and Metal4 15%. With the crossbar placed
# bit by bit, 15% on Metal3 and Metal5 cleared overflow in five extra iterations, and the first
# pass of detailed routing left fewer violations than with 5% (7,590 against 11,795 with 60% of
# the pass done, trials on views of the partition before routing). Since the crossbar's entries
# are registered one cycle ahead (commit 3b1b471), the strip is full from x = 900 to 3,300 um,
# and with 15% the overflow at the strip's centre did not clear in 30 extra iterations (runs r27
# to r30). The two horizontal layers keep 10%.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.10
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.10

source $::env(PROJECT_FLOW)/acq_top/boundary_diodes.tcl
