# The macro's Liberty limits A_DOUT to 64 fF, and a read bit's wire runs along
# the channel to its east mouth, up to 775 um, before it reaches the capture
# register and the bist read gate. Each A_DOUT pin therefore drives one buffer
# in the channel row in front of it, inserted before global placement and
# fixed there, so that the pin sees a stub of a few microns and one wire per
# bit still leaves the channel.
source $::env(FLOW_DIR)/geometry.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set geometry [floorplan_geometry]
set mouth_x [expr { round([dict get $geometry column_east] * $dbu) }]

# sg13g2_buf_8 drives with half the resistance of sg13g2_buf_4 (about 0.55
# against 1.1 kohm at the slow corner), and its input costs the macro about
# 10 ps more, so it is the faster from about 100 um of wire (18 fF) on. The
# run along the channel to the mouth is the part of the wire known before
# placement.
set strong_run [expr { round(100.0 * $dbu) }]
set weak_cell sg13g2_buf_4
set strong_cell sg13g2_buf_8

# row in front of a macro's pin edge, which faces its pair's channel
proc facing_row { block macro } {
  set box [$macro getBBox]
  set best NULL
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box xMin] > [$box xMin] || [$row_box xMax] < [$box xMax] } {
      continue
    }
    if { [$macro getOrient] eq "MX" } {
      set distance [expr { [$row_box yMin] - [$box yMax] }]
    } else {
      set distance [expr { [$box yMin] - [$row_box yMax] }]
    }
    if { $distance >= 0 && ($best eq "NULL" || $distance < $best_distance) } {
      set best $row
      set best_distance $distance
    }
  }
  return $best
}

proc overlaps { a b } {
  return [expr { [lindex $a 0] < [lindex $b 2] && [lindex $a 2] > [lindex $b 0] &&
                 [lindex $a 1] < [lindex $b 3] && [lindex $a 3] > [lindex $b 1] }]
}

# placed cells already in a row, which no buffer may overlap
proc row_occupants { block row } {
  set row_box [$row getBBox]
  set row_rect [list [$row_box xMin] [$row_box yMin] [$row_box xMax] [$row_box yMax]]
  set occupants {}
  foreach inst [$block getInsts] {
    if { ![$inst isPlaced] || [[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if { [overlaps $rect $row_rect] } {
      lappend occupants $rect
    }
  }
  return $occupants
}

set counts [dict create $weak_cell 0 $strong_cell 0]
set buffers {}
set stubs {}
foreach group [macro_groups] {
  foreach macro_name $group {
    set macro [$block findInst $macro_name]
    set row [facing_row $block $macro]
    if { $row eq "NULL" } {
      utl::error FLW 760 "no row faces the pin edge of $macro_name"
    }
    set site_width [[$row getSite] getWidth]
    lassign [$row getOrigin] origin_x origin_y
    set occupied [row_occupants $block $row]
    set prefix [string range $macro_name 0 [expr { [string last . $macro_name] - 1 }]]

    foreach iterm [$macro getITerms] {
      set pin [[$iterm getMTerm] getName]
      if { ![regexp {^A_DOUT\[([0-9]+)\]$} $pin -> bit] || [$iterm getNet] eq "NULL" } {
        continue
      }
      set pin_box [$iterm getBBox]
      set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
      set cell [expr { $mouth_x - $pin_x > $strong_run ? $strong_cell : $weak_cell }]
      set master [$db findMaster $cell]

      # input pin of the buffer over the macro pin, on the row's sites
      set input_box [[$master findMTerm A] getBBox]
      set input_x [expr { ([$input_box xMin] + [$input_box xMax]) / 2 }]
      set x [expr { $origin_x + round(($pin_x - $input_x - $origin_x) / double($site_width)) * $site_width }]
      set rect [list $x $origin_y [expr { $x + [$master getWidth] }] [expr { $origin_y + [$master getHeight] }]]
      foreach other $occupied {
        if { [overlaps $rect $other] } {
          utl::error FLW 761 "the buffer of $macro_name/$pin would overlap a cell at $other"
        }
      }
      lappend occupied $rect

      set buffer_name "$prefix.dout_buffer_$bit"
      set stub_name "$prefix.dout_$bit"
      set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -net [[$iterm getNet] getName] \
        -location [list [expr { $x / double($dbu) }] [expr { $origin_y / double($dbu) }]] \
        -buffer_name $buffer_name -net_name $stub_name]]
      # insert_buffer makes both names unique with a number; the names are
      # free, so the plain ones are restored
      $buffer rename $buffer_name
      [$iterm getNet] rename $stub_name
      $buffer setOrient [$row getOrient]
      $buffer setLocation $x $origin_y
      $buffer setPlacementStatus FIRM
      lappend buffers $buffer_name
      lappend stubs $stub_name
      dict incr counts $cell
    }
  }
}

# supplies first, since global_connect skips cells marked dont_touch; the
# mark keeps the resizer from sizing, moving or removing the buffers
global_connect
set_dont_touch [concat [get_cells $buffers] [get_nets $stubs]]
utl::info FLW 762 "Read data buffers: [dict get $counts $strong_cell] $strong_cell and [dict get $counts $weak_cell] $weak_cell at the A_DOUT pins"
