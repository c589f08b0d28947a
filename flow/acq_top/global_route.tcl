# Global routing resources of the top
# Every partition blocks Metal1 to Metal5, so the strip alone carries the top's horizontal
# wiring. Metal2 keeps half its capacity for pin access. Above it the top keeps 15%, less than
# the partition's reserves. With the crossbar placed bit by bit this cleared overflow in five
# extra iterations, and the first pass of detailed routing left fewer violations than with 5%
# (7,590 against 11,795 with 60% of the pass done, trials on views of the partition before routing).
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

source $::env(PROJECT_FLOW)/acq_top/boundary_diodes.tcl
