# Antenna repair and fill of the ECO's routed database, in a session that
# reads it afresh as the flow's own detailed route step does.
source $::env(FLOW_DIR)/load_corners.tcl
read_db $::env(ECO_OUTPUT)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
source $::env(FLOW_DIR)/fastroute.tcl

for { set round 1 } { $round <= 3 } { incr round } {
  set violations [check_antennas -report_file $::env(ECO_REPORTS)/eco_antennas_$round.log]
  if { $violations == 0 } {
    break
  }
  repair_antennas
  detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc_$round.rpt -verbose 1
}
check_antennas -report_file $::env(ECO_REPORTS)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(ECO_OUTPUT)
