# Global route of the tree-built design. The stock step routes its repairs
# again without allowing the few overflowing tracks that are left at the
# channel mouths and stops there (GRT-0232), so this step is the project's
# own.
source $::env(FLOW_DIR)/load_corners.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/fastroute.tcl

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

# Timing is not repaired on these parasitics. To clear the mouths the global
# router sends some nets far round, clock nets of the group registers too,
# and a leaf net of 180 um then reads 0.76 pF and 2.4 ns at the fast corner.
# The detailed router takes shorter paths, so setup and hold are repaired on
# the extracted routed design (flow/eco.tcl).
estimate_parasitics -global_routing
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
utl::info FLW 750 [format "Global route estimate: setup %.3f ns, hold %.3f ns" $setup $hold]

# Antennas are repaired after detailed routing. Repair here reroutes through
# the global router, which stops on the mouths' few overflowing tracks
# (GRT-0232) and leaves the design unrouted.
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

write_guides $::env(RESULTS_DIR)/route.guide
write_db $::env(RESULTS_DIR)/5_1_grt.odb
