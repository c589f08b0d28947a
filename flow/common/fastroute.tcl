# Global routing resources
# Metal2 carries most pin access, so it keeps the most headroom for the detailed router. Metal3
# carries the nets out of the SRAM channels' ends. With 0.5 on Metal3 the partition's detailed
# routing converged in four iterations (run r07), so Metal3 gives up less of its capacity. At
# 0.35 global routing cleared the channels with room to spare (run r08).
set_global_routing_layer_adjustment Metal2 0.65
# A level may adjust Metal3 and Metal5 otherwise (GRT_METAL3_ADJUSTMENT, GRT_METAL5_ADJUSTMENT),
# see its configuration.
set_global_routing_layer_adjustment Metal3 [expr {[info exists ::env(GRT_METAL3_ADJUSTMENT)] ? $::env(GRT_METAL3_ADJUSTMENT) : 0.35}]
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 [expr {[info exists ::env(GRT_METAL5_ADJUSTMENT)] ? $::env(GRT_METAL5_ADJUSTMENT) : 0.15}]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
