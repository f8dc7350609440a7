# Band at each macro's pin edge, where the VDD! stripes of its Metal4 stand
# densest. The VDDARRAY! stripes begin 45.5 um from the pin edge.
set ::macro_metal4_band 46.0
proc macro_pin_edge_bands { depth } {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set bands {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    if { [$inst getOrient] eq "MX" } {
      set y0 [expr { [$box yMax] - round($depth * $dbu) }]
      set y1 [$box yMax]
    } else {
      set y0 [$box yMin]
      set y1 [expr { [$box yMin] + round($depth * $dbu) }]
    }
    lappend bands [list [$box xMin] $y0 [$box xMax] $y1]
  }
  return $bands
}

# The strip between the die's edge and a macro beside it holds no pin, and it
# is the free capacity that an ECO's incremental route takes for detours
# round the column. flow-15's ECO sent net22279 and BIST write data that way,
# up to 4.8 mm for a net whose pins lie 1 mm apart. The global router gets
# none of it in ECO sessions.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
set reach [expr { round(20 * $dbu) }]
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set strips {}
  if { [$box xMin] - [$die xMin] < $reach } {
    lappend strips [list [$die xMin] [$box yMin] [$box xMin] [$box yMax]]
  }
  if { [$die yMax] - [$box yMax] < $reach } {
    lappend strips [list [$box xMin] [$box yMax] [$box xMax] [$die yMax]]
  }
  if { [$box yMin] - [$die yMin] < $reach } {
    lappend strips [list [$box xMin] [$die yMin] [$box xMax] [$box yMin]]
  }
  foreach strip $strips {
    foreach layer {Metal2 Metal3 Metal4 Metal5} {
      set_global_routing_region_adjustment [lmap value $strip { expr { $value / double($dbu) } }] \
        -layer $layer -adjustment 1.0
    }
  }
}
