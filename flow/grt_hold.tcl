# Hold repair on the global-route estimate with the one corner that
# LOAD_CORNER names. With both corners in one session the macros' generated
# clocks take the slow corner's latency up to their multiplexer at the fast
# corner too, and hold repair then buffered 560 macro pins of flow-14 that
# meet hold at each corner alone.
source $::env(FLOW_DIR)/load_corners.tcl
read_db $::env(RESULTS_DIR)/5_1_grt.odb
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
source $::env(FLOW_DIR)/layer_rc.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/fastroute.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

estimate_parasitics -global_routing
set before [llength [[ord::get_db_block] getInsts]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
utl::info FLW 752 [format "Global route hold at %s before repair: %.3f ns" $::env(LOAD_CORNER) $hold]

# One delay cell at each failing load, since repair_timing -hold buffers a
# driver ahead of all its failing loads and flow-14's tree stage so left
# hold30132 driving three loads 660 um apart (375.8 fF against 300).
source $::env(FLOW_DIR)/eco_limits.tcl
global_route -start_incremental

# insert_buffer legalizes each delay cell, and crashes in the detailed
# placer (pointOffMacro) unless a legalization has run in the session
detailed_placement
repair_hold_at_loads $::env(HOLD_SLACK_MARGIN) 0.0 4
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_hold_$::env(LOAD_CORNER).rpt

estimate_parasitics -global_routing
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set added [expr { [llength [[ord::get_db_block] getInsts]] - $before }]
utl::info FLW 753 [format "Global route hold at %s after repair: %.3f ns, setup %.3f ns, %d hold buffers" \
  $::env(LOAD_CORNER) $hold $setup $added]

global_connect
write_guides $::env(RESULTS_DIR)/route.guide
write_db $::env(RESULTS_DIR)/5_1_grt.odb
