# Extraction of a routed database in a session of its own, since
# extract_parasitics drops the router's patches from the database in memory.
# The timing that the parasitics give is reported at both corners.
source $::env(FLOW_DIR)/load_corners.tcl
read_db $::env(EXTRACT_ODB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
read_spef $::env(EXTRACT_SPEF)

# after the parasitics, which decide the port budgets' reference register
set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/../constraints/scorpius_ce_func.sdc
set_propagated_clock [all_clocks]

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
utl::info FLW 770 [format "Extracted %s: setup %.3f ns, setup TNS %.3f ns, hold %.3f ns" \
  [file tail $::env(EXTRACT_ODB)] $setup $tns $hold]
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 3
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 -digits 3
