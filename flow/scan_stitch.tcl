# read data registers at the macro pins, ahead of the chains' order
source $::env(FLOW_DIR)/capture_place.tcl
place_at_macro_pins 6.0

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
