set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Metal2 carries the cells' pin access and is kept light. The global router
# counts no Metal5 track over a macro, although only the grid's straps take
# about a fifth of it there, so the channels' Metal5 is left underated: the
# detailed router can spread the mouths' wires over the macros. Metal5 carries
# few vias elsewhere. Metal3 at 0.20 left one track short in eight gcells at
# the channel mouths, where all the channels' horizontal wires meet, and the
# detailed router routed them clean, so 0.15 is nearer its real use.
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.0
