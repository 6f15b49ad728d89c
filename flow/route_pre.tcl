# Aloe-LIC global route settings

# Route signals on M2 to M7 and the clock from M4, leaving M8 and M9 to the grid
set_routing_layers -signal M2-M7 -clock M4-M7

# Derate M2 most, where the cells' pins are reached
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3-M7 0.25
