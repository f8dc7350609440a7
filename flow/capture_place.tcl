source $::env(FLOW_DIR)/geometry.tcl

# Every cell that reads a macro's A_DOUT moves to the channel beside that
# pin, since the read data has only about 1.2 ns left after the macro's
# clock-to-output. Global placement had pulled these registers up to 300 um
# east towards the tracker, and 90 A_DOUT pins then drove more than their
# 64 fF limit. The detailed placer legalizes the moved cells.
proc place_at_macro_pins { offset } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [expr { round($::row_height * $dbu) }]
  set targets [dict create]
  foreach macro [$block getInsts] {
    if { ![[$macro getMaster] isBlock] } {
      continue
    }
    set box [$macro getBBox]
    set pins {}
    foreach pin [$macro getITerms] {
      if { [string match A_DOUT* [[$pin getMTerm] getName]] && [$pin getNet] ne "NULL" } {
        lassign [$pin getAvgXY] found x y
        lappend pins [list $x $y $pin]
      }
    }

    # Registers take two rows, alternating along the edge, and the other
    # loads the third, since a register is wider than the pins' pitch.
    set rank 0
    foreach entry [lsort -integer -index 0 $pins] {
      lassign $entry x y pin
      set upright [expr { abs($y - [$box yMin]) < abs($y - [$box yMax]) }]
      foreach load [[$pin getNet] getITerms] {
        set inst [$load getInst]
        if { [$load isOutputSignal] || [[$inst getMaster] isBlock] } {
          continue
        }
        set row [expr { [[$inst getMaster] isSequential] ? $rank % 2 : 2 }]
        set distance [expr { round($offset * $dbu) + $row * $row_height }]
        # the pin edge faces the channel, downwards for an upright macro
        set target_y [expr { $upright ? [$box yMin] - $distance : [$box yMax] + $distance }]
        dict lappend targets [$inst getName] [list $x $target_y]
      }
      incr rank
    }
  }

  dict for {name points} $targets {
    set inst [$block findInst $name]
    set sum_x 0
    set sum_y 0
    foreach point $points {
      lassign $point x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
    set count [llength $points]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    $inst setLocation [expr { round($sum_x / $count - $width / 2) }] [expr { round($sum_y / $count - $height / 2) }]
  }
  utl::info FLW 745 "Macro read data: [dict size $targets] cells moved beside their A_DOUT pins"
}
