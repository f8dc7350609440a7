# Global route of the tree-built design, with timing repaired on its
# parasitics. The stock step routes its repairs again without allowing the
# few overflowing tracks that are left at the channel mouths and stops there
# (GRT-0232), so this step is the project's own.
source $::env(FLOW_DIR)/load_corners.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/fastroute.tcl

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing

proc slacks { label } {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  utl::info FLW 750 [format "Global route %s: setup %.3f ns, TNS %.3f ns, hold %.3f ns" $label $setup $tns $hold]
}
slacks "before repair"

# Routed wires leave the channel mouths and cross the column further than
# the placement's Steiner trees, so slew, load and setup are repaired again
# on the global route. Rebuffering is left out because it strings chains on
# side paths, and long wires get their buffers from the design repair.
global_route -start_incremental
repair_design -verbose
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -sequence $::env(CHAIN_REPAIR_SEQUENCE) \
  -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0 -skip_buffer_removal -verbose
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt
estimate_parasitics -global_routing
slacks "after repair"

# Antennas are repaired after detailed routing. Repair here reroutes through
# the global router, which stops on the mouths' few overflowing tracks
# (GRT-0232) and leaves the design unrouted.
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

write_guides $::env(RESULTS_DIR)/route.guide
write_db $::env(RESULTS_DIR)/5_1_grt.odb
