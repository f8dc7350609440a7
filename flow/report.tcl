# timing of one stage in the functional mode, test controls held
source $::env(FLOW_DIR)/load_corners.tcl
set stage $::env(STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
source $::env(FLOW_DIR)/layer_rc.tcl

set tree_built [expr { [string index $stage 0] >= 4 }]
set ::clock_tree_built $tree_built
unset -nocomplain ::env(SDC_TEST_CONTROLS)
read_sdc $::env(FLOW_DIR)/../constraints/scorpius_ce_func.sdc
if { $tree_built } {
  set_propagated_clock [all_clocks]
}
if { [string index $stage 0] >= 5 } {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

puts "stage $stage"
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 3
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3
