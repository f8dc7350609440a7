# Timing ECO on the routed database: setup and hold repair on extracted
# parasitics at both corners, then the design is routed again on its guides.
source $::env(FLOW_DIR)/load_corners.tcl
read_db $::env(ECO_INPUT)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/../constraints/scorpius_ce_func.sdc
set_propagated_clock [all_clocks]

# Parasitics come from a session of their own, because extraction drops the
# router's patches from the database in memory. Sign-off's files give one
# corner each, and the flow's own extraction serves both.
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)

# Scan output buffers were named after their ports, brackets included, and
# such names do not survive the trip through SPEF (STA-1650), so they and
# their nets take plain names.
foreach inst [$block getInsts] {
  if { [regexp {^scan_out\[(\d+)\]_scan_buffer$} [$inst getName] -> index] } {
    $inst rename scan_output_buffer_$index
  }
}
foreach net [$block getNets] {
  if { [regexp {^scan_out\[(\d+)\]_scan_buffer$} [$net getName] -> index] } {
    $net rename scan_output_net_$index
  }
}

proc slacks { label } {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  utl::info FLW 760 [format "ECO %s: setup %.3f ns, hold %.3f ns, setup TNS %.3f ns" $label $setup $hold $tns]
  return [list $setup $hold]
}

slacks "before"

# The global router keeps no setting in the database, and without the
# flow's layer adjustments it sent flow-14's ECO nets over the macros and
# into the mouths' corners, where 95 shorts stayed through ten iterations.
source $::env(FLOW_DIR)/fastroute.tcl

remove_fillers
global_route -start_incremental -congestion_iterations 3 -allow_congestion
source $::env(FLOW_DIR)/clock_fanout.tcl
split_clock_nets 8 500 sg13g2_buf_8
source $::env(FLOW_DIR)/eco_limits.tcl
repair_routed_limits sg13g2_buf_8
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0
detailed_placement
check_placement -verbose

# Every signal wire is destroyed and the design is routed again on its
# guides. Routed around the old wires, only the touched nets and those on
# macro pins and ports, the detailed router kept about 100 Metal4 shorts
# through 40 iterations, and old wires that reach an off-grid pin are read
# back as non-orthogonal (DRT-1010).
set rerouted 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
utl::info FLW 762 "ECO: $rerouted nets routed again"
global_route -end_incremental -congestion_iterations 30 -allow_congestion
global_connect
# flow-14's first ECO stayed at 95 violations from the eighth iteration on,
# so the route stops at the twentieth and the nets that are left get new
# guides in a session of their own (flow/eco_reroute.tcl).
detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -drc_report_iter_step 5 -verbose 1 \
  -droute_end_iter 20

# Antennas are repaired in a session of their own (flow/eco_antennas.tcl).
# Here repair_antennas leaves the global router's guides marked congested
# from the mouths' overflow, and the detailed router then refuses them
# (DRT-0352).
write_db $::env(ECO_OUTPUT)
