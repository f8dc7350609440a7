# Global placement takes a cell of another unit into a channel where its
# loads lie in two or three channels at one x, since it sees no wire cost in
# crossing a macro. In s15 the tracker's choice among the groups' read data
# put 115 cells deep into the middle channel, whose wires then crossed the
# macros, where the global router has no vertical track, and through the
# mouth (518 nets against 431). Moved to the mouth itself, the legalizer put
# them back in the channel's last 35 um, and the wires of the other two
# groups' read data then ran along the column's edge, where the macros leave
# the global router no vertical track (1,338 congested gcells in s16). Every
# cell in a channel that is not its own group's therefore moves 120 um east
# of the mouth, into rows with every track free, and legalization spreads it
# there.
source $::env(FLOW_DIR)/geometry.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column_east [expr { round([dict get [floorplan_geometry] column_east] * $dbu) }]
set mouth_x [expr { $column_east + round(120.0 * $dbu) }]

# each channel's span and the prefix of its group's cells
set channels {}
foreach group [macro_groups] {
  set first [[$block findInst [lindex $group 0]] getBBox]
  set second [[$block findInst [lindex $group 1]] getBBox]
  set low [expr { min([$first yMax], [$second yMax]) }]
  set high [expr { max([$first yMin], [$second yMin]) }]
  lappend channels [list $low $high [lindex [split [lindex $group 0] .] 0].]
}

set moved [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER} } {
    continue
  }
  set name [$inst getName]
  if { ![string match u_* $name] || [string match u_clock_mux* $name] } {
    continue
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  if { $x >= $column_east } {
    continue
  }
  foreach channel $channels {
    lassign $channel low high prefix
    if { $y > $low && $y < $high && ![string match $prefix* $name] } {
      lassign [$inst getLocation] old_x old_y
      $inst setLocation $mouth_x $old_y
      dict incr moved [lindex [split $name .] 0]
      break
    }
  }
}
utl::info FLW 742 "Channel cells moved east of the mouths: [expr { [dict size $moved] ? $moved : {none} }]"
