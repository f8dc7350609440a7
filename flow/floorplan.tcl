source $::env(FLOW_DIR)/geometry.tcl
source $::env(FLOW_DIR)/scan.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set geometry [floorplan_geometry]
set dbu [dict get $geometry dbu]
lassign [dict get $geometry keepout] keepout_x0 keepout_y0 keepout_x1 keepout_y1
set keepout_box [lmap value [list $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1] {
  expr { round($value * $dbu) }
}]

# pll keep-out: no cells
odb::dbBlockage_create $block {*}$keepout_box

# pll keep-out: no signal routing
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout_box
}

# pll keep-out: rows end at its west edge
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMax] <= [lindex $keepout_box 1] || [$box xMax] <= [lindex $keepout_box 0] } {
    continue
  }
  set site [$row getSite]
  lassign [$row getOrigin] origin_x origin_y
  set sites [expr { ([lindex $keepout_box 0] - $origin_x) / [$site getWidth] }]
  set name [$row getName]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  if { $sites > 0 } {
    odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $sites $spacing
  }
}

# scan flip-flops before the grid, where scan replacement still works
scan_swap

# Macro channels carry the pairs' wires. A partial blockage keeps global
# placement to the registers at the macro pins and out of the logic beyond;
# it turns soft after global placement (scan_stitch.tcl), because the
# detailed placer takes any blockage as a wall.
lassign [dict get $geometry macro_size] macro_width macro_height
foreach pair [dict get $geometry pairs] {
  lassign $pair x lower upper
  create_blockage -region [list $x [expr { $lower + $macro_height }] [expr { $x + $macro_width }] $upper] \
    -max_density $::env(CHANNEL_DENSITY)
}
