# Repairs of the routed ECO that the resizer's own commands do badly on a
# routed database: slew and capacitance limits, sized before buffered, and
# hold, mended at the failing load pin.

proc eco_figures { label } {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set setup_count [sta::endpoint_violation_count max]
  set hold_count [sta::endpoint_violation_count min]
  set slew_count [sta::max_slew_violation_count]
  set cap_count [sta::max_capacitance_violation_count]
  utl::info FLW 760 [format "ECO %s: setup %.3f ns (%d endpoints), TNS %.3f ns, hold %.3f ns (%d endpoints), %d slew and %d capacitance violators" \
    $label $setup $setup_count $tns $hold $hold_count $slew_count $cap_count]
}

proc limit_violator_nets { report } {
  report_check_types -max_slew -max_capacitance -violators -no_line_splits > $report
  set nets {}
  set handle [open $report]
  while { [gets $handle line] >= 0 } {
    if { [regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name] } {
      set pin [get_pins -quiet $name]
      if { [llength $pin] == 1 } {
        lappend nets [get_full_name [get_nets -of_objects $pin]]
      }
    }
  }
  close $handle
  return [lsort -unique $nets]
}

proc net_driver { name } {
  set driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"]
  if { [llength $driver] != 1 } {
    return ""
  }
  return $driver
}

# next stronger cell of the same function, as sg13g2_FUNCTION_STRENGTH
proc stronger_cell { master } {
  if { ![regexp {^(sg13g2_.+)_(\d+)$} $master -> family strength] } {
    return ""
  }
  foreach candidate {2 4 8 16} {
    if { $candidate > $strength && [llength [get_lib_cells -quiet $family\_$candidate]] > 0 } {
      return $family\_$candidate
    }
  }
  return ""
}

# Each driver of a net over its slew or capacitance limit is first sized up,
# one strength a round. A driver without a stronger cell (a delay cell, a
# macro, the largest buffer) gets a strong buffer beside it that takes every
# load, so that a hold delay keeps its delay.
proc repair_routed_limits { strong_buffer rounds } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set first [llength [limit_violator_nets $::env(ECO_REPORTS)/eco_limits_before.rpt]]
  set resized 0
  set buffered 0
  for { set round 1 } { $round <= $rounds } { incr round } {
    set nets [limit_violator_nets $::env(ECO_REPORTS)/eco_limits_$round.rpt]
    if { [llength $nets] == 0 } {
      break
    }
    foreach name $nets {
      set driver [net_driver $name]
      if { $driver eq "" } {
        continue
      }
      set inst [get_cells -of_objects $driver]
      set stronger [stronger_cell [get_property $inst ref_name]]
      if { $stronger ne "" && ($round < $rounds || [string match sg13g2_buf_* $stronger]) } {
        replace_cell $inst $stronger
        incr resized
      } elseif { $round == $rounds } {
        lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
        insert_buffer -buffer_cell $strong_buffer -net $name \
          -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
          -buffer_name limit_buffer_$buffered -net_name limit_net_$buffered
        incr buffered
      }
    }
  }
  set left [llength [limit_violator_nets $::env(ECO_REPORTS)/eco_limits_after.rpt]]
  utl::info FLW 780 "ECO limits: $first nets over a slew or capacitance limit, $resized drivers sized up, $buffered buffered, $left left"
}

# Hold is mended with a delay cell in front of each failing load pin, so that
# the cell drives one short net. Left to repair_timing -hold, one delay cell
# takes every failing load of a driver and sits between the driver and their
# centre, and on a net that spans the macro channels it then drives the whole
# spread (flow-14's tree-stage hold30132 drove 376 fF against 300 fF). Each
# cell is the shortest delay that meets the hold margin, or the longest that
# keeps the setup margin, and the next round stacks another where one is not
# enough. A cell that no delay fits is removed again.
proc repair_hold_at_loads { hold_margin setup_margin rounds } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
  set inserted 0
  set skipped_setup 0
  set skipped_ports 0
  for { set round 1 } { $round <= $rounds } { incr round } {
    # Path ends do not outlive an edit of the netlist, so the failing pins
    # are read out before any cell goes in.
    set failing {}
    foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
      lappend failing [get_full_name [$path_end pin]]
    }
    if { [llength $failing] == 0 } {
      break
    }
    set round_inserted 0
    foreach name $failing {
      if { [llength [get_ports -quiet $name]] > 0 } {
        incr skipped_ports
        continue
      }
      set pin [get_pins $name]
      if { [get_property $pin slack_min] >= $hold_margin } {
        continue
      }
      set setup_slack [get_property $pin slack_max]
      if { $setup_slack < $setup_margin } {
        incr skipped_setup
        continue
      }
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      insert_buffer -buffer_cell [lindex $cells 0] -load_pins $pin \
        -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
        -buffer_name hold_load_$inserted -net_name hold_load_net_$inserted
      set driver [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"]
      set buffer [get_cells -of_objects $driver]
      set chosen ""
      foreach cell $cells {
        if { [get_property $buffer ref_name] ne $cell } {
          replace_cell $buffer $cell
        }
        if { [get_property [get_pins $name] slack_max] < $setup_margin } {
          break
        }
        set chosen $cell
        if { [get_property [get_pins $name] slack_min] >= $hold_margin } {
          break
        }
      }
      set kept 1
      if { $chosen eq "" } {
        remove_buffers [get_full_name $buffer]
        set kept 0
        incr skipped_setup
      } elseif { [get_property $buffer ref_name] ne $chosen } {
        replace_cell $buffer $chosen
      }
      incr inserted
      incr round_inserted $kept
    }
    utl::info FLW 785 "Hold round $round: [llength $failing] endpoints under the margin, $round_inserted delay cells at their loads"
  }
  set left [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]]
  set count 0
  set by_cell [dict create]
  foreach inst [$block getInsts] {
    if { [string match hold_load_* [$inst getName]] } {
      incr count
      dict incr by_cell [[$inst getMaster] getName]
    }
  }
  utl::info FLW 786 "Hold: $count delay cells at load pins ([join [lsort -stride 2 [dict get $by_cell]] { }]), $skipped_setup repairs refused for setup, $skipped_ports port endpoints left, $left endpoints still failing"
  return $count
}

# New cells keep clear of the macros' pin edges, where they would crowd the
# access of the macro pins (flow-14's antenna repair stopped with DRT-1231 at
# a diode beside u_group0.u_covariance.u_macro/A_BIST_DIN[62]). The bands are
# placement blockages for one legalization only.
proc macro_pin_bands { depth } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bands {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    if { [$inst getOrient] eq "MX" } {
      set y0 [$box yMax]
      set y1 [expr { [$box yMax] + round($depth * $dbu) }]
    } else {
      set y0 [expr { [$box yMin] - round($depth * $dbu) }]
      set y1 [$box yMin]
    }
    lappend bands [odb::dbBlockage_create $block [$box xMin] $y0 [$box xMax] $y1]
  }
  return $bands
}

# Every other placed cell is locked, so that only the given cells move.
# A given cell that the floorplan fixed (a mouth buffer sized up) is freed for
# the legalization and fixed again after it, or it would keep an overlap with
# its fixed neighbour (DPL-0033 on flow-18, bist_write_data[12]_mouth_1
# against bist_write_data[13]_mouth_1).
proc legalize_cells { movable depth } {
  set keep [dict create]
  set firm {}
  foreach inst $movable {
    dict set keep [$inst getName] 1
    if { [$inst getPlacementStatus] eq "FIRM" } {
      $inst setPlacementStatus PLACED
      lappend firm $inst
    }
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && ![dict exists $keep [$inst getName]] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set bands [macro_pin_bands $depth]
  # A cell sized up against a locked or fixed neighbour can leave an overlap
  # that the locked legalization cannot clear (DPL-0033 on flow-15, a
  # place buffer against a mouth buffer). The cells are then unlocked and
  # legalized again, and the moves are counted with the ECO's changes.
  if { [catch { detailed_placement } message] } {
    utl::warn FLW 787 "Locked legalization failed ($message), legalizing again with every placed cell free"
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    detailed_placement
  }
  foreach band $bands {
    odb::dbBlockage_destroy $band
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $firm {
    $inst setPlacementStatus FIRM
  }
}
