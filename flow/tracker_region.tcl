# The tracker and the Doppler estimator belong between the three channel
# mouths. Left free, the placer drew them south of the column, towards the FFT
# pins, and the buses from the column's capture registers then crossed the
# lower macros, where the macros leave no vertical track. An inclusive region
# east of the column, north of the third pair and west of the keep-out holds
# them there, while other cells may still use its free area.
source $::env(FLOW_DIR)/geometry.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set geometry [floorplan_geometry]
lassign [dict get $geometry core] core_x0 core_y0 core_x1 core_y1
lassign [dict get $geometry keepout] keepout_x0 keepout_y0
lassign [dict get $geometry south_pair] south_x0 south_x1 south_top
lassign [dict get $geometry macro_size] macro_width macro_height
set margin 20.0

set box [list [expr { $core_x0 + $macro_width + $margin }] [expr { $south_top + $margin }] \
  [expr { $keepout_x0 - $margin }] [expr { $core_y1 - $margin }]]
set region [odb::dbRegion_create $block tracker_region]
odb::dbBox_create $region {*}[lmap value $box { expr { round($value * $dbu) } }]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region tracker_group]

set members 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [string match {u_tracker.*} $name] || [string match {u_doppler.*} $name] } {
    $group addInst $inst
    incr members
  }
}
utl::info FLW 750 "$members cells of the tracker and the Doppler estimator held to \{[join [lmap value $box { format %.2f $value }] { }]\}"
