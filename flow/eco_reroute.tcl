# Nets that the ECO's detailed route left with violations are routed again
# from new guides. Destroying a wire does not mark its net for the
# incremental global router, so each net's driver is reconnected, which does.
read_db $::env(ECO_OUTPUT)
source $::env(FLOW_DIR)/fastroute.tcl
set block [ord::get_db_block]

proc violating_nets { report } {
  set nets {}
  set handle [open $report]
  while { [gets $handle line] >= 0 } {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      lappend nets $name
    }
  }
  close $handle
  return [lsort -unique $nets]
}

proc reroute_nets { names report } {
  set block [ord::get_db_block]
  global_route -start_incremental -congestion_iterations 30 -allow_congestion
  set rerouted 0
  foreach name $names {
    set net [$block findNet $name]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        $iterm disconnect
        $iterm connect $net
        break
      }
    }
    incr rerouted
  }
  utl::info FLW 763 "ECO reroute: $rerouted nets with violations routed again"
  global_route -end_incremental -congestion_iterations 30 -allow_congestion
  global_connect
  detailed_route -output_drc $report -verbose 1 -droute_end_iter 30
}

reroute_nets [violating_nets $::env(ECO_DRC_REPORT)] $::env(ECO_REPORTS)/eco_reroute_drc.rpt

write_db $::env(ECO_OUTPUT)
