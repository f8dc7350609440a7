# The ECO's repair_design sees a net's routed parasitics but, with no wire
# estimate for the nets that it would make, buffers few of them. In flow-13's
# second round it found 50 slew and 131 capacitance misses and left 51 and
# 123, most of them buf_1 or hold delay cells driving several hundred microns.
# Each such net is mended here directly: a weak buffer is sized up, and any
# other driver gets a strong buffer beside it that takes every load.
proc limit_violator_pins { } {
  set report [file join $::env(ECO_REPORTS) eco_limits_before.rpt]
  report_check_types -max_slew -max_capacitance -violators -no_line_splits > $report
  set pins {}
  set handle [open $report]
  while { [gets $handle line] >= 0 } {
    if { [regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name] } {
      lappend pins $name
    }
  }
  close $handle
  return [lsort -unique $pins]
}

proc repair_routed_limits { strong_buffer } {
  set block [ord::get_db_block]
  set nets {}
  foreach name [limit_violator_pins] {
    set pin [get_pins $name]
    lappend nets [get_full_name [get_nets -of_objects $pin]]
  }

  set resized 0
  set buffered 0
  foreach name [lsort -unique $nets] {
    set net [get_nets $name]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if { [llength $driver] != 1 } {
      utl::warn FLW 781 "ECO limits: net $name has [llength $driver] drivers, left as it is"
      continue
    }
    set inst [get_cells -of_objects $driver]
    set master [get_property $inst ref_name]
    if { [regexp {^sg13g2_buf_(\d+)$} $master -> strength] && $strength < 8 } {
      replace_cell $inst $strong_buffer
      incr resized
      continue
    }
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $strong_buffer -net $name -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
      -buffer_name limit_buffer_$buffered -net_name limit_net_$buffered
    incr buffered
  }
  utl::info FLW 780 "ECO limits: [llength [lsort -unique $nets]] nets over a slew or capacitance limit, $resized drivers sized up, $buffered buffered"
}
