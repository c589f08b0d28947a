# Global routing resources of the top
# Every partition blocks Metal1 to Metal5, so the strip alone carries the top's horizontal
# wiring. At its centre each of the 384 bits of the current set fans out to the 16 crossbar slots
# under the stream pins, and with the partition's reserves on Metal3 and Metal5 global routing
# asked for about 1.1 to 1.2 times the horizontal capacity there (run r14). The top keeps the
# platform's reserve of 5% on those layers and a smaller one on Metal2.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.05
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05

source $::env(PROJECT_FLOW)/acq_top/boundary_diodes.tcl
