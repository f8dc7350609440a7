# before global placement: registers at the macro pins, then the tracker's region
source $::env(FLOW_DIR)/channel_place.tcl
source $::env(FLOW_DIR)/tracker_region.tcl
