# Aloe-LIC global route settings

# Route signals on M2 to M7 and the clock from M4, leaving M8 and M9 to the grid
set_routing_layers -signal M2-M7 -clock M4-M7

# Derate M2 and M3 most, where the cells' pins are reached
# With 0.40 and 0.25 the global route left M2 and M3 at 41% and 46% and M4 to M7 under 12%, and the detailed
# router's first pass ended with 21,243 violations after 38 minutes.
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4-M7 0.20
