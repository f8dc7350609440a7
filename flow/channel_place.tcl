# Registers at the macro pins, placed in their pair's channel before global
# placement. Left to the placer, they were pulled south of the column towards
# the tracker and the BIST pins, and A_DOUT of the upper pairs then crossed the
# lower macros, where no vertical track is left. Each flip-flop of a memory
# group is set FIRM in the channel rows beside the macro pin it connects to,
# so that only its own 64-bit buses leave through the channel mouth.
source $::env(FLOW_DIR)/geometry.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width [expr { round($::site_width * $dbu) }]

proc pin_center_x { iterm } {
  set box [$iterm getBBox]
  return [expr { ([$box xMin] + [$box xMax]) / 2 }]
}

# macro pin that a flip-flop drives or samples, through at most one cell
proc macro_pin_of { inst } {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$iterm isClocked] } {
      continue
    }
    foreach other [$net getITerms] {
      if { [[[$other getInst] getMaster] isBlock] } {
        return $other
      }
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$iterm isClocked] || [[$iterm getMTerm] getSigType] ne "SIGNAL" } {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if { $neighbour eq $inst || [[$neighbour getMaster] isBlock] } {
        continue
      }
      foreach far [$neighbour getITerms] {
        set far_net [$far getNet]
        if { $far_net eq "NULL" || $far_net eq $net } {
          continue
        }
        foreach candidate [$far_net getITerms] {
          if { [[[$candidate getInst] getMaster] isBlock] } {
            return $candidate
          }
        }
      }
    }
  }
  return ""
}

set placed 0
foreach group [macro_groups] {
  set prefix [lindex [split [lindex $group 0] .] 0]
  lassign [lmap name $group { $block findInst $name }] first second
  set first_box [$first getBBox]
  set second_box [$second getBBox]
  if { [$first_box yMin] < [$second_box yMin] } {
    set lower $first
    set upper $second
  } else {
    set lower $second
    set upper $first
  }
  set channel_low [[$lower getBBox] yMax]
  set channel_high [[$upper getBBox] yMin]
  set channel_x0 [[$lower getBBox] xMin]
  set channel_x1 [[$lower getBBox] xMax]
  set middle [expr { ($channel_low + $channel_high) / 2 }]

  # rows of the channel, split by the macro they face
  set rows_low {}
  set rows_high {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMin] < $channel_low || [$box yMax] > $channel_high } {
      continue
    }
    if { [$box xMax] <= $channel_x0 || [$box xMin] >= $channel_x1 } {
      continue
    }
    set entry [list $row [$box xMin] [$box xMax] [$box yMin]]
    if { [$box yMin] < $middle } {
      lappend rows_low $entry
    } else {
      lappend rows_high $entry
    }
  }
  # rows nearest the macros fill first
  set rows_low [lsort -integer -decreasing -index 3 $rows_low]
  set rows_high [lsort -integer -increasing -index 3 $rows_high]

  # flip-flops of the group with the x of their macro pin
  set wanted {}
  foreach inst [$block getInsts] {
    if { ![string match "$prefix.*" [$inst getName]] } {
      continue
    }
    set master [$inst getMaster]
    if { [$master isBlock] || ![$master isSequential] } {
      continue
    }
    set pin [macro_pin_of $inst]
    if { $pin eq "" } {
      continue
    }
    set side [expr { [$pin getInst] eq $lower ? "low" : "high" }]
    lappend wanted [list $inst [pin_center_x $pin] $side]
  }
  set wanted [lsort -integer -index 1 $wanted]

  foreach side {low high} {
    set rows [set rows_$side]
    set cursors [lmap entry $rows { lindex $entry 1 }]
    foreach item $wanted {
      lassign $item inst target item_side
      if { $item_side ne $side } {
        continue
      }
      set width [[$inst getMaster] getWidth]
      set best -1
      set best_x 0
      for { set index 0 } { $index < [llength $rows] } { incr index } {
        lassign [lindex $rows $index] row row_x0 row_x1 row_y
        set x [expr { max([lindex $cursors $index], $target - $width / 2) }]
        set x [expr { $row_x0 + (($x - $row_x0 + $site_width - 1) / $site_width) * $site_width }]
        if { $x + $width > $row_x1 } {
          continue
        }
        if { $best < 0 || $x < $best_x } {
          set best $index
          set best_x $x
        }
      }
      if { $best < 0 } {
        utl::error FLW 740 "no room in the channel of $prefix for [$inst getName]"
      }
      lassign [lindex $rows $best] row row_x0 row_x1 row_y
      $inst setOrient [$row getOrient]
      $inst setLocation $best_x $row_y
      $inst setPlacementStatus FIRM
      lset cursors $best [expr { $best_x + $width + $site_width }]
      incr placed
    }
  }
}
utl::info FLW 741 "$placed flip-flops placed at the macro pins in the channels"
