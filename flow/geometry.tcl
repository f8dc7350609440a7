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

  # the three pairs as one column at the west edge, from the north edge down
  set column_x $core_x0
  set pairs {}
  set top $core_y1
  foreach pair {0 1 2} {
    set upper [snap_down [expr { $top - $height }] $core_y0 $::row_height]
    set lower [snap_down [expr { $upper - $channel - $height }] $core_y0 $::row_height]
    lappend pairs [list $column_x $lower $upper]
    set top [expr { $lower - $gap }]
  }

  # the strip below the column takes the fft pins and the pilot extractor
  set column_bottom [lindex $pairs end 1]
  if { $column_bottom - $core_y0 < $::env(MACRO_STRIP) } {
    utl::error FLW 702 "the macro column leaves [format %.1f [expr { $column_bottom - $core_y0 }]] um below it, $::env(MACRO_STRIP) um needed"
  }

  dict set geometry macro_size [list $width $height]
  dict set geometry pairs $pairs
  dict set geometry column_bottom $column_bottom
  dict set geometry column_east [expr { $column_x + $width }]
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
