# Detailed route of the ECO's nets on the guides of its incremental global
# route, then antenna repair in the same session until no net is left: each
# round's diodes are legalized off the macros' pin edges and routed at once.
read_db $::env(ECO_INPUT)
source $::env(FLOW_DIR)/fastroute.tcl
source $::env(FLOW_DIR)/eco_bands.tcl
source $::env(FLOW_DIR)/eco_limits.tcl
set block [ord::get_db_block]

proc route_violations { report } {
  set count 0
  if { [file exists $report] } {
    set handle [open $report]
    while { [gets $handle line] >= 0 } {
      if { [string match "violation type*" $line] } {
        incr count
      }
    }
    close $handle
  }
  return $count
}

# The tree builder gave the clock nets non-default rules of double spacing.
# A new router session checks their wires against the pins of their own
# cells with that spacing: on flow-14's unchanged database its first pass
# found 3,222 Metal1 and Metal2 spacing violations on 386 clock nets, where
# the route that made them had none. The rules are taken off, the wires stay
# as they are, and a clock net that is routed again gets default spacing.
set rules 0
foreach net [$block getNets] {
  if { [$net getNonDefaultRule] ne "NULL" } {
    $net setNonDefaultRule NULL
    incr rules
  }
}
utl::info FLW 767 "ECO route: non-default rules taken off $rules clock nets"

# The route runs first with the macros' Metal4 open, as in the main route.
# Where it leaves violations, the bands at the macros' pin edges get a Metal4
# cover for the rest of this session and the route runs again: flow-14's ECO
# left 34 shorts with the VDD! stripes there. A cover over each whole macro
# (flow-15) sent rerouted nets round the column instead.
detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -drc_report_iter_step 5 -verbose 1 \
  -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)
set violations [route_violations $::env(ECO_REPORTS)/eco_route_drc.rpt]
utl::info FLW 763 "ECO route: $violations router violations"
set covers {}
if { $violations > 0 } {
  set metal4 [[ord::get_db_tech] findLayer Metal4]
  foreach band [macro_pin_edge_bands $::macro_metal4_band] {
    lappend covers [odb::dbObstruction_create $block $metal4 {*}$band]
  }
  detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc_covered.rpt -verbose 1 \
    -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)
  set violations [route_violations $::env(ECO_REPORTS)/eco_route_drc_covered.rpt]
  utl::info FLW 769 "ECO route with the pin-edge bands covered: $violations router violations"
}
write_db [file rootname $::env(ECO_OUTPUT)]_routed.odb

set diodes 0
for { set round 1 } { $round <= 6 } { incr round } {
  set antennas [check_antennas -report_file $::env(ECO_REPORTS)/eco_antennas_$round.log]
  utl::info FLW 764 "ECO antennas, round $round: $antennas nets"
  if { $antennas == 0 } {
    break
  }
  set existing [dict create]
  foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
  }
  repair_antennas -iterations 1
  set new_diodes {}
  foreach inst [$block getInsts] {
    if { ![dict exists $existing [$inst getName]] } {
      lappend new_diodes $inst
    }
  }
  incr diodes [llength $new_diodes]
  legalize_cells $new_diodes $::env(ECO_PIN_BAND)
  global_connect
  detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc_$round.rpt -verbose 1 \
    -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)
  set violations [route_violations $::env(ECO_REPORTS)/eco_route_drc_$round.rpt]
  utl::info FLW 765 "ECO antenna round $round: [llength $new_diodes] diodes, $violations router violations"
}
set antennas [check_antennas -report_file $::env(ECO_REPORTS)/eco_antennas.log]
utl::info FLW 766 "ECO route: $violations router violations, $antennas antenna nets, $diodes diodes added"

foreach cover $covers {
  odb::dbObstruction_destroy $cover
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(ECO_OUTPUT)
