# Wire models of the placement and global-route estimates, fitted to
# sign-off's extraction of the routed design at the slow corner. The
# platform's values put most of a net's resistance in its wires (2.5 ohm/um
# on Metal2) and 2 ohm in a via. Extracted, the wires have 0.43 to 0.48
# ohm/um and a cut 20 ohm, and Metal5 twice the platform's capacitance.
#
# Layer capacitances are fitted on the lengths that the global-route estimate
# counts. It runs a Metal2 stub from every pin to its gcell's centre, which
# nearly doubles the Metal2 length of short nets, so Metal2 takes less than
# its extracted 0.144 fF/um. Placement wire capacitance is the extracted
# capacitance per micron of Steiner tree on nets that are routed within 20%
# of their tree. Nets that detour round the channel mouths are left to the
# placement setup margin.
#
# The fast corner takes the extraction's minimum capacitance, 0.88 of nominal
# against 1.12 at the slow corner.

# routing layers, kohm/um and pF/um at slow
set layer_rc {
  Metal2 4.78e-4 1.00e-4
  Metal3 4.45e-4 2.06e-4
  Metal4 4.30e-4 1.72e-4
  Metal5 4.39e-4 2.18e-4
}
foreach corner [sta::scenes] {
  set scale [expr { $corner eq "fast" ? 0.88 / 1.12 : 1.0 }]
  foreach {layer resistance capacitance} $layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance [expr { $capacitance * $scale }] -corner $corner
  }

  # single cuts, kohm
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -via $via -resistance 2.0e-2 -corner $corner
  }

  # placement estimate
  set_wire_rc -signal -resistance 4.6e-4 -capacitance [expr { 2.00e-4 * $scale }] -corner $corner
  set_wire_rc -clock -resistance 4.3e-4 -capacitance [expr { 1.55e-4 * $scale }] -corner $corner
}
