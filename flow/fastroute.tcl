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

# The macros' Metal4 is mostly their own supply stripes, which the global
# router takes as free tracks. The main route guides a few nets across them
# and the detailed router routed those clean on flow-14, but the ECO's
# reroute of nets guided over a macro left 34 shorts with the stripes. ECO
# sessions (ECO_OUTPUT set) therefore route no Metal4 across a macro. In the
# main route the same rule leaves no vertical track across the column, and
# the global router had not converged after 150 iterations (s13).
if { [info exists ::env(ECO_OUTPUT)] } {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      set_global_routing_region_adjustment [list [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] \
        [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]] -layer Metal4 -adjustment 1.0
    }
  }
}
