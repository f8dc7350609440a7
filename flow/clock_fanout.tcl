# The tree builder gives the root buffer of a small gated tree one load per
# leaf cluster, up to 32, against the kit's fanout limit of 8, and it joins
# the sparse hclk registers in leaves over 1 mm tall, whose clock pins see
# 200 ps of slew at the typical corner. Such a net is split by halving its
# loads along the longer side of their spread until each part fits both
# bounds, and each part gets a buffer of the tree's cell at its centre.
proc split_load_groups { pins limit span } {
  set xs [lmap pin $pins { lindex [[sta::sta_to_db_pin $pin] getAvgXY] 1 }]
  set ys [lmap pin $pins { lindex [[sta::sta_to_db_pin $pin] getAvgXY] 2 }]
  set span_x [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set span_y [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { [llength $pins] <= $limit && ($span_x + $span_y <= $span || [llength $pins] <= 2) } {
    return [list $pins]
  }
  set keyed {}
  foreach pin $pins x $xs y $ys {
    lappend keyed [list [expr { $span_x >= $span_y ? $x : $y }] $pin]
  }
  set sorted [lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }]
  set half [expr { ([llength $sorted] + 1) / 2 }]
  return [concat [split_load_groups [lrange $sorted 0 [expr { $half - 1 }]] $limit $span] \
    [split_load_groups [lrange $sorted $half end] $limit $span]]
}

proc split_clock_nets { limit span cell } {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set count 0
  foreach net [get_nets -hierarchical clknet_*] {
    # The macros' branch runs the length of the column with few loads, and a
    # buffer split off it was routed across the macros' Metal4 supply pins.
    if { [string match *clock_macro [get_full_name $net]] } {
      continue
    }
    # An antenna diode is no load. Counted as one, the two diodes beside the
    # macros' clock mux split flow-19's clknet_leaf_2_hclk in the ECO, and
    # the mux got a new 400 um net whose reroute went round the column.
    set loads {}
    set diodes {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      if { [get_property [get_cells -of_objects $pin] ref_name] eq "sg13g2_antennanp" } {
        lappend diodes $pin
      } else {
        lappend loads $pin
      }
    }
    set groups [split_load_groups $loads $limit [expr { $span * $dbu }]]
    if { [llength $groups] == 1 } {
      continue
    }

    # each diode with its nearest load
    foreach diode $diodes {
      lassign [[sta::sta_to_db_pin $diode] getAvgXY] found diode_x diode_y
      set nearest 0
      set best -1
      set index 0
      foreach group $groups {
        foreach pin $group {
          lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
          set distance [expr { abs($x - $diode_x) + abs($y - $diode_y) }]
          if { $best < 0 || $distance < $best } {
            set best $distance
            set nearest $index
          }
        }
        incr index
      }
      lset groups $nearest [concat [lindex $groups $nearest] [list $diode]]
    }
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      foreach pin $group {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        set sum_x [expr { $sum_x + $x }]
        set sum_y [expr { $sum_y + $y }]
      }
      set location [list [expr { $sum_x / [llength $group] / $dbu }] [expr { $sum_y / [llength $group] / $dbu }]]
      insert_buffer -buffer_cell $cell -net [get_full_name $net] -load_pins $group -location $location \
        -buffer_name clock_split_$count -net_name clock_split_net_$count
      incr count
    }
  }
  utl::info FLW 735 "Clock nets: $count buffers on nets over $limit loads or $span um of spread"
  return $count
}
