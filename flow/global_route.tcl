# Global route of the tree-built design, with setup and hold repaired on its
# parasitics. The stock step routes its repairs again without allowing the
# few overflowing tracks that are left at the channel mouths and stops there
# (GRT-0232), so this step is the project's own.
source $::env(FLOW_DIR)/load_corners.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
source $::env(FLOW_DIR)/layer_rc.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/fastroute.tcl

# the platform's excluded cells, which this session does not get from the flow
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

proc slacks { label } {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set cells [llength [[ord::get_db_block] getInsts]]
  utl::info FLW 750 [format "Global route %s: setup %.3f ns, TNS %.3f ns, hold %.3f ns, %d cells" \
    $label $setup $tns $hold $cells]
}
estimate_parasitics -global_routing
slacks "before repair"

# Setup is repaired on the global-route estimate, with the wire models of
# flow/layer_rc.tcl. Its clock wires are as long as the routed ones (a few
# detour, none on the worst paths), and it reads their latency within
# 0.05 ns of the extraction. Its setup slack on the worst paths scatters by
# 0.2 ns about the extraction's, and on paths from the macros it reads
# 0.18 ns better on average, which the setup margin covers. Buffers at the
# channel mouths are kept. What the repair and legalization move is routed
# again incrementally. Hold is repaired after this step one corner at a time
# (flow/grt_hold.tcl).
set setup_margin [expr { [info exists ::env(GRT_SETUP_MARGIN)] ? $::env(GRT_SETUP_MARGIN) : 0.2 }]
set start [clock seconds]
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt
utl::info FLW 751 "Global route repair: [expr { [clock seconds] - $start }] s"
estimate_parasitics -global_routing
slacks "after repair"

# Antennas are repaired after detailed routing. Repair here reroutes through
# the global router, which stops on the mouths' few overflowing tracks
# (GRT-0232) and leaves the design unrouted.
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

write_guides $::env(RESULTS_DIR)/route.guide
write_db $::env(RESULTS_DIR)/5_1_grt.odb
