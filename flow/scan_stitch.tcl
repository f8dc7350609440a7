source $::env(FLOW_DIR)/channel_cells.tcl

source $::env(FLOW_DIR)/scan.tcl
scan_stitch

# the channels' partial blockages turn soft before legalization
foreach blockage [[ord::get_db_block] getBlockages] {
  if { ![$blockage isSoft] && [$blockage getMaxDensity] > 0 } {
    $blockage setSoft
  }
}

# supplies of the port and repair buffers and of the scan output buffers
global_connect
