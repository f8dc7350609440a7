# Outline, keep-out and macro sites of the block, derived from the core box
# and the macro's size. Sourced by the floorplan, pin, macro and grid steps.

set ::site_width 0.48
set ::row_height 3.78

proc snap_down { value origin pitch } {
  return [expr { $origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch }]
}

proc floorplan_geometry { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set geometry [dict create dbu $dbu \
    die [list [expr { [$die xMin] / double($dbu) }] [expr { [$die yMin] / double($dbu) }] \
      [expr { [$die xMax] / double($dbu) }] [expr { [$die yMax] / double($dbu) }]] \
    core [list [expr { [$core xMin] / double($dbu) }] [expr { [$core yMin] / double($dbu) }] \
      [expr { [$core xMax] / double($dbu) }] [expr { [$core yMax] / double($dbu) }]]]
  lassign [dict get $geometry die] die_x0 die_y0 die_x1 die_y1
  lassign [dict get $geometry core] core_x0 core_y0 core_x1 core_y1

  # pll keep-out at the north-east corner, out to the die edges
  lassign $::env(KEEPOUT_FRACTION) fraction_x fraction_y
  set keepout_x0 [snap_down [expr { $core_x1 - $fraction_x * ($core_x1 - $core_x0) }] $core_x0 $::site_width]
  set keepout_y0 [snap_down [expr { $core_y1 - $fraction_y * ($core_y1 - $core_y0) }] $core_y0 $::row_height]
  dict set geometry keepout [list $keepout_x0 $keepout_y0 $die_x1 $die_y1]

  # macro pairs, lower macro mirrored so that both pin edges face the channel
  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend macros $inst
    }
  }
  if { [llength $macros] == 0 } {
    utl::error FLW 700 "no macro in the design"
  }
  set master [[lindex $macros 0] getMaster]
  set width [expr { [$master getWidth] / double($dbu) }]
  set height [expr { [$master getHeight] / double($dbu) }]
  set channel $::env(MACRO_CHANNEL)
  set gap $::env(MACRO_PAIR_GAP)
  set corridor $::env(MACRO_CORRIDOR)

  # two pairs as a column in the north-west corner
  set upper_top [expr { $core_y1 - $height }]
  set column_x $core_x0
  set first_upper [snap_down $upper_top $core_y0 $::row_height]
  set first_lower [snap_down [expr { $first_upper - $channel - $height }] $core_y0 $::row_height]
  set second_upper [snap_down [expr { $first_lower - $gap - $height }] $core_y0 $::row_height]
  set second_lower [snap_down [expr { $second_upper - $channel - $height }] $core_y0 $::row_height]

  # third pair on the south edge, east of the corridor
  set south_x [snap_down [expr { $core_x0 + $width + $corridor }] $core_x0 $::site_width]
  set south_lower $core_y0
  set south_upper [expr { $core_y0 + ceil(($height + $channel) / $::row_height - 1e-6) * $::row_height }]

  dict set geometry macro_size [list $width $height]
  dict set geometry pairs [list \
    [list $column_x $first_lower $first_upper] \
    [list $column_x $second_lower $second_upper] \
    [list $south_x $south_lower $south_upper]]
  dict set geometry column_bottom $second_lower
  dict set geometry south_pair [list $south_x [expr { $south_x + $width }] [expr { $south_upper + $height }]]
  return $geometry
}

# macro instances by position group, in the order of the pairs
proc macro_groups { } {
  set groups [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set name [$inst getName]
      dict lappend groups [lindex [split $name .] 0] $name
    }
  }
  set ordered {}
  foreach group [lsort -dictionary [dict keys $groups]] {
    lappend ordered [lsort -dictionary [dict get $groups $group]]
  }
  return $ordered
}
