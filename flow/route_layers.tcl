# Routing layers and the share of each layer's tracks that the global router
# leaves to the detailed router: signals on M2 to M7, clocks on M5 to M7.
# Sourced by every session that routes globally (flow/route.tcl,
# flow/route_slew.tcl), so that incremental routes see the same capacity.
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.3
set_global_routing_layer_adjustment M5-M7 0.15
