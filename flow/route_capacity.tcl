# Global routing capacity by layer

# Metal2 and Metal3 carry most of the pin access, and a crowded Metal2 slows
# the detailed router most, so the lower layers keep more room in reserve.
# These are set here, not in FASTROUTE_TCL, because the placer reads that one
# and would inflate the cells by the same amounts.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
