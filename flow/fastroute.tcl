set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Metal2 carries the cells' pin access and is kept light. Metal3 and Metal5
# carry the macro channels, which are sized for 70% of their tracks.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.30
