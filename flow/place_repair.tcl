# setup repair ahead of legalization; the stock flow leaves it to the tree step
source $::env(FLOW_DIR)/layer_rc.tcl
estimate_parasitics -placement
repair_timing_helper -setup

# supplies of the buffers that repair added
global_connect
